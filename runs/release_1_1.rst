Release 1.1
===========

Release 1.1 is commit bfa0903: the clock-gated RTL with the record queue's counters behind gates
too, on the layout that the flow of d60955a builds. We cloned d60955a into an empty folder, built it
with the stages of ``make signoff`` (synthesis, layout, GDS, ECO rules, ECO and its GDS, 12 minutes
on eight cores) and ran ``signoff run`` on both configurations, one after the other, each with ``-j
8`` and ``--record``, so that the run wrote ``runs/signoff.csv``. The installed kit took 67 minutes
and the ECO 69. Both ended **SIGNOFF PASS**. bfa0903 adds that record and the pending list's
hand-off row; no stage of the flow changed after d60955a. CI on a clean clone of d60955a built the
same layouts (``5_route.def`` and the ECO's ``7_eco.def`` have the same SHA-256 as in the release
clone). The lock check is not applicable in the clone, because the locked files are not beside it;
in the project folder ``signoff lock`` gives LOCK PASS. The record check wrote the figures instead
of comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed kit (``bureya_dpd``)
     - Kit update (``bureya_dpd_eco``)
     - First 1.1 (2e8c531), installed / ECO
   * - verdict
     - SIGNOFF PASS, 28 checks pass
     - SIGNOFF PASS, 29 checks pass
     - PASS, 29 / 30
   * - not applicable
     - lock, frozen, rebuilt, levels, faults, record (written)
     - lock, rebuilt, levels, faults, record (written)
     -
   * - worst setup slack, every mode and corner
     - +0.652 ns (SRAMs scaled at ss, estimate)
     - +0.534 ns (scaled rules, SRAMs scaled at ss, estimate)
     - +0.540 / +0.479 ns
   * - worst hold slack
     - +0.056 ns
     - +0.060 ns
     - +0.055 / +0.059 ns
   * - power at the workload (estimate)
     - 107.9 mW (clock network 16.2, registers 14.3)
     - 108.9 mW (clock network 16.6, registers 14.5)
     - 109.0 / 109.9 mW
   * - static IR drop (estimate)
     - 0.26% VDD, 0.26% VSS
     - 0.26% VDD, 0.26% VSS
     - 0.26% / 0.26%
   * - SRAM address pin slew at ss
     - 0.0387 ns
     - 0.0392 ns (scaled rules)
     - 0.0387 / 0.0391 ns
   * - coverage, lines / branches
     - 100%, 99.6%
     - 100%, 99.6%
     - 100% / 99.6%
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20 on both
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     - not applicable
     - 7 of 7: 70 cells added, 33 removed, 2 resized, none moved
     - 63 added, 30 removed, 1 resized
   * - DRC, LVS, antennas, gatesim, RTL comparison
     - clean, RTL comparison 7 of 7
     - clean, 7 of 7
     - clean, 24 of 24, 7 of 7
   * - time
     - 67 minutes
     - 69 minutes
     - 57 / 64 minutes

Lines from the run::

  SIGNOFF PASS bureya_dpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS bureya_dpd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Two earlier sign-off runs of this work stopped short. On d4f0be7 the installed kit's clocks check
failed: 130 register clock pins read more than 150 ps of slew at tt (201 ps worst), behind heavy
balance buffers; the split of those buffers followed (39b8d27). On 39b8d27 sign-off's netlist
reader refused a net and a cell both named ``clock_balance_split_0``, and the parasitics check found
the 40 split nets without parasitics; d60955a names the nets apart. We stopped both runs once the
failure was certain.

Own checks on the release layout
--------------------------------

``.ci/run`` on a clean clone of d60955a with an empty HOME passed in 27 minutes, beside the release
run's build, and every own check failed on its bad input. Its figures (the ECO rows from the same
checks on the ECO database of that clone):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - First 1.1 (2e8c531)
   * - clk_core skew, ss / ff
     - 0.279 / 0.144 ns; ECO with the kit update's extraction 0.295 / 0.142 ns
     - 0.249 / 0.137 ns
   * - clk_core divergent part at ss (pending)
     - 3.68 ns (ECO 3.77 ns)
     - 3.38 ns
   * - SRAM clock against its captures at ss
     - all 18 pins within 0.15 ns (-0.131 to +0.100 ns)
     - 0.173 ns late on the lane 2 oscillator table's port 0 (pending)
   * - SRAM paths at the kit's scaled corners (estimates)
     - +1.780 ns setup at ss, +0.137 ns hold at ff
     - +1.985 ns, +0.016 ns
   * - kit-update check on the installed layout, address slew extracted at ss
     - 0.03944 ns, every other figure passing, the estimate included
     - 0.03944 ns
   * - gate edge count, last lane, RTL against 1.0
     - 124 of 124 gates, last-lane bench passes, 3 modules proven and 10 listed
     - 121 of 121, 4 proven and 9 listed
   * - mutants in CI (installed configuration, own bench)
     - 27 of 30, 18 of 20
     - 27 to 28 of 30

