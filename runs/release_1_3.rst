Release 1.3
===========

Release 1.3 is commit 846ac4c: the 1.2 design with the clk_core tree's power taken out (runs/,
*Clock tree 1.3: clock power*). We cloned it into a folder beside the project folder, so that
``signoff lock`` compares it, built it with the stages of ``make signoff`` (synthesis, layout, GDS,
ECO rules, ECO and its GDS) and ran ``signoff run`` on both configurations, one after the other,
each with ``-j 8`` and ``--record``, so that the run wrote ``runs/signoff.csv``. The installed kit
took 50 minutes and the ECO 50. Both ended **SIGNOFF PASS**, and the lock check passed in
both. The project folder built the same final and ECO layouts (``6_final.def`` and ``7_eco.def``
have the same bytes). The commits after 846ac4c change the pending list, the layout pictures and the
documents.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed kit (``bureya_dpd``)
     - Kit update (``bureya_dpd_eco``)
     - 1.2 (e9f18f0), installed / ECO
   * - verdict
     - SIGNOFF PASS, 29 checks pass
     - SIGNOFF PASS, 30 checks pass
     - PASS, 29 / 30
   * - not applicable
     - frozen, rebuilt, levels, faults, record (written)
     - rebuilt, levels, faults, record (written)
     - the same
   * - worst setup slack, every mode and corner
     - +0.580 ns (SRAMs scaled at ss, estimate)
     - +0.446 ns (scaled rules, SRAMs scaled at ss, estimate)
     - +0.594 / +0.446 ns
   * - worst hold slack
     - +0.149 ns
     - +0.152 ns
     - +0.058 / +0.058 ns
   * - power at the workload (estimate)
     - 106.7 mW (clock network 14.8, registers 14.1)
     - 107.6 mW (clock network 15.2, registers 14.2)
     - 118.5 / 119.5 mW (clock network 26.5 / 27.0)
   * - power with every lane running (estimate)
     - 209.6 mW (clock network 32.5)
     - 212.7 mW (clock network 33.4)
     - 233.7 / 236.9 mW (clock network 56.2 / 57.3)
   * - clock skew and clock-pin slew, sign-off
     - 0.424 ns, 126 ps
     - 0.477 ns, 133 ps
     - 0.262 / 0.286 ns, 78 / 82 ps
   * - mean clk_core arrival at ss
     - 3.85 ns
     - 3.97 ns
     - 4.04 / 4.15 ns
   * - IR drop
     - 0.26%
     - 0.26%
     - 0.28%
   * - coverage, mutants, control
     - 100% / 99.6%, 28 of 30, 18 of 20
     - 100% / 99.6%, 28 of 30, 18 of 20
     - 100% / 99.6%, 27 of 30, 18 of 20
   * - ECO
     -
     - 98 banned cells removed, 198 added, 0 moved
     - 97 removed, 197 added

Power at the workload is 11.8 mW below 1.2's and 1.2 mW below 1.1's 107.9 mW, all of it in the clock
network, which sign-off reads at 14.82 mW against the estimate's 14.69 mW and the model's 14.64 mW
for the built tree. By part, from sign-off's per-instance power: leaves 5.89 mW, roots 2.42, trunk,
H-tree and branches 2.24, tap levels 2.14, gates 0.93, clk_apb and clk_err 0.60, free heads 0.38 and
trims 0.22 mW. The setup slack is 14 ps below 1.2's: the clock skew is 0.42 ns against 0.26, and the
setup repair after the balance, now kept from every clock cell, net and register, recovers most of
it. Hold slack is 91 ps above 1.2's, from the hold repair that now follows that setup repair.

Own checks on the release layout, from CI (``.ci/run`` with an empty HOME on a clean clone of
76ce45c, whose flow is that of 846ac4c and which built the same layout), from the project folder's
build and from the release clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check at ss
     - clk_core 3.64 to 4.07 ns, skew 0.421 ns (pending), divergent part 3.15 ns (pending); 13 of
       14 SRAM clock pins within 0.15 ns, the lane 1 table's port 1 at -0.160 ns (pending)
   * - clock check at ff
     - clk_core 1.33 to 1.50 ns, skew 0.169 ns; every SRAM clock pin within 0.15 ns
   * - clock check with the update's extraction (installed layout)
     - clk_core 3.74 to 4.21 ns, skew 0.471 ns at ss and 0.181 ns at ff, divergent part 3.25 ns;
       the lane 1 table's port 1 at -0.151 ns
   * - clock check of the ECO layout, kit update's extraction (release clone)
     - clk_core 3.74 to 4.21 ns, skew 0.471 ns at ss (pending) and 0.181 ns at ff, divergent part
       3.25 ns (pending); the lane 1 table's port 1 at -0.151 ns (pending)
   * - clock-pin slew at tt, nominal extraction (layout tool)
     - 135 ps worst, none over 150 ps (sign-off reads 126 ps)
   * - clone check
     - PASS: 113 originals, 251 gates, 12,492 registers
   * - scan shift
     - PASS: 8 chains, 13,252 flops, through the gate copies
   * - SRAM timing at the kit's scaled corners
     - +2.120 ns setup at ss, +0.138 ns hold at ff (estimates)
   * - kit-update check of the installed layout
     - PASS in every mode, corner and method; SRAM address-pin slew 0.03921 ns
   * - equivalence of the routed layout with the RTL
     - EQUIVALENT, with the gate copies folded into their originals
   * - hand-off read-back
     - installed kit: models within 2.1 ps, SDC 0.0 ps in the layout tool; OpenSTA within 3 ps in
       functional mode and 29.7 ps below the layout tool on one shift-mode input path (pending: the
       timers' delay for one and2_1, 28 ns of slack); ECO: models within 2.3 ps, SDC 0.0 ps in the layout tool, OpenSTA within 3 ps in functional mode and 6.2 ps below on the same shift-mode figure (pending)
   * - CI
     - ``.ci/run`` on a clean clone of 76ce45c: PASS in 40 minutes

Power over the window in which every lane runs was measured on both kits with the service
configurations (runs/, *Power in service*).
