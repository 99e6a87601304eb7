Placement of the three-lane netlist
===================================

The synthesized netlist with ``NUM_CARRIERS = 3`` (80,859 cells, 11,866 registers) was taken
through the floorplan, scan swap and placement stages of ``flow/`` on four threads, with the layout
constraints as committed. The stages took 3 s, 1 s and 95 s. Timing is read at the slow corner
(ss, 1.60 V, 100 C) with scan flops, the constraint derates and uncertainty, on ideal clocks, from
the placement and from global routes.

Floorplan
---------

A row of two tables and two NCO tables with 60 um gaps is 2506 um wide, and the core is 2398 um, so
each row now holds three macros. The south row holds the tables of lanes 0 and 1 at the west end and
the NCO table of lane 0 at the east end. The north row holds the table of lane 2 at the west end and
the NCO tables of lanes 1 and 2 at the east end. Lane 1 runs through the centre of the middle band,
so its table in the south row and its NCO table in the north row are equally near it. The queue sits
in the middle band in the west half, as before.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``g_lane[0].u_lane.u_table.u_sram.u_macro``
     - MY
     - 65.32
     - 67.26
   * - ``g_lane[1].u_lane.u_table.u_sram.u_macro``
     - MY
     - 808.68
     - 67.26
   * - ``g_lane[0].u_lane.u_nco.u_sram.u_macro``
     - MY
     - 1862.54
     - 65.60
   * - ``g_lane[2].u_lane.u_table.u_sram.u_macro``
     - R180
     - 65.32
     - 1323.06
   * - ``g_lane[1].u_lane.u_nco.u_sram.u_macro``
     - R180
     - 1322.50
     - 1342.10
   * - ``g_lane[2].u_lane.u_nco.u_sram.u_macro``
     - R180
     - 1862.54
     - 1342.10
   * - ``u_err_queue.u_sram.u_macro``
     - MX
     - 364.32
     - 707.30

The die is 2407.88 by 1805.91 um, and utilization at the start of placement is 58.06%. End
channels and the gaps inside a group are 60.26 um, edge channels 60.16 um (south) and 61.04 um
(north). The central gaps are 370.76 um in the south row and 574.08 um in the north row, and the
middle band is 839.26 um high. Each of the 118 address pins has its clkinv_16 within 17.8 um and the
inverter ahead of it within 10.7 um of the driver. The 416 read capture registers are within 20.1 um
of their pins, and the 224 forwarding gates between a read port and its register within 12.3 um.
``make check-floorplan`` passes all 37 checks, and ``make check-floorplan-fails`` fails the check on
the 20.26 um gap it is given.

Timing
------

.. list-table:: Worst slack by path group (ns)
   :header-rows: 1

   * - Group
     - After design repair
     - Placed
     - Global routes
   * - clk_core
     - -1.13
     - +0.16
     - -0.13
   * - clk_apb
     - -3.44
     - -2.28
     - -2.28
   * - clk_err
     - -4.04
     - -3.03
     - -3.06
   * - path delay
     - -2.47
     - -1.95
     - -1.88
   * - asynchronous
     - -0.02
     - +0.16
     - +0.33

Hold reads +0.342 ns at placement. The clk_apb and clk_err misses are all scan_en paths launched
by another clock's input delay, and the path delay miss is ``test_mode`` to ``err_ready``, whose
9.0 ns bound meets the port's 7.2 ns output delay and leaves 1.8 ns to cross the die. With the
cross-clock scan_en paths cut in a scratch copy of the constraints, clk_apb reads +7.98 ns and
clk_err +3.83 ns, and the total negative slack falls from -942 to -1.9 ns, all on ``err_ready``.
While these ends stay, the setup repair judges the target out of reach and takes fewer steps.

The seed of the global placement moves these figures by half a nanosecond. With seeds 2 and 3
in place of 1, clk_core reads -0.22 and -0.30 ns at placement and -0.64 and -0.74 ns at global
routes, and the asynchronous group -0.73 and -0.53 ns at placement.