Hand-off
--------

``make handoff`` wrote both kits' views in the release clone, and ``make check-handoff-fails``
passed. ``make check-handoff`` failed on one figure of each kit, just outside our own tolerance and
on the safe side:

.. list-table::
   :header-rows: 1

   * - Kit
     - Figure
     - Flat block
     - Read-back
     - Tolerance
   * - installed
     - model at ss, latest DAC output arrival
     - 6.9105 ns
     - 6.9159 ns (5.4 ps late)
     - 5 ps
   * - ECO
     - model at ss, latest DAC output arrival
     - 7.1757 ns
     - 7.1810 ns (5.3 ps late)
     - 5 ps

Everything else agreed: the models' other figures within 3.6 ps, the SDC in the layout tool within
0.1 ps and in OpenSTA within 1.8 ps on both kits (the first 1.1 build's 3.1 and 3.2 ps removal
misses are gone), all 460 antenna areas, and the netlist with supplies.

On the installed kit the latest output is ``dac_valid`` rising, with 37.7 fF on the pin in the
stand-in top (its 20 fF load and the model pin's own 17.7 fF). The model tabulates that arc at
17.7, 96.0 and 274.7 fF; the straight line between the first two loads at 37.7 fF, with the top's
1.05 derate, gives the top's figure within 0.3 ps. So the 5.4 ps are the table's straight line
across its first load step, as the first 1.1 build's 5.7 ps on the earliest arrival were. A chip
timer reading the model sees the DAC outputs up to 5.4 ps later than they are, which is pessimistic
for setup; the netlist and SPEF give the exact figure. We list it in the pending list and the
README's open items and left the tolerance as it is. We did not read the ECO model's table.

First 1.1 sign-off, 2e8c531
---------------------------

The first 1.1 sign-off is commit 2e8c531, the clock-gated RTL without gates on the record queue's
counters, on the layout of a325e15. We cloned it into an
empty folder and ran ``make signoff`` there, which synthesizes, lays out, runs the kit-update ECO and
signs off both configurations one after the other, each with ``-j 8``. The whole run took 130
minutes: 9 for the build, 57 for the installed kit's sign-off and 64 for the ECO's. Both ended
**SIGNOFF PASS**.

The clean build reproduced the layouts of the candidate 04a31c9 exactly: ``6_final.def`` and
``7_eco.def`` have the same SHA-256 as in the clean clone of 04a31c9, whose layout is the one that
``runs/signoff.csv`` was recorded from. The commits between 04a31c9 and 2e8c531 change documents,
the pending list and the pending count of the SRAM timing fault, and no stage of the flow. The lock
check is not applicable in the clone, because the locked files are not beside it; in the project
folder ``signoff lock`` gives LOCK PASS. The record check compared the figures with
``runs/signoff.csv`` and passed for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed kit (``bureya_dpd``)
     - Kit update (``bureya_dpd_eco``)
     - 1.0 (6298893), installed / ECO
   * - verdict
     - SIGNOFF PASS, 29 checks pass
     - SIGNOFF PASS, 30 checks pass
     - PASS, 29 / 30
   * - not applicable
     - lock, frozen, rebuilt, levels, faults
     - lock, rebuilt, levels, faults
     -
   * - worst setup slack, every mode and corner
     - +0.540 ns (SRAMs scaled at ss, estimate)
     - +0.479 ns (scaled rules, SRAMs scaled at ss, estimate)
     - +0.648 / +0.570 ns
   * - worst hold slack
     - +0.055 ns
     - +0.059 ns
     - +0.092 / +0.094 ns
   * - power at the workload (estimate)
     - 109.0 mW (clock network 17.1, registers 14.4)
     - 109.9 mW (clock network 17.5, registers 14.5)
     - 129.3 / 130.4 mW
   * - static IR drop (estimate)
     - 0.26% VDD, 0.26% VSS
     - 0.26% VDD, 0.26% VSS
     - 0.29% / 0.29%
   * - SRAM address pin slew at ss
     - 0.0387 ns
     - 0.0391 ns (scaled rules)
     - 0.0385 / 0.0396 ns
   * - coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.6%
     - 100% / 100%
   * - mutants, all / control
     - 28 of 30 (5 proved equivalent), 18 of 20
     - 28 of 30 (6 proved equivalent), 18 of 20
     - 26 / 27 of 30, 16 of 20
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     - not applicable
     - 7 of 7: 63 cells added, 30 removed, 1 resized, none moved
     - 38 added, 19 removed
   * - DRC, LVS, antennas, gatesim, RTL comparison
     - clean, 24 of 24, 7 of 7
     - clean, 24 of 24, 7 of 7
     - clean, 24 of 24, 7 of 7
   * - time
     - 57 minutes
     - 64 minutes
     - 66 / 69 minutes

The branch coverage is 99.6% against 100% in 1.0, above the 90% bar. The mutant score is two above
its bar in both configurations; in the installed kit's control draw one of the 18 is a mutant that
hung the bench, which sign-off counts as caught.

Lines from the run::

  SIGNOFF PASS bureya_dpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS bureya_dpd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO's own report counts the one cell that it resized as moved too, since its origin changed
while it was made legal; sign-off's frozen check reads it as resized, with no placement change.

Own checks on the first 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of 2e8c531 with an empty HOME passed in about 20 minutes, beside the
installed kit's sign-off, and again at 73caa48, whose commits after 2e8c531 change documents, the
pending list and the hand-off fault pattern. Every own check passed there and failed on its bad
input. Its figures:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 (2e8c531)
     - 1.0
   * - clk_core skew, ss / ff
     - 0.249 / 0.137 ns
     - 0.250 / 0.097 ns
   * - clk_core divergent part at ss (pending)
     - 3.38 ns
     - 2.80 ns
   * - SRAM clock against its captures
     - 0.173 ns late on the lane 2 oscillator table's port 0 (pending), the others within 0.15
     - 0.109 ns
   * - SRAM paths at the kit's scaled corners (estimates)
     - +1.985 ns setup at ss, +0.016 ns hold at ff
     - +1.879, +0.092 ns
   * - kit-update check on the installed layout, address slew extracted at ss
     - 0.03944 ns, every other figure passing, the estimate included
     - 0.0396 ns, estimate pending
   * - gate edge count, last lane, RTL against 1.0
     - 121 of 121 gates, last-lane bench passes, 4 modules proven and 9 listed
     -

The SRAM hold at ff is the queue's write data, the same path as the sign-off hold figure: its
request registers sit behind their own gate while the clock balance delays the macro clock.

Hand-off of the first 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote both kits' views in the release clone. ``make check-handoff`` failed on two
figures, each a little outside our own tolerance and each on the safe side:

.. list-table::
   :header-rows: 1

   * - Kit
     - Figure
     - Flat block
     - Read-back
     - Tolerance
   * - installed
     - model at ss, earliest DAC output arrival
     - 4.7187 ns
     - 4.7130 ns (5.7 ps early)
     - 5 ps
   * - installed
     - hand-off SDC in OpenSTA, removal slack
     - 0.4695 ns
     - 0.4664 ns (3.1 ps less)
     - 3 ps
   * - ECO
     - hand-off SDC in OpenSTA, removal slack
     - 0.4802 ns
     - 0.4770 ns (3.2 ps less)
     - 3 ps

Everything else agreed: the models at tt and ff and the ECO's at every corner within 5 ps (the ECO's
early DAC arrival at ss 4.9 ps), the SDC in the layout tool within 0.1 ps, the other OpenSTA figures
within 2.4 ps, all 460 antenna areas, and the netlist with supplies. On release 1.0's layout the
worst model figure was 3.3 ps and OpenSTA 1.5 ps.

