Bureya-DPD floorplan and clocking
=================================

The block is a 4:3 rectangle with the SRAMs in two rows along the north and south edges and the lane
logic in the band between them. Each lane runs west to east: symbols come in on the west edge, pass
the lane's predistortion table at the west end of a row, and leave through the mixer beside the
lane's NCO table at the east end, where the combiner drives the ``dac_`` pins. The floorplan script
(``flow/floorplan.tcl``) finds every macro by query, places it from this arrangement for the carrier
count it finds, and fails if a gap or a channel comes out narrower than stated here. The CI
floorplan check (``scripts/check_floorplan.tcl``) measures the placed result again.

Outline
-------

The outline is derived from the scan-inserted netlist, counted as the placer counts utilization:
standard cells with their scan twins and taps, plus the macros, over the core area, at 58% at the
start of placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells with scan flops and taps
     - 917,100
   * - 3 tables of 512x32 (683.1 by 416.5 um)
     - 853,600
   * - 4 tables of 256x32 for the NCOs and the queue (479.8 by 397.5 um)
     - 762,800
   * - total
     - 2,533,600
   * - core at 58%
     - 4,368,300

The script solves the 4:3 die from that figure with a 5 um margin and snaps it to the rows and
sites, which gives a die of 2424.48 by 1818.36 um and 58.11% at the start of placement (commit
15b86b6, pipelined lanes with three-cell address chains). That commit is the RTL freeze, and the
outline is fixed there: the sign-off configuration holds the die to 2424.48 by 1818.36 um as a goal.

Macros
------

A row of two tables and two NCO tables with 60 um gaps is 2506 um wide, more than the core's 2414
um, so with three lanes each row holds three macros and lane 1 uses both rows.

.. list-table::
   :header-rows: 1

   * - Row
     - West end
     - East end
   * - north (R180)
     - lane 2 table
     - lane 1 NCO table, lane 2 NCO table
   * - middle band, west half (MX)
     - record queue
     -
   * - south (MY)
     - lane 0 table, lane 1 table
     - lane 0 NCO table

Port 1 of every row macro faces the core centre and port 0 faces the edge channel, which carries the
registered LMS and APB buses. Both long sides of these SRAMs carry address pins, so the macros keep
an end channel of 60 um from the west and east core edges instead of standing flush, and their
address drivers can stand within 20 um of every pin. Each macro's top edge sits 0.8 um above a
multiple of 6.9 um, which routes cleanly on this kit.

.. list-table::
   :header-rows: 1

   * - Channel
     - Minimum (um)
     - Placed, first three-lane run (um)
   * - between macros of one group
     - 60
     - 60.26
   * - edge channel (port 0 side)
     - 60
     - 60.16 south, 61.04 north
   * - end channel, west and east
     - 30
     - 60.26
   * - central gap, north row (``err_`` and ``apb_`` pins)
     -
     - 574.08
   * - middle band height
     -
     - 839.26

Every macro has a 5 um halo, and soft placement blockages cover the channels so that the placer
does not pack logic into their mouths. Each address pin is driven by its own chain of a buf_8 and
two clkinv_16, because the macros allow only 0.04 ns of slew on their address pins. The last
clkinv_16 stands within 20 um of the pin and the other two cells on the next sites outward, which
gives at most 0.0385 ns at the slow corner after placement. The read capture registers, and the
forwarding gates ahead of them, stand within 50 um of the ``dout`` pins, because the macro can
drive only 27.6 fF.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count (C = 3)
     - Layer
   * - west
     - ``sym_*``, in groups by lane
     - 18 C = 54
     - met3
   * - east
     - ``dac_data``, ``dac_valid``, ``clk_core``, ``rst_core_n``
     - 35
     - met3
   * - north, central gap
     - ``apb_*``, ``err_*``, ``clk_apb``, ``rst_apb_n``, ``clk_err``, ``rst_err_n``
     - 123
     - met2
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - met2

That is 18 C + 176 pins in all, 230 with three lanes.

Power grid
----------