The nearest clk_core ends at placement, and at global routes, fall into these groups.

.. list-table::
   :header-rows: 1

   * - Cause
     - Start and end registers
     - Slack (ns), placed and routed
   * - Filter multiplier: a recoded coefficient bit drives over 20 partial-product gates, then
       full adders and the final adder
     - ``g_lane[1].u_lane.u_filter.coef_operand[0][9]`` to ``product_high[1][0][22]``;
       ``g_lane[0].u_lane.u_filter.coef_operand[2][9]`` to ``product_high[1][2][19]``
     - +0.16, +0.09; +0.18, -0.01
   * - Register read mux over every control register
     - ``u_apb_bridge.acc_addr[6]`` to ``u_csr_block.acc_rdata[21]``
     - +0.20, -0.09
   * - Farrow products
     - ``g_lane[0].u_lane.u_farrow.window[0][2][0]`` to ``w3[0][11]``
     - over +0.58, -0.21
   * - Table read data of a far lane into the LMS engine (1.9 mm)
     - ``g_lane[0].u_lane.u_table.u_sram.p0_rdata[7]`` to ``u_lms_update.old_i[7]`` and
       ``tab_rdata[7]``
     - over +0.58, -0.32
   * - LMS lane select into the read data mux
     - ``u_lms_update.select_lane[1]`` to ``u_lms_update.tab_rdata`` and ``old_q``
     - +0.59, +0.15

At placement the arithmetic paths spend 5.0 to 6.5 ns in 15 to 20 gates and under 1.2 ns in
wires, so they need a shorter logic depth in the RTL. The read mux and the LMS paths spend as much
in buffers and wire as in logic. The LMS engine settles north of the centre, beside the APB bridge
and the error FIFO, and the read data of the lane 0 table travel 1.9 mm to it, so they want a
register stage on the way. No macro read path is among them since the forwarding gates stand at
the pins. The test-mode reset bypass reaches the
farthest reset pin through 8.5 ns of buffers, mostly in chains of one load each, which leaves
+0.16 ns against its 9.0 ns bound. The reset ports have the same bound in test mode, so this net
needs a real buffer tree, or reset synchronizers nearer their registers, before the shift mode is
signed off.

Address pins
------------

Every one of the 118 address pins misses the macro's 0.04 ns slew limit: the worst reads 0.0787 ns
(``g_lane[2].u_lane.u_table.u_sram.u_macro/addr1[2]``), the median 0.067 ns and the best 0.054 ns.
The macro's Liberty measures slew from 10% to 90% and the cells' from 20% to 80%, so a slew at the
pin reads 4/3 of the driver's own figure, and the clkinv_16 must give 0.030 ns. It does so only with
an input slew under about 0.06 ns. The clkinv_4 ahead of it gives 0.24 ns into the clkinv_16's
38 fF, and the address registers give the clkinv_4 up to 0.78 ns. On a trial placement we changed
the cells in place and read the pins again:

.. list-table::
   :header-rows: 1

   * - Cells ahead of the clkinv_16
     - Worst slew at the pins (ns)
     - Pins over 0.04 ns
   * - clkinv_4 (as built)
     - 0.083
     - 118
   * - clkinv_16
     - 0.076
     - 118
   * - buf_8, then clkinv_4
     - 0.054
     - 118
   * - buf_8, then clkinv_8
     - 0.040
     - 5
   * - buf_8, then clkinv_16
     - 0.038
     - 0

So each address bit needs three cells: a buffer beside the inverter pair, and a clkinv_16 ahead of
the driving clkinv_16. The floorplan accepts any inverter ahead of the driver, but a third cell needs
the floorplan and its check to place it.

Open points
-----------

Legalization still moves some cells over 200 um (221 um at most). They are address registers and
compare gates tied to pins on both sides of a macro, which the placer leaves over it; the lower
overflow target cut their number from about 400 to about 240. The clock trees, detailed routing
and the fast corner were not run.
