Release 1.3
===========

Release 1.3 is commit 846ac4c: the 1.2 design with the clk_core tree's power taken out (runs/,
*Clock tree 1.3: clock power*). We cloned it into a folder beside the project folder, so that
``signoff lock`` compares it, built it with the stages of ``make signoff`` (synthesis, layout, GDS,
ECO rules, ECO and its GDS) and ran ``signoff run`` on both configurations, one after the other,
each with ``-j 8`` and ``--record``, so that the run wrote ``runs/signoff.csv``. The installed kit
took 50 minutes and the ECO 50. Both ended **SIGNOFF PASS**, and the lock check passed in
both. The project folder built the same final and ECO layouts (``6_final.def`` and ``7_eco.def``
have the same bytes). The commits after 846ac4c change ``make signoff``, the pending list, the layout
pictures and the documents. ``make signoff``, which now runs the own checks too, fails on the
hand-off read-back (below), so release 1.3 is not signed off.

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

``make signoff`` on a clean clone
---------------------------------

The release run above ran the sign-off command alone, as ``make signoff`` then did: the installed
layout's own checks came from CI of 76ce45c, and the ECO layout had only its clock check, with no
scan shift and no SRAM timing at the scaled corners. Since 15570f3, ``make signoff`` runs every own
check on both final layouts after the two sign-off runs, and fails unless both end SIGNOFF PASS and
every check passes.

We ran ``make signoff`` on a clean clone of 15570f3 beside the project folder, pinned to eight
cores. No file of the flow differs from 846ac4c, and the build made the same layouts: ``6_final.def``
and ``7_eco.def`` have the same bytes as the project folder's build of 15570f3. Synthesis, layout,
GDS and ECO took 14 minutes, sign-off of the installed kit 59 and of the ECO 52, and the own checks
17, 2 hours 23 minutes in all.

Both sign-off runs ended **SIGNOFF PASS** with the lock compared, the installed kit with 30 checks and
the ECO with 31: without ``--record`` the record check compares the figures with ``runs/signoff.csv``,
and they agree (setup +0.580 / +0.446 ns, hold +0.149 / +0.152 ns, power 106.7 / 107.6 mW, clock
network 14.8 / 15.2 mW, IR 0.26%, mutants 28 of 30 and 18 of 20 on both). ``make signoff`` ended
**FAIL**: the hand-off read-back fails on both kits. So release 1.3 is not signed off on either kit.

.. list-table::
   :header-rows: 1

   * - Own check
     - Installed kit (``6_final``)
     - Kit update (``7_eco``)
   * - four-state reset simulation (RTL)
     - PASS: 7 outputs, functional and test mode
     -
   * - gate edge count and last-lane check (RTL)
     - PASS
     -
   * - floorplan check
     - PASS
     -
   * - routing gate
     - PASS (routed stage)
     - PASS (scaled extraction)
   * - scan shift
     - PASS: 8 chains, 13,252 flops, through the gate copies
     - PASS: 8 chains, 13,252 flops
   * - clock check at ss, own extraction
     - clk_core 3.64 to 4.07 ns, skew 0.421 ns, divergent part 3.15 ns, the lane 1 table's port 1 at
       -0.160 ns: PASS with these three pending
     - clk_core 3.74 to 4.21 ns, skew 0.471 ns, divergent part 3.25 ns, the lane 1 table's port 1
       at -0.151 ns: PASS with these three pending
   * - clock check at ff, own extraction
     - clk_core 1.33 to 1.50 ns, skew 0.169 ns: PASS
     - clk_core 1.37 to 1.55 ns, skew 0.181 ns: PASS
   * - clock check with the update's extraction
     - the ECO's figures: PASS with the same three pending
     -
   * - SRAM timing at the kit's scaled corners (estimates)
     - +2.120 ns setup at ss, +0.138 ns hold at ff: PASS
     - +2.140 ns setup at ss, +0.147 ns hold at ff, scaled extraction: PASS
   * - kit-update check, every mode, corner and method
     - PASS; SRAM address-pin slew 0.03921 ns
     - PASS; SRAM address-pin slew 0.03921 ns, no banned cell
   * - banned-cell count
     - (the ECO's input: 98)
     - PASS: none
   * - clone check
     - PASS: 113 originals, 251 gates, 12,492 registers
     - PASS: the same
   * - equivalence with the RTL, gate copies folded
     - EQUIVALENT
     - EQUIVALENT
   * - hand-off read-back
     - **FAIL**: models within 2.1 ps, SDC 0.0 ps in the layout tool, OpenSTA 2.2 ps in
       functional mode and 29.7 ps below the layout tool on one shift-mode input path (pending)
     - **FAIL**: models within 2.3 ps, SDC 0.1 ps in the layout tool, OpenSTA 2.3 ps in
       functional mode and 6.2 ps below on the same path (pending)

The failing figure is the setup slack from ``apb_psel`` to the APB holding gate's GATE pin in shift
mode, 28 ns of slack, on which the two timers give one and2_1 a different falling delay (signoff/pending).
The clock check lists its three misses from signoff/pending and passes, but they are misses: clk_core
skew against 0.27 ns, the divergent part against 1.86 ns and the lane 1 table's port-1 clock against
0.15 ns. The project folder's build ran the same checks with the same lines. CI (``.ci/run`` with an
empty HOME on a clean clone of 4951bb1, which runs the new stage on a bad clone list) passed in 31
minutes.

Power over the window in which every lane runs was measured on both kits with the service
configurations (runs/, *Power in service*).