The cells' rails are on met1. Vertical met4 straps (1.6 um, at a 27.14 um pitch) run between the
macros, and horizontal met5 straps (1.6 um, at 27.2 um) cross the whole block, over the macros too,
whose ``vccd1`` and ``vssd1`` pins join them. The block's supply pins are the met5 straps' ends on the
west and east edges, where the chip's grid joins, and the IR analysis feeds the grid from those
points only. Each SRAM counts as 6 mW there, and the limit is 3% of the supply on each rail.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Registers (approx.)
     - Gating
   * - ``clk_core``
     - 9.091
     - 12,887
     - one sdlclkp per lane for the datapath and the read ports, and 110 group gates, all on the
       free clock; the layout copies them into 325 gates
   * - ``clk_apb``
     - 20
     - 88
     - 2 sdlclkp, on the holding and read data registers (81 bits)
   * - ``clk_err``
     - 16
     - 277
     - 8 sdlclkp, one a FIFO word (256 bits)

Every clock gate is an sdlclkp whose scan enable is ``scan_en``, and every register passes exactly
one gate. The tree of clk_core balances the SRAM clock pins with their capture registers, because the
read data arrive after the falling edge and a late macro clock eats directly into the half period
left for the access.

Timing budget at the slow corner
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 9.091
   * - setup uncertainty
     - 0.30
   * - OCV, 5% of the data path and of the tree's divergent part
     - 0.45
   * - scan flop clock-to-Q and setup
     - 1.20
   * - logic and wire
     - about 7.1

A table read has half a period, 4.55 ns, for the macro's access, the wire and the capture flop. The
macros have typical Liberty only, while at ss the kit's cells are 2.1 to 2.3 times slower than at tt,
so we take the access as about 1.2 ns. Sign-off scales the macros' delays and setup checks at ss, and
their delays at ff, by the ratios that ``scripts/sram_scale.py`` reads off the kit's flops, buffers
and inverters (late delay x2.175, setup x3.551 at ss, early delay x0.467 at ff, with the 5% OCV), and
keeps the 10% derate of a typical-only view on the other side. ``make check-sram-timing`` also scales
the hold checks at ff. Every timing figure that rests on the macros is an estimate.

Clock trees
-----------

The clk_core tree is built by ``flow/clock_tree.tcl`` from the floorplan, before the tree builder
runs. A trunk of two clkbuf_16 runs 1.22 mm from the pin in the middle of the east edge to the
H-tree's root at the core's centre. The H-tree's two bars run 221 um below and above the root, clear
of the record queue, and reach eight band taps over 603 um and 302 um. The two wide gaps of the macro
rows and the six edge channels behind the macros get taps of their own, each on a branch of three
stages from the root that the script routes round the macros on a 10 um grid, so every tap lies
five stages from the pin. Every sink belongs to the tap that reaches it by the shortest route, SRAM
clock pins included.

.. image:: clock_tree.png
   :width: 100%

The picture shows the routed trunk, H-tree and branches, each in a colour of its own, and the taps
with their clock gates and free heads over the SRAM macros (``make clock-tree-picture``). North is
up and the pin is on the right.

A clkbuf_16 stage costs its own delay into the wire's capacitance, since the wire's resistance adds
only a few picoseconds at these lengths, so fewer and longer stages are faster. We measured a line of
clkbuf_16 on the kit's Liberty and layer figures (placement estimate, met3):

