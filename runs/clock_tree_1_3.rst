Clock tree 1.3: clock power
===========================

Release 1.3 keeps the clk_core tree of release 1.2 (trunk, H-tree, taps, one gate level, gate copies
on their originals' enables) and takes the power out of the parts that do not need it. The 1.2
release layout (e9f18f0) draws 26.5 mW of clock network power at the workload against 16.2 mW in
1.1, and the aim for 1.3 is at most 15.7 mW on the installed kit and 16.1 mW with the kit update.

Estimate
--------

We wrote this estimate before the tree changed. ``scripts/clock_power_estimate.py`` reads the 1.2
release layout and both kits' sign-off power runs of it (per-instance internal, switching and
leakage power, and the activity it was computed with) and prices the planned tree from them:

- Every cell size keeps the internal energy a toggle and the leakage that sign-off read for it in
  1.2. Switching power is the net's capacitance at 1.80 V and its toggle rate.
- Leaf and root wire costs 0.148 fF an um of spanning tree on the installed kit and 0.164 fF with
  the update, fitted over 1.2's leaf nets. A tap level's net costs 9.4 fF (9.8 fF) a load beside
  the gate clock pins.
- An sdlclkp_4 costs 3.13 uW with its clock running plus 25.6 fJ a GCLK toggle, fitted over 1.2's
  325 gates on clk_core, plus the switching of its own net.
- Each gate's edge rate comes from ``make gating-window`` (below). The pass mark is on the whole
  workload, as sign-off reads it.
- The trunk, H-tree and branches (41 cells) and the clk_apb and clk_err trees stay as built in 1.2.

The script prices the revised plan, which the flow builds. ``--plan first`` gives the first plan's
figures below.

First plan
~~~~~~~~~~

The parts come from 1.2's placed sinks. A sink's region is that of its 1.2 gate copy in the clone
list, or of its free head. The sinks of one original gate in one region are split as the layout's
sink split does, at 400 um and 400 sinks, which gives 250 gate parts of 113 originals and 24 free
parts over 12,901 sinks. Leaves take at most 32 sinks within 120 um, as a clkbuf_8, or a clkbuf_16
where a clkbuf_8 would pass 115 ps at tt, and a cluster that even a clkbuf_16 cannot drive at 115 ps
is halved. A part whose clkbuf_16 root would pass 115 ps into its leaves is halved too, so the
installed kit ends with 319 gate parts and 30 free heads (330 and 32 with the update). Each tap
gets one clkbuf_16 level for every 24 heads. Forty clkbuf_8 trims behind gates are priced at the
median gate rate.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, installed
     - Installed (mW)
     - Cells, update
     - Update (mW)
     - 1.2 installed (mW)
   * - trunk, H-tree and branches
     - 41
     - 2.20
     - 41
     - 2.30
     - 2.20
   * - tap levels (clkbuf_16)
     - 22
     - 2.13
     - 23
     - 2.26
     - 2.68 (78)
   * - balance pads on the free clock
     - 0
     - 0
     - 0
     - 0
     - 6.03 (491)
   * - gates (sdlclkp_4)
     - 319
     - 2.99
     - 330
     - 3.31
     - 1.55 (325)
   * - free heads (clkbuf_16)
     - 30
     - 1.17
     - 32
     - 1.29
     - 1.18 (30)
   * - trims behind gates (clkbuf_8)
     - 40
     - 0.02
     - 40
     - 0.02
     -
   * - local roots (clkbuf_16)
     - 349
     - 2.23
     - 362
     - 2.37
     - 4.72 (721 roots and inner levels)
   * - leaf buffers (clkbuf_8 and clkbuf_16)
     - 946
     - 5.21
     - 980
     - 5.41
     - 7.16 (1,635)
   * - leaf balance buffers
     - 0
     - 0
     - 0
     - 0
     - 0.46 (144)
   * - clk_apb, clk_err and other clock cells
     -
     - 0.53
     -
     - 0.54
     - 0.53
   * - total
     -
     - 16.48
     -
     - 17.49
     - 26.51

Balance cells by where they stand: none on the free clock beyond the tap levels, 40 trims on gated
nets, none at the leaves. The leaves are 655 clkbuf_8 and 325 clkbuf_16, at 24 to 115 ps (mean
81 ps) at tt on the installed extraction.

