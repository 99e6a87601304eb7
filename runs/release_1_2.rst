Release 1.2
===========

Release 1.2 is commit e9f18f0: the 1.1 design with one gate level and the clk_core tree built from
the floorplan (runs/, *The clk_core tree by design*). We cloned e9f18f0 into an empty folder beside
the project folder, so that ``signoff lock`` compares it, built it with the stages of ``make
signoff`` (synthesis, layout, GDS, ECO rules, ECO and its GDS, about 20 minutes on eight cores) and
ran ``signoff run`` on both configurations, one after the other, each with ``-j 8`` and
``--record``, so that the run wrote ``runs/signoff.csv``. The installed kit took 71 minutes and the
ECO 63. Both ended **SIGNOFF PASS**, and the lock check passed in both. The project folder
built the same final layout (``6_final.def`` has the same bytes), and ``make handoff`` and ``make
check-handoff`` passed on the release clone for both kits. The commits after e9f18f0 change the
clock fault of two own checks, the equivalence check's netlist, the pending list, the records and
the documents.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed kit (``bureya_dpd``)
     - Kit update (``bureya_dpd_eco``)
     - 1.1 (bfa0903), installed / ECO
   * - verdict
     - SIGNOFF PASS, 29 checks pass
     - SIGNOFF PASS, 30 checks pass
     - PASS, 28 / 29
   * - not applicable
     - frozen, rebuilt, levels, faults, record (written)
     - rebuilt, levels, faults, record (written)
     - lock, frozen, rebuilt, levels, faults, record
   * - worst setup slack, every mode and corner
     - +0.594 ns (SRAMs scaled at ss, estimate)
     - +0.446 ns (scaled rules, SRAMs scaled at ss, estimate)
     - +0.652 / +0.534 ns
   * - worst hold slack
     - +0.058 ns
     - +0.058 ns
     - +0.056 / +0.060 ns
   * - power at the workload (estimate)
     - 118.5 mW (clock network 26.5, registers 14.2)
     - 119.5 mW (clock network 27.0, registers 14.3)
     - 107.9 / 108.9 mW (clock network 16.2 / 16.6)
   * - clock skew and clock-pin slew, sign-off
     - 0.262 ns, 78 ps
     - 0.286 ns, 82 ps
     - 0.316 / 0.375 ns, 128 / 138 ps
   * - mean clk_core arrival at ss / ff
     - 4.04 / 1.50 ns
     - 4.15 / 1.54 ns
     - 4.73 / 1.76 ns
   * - IR drop
     - 0.28%
     - 0.28%
     - 0.26%
   * - coverage, mutants, control
     - 100% / 99.6%, 27 of 30, 18 of 20
     - 100% / 99.6%, 27 of 30, 18 of 20
     - the same
   * - ECO
     -
     - 97 banned cells removed, 197 added, 0 moved
     - 33 removed, 70 added

The setup slack is 58 ps below 1.1's. The worst path runs inside lane 1's interpolator, from the
window registers' gate part to the basis weights' gate part of the same tap, and the balance puts
those two heads up to a pad apart, under 5% OCV on some 3 ns of unshared clock. The routing stage's
setup repair after the balance, at 0.5 ns margin, took that path from +0.205 to +0.375 ns on the
layout's own timing. Power is 10.5 mW above 1.1's, all of it in the clock network; the cause and
the parts are in the clock tree record.

Own checks on the release layout, from CI (``.ci/run`` on a clean clone of 9eb54c9, which builds the
same layout) and from the project folder's build of e9f18f0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check at ss
     - clk_core 3.90 to 4.13 ns, skew 0.229 ns, divergent part 3.24 ns (pending); clk_apb 0.064 ns,
       clk_err 0.220 ns; 13 of 14 SRAM clock pins within 0.15 ns, the lane 2 table's port 1 at
       -0.154 ns (pending)
   * - clock check at ff
     - clk_core 1.42 to 1.54 ns, skew 0.115 ns; every SRAM clock pin within 0.15 ns
   * - clock check of the ECO layout, kit update's extraction (release clone)
     - clk_core 3.99 to 4.25 ns, skew 0.267 ns at ss (1.1: 0.295) and 0.112 ns at ff, divergent part
       3.33 ns; the lane 2 table's port 1 at -0.154 ns (pending)
   * - clone check
     - PASS: 113 originals, 325 listed gates (335 in the netlist), 12,492 registers; fails on a clone
       on ``lane_en`` alone and on a register moved to another group
   * - scan shift
     - PASS: 8 chains, 13,252 flops, through the gate copies
   * - SRAM timing at the kit's scaled corners
     - +1.849 ns setup at ss, +0.148 ns hold at ff (estimates)
   * - kit-update check of the installed layout
     - one net 1.3% over its load limit with the update's extraction (pending); address-pin slew
       0.03964 ns
   * - equivalence of the routed layout with the RTL
     - EQUIVALENT in 49 s, with the gate copies folded into their originals
   * - hand-off read-back
     - PASS on both kits: models within 2.9 ps, SDC 0.0 ps in the layout tool and 2.1 ps in OpenSTA
   * - CI
     - ``.ci/run`` with an empty HOME on a clean clone of 9eb54c9: PASS in 26 minutes

The first CI run on e9f18f0 failed on three own checks: the SRAM clock fault could not slow an
inverter, since the tree builder now ends the lane 1 table's port-0 clock on one; the lane 2 table's
port-1 balance and the load limit above were not yet listed. 06e66d6 mends the fault and lists the
two misses. Its CI run then failed only on the kit-update check, whose load-limit miss stands in the
functional mode too, which the pending row did not cover, and on the equivalence of the routed and
the ECO netlists: the proof pairs every gate latch with the RTL's, and the 212 gate copies had no
partner, so it ended inconclusive after 44 minutes. f360685 widens the pending row to both modes,
and 9eb54c9 folds each copy into its original before the proof, which the clone check justifies;
the release layout is then proven equivalent in 49 s.
