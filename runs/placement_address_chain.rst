Placement with three-cell address chains
========================================

The three-lane design at commit 15b86b6 was synthesized (76,935 cells, 13,202 registers) and taken
through the floorplan, scan swap and placement stages of ``flow/`` on four threads. This netlist has
the pipelined filter, interpolator, mixer, register read and LMS read data, and every SRAM address
pin is driven by a chain of three kept cells: the address register feeds a buf_8
(``u_addr0_buf``, ``u_addr1_buf``), then a clkinv_16 (``u_addr0_pre``, ``u_addr1_pre``), then the
clkinv_16 at the pin (``u_addr0_drv``, ``u_addr1_drv``). The stages took 4 s, 2 s and 60 s. Timing
is read at the slow corner (ss, 1.60 V, 100 C) on ideal clocks, with the layout constraints as
committed.

Address drivers
---------------

With a clkinv_4 ahead of the driving clkinv_16, every one of the 118 address pins missed the macro's
0.04 ns slew limit (run record "Placement of the three-lane netlist", section Address pins). The
clkinv_4 gave the driver an input slew of about 0.24 ns, and with that input the driver's own slew
stays well above the 0.030 ns it must give. The wrappers now put a buf_8 and a second clkinv_16
ahead of the driver, so the floorplan script follows each pin back through all three cells. It
accepts only the wrapper's own cells for that port and bit, each with its chain input as its only
load, and fixes them in a row outward from the pin: the driver beside the pin, the pre-driver on the
next free site outside it, and the buffer outside the pre-driver. The floorplan check measures the
same three distances on the placed layout. The two-cell figures below are those of the earlier run.

.. list-table::
   :header-rows: 1

   * -
     - Two cells
     - Three cells
   * - cells ahead of the driving clkinv_16
     - clkinv_4
     - buf_8, clkinv_16
   * - driver to its pin, worst (um)
     - 17.8
     - 17.8
   * - pre-driver to the driver's input, worst (um)
     - 10.7
     - 14.2
   * - buffer to the pre-driver's input, worst (um)
     -
     - 11.4
   * - slew at the pins, best, median and worst (ns)
     - 0.054, 0.067, 0.0787
     - 0.0366, 0.0375, 0.0385
   * - pins over 0.04 ns
     - 118
     - 0

The slews were read from the placed DEF with wires estimated from the placement, and the stage
report agrees::

  address pins 118, 0 over 0.04 ns, worst slew 0.0385 ns at u_err_queue.u_sram.u_macro/addr1[7]

Along the chain the buffer takes 0.11 to 1.01 ns from the far address registers, hands the
pre-driver 0.12 to 0.13 ns, and the pre-driver gives the driver 0.059 to 0.062 ns. What is left to
vary is the wire from the driver to the pin. A driver 7.5 um from its pin gives 0.0366 ns and one at
17.8 um gives 0.0385 ns, which puts the 20 um bound of the check just under the limit. The worst
pins are the queue's and the NCO tables' ``addr1[4]`` to ``addr1[7]``, four pins within 2.4 um on
one edge, whose drivers stand in four rows, one above the other. The chain adds about 0.74 ns to the
read address path, whose worst setup slack at the macro pins is +5.08 ns
(``g_lane[1].u_lane.u_input.read_addr[6]`` to ``u_table`` ``addr1[6]``).

Floorplan
---------

The larger netlist gives a die of 2424.48 by 1818.36 um with 58.11% at the start of placement. The
macro rows keep their order and 60.26 um gaps, the central gaps open to 387.32 um (south) and
590.64 um (north), and the north edge channel is 65.02 um. ``make check-floorplan`` passes all 38
checks. ``make check-floorplan-fails`` fails the check on its two bad layouts: the 20.26 um gap
and an address buffer moved 40 um along its channel, read 48.68 um from its pre-driver. The layout
of the two-cell chain fails the pre-driver and buffer lines.

Timing
------

.. list-table:: Worst slack by path group (ns)
   :header-rows: 1

   * - Group
     - After design repair
     - Placed
     - Global routes
   * - clk_core
     - -0.26
     - +0.66
     - +0.005
   * - clk_apb
     - +7.08
     - +7.41
     - +7.38
   * - clk_err
     - +3.70
     - +4.40
     - +4.32
   * - path delay
     - +5.19
     - +4.21
     - +3.94
   * - asynchronous
     - +2.05
     - +0.37
     - +0.35

Total negative slack is zero at placement and at global routes, and hold reads +0.403 ns at
placement. The placed design covers 2,564,402 um2, 59% of the core. Since the earlier run the
layout constraints time scan_en only against each register's own clock and hold test_mode low,
which removed its clk_apb, clk_err and path delay misses.

Global routing of the saved placement in a session of its own reads clk_core at +0.428 ns and the
asynchronous group at +0.33 ns, with 714 congested gcell edges where the stage had 655. The table
gives the stage's figures, and the two routes of one placement differ by 0.4 ns on clk_core.

The nearest clk_core ends at placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``g_lane[2].u_lane.u_farrow.mu_one[0][7]``
     - ``g_lane[2].u_lane.u_farrow.first_sum[0][21]``
     - +0.659
   * - ``u_combiner_sum.gain_q[10]``
     - ``u_combiner_sum.part_q_high[26]``
     - +0.717
   * - ``g_lane[0].u_lane.u_farrow.window[1][2][1]``
     - ``g_lane[0].u_lane.u_farrow.w2_third[1][16]``
     - +0.735
   * - ``g_lane[0].u_lane.u_farrow.mu_two[0][5]``
     - ``g_lane[0].u_lane.u_farrow.first_sum[0][21]``
     - +0.740
   * - ``g_lane[0].u_lane.u_filter.acc_carry[1][2]``
     - ``g_lane[0].u_lane.u_filter.y_q[14]``
     - +0.757
   * - ``g_lane[0].u_lane.u_filter.acc_carry[1][2]``
     - ``g_lane[0].u_lane.u_filter.y_q[3]``
     - +0.762
   * - ``g_lane[0].u_lane.u_farrow.window[1][2][1]``
     - ``g_lane[0].u_lane.u_farrow.w2_third[1][17]``
     - +0.769
   * - ``g_lane[0].u_lane.u_filter.acc_carry[1][2]``
     - ``g_lane[0].u_lane.u_filter.y_q[13]``
     - +0.777
   * - ``g_lane[0].u_lane.u_filter.acc_carry[1][2]``
     - ``g_lane[0].u_lane.u_filter.y_q[7]``
     - +0.778
   * - ``g_lane[0].u_lane.u_filter.acc_carry[1][2]``
     - ``g_lane[0].u_lane.u_filter.y_q[0]``
     - +0.779

At global routes the register read of the CSR block leads (``u_csr_block.acc_rdata[28]`` at
+0.428 ns in the separate session), followed by the filter products and outputs of lane 0.

Open points
-----------

The worst address pin has 0.0015 ns in hand, read on estimated wires only. The slew on routed wires
and at the fast corner has not been read. The port buffer of ``scan_out[0]`` (a buf_1) misses its
own slew limit, 1.62 against 1.51 ns, and its load limit, 0.09 against 0.08 pF. The clock trees
and routing were not run on this netlist. The macros have typical Liberty only, so every figure on
a macro path is an estimate.
