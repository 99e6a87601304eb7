Release 1.0
===========

Release 1.0 is commit 6298893. We cloned it into an empty folder and ran ``make signoff`` there,
which synthesizes, lays out, runs the kit-update ECO and signs off both configurations one after the
other, each with ``-j 8``. The whole run took 150 minutes: 12 for the build, 68 for the installed kit's sign-off and 69 for the ECO's. Both ended **SIGNOFF PASS**.

The clean build reproduced the project folder's layouts exactly: ``6_final.def`` and ``7_eco.def``
have the same SHA-256 as the ones that the fourth full sign-off and the ECO's own sign-off judged.
The lock check is not applicable in the clone, because the locked files are not beside it. It passes
in the project folder (``signoff lock``, LOCK PASS). The record check compared the figures with
``runs/signoff.csv`` and passed for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed kit (``bureya_dpd``)
     - Kit update (``bureya_dpd_eco``)
   * - verdict
     - SIGNOFF PASS, 29 checks pass
     - SIGNOFF PASS, 30 checks pass
   * - not applicable
     - lock, frozen, rebuilt, levels, faults
     - lock, rebuilt, levels, faults
   * - worst setup slack, every mode and corner
     - +0.648 ns (SRAMs scaled at ss, estimate)
     - +0.570 ns (scaled rules, SRAMs scaled at ss, estimate)
   * - worst hold slack
     - +0.092 ns
     - +0.094 ns
   * - power at the workload (estimate)
     - 129.3 mW
     - 130.4 mW
   * - static IR drop (estimate)
     - 0.29%
     - 0.29%
   * - mutants, all / control
     - 26 of 30 (3 proved equivalent), 16 of 20
     - 27 of 30 (4 proved equivalent), 16 of 20
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     - not applicable
     - 7 of 7: 38 cells added, 19 removed, none resized or moved, 157 nets rerouted
   * - DRC, LVS, antennas, gatesim, RTL comparison
     - clean, 24 of 24, 7 of 7
     - clean, 24 of 24, 7 of 7
   * - time
     - 66 minutes
     - 69 minutes

The mutant score of the installed kit fell from 27 to 26 of 30 against the fourth full sign-off,
because the proof that mutant 22 is equivalent did not finish this time. CI ran beside the sign-off
during its mutant check. The ECO's sign-off, which ran alone, proved it again (27 of 30). The score still passes, and the margin is now that one mutant. This is the
same effect that failed CI once before (runs/, *CI on the mutant score, and checks through detailed
routing*).

Lines from the run::

  SIGNOFF PASS bureya_dpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS bureya_dpd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

CI
--

``.ci/run`` on clean clones with an empty HOME passed at 6298893 (26.6 minutes with two jobs, beside
the release's build and sign-off) and at 206a4eb, which runs three jobs at once (18.8 minutes, beside
the sign-off). Every own check passed there and failed on its bad input. The commits after 6298893
change documents, the CI schedule and add ``make check-eco-sram``, and touch no stage of the flow.