.. list-table::
   :header-rows: 1

   * - Pitch
     - Stage at ss
     - Slew at ss
     - Stage at tt
     - Slew at tt
   * - 400 um
     - 0.392 ns
     - 0.148 ns
     - 0.241 ns
     - 0.099 ns
   * - 600 um (the tree's pitch)
     - 0.421 ns
     - 0.203 ns
     - 0.262 ns
     - 0.138 ns

The tree uses 600 um, under the 0.15 ns clock-pin slew at tt; no register hangs on these nets, and
their long vertical runs are on met4, which the kit update leaves unchanged.

Every gate on clk_core is copied once for each part of its registers in each tap region, a part
being at most 350 um across and 320 registers, and every copy takes its original's enable and
``scan_en``. The gates stand at their tap, so the free-running clock ends there; registers without a
gate hang behind a clkbuf_16 of their own at the tap (a free head), and so does each SRAM clock pin.
The layout writes the list of copies, and ``make check-clones`` holds each copy to its original.

Below each head ``flow/clock_local.tcl`` builds the local tree itself: a clkbuf_16 root beside the
head at the tap, and one level of leaves at the centres of the head's register clusters, each leaf at
most 24 clock pins within 100 um, a clkbuf_16 over 12 pins and a clkbuf_8 below. So every register
lies three cells behind its tap level: a gate (0.35 ns into its root's pin at ss, the same at every
tap), a root that drives the wire to its part, and a leaf. The tree builder works only on clk_apb
and clk_err. The trunk, H-tree and branches are routed first, alone, and kept fixed while the rest is
routed (``flow/clock_route.tcl``); the routing stage reports each of their nets against its planned
length.

The heads still differ by up to 1 ns below their tap, from a gate of a few registers to a lane gate
part of 320, so they are balanced at their taps, in two steps. On the placement estimate each head
moves between levels of clkbuf_16 at its tap (24 heads at most on each). Then each head steps along
a ladder of a smaller gate (20 to 40 ps each), a clkbuf_8 root (about 0.09 ns, only where the root
drives six leaves or fewer) and trims, clkbuf_16 or clkbuf_4 between the gate and its root (0.29 to
0.33 ns each). A trim switches only when its gate passes an edge, and no cell stands on the free clock
for balance beyond the tap levels, so a free head steps by sizes only. After routing the ladder runs
again on the installed and the update's extraction, toward the median of the heads, and an SRAM
clock pin's head toward the mean of its SRAM's capture registers. clk_apb and clk_err are built whole
by the tree builder, and their early leaf nets get a clkbuf_16.

The sign-off command times the trees but holds no target on their shape, so ``make check-clocks``
reads the routed layout at ss and at ff, one corner a session, without derates. Each corner is read
twice, once with the layout's own extraction and once extracted with the kit update's rules (met1 to
met3 capacitance +12%, the rules of ``make check-kit-update``), because the update's heavier leaf
wire widens the skew. It measures the arrival of the rising edge at every register and SRAM clock
pin, and prints clk_core's insertion at ff and its swing from ss to ff beside the targets below.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Where it comes from
   * - skew, the spread of arrivals over the sinks of one clock, at ss and ff on both extractions
     - 0.27 ns
     - release 1.3's target. The setup uncertainty of the budget (0.30 ns) stood for the tree before
       it was built, and 1.2's tree read 0.267 ns at ss with the update's extraction
   * - latest clk_core insertion at ss, installed extraction
     - 4.13 ns
     - release 1.2's figure, which 1.3 must not exceed. The update's extraction adds about 0.12 ns
       there and is printed only
   * - SRAM clock pin against the mean arrival at the registers its outputs reach
     - 0.15 ns
     - the read path's half period, and the tree builder's own skew target
   * - divergent part of the tree at ss, from the end of the shared trunk to the latest sink
     - 1.86 ns
     - the OCV row of the budget: 0.45 ns less 5% of a full 7.14 ns data path leaves 0.093 ns, which
       is 5% of 1.86 ns

On the release layout of 1.3 (CI on a clean clone of 76ce45c; the release run and the project
folder built the same layout) the check reads these figures on the installed extraction.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Divergent part at ss (ns)
   * - ``clk_core``
     - 3.64 to 4.07
     - 0.421 (target 0.27, missed)
     - 3.15
   * - ``clk_apb``
     - 1.27 to 1.31
     - 0.042
     - 0.74
   * - ``clk_err``
     - 1.69 to 1.88
     - 0.192
     - 1.25

Thirteen of the fourteen SRAM clock pins lie within 0.15 ns of their capture registers (-0.148 to
+0.083 ns); the lane 1 table's port 1 reads -0.160 ns and is listed as pending. The clk_core tree
misses the skew target by 0.15 ns: the heads' own delays below their taps differ by 1 ns, and the
balance behind the gates settles on steps whose delay moves with the routes (runs/, *Clock tree 1.3:
clock power*). It also misses the divergent-part target: the trunk ends at the core's centre, and the
H-tree or a branch, the levels at the tap, one gate, a root, a leaf and the trims take 2.2 ns more to
the latest sinks. The OCV that the extra 1.29 ns costs is about 0.06 ns, which the sign-off setup
slack carries. Both misses are listed as pending. The clk_core tree
misses the divergent-part target: the trunk ends at the core's centre, and the H-tree or a branch,
the levels at the tap, one gate and a local tree take 2.3 ns more to the latest sinks. The OCV that
the extra 1.38 ns costs is about 0.07 ns, which the sign-off setup slack carries, and the miss is
listed as pending.

Scan
----

The layout swaps every flop for its mux-D twin after the floorplan and stitches eight chains by
location after the first global placement: chains 0 to 5 in clk_core, about 1,917 flops each,
chain 6 in clk_apb and chain 7 in clk_err. Chains never mix clocks, and none ends on the first stage
of a synchronizer. The stitch writes the chain order to ``build/pnr/scan_chains.txt`` for the shift
simulation.
