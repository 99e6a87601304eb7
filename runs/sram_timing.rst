SRAM timing at scaled corners
=============================

The seven SRAMs (three 512x32 tables, three 256x32 NCO tables and the 256x32 record queue) have a
typical Liberty only (TT, 1.8 V, 25 C). The constraints derate them by 10%, while the kit's cells are
about twice as slow at ss as at tt. ``make check-sram-timing`` times every macro path of the routed
layout with the macros scaled to the corner. It reads the routed database at ss and at ff, one corner
a session, with that corner's cell Liberty, the SRAMs' typical Liberty, ``constraints/func.sdc`` and
the corner's SPEF. It then replaces the 10% on the SRAM lib cells by scaled factors, while the cells
keep their 5%. Setup is judged at ss and hold at ff, and every figure is an estimate.

Scale factors
-------------

``scripts/sram_scale.py`` reads the kit's Liberty at tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95 and
writes ``scripts/sram_scale.tcl``, which the check reads. ``make check-sram-timing`` runs the
generator again and fails if its output differs from the committed file. The ratios are taken at the
same input slew and load at both corners:

- delays: clock to Q of dfxtp and sdfxtp (drives 1, 2 and 4) and A to the output of buf and inv
  (drives 1 to 16), rising and falling, at input slews of 0.02, 0.05 and 0.1 ns and loads of 2.5, 5
  and 10 fF for each unit of drive;
- checks: setup and hold of D against CLK of the same flops, at clock slews of 0.05, 0.1 and 0.2 ns
  and data slews of 0.02 to 0.2 ns, leaving out points whose tt value lies within 0.02 ns of zero.

.. list-table::
   :header-rows: 1

   * - Ratio to tt
     - ss, least
     - ss, largest
     - ff, least
     - ff, largest
   * - delay (288 points)
     - 1.297
     - 2.071
     - 0.492
     - 0.830
   * - setup (144 points)
     - 1.851
     - 3.551
     - 0.488
     - 0.875
   * - hold (130 points)
     - 1.317
     - 3.208
     - 0.446
     - 1.426

Each factor takes the end of its range that is pessimistic for the check it serves. Late delays take
the largest ratio and early delays the least, each with the cells' 5% OCV multiplied in, because a
lib cell's derate replaces the global one. Setup takes the largest ratio, because the macros' setup
values are positive (0.103 ns). Hold takes the least, because their hold values are negative
(-0.056 ns), so a smaller factor asks for more hold. The generator stops if either sign changes.

.. list-table::
   :header-rows: 1

   * - Factor on the SRAM lib cells
     - ss_100C_1v60
     - ff_n40C_1v95
   * - delay, early
     - 1.232
     - 0.467
   * - delay, late
     - 2.175
     - 0.871
   * - setup check
     - 3.551
     - 0.875
   * - hold check
     - 1.317
     - 0.446

With these the macro access at ss reads 0.77 ns on the worst read path (0.354 ns at tt) and 1.15 ns
at the largest load of the macros' tables, in line with the 1.2 ns that the design review takes in
finding 9. The largest delay ratio, 2.07, lies a little below the 2.1 to 2.3 that *Bureya-DPD
floorplan and clocking* (Timing budget at the slow corner) quotes, because slew and load are held
equal here, while along a real path the slews grow too.

Results
-------

The check ran on a copy of the routing stage (``5_route.odb`` with its ss and ff SPEF) of the layout
of commit 32ccafb, which the second and third full sign-offs signed. Every group passes at both
corners. The mask pins of every macro are tied by conb_1 and are not timed, and the queue's port 0
read data have no load, because the queue is only written through port 0. Setup slack at ss, in ns:

