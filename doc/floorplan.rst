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
     - one sdlclkp per lane for the datapath and the read ports, and 107 group gates, 36 of them
       behind the lane gates
   * - ``clk_apb``
     - 20
     - 88
     - 2 sdlclkp, on the holding and read data registers (81 bits)
   * - ``clk_err``
     - 16
     - 277
     - 8 sdlclkp, one a FIFO word (256 bits)

Every clock gate is an sdlclkp whose scan enable is ``scan_en``. A group gate stands at the centroid
of its registers. The lane gates stay near the clock root, because a lane spans most of the die's
width and a lane gate at its registers' centroid made the tree longer and the skew worse. The tree of clk_core balances the
SRAM clock pins with their capture registers, because the read data arrive after the falling edge
and a late macro clock eats directly into the half period left for the access.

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

The sign-off command times the trees but holds no target on their shape, so ``make check-clocks``
reads the routed layout at ss and at ff, one corner a session, without derates. It measures the
arrival of the rising edge at every register and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Where it comes from
   * - skew, the spread of arrivals over the sinks of one clock
     - 0.30 ns
     - the setup uncertainty of the budget, which stood for the tree before it was built
   * - SRAM clock pin against the mean arrival at the registers its outputs reach
     - 0.15 ns
     - the read path's half period, and the tree builder's own skew target
   * - divergent part of the tree at ss, from the end of the shared trunk to the latest sink
     - 1.86 ns
     - the OCV row of the budget: 0.45 ns less 5% of a full 7.14 ns data path leaves 0.093 ns, which
       is 5% of 1.86 ns

The tree is built from 16-drive clock cells and 12- and 16-drive buffers and inverters only. The
routing stage ends with a clock balance of up to five rounds: on the extracted routes, every leaf net
whose sinks arrive more than 0.22 ns before the latest sink of clk_core gets a clock buffer ahead of
those sinks, an SRAM clock pin is held within 0.10 ns of its capture registers, by a buffer ahead of
the pin when it is early or ahead of the captures when it is late, and the touched nets are routed
again. The tree builder's own estimate reads far less skew than the routed tree, whose branches
round the macros come out slower, so the balance works on extracted figures. After the rounds, a
balance buffer with too many sinks or too much wire for a 150 ps clock slew at tt gets parallel
buffers for parts of its sinks.

On the release layout of 1.1 (commit d60955a, CI run on a clean clone; the release run built the
same layout) the check reads these figures at ss.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Divergent part at ss (ns)
   * - ``clk_core``
     - 4.54 to 4.82
     - 0.279
     - 3.68
   * - ``clk_apb``
     - 1.21 to 1.22
     - 0.008
     - 0.69
   * - ``clk_err``
     - 1.39 to 1.43
     - 0.043
     - 0.72

Every SRAM clock pin lies within 0.15 ns of its capture registers (-0.131 to +0.100 ns). With the
kit update's extraction the ECO layout, whose tree is the same, reads 0.295 ns of clk_core skew,
5 ps inside the limit. The clk_core tree misses the divergent-part target. Each lane's clock passes
its lane gate, for most lane registers a group gate behind it, and a tree of about twelve levels,
since a lane's registers spread over most of the die's width (lane 0 from x = 203 to 2,158 um), and
the free branches are balanced to that depth. The second gate level adds one sdlclkp delay to the
divergent part of the budget, and the tree builder's result moves by some 0.6 ns of insertion between
near-identical netlists. A trunk from the pin to the lane gates, moved to their registers' centroid,
grew the shared part by 1.1 ns and the insertion by 1.2 ns in release 1.0, and was taken back
(runs/, *Clock gating, the clk_core tree and the clock balance*). The OCV that the extra 1.82 ns
costs is about 0.09 ns, which the sign-off setup slack carries, and the miss is listed as pending.

Scan
----

The layout swaps every flop for its mux-D twin after the floorplan and stitches eight chains by
location after the first global placement: chains 0 to 5 in clk_core, about 1,917 flops each,
chain 6 in clk_apb and chain 7 in clk_err. Chains never mix clocks, and none ends on the first stage
of a synchronizer. The stitch writes the chain order to ``build/pnr/scan_chains.txt`` for the shift
simulation.
