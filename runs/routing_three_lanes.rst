Clock tree, routing and GDS of the three-lane design
====================================================

The placed database of the three-lane netlist (the placement run record) was taken through the
clock tree, routing and final stages of ``flow/`` and streamed to GDS, on four threads, with the
layout constraints that ignore scan_en between unlike clocks and hold test_mode low. Timing is read
at ss (1.60 V, 100 C) and ff (1.95 V, -40 C) in one session, with the constraint derates. The routed
stages extract with the kit's maximum rules at ss and its minimum rules at ff.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at ss (ns)
     - TNS (ns)
     - Hold at ff (ns)
     - Notes
   * - clock tree and repair (placement wires)
     - 74 s
     - +0.49
     - 0
     - +0.15
     - 518 repair buffers, 394 hold buffers
   * - global routes, before repair
     - 
     - -0.12
     - -0.14
     - +0.05
     - 441 gcell edges over the adjusted capacity by 718 tracks, none over the tracks
   * - global routes, after repair
     - 
     - +0.34
     - 0
     - +0.13
     - 522 edges over the adjusted capacity by 826 tracks
   * - detailed routes, extracted
     - about 130 s
     - +0.21
     - 0
     - +0.13
     - no router violation, antenna or unrouted net
   * - final, with fillers, extracted
     - 60 s
     - +0.19
     - 0
     - +0.13
     - 179,000 decap and fill cells (plain fill since, see below), router check clean
   * - GDS
     - 20 s
     - 
     - 
     - 
     - 159 MB

Hold at ss is +0.54 ns and setup at ff +3.41 ns. Cell area with the macros is 2.58 mm2, 60% of the
core, as at placement, because the setup repair also shrank cells.

.. list-table:: Clock trees at ss, as the tree builder reports them
   :header-rows: 1

   * - Clock
     - Sinks
     - Cells
     - Insertion delay (ns)
     - Skew (ps)
   * - clk_core
     - 11,515
     - 888
     - 3.36 to 3.43
     - 71
   * - clk_apb
     - 88
     - 5
     - 0.69
     - 3
   * - clk_err
     - 277
     - 15
     - 0.85
     - 3

On the final routes the SRAM clock pins arrive between 3.13 and 3.32 ns early and 3.46 and
3.67 ns late at ss, against a mean of 3.39 ns at the registers, so the tables are clocked with their
capture registers. The lane clock gates sit at the centre of the die and their sinks span it, so
each gated tree takes about 2.4 ns below its gate. The enable paths into the gates therefore see 2.8 ns of skew, and they meet.

The worst setup paths at the end are Farrow products in lane 2 (``u_farrow.window[1][0][0]`` to
``w2[1][17]``, +0.19 ns). They spend 7.3 ns in 22 gates and little in wire, as at placement.

Causes and fixes
----------------

**Hold padding on scan_en.** The first tree run added 3 ns of delay cells to scan_en and missed
setup by 2.6 ns. scan_en's input delays are set with -add_delay, so reading the constraints again
after the tree kept the pre-tree delays beside the new ones, and the old minimum, a whole tree
earlier than the registers, asked for hold padding. The clock tree stage now removes them first.
Hold repair then found about 430 ends in place of 11,732.

**Tree cells.** With clock buffers alone, clk_core took 4.13 to 4.45 ns and its registers lay
743 ps apart by the timer. With strong plain buffers and inverters beside them the tree took 3.36
to 3.43 ns and 888 cells, in place of 924, and the registers lay 410 ps apart.

**Antennas.** Sign-off's check found 23 nets over the met4 side-area limit where the router found
none: 22 cell inputs with diodes, up to 6.5% over (3144 against 2952), and one SRAM data input 19
times over. The kit's cell LEF gives sky130_fd_sc_hd__diode_2 a gate area of
0.4347 um2 beside its diffusion, so each diode counted as gate and hid three quarters of its net's
metal. Sign-off's views give the diode no gate area. Clearing the diode's pin model left 22 nets
over by the router's own count, which the repair then mended.

The SRAM input and three more like it, all into din0 of the lane 0 table, stayed, up to 27 times
the limit. The SRAM pins lie
on met4, and sign-off counts a macro pin's met4 against that pin's own 0.06 um2 of gate without
crediting the diodes on the net. These write data nets run 800 um from their drivers north of the
macro around its east side to pins on its south edge, 300 um of it on met4. Nets into SRAM inputs now
route on met1 to met3, and a second antenna repair with the 30% margin follows the detailed route.
Sign-off's antenna check then passes. This took setup at ss from +0.43 to +0.19 ns.

Sign-off on the routed design
-----------------------------

A partial sign-off run on these files passed placement, macros, grid, routing, antennas, clocks and
LVS (each only failing its stale pending row). Setup and hold passed in the functional mode at all
three corners (+0.58 ns setup at ss and +0.11 ns hold at ff before the SRAM nets were moved). Three
items failed:

- Hold in shift mode, -2.11 ns at ss over 84 ends, on crossings such as ``u_apb_bridge.request`` to
  ``u_request_sync.sync_stage0``. Shift times the three clocks as one, and their trees differ by
  2.7 ns. The paths end at D pins that shift does not select.
- The slew at all 118 SRAM address pins, up to 0.083 ns at ss against 0.04 ns, as at placement.
- DRC: 12 npc.2 markers, each at an and2_0. Nine lay against a decap filler and three against a logic
  cell (o21ai_0, o21ai_1, buf_1).

Cells with npc at their edge
----------------------------

The final stage now places plain fill only, which removes the markers at the decaps. The full flow
with plain fill still left 6 npc.2 markers of the other kind. They come from the placement, which left 53 and2_0 and conb_1 cells touching a logic cell. The clock tree
and routing stages now keep a free site on both sides of and2_0 as well as conb_1 at every
legalization, and after the clock tree stage no such cell touches a logic cell.

The stages were run again on the newest placed database, with these changes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Notes
   * - clock tree, before repair
     - 
     - -0.62
     - -0.01
     - clk_core 3.33 to 3.38 ns with 46 ps of skew, clk_apb 0.71 ns, clk_err 1.11 ns
   * - clock tree, after repair
     - 55 s
     - +0.91
     - +0.15
     - 541 repair buffers, 430 hold buffers
   * - global routes, before and after repair
     - 
     - +0.28, +0.38
     - +0.08, +0.15
     - 1059 gcell edges over the adjusted capacity by 1449 tracks, none over the tracks
   * - detailed routes, extracted
     - 81 s
     - +0.43
     - +0.13
     - no router violation, antenna or unrouted net
   * - final, with plain fill, extracted
     - 44 s
     - +0.43
     - +0.13
     - 253,000 fill cells, router and antenna checks clean, 59% of the core
   * - GDS
     - 20 s
     - 
     - 
     - 

TNS is 0 at both corners from the clock tree stage on. The SRAM clock pins arrive between 3.11 and
3.26 ns early and 3.43 and 3.61 ns late at ss, against a mean of 3.40 ns at the registers. The worst
setup path is the lane 1 mixer (``u_mixer.i_sin_sum[7]`` to ``mix_q[11]``, +0.43 ns), followed by
Farrow sums from +0.51 ns.

A partial sign-off run on this layout (antenna, electrical, slack, clocks and drc) passes every item,
with no DRC marker. Its slack is +0.624 ns setup (func, ss) and +0.114 ns hold (func and shift, ff),
the clock latency 3.47 ns, the skew between registers 0.33 ns and at port registers 0.15 ns, and the
clock slew at typical 108 ps. The other checks were not run on it.