The model is written by ``write_timing_model``, which tabulates the DAC outputs' falling arcs at
three loads (3.2, 96.0 and 274.7 fF) and the rising ones at three or four. The earliest output is
``dac_data[30]`` falling, with 23.2 fF on it in the read-back. Interpolating its table linearly
between 3.2 and 96.0 fF gives 4.9612 ns, which is what the stand-in top reads (4.7130 ns after its
0.95 derate), while the flat block reads 4.7187 ns through the register and its wire. So the 5.7 ps
are the table's straight line across the first load step. A chip timer reading the model sees the
DAC outputs up to 5.7 ps earlier than they are, which is pessimistic for hold at the receiving
registers; the netlist and SPEF give the exact figure.

OpenSTA reads the worst removal check (path group asynchronous, from the APB reset synchronizer
through a mux and a buffer to ``apb_prdata[0]``) 3.1 ps tighter than the layout tool. We timed that
path in both with full reports: the clocks, the constraints and every other stage agree within 0.3
ps, but the two timers give the mux output a different slew (66.0 against 72.6 ps at the same 2.3
fF), and the buffer behind it turns that into 2.9 ps less delay in OpenSTA. The difference lies in
the two timers' delay calculation, not in how they read the SDC; on the installed kit it is
pessimistic for removal.

We list both as misses in the pending list and the README's open items, and left the tolerances
as they are.

``make check-handoff-fails`` first stopped on its own pattern: the fault that adds 1 um2 to the
clk_core pin's gate area did fail the read-back, but the pattern wanted 1.0's figures (3.96 and 4.96
um2) where 1.1 has 4.608 and 5.608. The pattern now matches the +1 um2 difference, and the faults
after it ran as well.