The plan misses the pass mark by 0.8 mW installed and 1.4 mW with the update. The miss lies in the
gates and their nets (3.0 mW against 1.55 mW in 1.2). The placement rule by edge rate puts the
three lane gates' 124 parts (installed) beside their roots, because each passes 1.00 edges a cycle while every
lane runs, and their reach of up to 850 um from the tap then switches every cycle, where at the tap
it would switch a quarter of the workload. With every gate at its tap the estimate gives 15.26 mW
installed and 16.07 mW with the update, and nothing changes while every lane runs (33.0 mW in both
placements), so the rule gains nothing in service and costs 1.2 mW on the sign-off figure. The
update then passes by 0.03 mW only.

Plan change before the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan was changed before the layout. Every gate and free head now stands at its tap, the lane
gates too, because the tree's wire from the tap to a part is the same length wherever the gate
stands, and at the tap it switches at the gate's rate. Parts are cut at 350 um and 320 registers,
so that one gate, one clkbuf_16 root beside it at the tap and one level of leaves serve every part
within the insertion ceiling. The root stands beside its head so that every gate drives the same
short net, and no part is halved for slew.

.. list-table::
   :header-rows: 1

   * - Variant
     - Installed (mW)
     - Update (mW)
   * - first plan (lane gates off their taps, parts of 400 um and 400 registers)
     - 16.48
     - 17.49
   * - first plan with every gate at its tap
     - 15.26
     - 16.07
   * - every gate at its tap, roots sized for 150 ps into their leaves
     - 14.47
     - 15.21
   * - revised plan, as built by the flow (below)
     - 14.69
     - 15.12
   * - pass mark
     - 15.7
     - 16.1

Revised plan
~~~~~~~~~~~~

The revised plan is priced as the flow builds it. The 1.2 sinks are cut at 350 um and 320 sinks
per gate and region, which gives 273 gate parts of 113 originals and 28 free parts. Each head
drives a clkbuf_16 root on a net of 5 um, and the root's net runs from the tap to the leaves'
places, so the wire out to the part switches at the gate's rate. A part's sinks are split into
clusters by weight (an SRAM clock pin counts as 8 registers), at most 32 sinks within 120 um, and
each leaf stands at its cluster's centre, a clkbuf_16 where the weight is over 24 and a clkbuf_8
otherwise. A part of one cluster gets one leaf too (117 parts). The taps need 22 levels at 24
heads each, and the balance is priced at 50 tap levels, 80 trims behind gates and 30 leaf balance
cells on gated nets, both at the median gate rate. Roots and trims are priced as clkbuf_16, so a
root that the balance makes smaller or a clkbuf_4 trim costs less than shown.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Installed (mW)
     - Update (mW)
     - Every lane running, installed (mW)
     - 1.2 installed (mW)
   * - trunk, H-tree and branches
     - 41
     - 2.20
     - 2.30
     - 2.20
     - 2.20
   * - tap levels (clkbuf_16)
     - 50
     - 2.63
     - 2.68
     - 2.63
     - 2.68 (78)
   * - balance pads on the free clock
     - 0
     - 0
     - 0
     - 0
     - 6.03 (491)
   * - gates (sdlclkp_4)
     - 273
     - 1.06
     - 1.07
     - 1.68
     - 1.55 (325)
   * - free heads (clkbuf_16)
     - 28
     - 0.62
     - 0.62
     - 0.62
     - 1.18 (30)
   * - trims behind gates
     - 80
     - 0.06
     - 0.06
     - 0.22
     -
   * - local roots (clkbuf_16)
     - 301
     - 2.60
     - 2.74
     - 6.41
     - 4.72 (721 roots and inner levels)
   * - leaf buffers (627 clkbuf_8, 241 clkbuf_16)
     - 868
     - 4.95
     - 5.09
     - 15.96
     - 7.16 (1,635)
   * - leaf balance buffers (clkbuf_16)
     - 30
     - 0.02
     - 0.02
     - 0.08
     - 0.46 (144)
   * - clk_apb, clk_err and other clock cells
     -
     - 0.53
     - 0.54
     - 0.53
     - 0.53
   * - total
     -
     - 14.69
     - 15.12
     - 30.35
     - 26.51

