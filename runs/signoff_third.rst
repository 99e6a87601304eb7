Third full sign-off
===================

Commit 13ae0a2 was cloned into an empty folder and built with ``make signoff``, which ran synthesis,
every layout stage to GDS and ``signoff run signoff/bureya_dpd.toml -j 8 --record``. The run took 71
minutes and ended SIGNOFF OPEN: 27 checks pass, and the RTL comparison is open on its pending tool
row. The netlist and layout are the same as in the second full sign-off, and every figure matches it,
so runs/signoff.csv did not change. The checks that changed since then:

.. list-table::
   :header-rows: 1

   * - Check
     - Second run (32ccafb)
     - Third run (13ae0a2)
   * - mutants
     - 26 of 30 (22 proved equivalent), 16 of 20
     - 26 of 30 (22's proof did not finish, 7 now caught), 16 of 20
   * - goals
     - no goal
     - 6 of 6, the die held to 2424.48 by 1818.36 um
   * - lock
     - pass
     - not applicable, since a clone outside the project folder has no locked copy beside it; the
       lock check passes in the project folder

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
   * - worst slew at an SRAM address pin, ss
     - 0.0394 ns, limit 0.04 ns
   * - line and branch coverage
     - 100%, 100%
   * - DRC, LVS, antennas
     - clean

The RTL comparison fails as before on 1,266 carry-save registers that the sign-off RTL reader pairs
with the wrong partners. The design is therefore not signed off.