.. list-table::
   :header-rows: 1

   * - SRAM
     - dout0
     - dout1
     - addr0
     - addr1
     - din0
     - csb0
     - csb1
     - web0
   * - lane 0 NCO table
     - +2.377
     - +2.207
     - +6.026
     - +6.599
     - +4.411
     - +6.335
     - +6.495
     - +6.222
   * - lane 0 table
     - +2.302
     - +2.052
     - +6.457
     - +5.389
     - +4.601
     - +6.129
     - +6.620
     - +6.913
   * - lane 1 NCO table
     - +2.548
     - +2.188
     - +5.997
     - +6.109
     - +4.761
     - +5.245
     - +6.630
     - +7.183
   * - lane 1 table
     - +2.359
     - +2.070
     - +5.640
     - +4.599
     - +4.927
     - +4.802
     - +6.306
     - +7.041
   * - lane 2 NCO table
     - +2.579
     - +2.115
     - +6.314
     - +6.633
     - +4.252
     - +5.586
     - +6.080
     - +6.220
   * - lane 2 table
     - +2.328
     - +2.103
     - +6.347
     - +5.381
     - +4.265
     - +6.397
     - +6.464
     - +6.963
   * - record queue
     - no load
     - +1.953
     - +6.451
     - +5.450
     - +6.808
     - +7.313
     - +6.179
     - +7.350

Hold slack at ff, in ns:

.. list-table::
   :header-rows: 1

   * - SRAM
     - dout0
     - dout1
     - addr0
     - addr1
     - din0
     - csb0
     - csb1
     - web0
   * - lane 0 NCO table
     - +4.709
     - +4.798
     - +0.387
     - +0.332
     - +0.216
     - +0.536
     - +0.449
     - +0.446
   * - lane 0 table
     - +4.659
     - +4.810
     - +0.374
     - +0.369
     - +0.178
     - +0.437
     - +0.301
     - +0.337
   * - lane 1 NCO table
     - +4.711
     - +4.802
     - +0.419
     - +0.411
     - +0.209
     - +0.748
     - +0.435
     - +0.317
   * - lane 1 table
     - +4.690
     - +4.824
     - +0.486
     - +0.536
     - +0.184
     - +0.860
     - +0.388
     - +0.319
   * - lane 2 NCO table
     - +4.739
     - +4.817
     - +0.450
     - +0.320
     - +0.214
     - +0.668
     - +0.545
     - +0.505
   * - lane 2 table
     - +4.750
     - +4.807
     - +0.395
     - +0.394
     - +0.205
     - +0.469
     - +0.397
     - +0.302
   * - record queue
     - no load
     - +4.714
     - +0.373
     - +0.461
     - +0.210
     - +0.263
     - +0.449
     - +0.266

The worst group is the queue's read port at ss::

   setup u_err_queue.u_sram.u_macro  dout1  32 timed, worst +1.953 ns (estimate)
         from u_err_queue.u_sram.u_macro/dout1[7] to u_err_queue.u_sram.p1_rdata[7]$_DFFE_PP_/D: PASS

      0.001    8.136 v u_err_queue.u_sram.u_macro/clk1 (sky130_sram_1kbyte_1rw1r_32x256_8)
      0.770    8.906 v u_err_queue.u_sram.u_macro/dout1[7] (sky130_sram_1kbyte_1rw1r_32x256_8)
      0.376    9.282 v _072951_/X (sky130_fd_sc_hd__a22o_1)
     -0.897   11.235   library setup time
               1.953   slack (MET)