The revised plan passes the mark by 1.0 mW on both kits (14.69 against 15.7 mW installed, 15.12
against 16.1 mW with the update). With every lane running it draws 30.35 mW installed and 31.33 mW
with the update, against 33.00 and 34.77 mW for the first plan. The power that the first plan put
into the gates' nets now sits in the roots' nets, at the same rate, and the free heads drive only
their roots.

Balance cells by where they stand: 28 tap levels beyond one for every 24 heads on the free clock,
80 trims and 30 leaf balance cells on gated nets, none elsewhere. Two figures of this plan need a
watch on the layout. A root at the tap drives up to 1,087 um of wire to its farthest leaf, so its
slew at ss reaches 0.41 ns (0.44 ns with the update) from the Liberty tables. Leaves sized by
weight rather than slew give 90 ps at tt on average, but 52 leaves pass 135 ps and 15 pass 150 ps
on the installed extraction (79 and 27 with the update), mostly clkbuf_8 leaves of 24 registers or
fewer spread over their 120 um. Both are estimates without the wire's own RC, and sign-off's
clock-pin slew on the layout decides.

Gate edge rates and the window
------------------------------

``make gating-window`` runs the locked workload with a second edge counter in every sdlclkp_4
and a watcher on ``lane_en`` in the top, and ``scripts/gating_report.py --bench-log`` turns its
log into each gate's edges a core cycle. The window in which every lane runs starts at the first
core edge with every lane enabled and ends at the last. The sign-off power run over that window
must use the same bounds:

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Core cycles
   * - every lane enabled
     - 55,082.810
     - 79,144.040
     - 2,647 of 11,765

Both bounds fall between core edges, and every lane stays enabled for all 2,647 cycles.

.. list-table::
   :header-rows: 1

   * - Gate (RTL)
     - Workload
     - Every lane running
   * - lane gates (3)
     - 0.250
     - 1.000
   * - LMS read data
     - 0.089
     - 0.395
   * - filter outputs (3)
     - 0.062 to 0.064
     - 0.249
   * - Farrow window, weights and delays (21)
     - 0.062 to 0.064
     - 0.248 to 0.249
   * - port-0 requests and other per-symbol gates
     - 0.009 to 0.125
     - up to 0.25
   * - gates that pass no edge in the window
     - 0 to 0.003
     - 0 (39 gates)

No gate but the lane gates is near one edge a cycle while every lane runs, so the rule of P3 leaves
every group gate at its tap. The power run over the window on the 1.2 layout was not yet available,
so the in-service figures use these bench rates.

Insertion and skew
------------------

Each planned head is timed behind its tap level from the kit's Liberty tables at ss
(ss_100C_1v60) and ff (ff_n40C_1v95), at its own loads with the wire capacitance scaled from tt
by sign-off's ratio for the kit, and without the wire's own RC. The tap level's output slew is
taken as 0.15 ns at ss and 0.07 ns at ff. The taps arrive at 2.12 to 2.22 ns at ss and a tap level
takes 0.21 to 0.33 ns (1.2), and at ff we scaled both by 1.2's ff-to-ss ratio of the upper tree
(0.84 to 0.88 ns and 0.09 to 0.15 ns).

.. list-table::
   :header-rows: 1

   * - Stage (installed kit)
     - ss (ns)
     - ff (ns)
   * - sdlclkp_4 into its root's net
     - 0.34 to 0.79 (mean 0.48)
     - 0.10 to 0.27
   * - clkbuf_16 free head into its root's net
     - 0.26 to 0.45
     - 0.09 to 0.17
   * - clkbuf_16 root into its leaves
     - 0.20 to 0.44 (slew up to 0.19)
     - 0.07 to 0.14
   * - leaf into up to 32 clock pins
     - 0.18 to 0.38 (slew up to 0.20)
     - 0.06 to 0.14
   * - behind the tap level
     - 0.64 to 1.44
     - 0.23 to 0.45
   * - insertion
     - 2.97 to 3.98
     - 1.16 to 1.48

