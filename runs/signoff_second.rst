Second full sign-off
====================

The layout of commit 32ccafb was rebuilt with ``make synth layout cts route finish gds`` (plain fill,
a free site beside and2_0 and conb_1 at every legalization, the shift SDC with bounded crossings and
the testbench's underrun counts restarting at the reset's release) and given to ``signoff run
signoff/bureya_dpd.toml -j 8 --record``. The run took 63 minutes and passed 27 checks. The three
items open in the first run are closed:

.. list-table::
   :header-rows: 1

   * - Check
     - First run (c5b22f3)
     - Second run (32ccafb)
   * - slack
     - hold in shift -2.071 ns, 84 endpoints
     - 42 of 42 items pass, worst hold +0.114 ns
   * - gatesim
     - underrun run fails from random and all-ones starts
     - 24 of 24 items pass
   * - drc
     - 10 npc.2 markers
     - no marker
   * - mutants
     - 25 of 30
     - 26 of 30, 16 of 20

The run ended SIGNOFF FAIL only because the pending rows for drc and record no longer covered a
failure; they are removed. With them gone the one open item is the RTL comparison, which fails for
the tool reason that signoff/pending gives (1,266 carry-save registers paired with the wrong
partners, the same as in the first run); the project's equivalence check stands in. The design is
therefore not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, every mode and corner
     - +0.624 ns
   * - worst hold slack, every mode and corner
     - +0.114 ns
   * - power at the workload (estimate, SRAMs at 6 mW)
     - 125.3 mW
   * - static IR drop (estimate)
     - 0.29% VDD, 0.28% VSS, limit 3%
   * - die area
     - 4.41 mm2
   * - synthesized cells
     - 76,928
   * - signal wire length
     - 4.06 m

The figures are recorded in runs/signoff.csv, written by the run.
