Kit update margin on the routed layout
======================================

The kit update raises met1 to met3 wire capacitance by 12% and bans every drive of mux4, a2111oi,
o2111ai and dlygate4sd1. It will be taken by an ECO that only replaces cells, so the routed layout
must already meet every timing and electrical target with the higher capacitance. ``make
check-kit-update`` times the routing stage's database that way, in both modes at ss and ff, once with
the estimate (the platform's setRC values for met1 to met3 times 1.12, on the global routes) and once
by extraction with run-time copies of the kit's maximum and minimum rules whose met1 to met3
capacitance tables are scaled by 1.12 (``scripts/scale_rcx_rules.tcl``). The constraints are read
after the parasitics, as sign-off reads them. A session reports setup and hold, the port paths, the
SRAM address and mask pins against their own 0.04 ns limit, every other slew and load limit, and the
banned cells. ``KIT_CAP_SCALE=1.00`` gives the installed kit with the same script.

All figures below come from a saved copy of ``build/pnr/5_route.odb`` (its stage report reads +0.434
ns setup at ss and +0.131 ns hold at ff) with the constraints of commit 31befe3. The eight sessions
take 2 minutes on four threads. Extraction at x1.00 gives the routing stage's own figures exactly, so
the scaled rules differ from the kit's only where they should.

Figures
-------

Functional mode, slack in ns and slew at the SRAM pins in ns. The SRAM figures rest on the macros'
typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed, estimate
     - Installed, extracted
     - +12%, estimate
     - +12%, extracted
   * - setup at ss
     - +0.383
     - +0.434
     - +0.155
     - +0.300
   * - hold at ff
     - +0.146
     - +0.131
     - +0.140
     - +0.140
   * - setup at ff / hold at ss
     - +3.333 / +0.577
     - +3.429 / +0.575
     - +3.292 / +0.557
     - +3.422 / +0.580
   * - input ports, setup at ss / hold at ff
     - +1.847 / +0.146
     - +1.807 / +0.174
     - +1.774 / +0.151
     - +1.755 / +0.183
   * - output ports, setup at ss / hold at ff
     - +0.681 / +0.263
     - +0.823 / +0.158
     - +0.522 / +0.237
     - +0.635 / +0.174
   * - worst address pin at ss (``u_err_queue`` ``addr1[7]``)
     - 0.03815
     - 0.03970
     - 0.03850
     - **0.04024**
   * - worst address pin at ff
     - 0.02001
     - 0.02015
     - 0.02022
     - 0.02039
   * - other slew and load limits
     - none over
     - none over
     - none over
     - none over

Shift mode reads the same hold, address and limit figures, and setup at ss goes from +5.236 to
+5.163 ns extracted. The latest full sign-off read 0.0394 ns at the same pin on its final layout.

The layout holds 59 banned cells: a2111oi_0 (4), a2111oi_1 (1), a2111oi_2 (2), o2111ai_1 (49) and
o2111ai_2 (3), and no mux4 or dlygate4sd1. Beside them stand 8 non-inverting 2111 cells (a2111o and
o2111a), which the ECO also removes and the check counts without judging. Each extracted session at ss
ends with::

  address_slew 146 SRAM pins                1 over, worst u_err_queue.u_sram.u_macro/addr1[7] 0.04024 ns (limit 0.040): FAIL
  check-kit-update: FAIL: 2 misses in func mode at ss_100C_1v60 (extract): kit_update.address_slew.func.ss_100C_1v60.extract, kit_update.banned

The estimate also flags 8 slew and 4 load limits on four nets into antenna buffers, on both kits
(``rebuffer6324/Y`` drives 0.398 pF against its 0.210 pF limit on the installed kit). The router adds those buffers after global routing, so
their input nets keep the guides of the whole unsplit net: ``net6324`` has 498 um of wire but 2,160
um of guides, and extracts to 93 fF. The check reports these pins as stale and leaves them to the
extraction, which finds them within their limits.

Address pins
------------

The SRAM's pin is 6.89 fF and its driver is a clkinv_16 with a 0.062 ns input slew (20% to 80%). The
slew at the pin is the driver's own figure times 4/3, since the macro measures from 10% to 90%, and
the wire adds no degradation of its own. What varies is the load. The five worst pins at +12% are
all in the ``addr1[4]`` to ``addr1[7]`` groups of the 1 kB macros, four pins 0.68 um apart whose
drivers stand in four rows, one above the other. The queue's group shows the cost of each row.

.. list-table::
   :header-rows: 1

   * - Pin of ``u_err_queue``
     - Driver row
     - Pin to driver centre (um)
     - met2 run (um)
     - Wire at +12% (fF)
     - Installed (ns)
     - +12% (ns)
   * - ``addr1[4]``
     - 1
     - 9.57
     - 9.0
     - 2.33
     - 0.03762
     - 0.03788
   * - ``addr1[5]``
     - 2
     - 12.29
     - 10.7
     - 3.21
     - 0.03832
     - 0.03868
   * - ``addr1[6]``
     - 3
     - 15.01
     - 12.4
     - 4.08
     - 0.03921
     - 0.03966
   * - ``addr1[7]``
     - 4
     - 17.73
     - 16.8
     - 4.63
     - 0.03970
     - 0.04024

Each wire is a met4 stub at the pin, a short met3 step, the met2 run up to the driver's row and a
met1 stub into the cell. Of the 4.63 fF, 0.83 fF is coupling. Each row adds about 0.8 fF, and the
slew grows by about 0.26 ps per um of distance. The next worst are the NCO tables' ``addr1[7]`` (lane 0 0.03975, lane 1 0.03960 ns), whose
first row lies 2.5 um nearer their pins than the queue's.

We looked at each way to gain margin.

- Placement within the rows gains nothing. The router enters every one of the 118 drivers at one of
  its two middle fingers, 5.29 or 6.05 um from the cell's left edge, so the cell's centre is where
  the wire starts. Two drivers side by side sit 5.5 um off the pin each, and two rows of two end as
  far out as the stack of four.
- No sky130_fd_sc_hd cell is stronger here. At 0.03 ns in and 8.9 fF, the clkinv_16 gives 0.0350 ns
  at the pin, the inv_16 0.0436, the clkinv_8 0.0412 and the buf_16 0.0648.
- Parallel drivers put two cells on one net, which the wrappers would have to instantiate and the
  equivalence check would read as a net with two drivers. We did not try them.
- The met2 run already uses the lightest of the three layers, and spacing rules could take at most
  the 0.83 fF of coupling, about 0.4 ps (estimate).
- A faster input helps. With a buf_16 in place of the buf_8 ahead of the pre-driver, swapped on a
  copy of the layout and routed again, the pre-driver sees 0.101 ns instead of 0.130, the driver
  0.058 instead of 0.062, and ``addr1[7]`` reads 0.03981 ns at +12%.
- A nearer first row helps. The queue's top edge is at 1104.80 um, so its halo ends at 1109.80 and
  cuts the row at 1109.76 by 0.04 um, which leaves 7.68 um between the pins and the first whole row.
  Two global-routing cells lower (top edge at 1091.00 um) the gap is 5.16 um, and every queue driver
  on that edge comes 2.5 um nearer its pin, which is worth about 0.6 ps (estimate, 0.0396 ns).

Proposed change
---------------

The address-driver section of ``flow/floorplan.tcl`` stays as it is, since no placement in the
present rows shortens the group's fourth wire. Two changes outside it give margin.

1. Queue position. Where the floorplan places the record queue, try the global-routing-aligned tops
   within two cells of the centred one, and take the one that leaves the least gap between the halo
   and the first whole row on the ``addr1`` edge (the top edge, as the queue stands in MX). For this
   outline that is two cells lower, and the middle band keeps ample room.
2. Chain buffer. A buf_16 in place of the buf_8 (``u_addr1_buf[4]`` to ``[7]`` of the 256x32
   wrapper at least), with the floorplan script and the floorplan check taking buf_16 as the chain's
   first cell. This changes the frozen RTL.

Together they should bring ``addr1[7]`` to about 0.0392 ns at +12%, 0.8 ps (2%) under the limit
(estimate). Neither was built through routing here.

What failed or went unchecked
-----------------------------

The layout fails the check on the queue's ``addr1[7]`` at ss by extraction (0.04024 ns) and on its 59
banned cells. Everything else holds at +12% in both modes, both ways. The estimate reads the address
pins 1.7 ps lower and setup 0.15 ns lower than the extraction. Only the routing stage was timed, not
the final layout with its fill, and not the typical corner. Only the wire tables of met1 to met3 were
scaled, so li1's coupling to met1 is unchanged, and the platform's setRC gives one set of values for
both corners. ``make check-kit-update-fails`` fails the check on a copy of the layout with the driver
of the lane 2 table's ``addr0[4]`` moved 74 um from its pin (0.05271 ns extracted, 0.05528 estimated)
and a buf_2 swapped for dlygate4sd1_1, and on a database that does not exist.

On the signed-off layout
------------------------

The check ran again on the routing stage of commit c93e8a2, after the buf_16 chain buffer and the
lower record queue went in and the repair steps kept the banned cells out. Extracted figures at ss,
installed against +12%, hold at ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed
     - +12%
   * - setup at ss, extracted
     - +0.528
     - +0.391
   * - hold at ff, extracted
     - +0.099
     - +0.106
   * - worst address pin at ss, extracted (``g_lane[2]`` NCO ``addr1[7]``)
     - 0.03906
     - 0.03960
   * - setup at ss, estimated on the global routes
     - +0.198
     - -0.236
   * - banned cells
     - 19 from synthesis (a2111oi_0 7, o2111ai_1 12), none added by the layout
     - the same

Every figure holds by extraction with the scaled rules, and the address pins keep 0.4 ps of margin
(estimate). The estimate misses by 0.236 ns on one path, from the lane 2 NCO table's read register
``p0_rdata[30]`` across the die into the LMS read mux, and that miss is pending. We tried repairing
against the scaled capacitance in the routing stage (met1 to met3 at 1.12 times during the repair on
the global routes). After detailed routing a recovery path of the core reset then read -0.621 ns, so
the change was taken back. The figures above rest on the SRAMs' typical view for their pins and
are estimates there.