The table is the first plan's. With the update's extraction its deepest head reads 4.05 ns at ss
and 1.50 ns at ff. The revised plan, with every head's root beside it at the tap, reads 2.97 to
3.87 ns at ss and 1.16 to 1.48 ns at ff (3.91 and 1.49 ns with the update), the sdlclkp_4 taking
0.34 ns into its root at ss and the root 0.21 to 0.50 ns into its leaves. In both plans the
deepest head is the one whose part lies farthest from its tap, and the spread behind the levels
(0.7 to 0.8 ns at ss) is what the tap levels and trims must balance, so the skew rests on the
balance, as in 1.2. Both stay inside 1.2's 4.13 ns ceiling but not inside the 3.8 ns aim.

What this leaves open: the internal energy of each size is 1.2's mean at 1.2's loads and slews,
the root and leaf nets are spanning trees, not routes, and the balance cells are counted from the
plan, not from a layout.

Estimate against the built tree
-------------------------------

The release layout of 1.3 (built by the flow of ad45913, the same in the project folder and in the
release clone) builds the revised plan with the changes that its attempts brought (below): leaves of
at most 24 pins within 100 um, clkbuf_16 over 12 pins, and one more gate size on the ladder. ``scripts/clock_cells.tcl`` lists every cell of the clk_core, clk_apb and
clk_err trees from the database, with its place, the gate above it and the loads on its output net.
The layout tool runs it as the clock check is run (``CLOCK_DB=... CELLS_FILE=... $(PNR)
scripts/clock_cells.tcl``), and ``scripts/clock_power_estimate.py --built CELLS --built-clones
CLONES`` prices the listed cells with the estimate's per-cell model. A cell's part comes from its
name (``clk_core_tree_*``, ``clk_core_tap_*``, ``clk_core_free_*``, ``clk_core_local_N_root``,
``clk_core_local_N_K``, ``clk_core_trim_*``, ``clk_core_leaf_*``, the sdlclkp gates and the cells of
the clk_apb and clk_err trees). Its wire is the spanning tree over its loads' places, as in the
estimate, and its rate is that of the gate above it, or the clock's own on the free clock.

We first priced the 1.2 release layout this way, so the model can be read against sign-off. It gives
25.84 mW installed and 26.38 mW with the update, against sign-off's 26.51 and 27.02 mW. The
0.67 mW gap lies in the long nets on the free clock: the trunk, H-tree and branches read 0.27 mW
low (1.93 mW against 2.20), the tap levels 0.16 mW and the balance pads 0.17 mW, since their wire
costs more than the leaf wire fit gives. The estimate carried the trunk over from 1.2's sign-off
figure, so on the built side the same 41 cells read about 0.3 mW lower.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate, cells
     - Estimate, installed / update (mW)
     - Built, cells
     - Built, installed / update (mW)
     - Sign-off, installed / update (mW)
   * - trunk, H-tree and branches
     - 41
     - 2.20 / 2.30
     - 41
     - 1.91 / 2.02
     - 2.24 / 2.34
   * - tap levels (clkbuf_16)
     - 50
     - 2.63 / 2.68
     - 70
     - 2.10 / 2.12
     - 2.14 / 2.17
   * - balance pads on the free clock
     - 0
     - 0
     - 0
     - 0
     - 0
   * - gates
     - 273 (sdlclkp_4)
     - 1.06 / 1.07
     - 251 (148 sdlclkp_4, 45 _2, 58 _1)
     - 0.96 / 0.96
     - 0.93 / 0.93
   * - free heads
     - 28 (clkbuf_16)
     - 0.62 / 0.62
     - 25 (12 clkbuf_16, 3 _8, 10 _4)
     - 0.37 / 0.38
     - 0.38 / 0.38
   * - trims behind gates
     - 80
     - 0.06 / 0.06
     - 129 (105 clkbuf_16, 24 clkbuf_4)
     - 0.22 / 0.22
     - 0.22 / 0.23
   * - local roots
     - 301 (clkbuf_16)
     - 2.60 / 2.74
     - 276 (203 clkbuf_16, 73 clkbuf_8)
     - 2.23 / 2.34
     - 2.42 / 2.52
   * - leaf buffers
     - 868 (627 clkbuf_8, 241 clkbuf_16)
     - 4.95 / 5.09
     - 1,064 (541 clkbuf_8, 523 clkbuf_16)
     - 6.24 / 6.42
     - 5.89 / 6.05
   * - leaf balance buffers (clkbuf_16)
     - 30
     - 0.02 / 0.02
     - 0
     - 0
     - 0
   * - clk_apb, clk_err and other clock cells
     -
     - 0.53 / 0.54
     - 116
     - 0.61 / 0.62
     - 0.60 / 0.61
   * - total
     -
     - 14.69 / 15.12
     -
     - 14.64 / 15.08
     - 14.82 / 15.21

