The clk_core tree by design (release 1.2)
==========================================

Release 1.1 leaves the clk_core tree to the tree builder: one build over the whole clock, a clkbuf_8
at the pin, up to five balance rounds and a split of heavy balance buffers. On the 1.1 release
layout (d60955a) it is about twelve levels deep and reaches its sinks 4.54 to 4.82 ns after the pin
at ss (1.6 to 1.8 ns at ff), with a shared part of 1.14 ns, a divergent part of 3.68 ns, 0.279 ns of
skew (0.295 ns with the kit update's extraction) and 16.2 mW of clock network power at the
workload. Release 1.2 builds the tree from the floorplan: a trunk from the pin, an H-tree over the
band, taps of their own for the two wide gaps of the macro rows and for the edge channels, lane
gate clones at the taps, one gate level, and local trees below the gates and taps.

Estimate
--------

We wrote this estimate before the tree changed. The stage delay comes from a line of clkbuf_16 on
the kit's Liberty and layer figures (placement estimate, met3, the installed kit), eight stages at
pitches of 200 to 600 um, read after the first three stages.

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Stage at ss (ns)
     - ss per mm (ns)
     - Slew at ss (ns)
     - Stage at tt (ns)
     - Slew at tt (ns)
     - Stage at ff (ns)
   * - 200
     - 0.291
     - 1.46
     - 0.099
     - 0.167
     - 0.063
     - 0.116
   * - 300
     - 0.369
     - 1.23
     - 0.124
     - 0.224
     - 0.083
     - 0.163
   * - 400
     - 0.392
     - 0.98
     - 0.148
     - 0.241
     - 0.099
     - 0.177
   * - 500
     - 0.406
     - 0.81
     - 0.175
     - 0.250
     - 0.119
     - 0.183
   * - 600
     - 0.421
     - 0.70
     - 0.203
     - 0.262
     - 0.138
     -

The wire's own RC is a few picoseconds at these lengths, so a stage costs the cell's delay into the
wire's capacitance, and fewer, longer stages are faster. The slew at tt sets the limit. We drive
each stage with a pair of clkbuf_16, which carries 800 um for the figures of one cell on 400 um:
0.36 to 0.40 ns a stage at ss, 0.148 ns of slew at ss and 0.099 ns at tt, and room for the kit
update's 12% more capacitance on met3.

The floorplan gives the distances. The pin is in the middle of the east edge, level with the band,
and the H-tree's root is at the core's centre, 1.22 mm away. The H-tree's bars run 221 um above and
below the root, clear of the record queue, and reach the eight band taps over 603 um and 302 um.
The two wide gaps (south, between the lane 1 table and the lane 0 NCO table; north, between the
lane 2 table and the lane 1 NCO table) and the six edge channels behind the macros get taps on
branches from the root, 0.8 to 1.8 mm long round the macros. Every branch takes three stages, as
the H-tree does, so the taps differ only by their wire loads, and an early tap gets one more stage.

.. list-table::
   :header-rows: 1

   * - Term
     - Basis
     - ss (ns)
     - ff (ns)
   * - pin
     - the SDC's driver into the first pair
     - 0.10
     - 0.05
   * - trunk
     - 1.22 mm in two stages, the second into the root's 20 inputs
     - 0.75
     - 0.30
   * - H-tree or branch
     - 1.13 mm (0.8 to 1.8 mm) in three stages
     - 1.05
     - 0.40
   * - tap
     - one pair into about 30 gates and free registers over 300 um
     - 0.40
     - 0.16
   * - gate
     - sdlclkp_4 into a local root
     - 0.48
     - 0.14
   * - local tree
     - 32 to 400 registers over up to 300 by 420 um, three to five levels
     - 0.6 to 1.0
     - 0.25 to 0.45
   * - insertion
     -
     - 3.4 to 3.8
     - 1.3 to 1.5

The ss-to-ff swing drops from about 3.0 ns to about 2.2 ns. The shared part ends at the root,
about 0.85 ns after the pin, so the divergent part is about 2.6 to 2.95 ns against the budget's
1.86 ns. The excess costs 5% of 0.7 to 1.1 ns, 0.04 to 0.05 ns of OCV, which the setup slack
carries.

Skew has three sources: taps within a third of a stage of each other after the padding (0.12 ns
at ss), local trees of different depth behind gates of different size (up to 0.4 ns), and free
registers, which hang on a tap without a gate and arrive a gate and a local tree early. The trim
on the extracted routes removes the last two, so we expect tens of balance buffers where 1.1 needed
362 and a split of 40.

Clock power: the tree above the gates runs every cycle. Its wire is 1.2 mm of trunk, 5.3 mm of
H-tree and about 12 mm of branches, about 3.7 pF, and about 100 clkbuf_16 add about 3 pF, which at
1.8 V and 110 MHz is about 2.4 mW. Below the gates the local trees see the same edges as in 1.1.
The saving comes from the second gate level, the 400 balance buffers and the lane gates' trees
across the die, which in 1.1 ran whenever a lane ran. We expect 12 to 15 mW against 16.2 mW.

The tree as built
-----------------

``flow/clock_tree.tcl`` builds the tree on the placed design before the tree builder runs. It
finds the macros, the band between the rows, the record queue, the two widest gaps and the edge
channels by query, and assigns every sink to the tap that reaches it by the shortest route on a
10 um grid round the macros. The taps are eight band taps at the ends of the H-tree and eight more
in the two wide gaps and the six edge channels behind the macros, each on a branch of three stages
from the root, routed round the macros.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Stages at ss (ns, extracted)
   * - trunk, pin to the H-tree's root (1.22 mm)
     - 2 clkbuf_16
     - 0.35 and 0.50 (the second drives the root's ten branch inputs)
   * - H-tree, 221, 603 and 302 um
     - 14 clkbuf_16
     - 0.42, 0.40 and 0.37 to 0.42
   * - branches to the gap and channel taps, 0.8 to 1.8 mm
     - 24 clkbuf_16 and a pad on the north gap's
     - three stages each, the taps within 0.2 ns of the band taps
   * - levels at the taps, 24 loads at most
     - 78 clkbuf_16
     - 0.21 to 0.33 a level
   * - gates, one per part of at most 300 um and 100 registers in a region
     - 335 sdlclkp_4 (123 in the RTL)
     - 0.35 to 0.50
   * - free heads, registers without a gate and SRAM clock pins
     - 30 clkbuf_16
     - 0.25
   * - local trees, built by the tree builder below each gate and free head
     - about 2,400 buffers and inverters
     - 0.3 to 0.6

Every gate stands at its tap, so the free-running clock ends there. The tree builder sees only the
gates' and free heads' nets, with clusters of 24 sinks and 80 um and a slew aim of 0.15 ns, and
clk_apb and clk_err whole.

The depths below the gates differ by up to 0.7 ns, from a gate of 8 registers to a lane gate part
of 100, so the heads are balanced at their taps: first on the placement estimate, where each head
moves between the levels of its tap and may take a clkbuf_8 of its own ahead of its clock input,
then after routing, where only those pads change, and last a clkbuf_16 ahead of a leaf net whose
registers still lie 0.20 ns early. Each round is measured, routed again and extracted, and the
rounds run until one changes nothing. The level moves are left to the placement stage because a
move changes the load of two shared level nets, and after routing they did not settle.

Four ways of driving and balancing the tree were tried on the 1.2 RTL before this one, each judged
on the placement estimate and the later ones on the extracted routes as well:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result at ss
     - Why it was left
   * - trunk and H-tree stages as pairs of clkbuf_16 at 800 um
     - taps at 1.91 ns
     - two drivers on one net, which the netlist and equivalence checks don't expect
   * - gates at their registers' centroid, the tree builder on each tap
     - the tap trees took five levels (0.91 ns), latest sink 3.93 ns before any balance
     - the free clock spread over whole regions
   * - gates at the tap, a clkbuf_16 ahead of an early gate in each round
     - 1,300 buffers in four rounds, the latest sink crept from 3.73 to 4.49 ns
     - every head was padded up to the deepest
   * - levels at the taps, then a smaller gate size (sdlclkp_4, _2, _1)
     - spread 0.40 ns after routing
     - a smaller gate added 0.01 to 0.34 ns depending on its tree, and the rounds did not settle

The last attempt's figures on the release layout are in the next section.

Release layout against the estimate
-----------------------------------

Figures from the release layout of 1.2 (commit e9f18f0): the clock check at ss and ff from CI and
from the same layout built in the project folder, and sign-off's figures from the release run
(installed kit).

.. list-table::
   :header-rows: 1

   * - Term at ss
     - Estimate (ns)
     - Built (ns)
     - Why it differs
   * - pin
     - 0.10
     - 0.07
     -
   * - trunk
     - 0.75
     - 0.85
     - one clkbuf_16 a stage, not a pair; the second drives the root's ten inputs
   * - H-tree or branch
     - 1.05
     - 1.2 to 1.3
     - as the trunk
   * - tap
     - 0.40
     - 0.25 to 1.2
     - the levels and pads of the balance, not a single stage
   * - gate
     - 0.48
     - 0.35 to 0.50
     -
   * - local tree
     - 0.6 to 1.0
     - 0.3 to 0.7
     - parts of at most 100 registers
   * - insertion
     - 3.4 to 3.8
     - 3.90 to 4.13
     - every head is brought to the deepest one
   * - insertion at ff
     - 1.3 to 1.5
     - 1.42 to 1.54
     -
   * - divergent part
     - 2.6 to 2.95
     - 3.24
     - as the insertion

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (d60955a)
     - 1.2 (e9f18f0)
   * - clk_core insertion at ss, own check
     - 4.54 to 4.82 ns
     - 3.90 to 4.13 ns
   * - clk_core insertion at ff
     - 1.6 to 1.8 ns
     - 1.42 to 1.54 ns
   * - ss-to-ff swing of the mean arrival (sign-off)
     - 2.97 ns
     - 2.54 ns
   * - shared trunk at ss
     - 1.14 ns
     - 0.89 ns
   * - divergent part at ss
     - 3.68 ns
     - 3.24 ns
   * - skew at ss / ff, own check
     - 0.279 / 0.144 ns
     - 0.229 / 0.115 ns
   * - skew, sign-off
     - 0.316 ns
     - 0.262 ns
   * - clock-pin slew at tt, sign-off
     - 128 ps
     - 78 ps
   * - SRAM clock pins within 0.15 ns of their captures
     - 14 of 14
     - 13 of 14 (0.154 ns, pending)
   * - balance buffers
     - 362 and 40 split
     - 78 levels, 491 pads, 171 leaf buffers
   * - clock gates
     - 123
     - 335
   * - clock network power at the workload
     - 16.2 mW
     - 26.5 mW
   * - power at the workload
     - 107.9 mW
     - 118.5 mW

The tree is shallower and tighter than 1.1's: 0.7 ns less insertion at ss, a swing of 2.5 ns
instead of 3.0, less skew and 50 ps less clock-pin slew. It misses its insertion aim of 3.8 ns by
0.33 ns, and the divergent part stays pending at 3.24 ns (0.07 ns of OCV).

It misses the clock power target badly. Sign-off's per-instance power splits the 26.5 mW as
follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - local trees below the gates and free heads
     - 2,419
     - 12.11
   * - pads ahead of the heads
     - 491
     - 6.03
   * - levels at the taps
     - 78
     - 2.68
   * - trunk, H-tree and branches
     - 41
     - 2.20
   * - gates
     - 335
     - 1.57
   * - free heads
     - 30
     - 1.18
   * - leaf buffers of the balance
     - 171
     - 0.73

The balance costs 9.4 mW, because its pads stand ahead of the gates, on the free-running clock,
and a clkbuf_8 there switches every cycle. We put them there because a pad into a single gate input
gives the same 0.2 ns everywhere, where a pad behind a gate drives the gate's tree and its delay
varies with it, but we did not weigh their power. The estimate's 2.4 mW for the top of the tree
holds (2.2 mW); the 2.9 mW of 335 gates and 30 free heads, each switching every cycle at its tap,
was not in it either. The local trees switch only behind an open gate, yet their 12.1 mW is more
than we expected, because every gate now drives its registers from the tap, up to 300 um away.
Pads behind the gates, fewer and larger parts, and gates nearer their registers are the next
steps; none of them was tried, so the power target stays open with these figures.

The buffer count misses its aim the same way: 740 balance buffers against 1.1's 402. Only the 78
levels are shared; the 491 pads and 171 leaf buffers serve one head or leaf each.
