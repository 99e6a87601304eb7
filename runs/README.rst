Runs
====

One row for each layout or sign-off run that decided something. Timing is at ss (1.60 V, 100 C)
with scan flops, 5% OCV and the setup uncertainty; hold is at ff (1.95 V, -40 C) once a clock tree
exists and at ss before. Placement rows use ideal clocks. Figures that rest on the SRAMs' typical-only
Liberty are estimates. Each record in this folder gives the paths and the diagnosis.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 10 8 8 14 6 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - Trial synthesis, C = 2 to 5
     - 6e44afd
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 55,728 to 132,827 logic cells
   * - Placement, four lanes
     - da53619
     - placement
     - -4.55 (scan_en constraint), clk_core -1.70
     - -3833
     - +0.27
     - 2380 gcell edges over adjusted capacity
     -
     - die 2741 x 2056 um, 58.1%
   * - Placement, three lanes
     - cbeecf0
     - global route
     - clk_core +0.16 placed, -0.13 routed
     - -942 (scan_en constraint)
     - +0.34
     - not recorded
     -
     - die 2408 x 1806 um, 58.06%
   * - Placement, three-cell address chains, pipelined lanes
     - 15b86b6
     - global route
     - clk_core +0.66 placed, +0.005 routed
     - 0
     - +0.40
     - final placement overflow 0.05
     -
     - die 2424 x 1818 um, 58.11%
   * - Clock tree, routing and GDS
     - c5b22f3
     - GDS
     - +0.537 (extracted, flow's own)
     - 0
     - +0.126
     - 116 after incremental repair, none left
     - 0
     - 2.585 mm2, 59%
   * - First full sign-off
     - c5b22f3
     - sign-off, FAIL
     - +0.664
     - 0
     - -2.07 (shift crossings)
     -
     - 10 npc.2
     - 4.41 mm2 die
   * - Full flow with plain fill, partial sign-off (slack, gatesim, clocks, electrical, equiv, drc)
     - 142553a
     - GDS
     - +0.596 (flow), sign-off slack passes
     - 0
     - +0.132 (flow), sign-off passes
     - none left after repair
     - 0 router, 6 npc.2
     - 2.592 mm2 cells and macros, 59%
   * - Clock tree to GDS with a free site beside and2_0, partial sign-off (antenna, electrical, slack, clocks, drc)
     - 820921d
     - GDS
     - +0.43 (flow), +0.624 sign-off
     - 0
     - +0.13 (flow), +0.114 sign-off
     - 1059 gcell edges over adjusted capacity, none over the tracks
     - 0 router, 0 DRC markers
     - 2.586 mm2 cells and macros, 59%
   * - Second full sign-off
     - 32ccafb
     - sign-off, open only on the RTL comparison (tool)
     - +0.624
     - 0
     - +0.114
     -
     - 0
     - 4.41 mm2 die
   * - CI on a clean clone
     - 7e0718e
     - bench, FAIL: mutants 25 of 30 (an equivalent mutant's proof did not finish)
     -
     -
     -
     -
     -
     -
   * - CI layout lane through detailed routing, clean clone
     - 75308ab
     - detailed route, routing gate and clock check pass
     - +0.434 (flow)
     - 0
     - +0.131 (flow)
     - none left after repair
     - 0 router
     - 2.586 mm2 cells and macros, 59%
   * - Third full sign-off, ``make signoff`` from a clean clone
     - 13ae0a2
     - sign-off, open only on the RTL comparison (tool)
     - +0.624
     - 0
     - +0.114
     -
     - 0
     - 4.41 mm2 die
   * - SRAM paths with the macros scaled to ss and ff (own check, estimates)
     - 32ccafb
     - routed layout, every SRAM group passes
     - +1.953 (SRAM read, ss)
     -
     - +0.178 (SRAM data in, ff)
     -
     -
     -
   * - Kit update, met1 to met3 capacitance +12% (own check, installed / scaled, extracted)
     - 31befe3
     - routed layout, FAIL: ``u_err_queue`` ``addr1[7]`` 0.04024 ns at ss, 59 banned cells
     - +0.434 / +0.300
     - 0 / 0
     - +0.131 / +0.140
     -
     -
     -
   * - Clock trunk attempt, lane gates at their registers' centroid
     - 753aabd
     - detailed route, taken back
     - +0.358 (flow)
     - 0
     - +0.100 (flow)
     - none left after repair
     - 0 router
     - clk_core skew 0.390 ns, divergent 2.94 ns
   * - Inferred clock gates, strong tree cells and clock balance
     - 527f801
     - detailed route
     - +0.445 (flow)
     - 0
     - +0.072 (flow)
     - none left after repair
     - 0 router
     - clk_core skew 0.436 -> 0.246 ns by the balance
   * - Routing stage repairing against +12% met1 to met3 capacitance
     - f9dd43c, route stage changed
     - detailed route, taken back
     - -0.621 (core reset recovery)
     - -0.867
     - +0.093 (flow)
     - none left after repair
     -
     -
   * - Fourth full sign-off
     - c93e8a2
     - sign-off, PASS
     - +0.648
     - 0
     - +0.092
     -
     - 0
     - 4.41 mm2 die, 0.94 mm2 cells
   * - Kit update on the signed-off layout (own check, installed / scaled, extracted)
     - c93e8a2
     - routed layout, pass by extraction; estimate misses one path (pending)
     - +0.528 / +0.391
     - 0 / 0
     - +0.099 / +0.106
     -
     -
     -
   * - Kit-update ECO on the signed-off layout (flow's own extraction with the scaled rules)
     - 3ea9154
     - GDS
     - +0.390 (+0.527 with the installed kit's rules)
     - 0
     - +0.106
     - none left after the incremental route
     - 0 router
     - 38 cells added, 19 removed, none moved
   * - ECO sign-off, scaled extraction rules
     - 393a882
     - sign-off, PASS
     - +0.570
     - 0
     - +0.094
     -
     - 0
     - 4.41 mm2 die, 0.94 mm2 cells
   * - Hand-off views of both kits and their read-back
     - d621658
     - views, read-back passes
     - models within 3.3 ps of the flat block
     -
     -
     -
     -
     -
   * - CI on a clean clone, two jobs, beside the release run
     - 6298893
     - pass in 26.6 minutes
     -
     -
     -
     -
     -
     -
   * - CI on a clean clone, three jobs
     - 206a4eb
     - pass in 18.8 minutes
     -
     -
     -
     -
     -
     -
   * - Release 1.0, ``make signoff`` from a clean clone, installed kit / ECO
     - 6298893
     - sign-off, PASS / PASS
     - +0.648 / +0.570
     - 0 / 0
     - +0.092 / +0.094
     -
     - 0 / 0
     - 4.41 mm2 die, 0.94 mm2 cells
   * - Mutants of the release RTL alone, two runs on four cores, and with patience 16
     - 811500a
     - mutants only: 26 / 27 and 26 / 26 of 30 (mutant 22's proof cut at its 31 s CPU limit)
     -
     -
     -
     -
     -
     -
   * - First 1.1 layout, partial sign-off (slack, electrical, power, clocks, ir)
     - 1ccb3ae
     - sign-off groups, PASS; 105.8 mW
     - +0.638
     - 0
     - +0.070
     -
     - 0
     - 4.41 mm2 die
   * - Release run attempt, installed kit (stopped before the ECO)
     - ac85702
     - sign-off, FAIL: crossings (FIFO words renamed), goals (die shrank to 2411.96 x 1808.97 um), record; DRC, LVS, gatesim, mutants 28 of 30, rtl pass
     - +0.748
     - 0
     - +0.103
     -
     - 0
     - 4.36 mm2 die
   * - CI on a clean clone at ac85702 / c4d5c9b
     - ac85702, c4d5c9b
     - ``make ci``: FAIL on the SRAM fault's pending list (no gate count in the job list) / PASS in 33 minutes
     -
     -
     -
     -
     -
     -
   * - 1.1 layout on the frozen outline, ``signoff --record`` (slack, power, routing and more), installed kit / ECO
     - a325e15
     - sign-off groups, PASS / PASS; 109.0 / 109.9 mW
     - +0.540 / +0.479
     - 0 / 0
     - +0.055 / +0.059
     - 0
     - 0 / 0
     - 4.41 mm2 die, 0.92 mm2 cells
   * - Mutants of the 1.1 RTL
     - e262d0c
     - mutants only, FAIL: 22 of 30, no proof ran (memories with several gated write clocks)
     -
     -
     -
     -
     -
     -
   * - Release 1.1, ``make signoff`` from a clean clone, installed kit / ECO
     - 2e8c531
     - sign-off, PASS / PASS; 109.0 / 109.9 mW; ``make check-handoff`` FAIL on three figures (5.7 ps model, 3.1 / 3.2 ps OpenSTA)
     - +0.540 / +0.479
     - 0 / 0
     - +0.055 / +0.059
     - 0
     - 0 / 0
     - 4.41 mm2 die, 0.92 mm2 cells
   * - CI on a clean clone, release commit / its documents
     - 2e8c531, 73caa48
     - ``make ci``: PASS / PASS, about 20 minutes each
     -
     -
     -
     -
     -
     -
   * - Trial: record queue counters gated, layout and own checks (the flow of the first 1.1)
     - on 2e8c531
     - layout and ECO; own checks FAIL: clock balance (four SRAM pins with three rounds, one with five), kit-update address slew 0.04006 ns and two estimate nets
     - +0.254 (installed layout, kit-update extraction)
     - 0
     -
     - 0
     - 0
     - 4.41 mm2 die
   * - Counter-gated layout with the routing-stage changes, own checks and CI
     - d4f0be7
     - ``make ci`` PASS (21 minutes); sign-off of the installed kit stopped after FAIL clocks (clock-pin slew 201 ps at tt, 130 pins over 150 ps)
     - +0.255 (kit-update extraction)
     - 0
     -
     - 0
     - 0
     - 4.41 mm2 die
   * - Heavy balance buffers split, sign-off of the installed kit
     - 39b8d27
     - ``make ci`` PASS; sign-off of the installed kit stopped after FAIL parasitics and netlist (a net and a cell both named ``clock_balance_split_0``); clocks PASS
     -
     -
     -
     - 0
     - 0
     - 4.41 mm2 die
   * - Release 1.1, build and ``signoff run --record`` on a clean clone, installed kit / ECO
     - d60955a
     - sign-off, PASS / PASS; 107.9 / 108.9 mW; ``make check-handoff`` FAIL on one model figure of each kit (5.4 / 5.3 ps)
     - +0.652 / +0.534
     - 0 / 0
     - +0.056 / +0.060
     - 0
     - 0 / 0
     - 4.41 mm2 die, 0.93 mm2 cells
   * - CI on a clean clone of the release candidate
     - d60955a
     - ``make ci``: PASS, 27 minutes
     -
     -
     -
     -
     -
     -
   * - Survivors of the 1.1 release mutant run, installed kit / ECO
     - d60955a
     - mutants 27 of 30 and 18 of 20 on both kits; survivors 1, 20, 23, 94 and 108 all equivalent at the ports (three proved, 23 checked exhaustively, 20 needs a one-edge lane disable), no bench added
     -
     -
     -
     -
     -
     -
   * - Clock tree trials on the 1.2 RTL (trunk, H-tree, taps; gate placement; balance)
     - ff0ef86
     - detailed routing
     - +0.154 to +0.321, then +0.375 with the setup repair after the balance
     -
     - +0.06
     - 0
     - 0 / 0
     - clk_core skew 0.61 to 0.23 ns at ss over the balance variants
   * - Release 1.2, release run (build and sign-off on a clean clone, lock compared), installed / ECO
     - e9f18f0
     - SIGNOFF PASS, 29 / 30 checks
     - +0.594 / +0.446
     - 0
     - +0.058 / +0.058
     - 0
     - 0 / 0
     - 4.41 mm2 die, 0.96 mm2 cells; 118.5 / 119.5 mW
   * - CI on a clean clone of the release candidate
     - 9eb54c9
     - ``make ci``: PASS, 26 minutes
     -
     -
     -
     -
     -
     -
   * - Clock tree 1.3 trials on the 1.2 placement (own local trees; balance ladder; slew)
     - 900c713 to b7669da
     - detailed routing
     - +0.485 to +0.633
     -
     - +0.02 to +0.10
     - 0
     - 0 / 0
     - clk_core skew 0.344 to 0.475 ns at ss; clock-pin slew at tt 135 to 193 ps
   * - Release 1.3, release run (build and sign-off on a clean clone, lock compared), installed / ECO
     - 846ac4c
     - SIGNOFF PASS, 29 / 30 checks
     - +0.580 / +0.446
     - 0
     - +0.149 / +0.152
     - 0
     - 0 / 0
     - 4.41 mm2 die, 0.93 mm2 cells; 106.7 / 107.6 mW, clock network 14.8 / 15.2 mW
   * - CI on a clean clone of the release candidate
     - 76ce45c
     - ``make ci``: PASS, 40 minutes
     -
     -
     -
     -
     -
     -
   * - Release 1.3, ``make signoff`` with the own checks on a clean clone, installed / ECO
     - 15570f3
     - SIGNOFF PASS, 30 / 31 checks; own checks 19 of 21 pass, hand-off read-back fails on both
     - +0.580 / +0.446
     - 0
     - +0.149 / +0.152
     - 0
     - 0 / 0
     - the layouts of 846ac4c, byte for byte; 2 h 23 min

Records, by title:

- *Trial synthesis and the carrier count*
- *Placement of the three-lane netlist*
- *Placement with three-cell address chains*
- *Clock tree, routing and GDS of the three-lane design*
- *First full sign-off*
- *Second full sign-off*
- *CI on the mutant score, and checks through detailed routing*
- *Third full sign-off*
- *SRAM timing at scaled corners*
- *Kit update margin on the routed layout*
- *Register ranges from 0 and the RTL comparison*
- *Clock gating, the clk_core tree and the clock balance*
- *Fourth full sign-off*
- *Kit-update ECO*
- *Hand-off views and their read-back*
- *Release 1.0*
- *Mutant 22 and the proof time limit*
- *Clock gating throughout (release 1.1)*
- *Release 1.1*
- *Mutant survivors of the 1.1 release run*
- *The clk_core tree by design (release 1.2)*
- *Release 1.2*
- *Power in service*
- *Clock tree 1.3: clock power*
- *Release 1.3*