The built tree prices within 0.05 mW of the estimate on both kits, but its parts moved. The leaves
cost 1.3 mW more: smaller clusters, for the clock-pin slew, gave 1,064 leaves against 868, half of
them clkbuf_16. The tap levels cost 0.5 mW less, though there are 70 of them against 50, because
every head and root stands at its tap point and the levels drive little wire. The roots and the free
heads cost 0.6 mW less, with fewer parts and with a quarter of the roots and 13 of the free heads
made smaller by the balance. The trims cost 0.2 mW, for 129 of them against 80, and the trunk reads
0.3 mW below the figure that the estimate carried over from 1.2's sign-off.

Balance cells by where they stand: 70 tap levels on the free clock, 129 trims on gated nets, none at the leaves and no pads. Besides cells,
73 roots, 103 gates and 13 free heads are a size smaller than built. That is far from the few tens
of balance cells the plan aimed at, because the heads' own delays differ by 1 ns (attempts, below).

The model's weak points stand as before: 1.2 had no clkbuf_4, so its energy is scaled from
clkbuf_8 and clkbuf_16, and on 1.2's own layout the model reads 0.67 mW under sign-off, mostly in the
long nets on the free clock.

The tree as built
-----------------

The clock check (``make check-clocks``) reads the release layout of 1.3 at ss and ff on the
installed and the update's extraction; the clock-pin slew at tt is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - 1.3, installed extraction
     - 1.3, update's extraction
     - 1.2, installed / update
   * - clk_core insertion at ss
     - 2.97 to 3.87 ns
     - 3.64 to 4.07 ns
     - 3.74 to 4.21 ns
     - 3.90 to 4.13 / 3.99 to 4.25 ns
   * - clk_core insertion at ff
     - 1.16 to 1.48 ns
     - 1.33 to 1.50 ns
     - 1.37 to 1.55 ns
     - 1.42 to 1.54 / 1.46 to 1.57 ns
   * - swing from ss to ff, mean
     -
     - 2.42 ns
     - 2.50 ns
     - 2.54 / 2.62 ns
   * - skew at ss / ff
     -
     - 0.421 / 0.169 ns, missed
     - 0.471 / 0.181 ns, missed
     - 0.229 / 0.115, 0.267 / 0.112 ns
   * - divergent part at ss
     - 2.6 to 2.95 ns (1.2's estimate)
     - 3.15 ns, pending
     - 3.25 ns
     - 3.24 / 3.33 ns
   * - SRAM clock pins within 0.15 ns of their captures
     -
     - 13 of 14 (lane 1 table port 1 -0.160 ns, pending)
     - 13 of 14 (-0.151 ns)
     - 13 of 14
   * - clock-pin slew at tt
     - leaves at 115 ps
     - 126 ps (sign-off)
     - 133 ps (sign-off, ECO layout)
     - 78 / 82 ps
   * - trunk, H-tree and branch wire
     - 18,225 um planned
     - 18,290 um, routed first and kept (42 of 42 nets)
     - unchanged
     - 19,335 um, routed with the rest

The insertion stays under 1.2's 4.13 ns and misses the 3.8 ns aim: every register now lies a gate,
a root and a leaf behind its tap level, and the balance brings the heads toward the slowest of them.
The skew misses badly. Below their taps the heads' own delays span 1 ns on the placement estimate,
from a gate of a few registers to a lane gate part of 320, and the levels and the ladder behind the
gates bring them within about 0.1 ns of the target on the estimate. The routes then shift every tap
by 0.03 to 0.15 ns against the estimate and every head by its own amount, and after routing a step of
the ladder no longer has the delay it had on the estimate: a clkbuf_8 root adds 0.05 to 0.15 ns and
a trim 0.22 to 0.36 ns. The routed balance moves up to three steps a round and settles on the best
step it has measured, which leaves some heads 0.1 ns early or late, and the leaves of one lane gate
part lie up to 0.15 ns apart. Sign-off times every path with the propagated clocks, so the skew
costs only the slack it shows (the setup slack, release record).

Attempts
--------

Every attempt below starts from 1.2's placement (the RTL and the placement stage did not change),
builds the trunk, H-tree and branches as 1.2 did, and differs only below the taps. Figures are the
layout tool's at ss without derates, on the placement estimate for the clock tree stage and on the
extracted routes after the routing stage's balance.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Result
     - Why it was left
   * - 1
     - Own local trees below every head (the tree builder only on clk_apb and clk_err): a clkbuf_16
       root at the part's centre and clkbuf_8 leaves of 32 pins; parts of 400 um and 400
       registers; one-cluster parts with a single leaf; clkbuf_4 trims behind the gate, levels and
       trims chosen together
     - not settled after 10 rounds on the placement estimate, sinks 3.66 to 4.18 ns; the heads'
       own delay ran from 0.4 to 1.6 ns, the gate alone 0.43 to 0.60 ns into its wire to the part
     - the gate's delay into a long wire varies most, and a trim's delay (0.22 to 0.36 ns
       measured) was not the 0.17 ns assumed, so trims oscillated
   * - 2
     - Parts of 350 um and 320 registers; levels first, then trims with each head's trim delay
       measured; a smaller gate (sdlclkp_2, _1) as a finer step
     - settled at 3.52 to 3.99 ns; the gate-size step overshot to 4.46 ns before it turned back
     - a trim is at least 0.29 ns, so heads that lacked 0.1 to 0.2 ns stayed early
   * - 3
     - The root beside the gate at the tap, so that every gate drives one pin (0.35 ns
       everywhere); every part with a root and leaves; root sizes and trims on one ladder per head;
       target the latest head, and after routing the earliest that every head can reach
     - 49 levels and 41 trims on the placement estimate (3.36 to 3.75 ns); after routing 0.344 to
       0.437 ns at ss (0.394 to 0.500 ns with the update) over five variants of the routed balance
       (leaf balance before or after the trims, each extraction alone or their mean, level moves
       after routing); setup +0.50 ns, hold at ff +0.02 ns until a hold repair followed the setup
       repair
     - after routing a root step's delay varies with its load by more than the steps differ, so
       the routed balance overshot (to 4.24 ns in its first round) and settled on the best step it
       had measured
   * - 4
     - Gate sizes back on the ladder as its finest step, moves of up to three steps, the median of
       the heads as the routed target, each SRAM clock pin with a free head of its own balanced
       against its capture registers, no clkbuf_4 root on a root of more than six leaves
     - 0.394 ns at ss (0.406 ns with the update), 0.187 ns at ff; insertion 3.51 to 3.90 ns at ss;
       two SRAM clock pins 0.17 to 0.20 ns early
     - 633 clock pins read over 150 ps at tt (worst 193 ps) behind clkbuf_8 leaves of 20 to 24 pins
       and clkbuf_4 roots, which sign-off would fail
   * - 5 (release)
     - No root under clkbuf_8, and no clkbuf_8 root on more than six leaves; leaves clkbuf_16 over
       12 pins; leaves of 24 pins within 100 um (32 within 120 um gave 177 ps at tt)
     - 0.421 ns at ss (0.471 ns with the update), 0.169 ns at ff; insertion 3.64 to 4.07 ns; the
       worst clock pin 135 ps at tt on the nominal extraction; one SRAM clock pin 0.16 ns early
     - kept: the only attempt that passes the clock-pin slew, with the lowest clock power of those
       that keep insertion under 4.13 ns

The skew target stays missed after these attempts. What they point to is the source of the
spread: heads that differ by 1 ns below their taps, so that most of the balance is done by cells
whose delay depends on a load that only routing fixes. Parts of equal load, or a balance that adds
delay in a step that is small and independent of the load, would address it; neither was tried.