Against the constraints' own 10%, the worst group of each kind over the seven macros moves as
follows (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at ss, 10%
     - Setup at ss, scaled
     - Hold at ff, 10%
     - Hold at ff, scaled
   * - dout0
     - +2.732
     - +2.302
     - +4.829
     - +4.659
   * - dout1
     - +2.332
     - +1.953
     - +4.865
     - +4.714
   * - addr0
     - +5.903
     - +5.640
     - +0.404
     - +0.373
   * - addr1
     - +4.862
     - +4.599
     - +0.351
     - +0.320
   * - din0
     - +4.514
     - +4.252
     - +0.209
     - +0.178
   * - csb0
     - +5.065
     - +4.802
     - +0.295
     - +0.263
   * - csb1
     - +6.343
     - +6.080
     - +0.332
     - +0.301
   * - web0
     - +6.482
     - +6.220
     - +0.297
     - +0.266

The read paths lose about 0.4 ns at ss and keep about 2 ns of the half period. The setup of the
sedfxtp_1 capture registers (0.90 ns at ss) takes more of it than the scaled access does (0.77 ns).
The inputs lose 0.263 ns at ss, because the macros' setup grows from 0.103 to 0.366 ns, and 0.031 ns
of hold at ff. The tightest hold is on ``din0`` of the lane 0 table, where the ``wdata0`` register
drives the pin directly and the macro's clock arrives 0.105 ns after the register's. No group fails,
so nothing needs a fix.

Bad inputs
----------

``make check-sram-timing-fails`` runs the check on these inputs and looks for the lines that each one
must print.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - routed database with a delay cell in place of the clock driver of the lane 1 table's port 0
       (made by ``scripts/clock_faults.tcl``), at ff
     - ``din0`` -0.200 ns and ``web0`` -0.070 ns of that macro, FAIL
   * - the same, with both misses in ``tests/cases/sram_timing/pending``
     - PASS, both printed as pending
   * - scale file with a slow-corner access ten times the typical one, at ss
     - every read group fails (queue ``dout1`` -1.005 ns), every input group passes
   * - scale file without the fast corner's hold ratios
     - FAIL, no hold ratio at ff_n40C_1v95
   * - no SPEF, and a SPEF cut after half its nets
     - FAIL, no file, and a macro clock driver without parasitics

A moved capture register or address driver was not used as a fault, because the check reads the
routed SPEF, which keeps the wires of the original placement, so the timer would not see the move.

Scaled derates in the sign-off constraints
------------------------------------------

The factors can go into the sign-off constraints for every corner, but only on the pessimistic side
of each corner. The sign-off command reads the same SDC in one session for each mode and corner and
passes the corner in its variables (SIGNOFF_CORNER and SIGNOFF_ROLE beside SIGNOFF_MODE), so
``constraints/interfaces.sdc`` can pick the SRAM factors by corner. Its check of the constraints
wants at least 10% early and late on a view that is typical only. The scaled early factor at ss
(1.232) and late factor at ff (0.871) would read as derates the wrong way round, so the 10% must stay
on those sides. That is pessimistic too, because it makes the macros faster for hold at ss and slower
for setup at ff than the scaled view does.

.. list-table::
   :header-rows: 1

   * - Corner
     - -early -cell_delay
     - -late -cell_delay
     - -early -cell_check
     - -late -cell_check
   * - ss_100C_1v60
     - 0.90
     - 2.175
     - none (1.0)
     - 3.551
   * - tt_025C_1v80
     - 0.90
     - 1.10
     - none (1.0)
     - none (1.0)
   * - ff_n40C_1v95
     - 0.467
     - 1.10
     - 0.446
     - none (1.0)

The two SRAM lines of ``interfaces.sdc`` would become a switch on the sign-off corner that reads the
generated ratios by a path relative to the SDC, with today's 10% as the branch for sessions without a
sign-off corner. Those are synthesis and the layout stages, which load ss and ff in one session, where
set_timing_derate takes no corner. Each corner there holds its own copy of the SRAM lib cell, and a
derate on one copy acts at that corner only. On this layout a late 3.0 on the second copy moved only
the ff slack of the queue's read path (+3.433 to +2.765 ns). The copies share one library name,
though, so only the order in which they were read tells them apart, and the plain 10% branch is the
safer choice for the flow. The timer warns about every factor above 2 in each session. On this layout
the sign-off figures would not move, since the SRAM groups keep +1.953 ns of setup and +0.178 ns of
hold against sign-off's worst +0.624 and +0.114 ns.

What is not covered
-------------------

- The factors stand in for the macros' own corners. The bit cells and sense amplifiers, and a macro
  characterized at 1.8 V running at 1.60 V, may scale differently from logic cells, so every figure
  here remains an estimate.
- Derates scale delays only. The macros' output slews stay typical, which is harmless at 0.002 to
  0.016 ns into the capture registers.
- The macro clocks' minimum pulse width and period are not reported. With the ss setup factor on
  them they would need 3.47 and 6.95 ns, against 4.55 and 9.09 ns.
- Only the functional mode is timed. In shift, the chip selects are held inactive.
- The check is not in the CI target list.

On the signed-off layout
------------------------

On the routing stage of commit c93e8a2 every group of the seven SRAMs passes again: the worst setup is
+1.879 ns at ss (lane 1 NCO ``dout1``) and the worst hold +0.092 ns at ff (record queue ``din0``),
both estimates. The sign-off constraints now scale the SRAMs' delays and setup checks at ss and their
delays at ff by the same ratios, and the fourth full sign-off's slack check passed with them. Sign-off
reads an early derate on a check as one that helps, so the hold checks at ff are scaled here only.
