First full sign-off
===================

The layout of commit c5b22f3 (synthesis, floorplan, scan, placement, clock trees, routing, fill and
GDS from ``make synth layout cts route finish gds``) was given to ``signoff run
signoff/bureya_dpd.toml -j 8``. The run took 62 minutes, most of it in DRC, and ended SIGNOFF FAIL.
Eighteen checks failed only because their pending rows, written before any routed layout existed,
no longer covered a failure. Their substance passed: equivalence, structure, crossings, placement,
macros, grid, routing, antennas, power, IR drop, LVS, corners, parasitics, clocks, electrical rules,
the SDC, constrained paths and exceptions. Six checks were open.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Report
     - Cause and fix
   * - slack
     - ``hold/shift/ss_100C_1v60: -2.0714 ns ... u_apb_bridge.request/Q to
       u_apb_bridge.u_request_sync.sync_stage0/D; 84 of 27961 endpoints miss``
     - The shift mode times the three clocks as one timing set, so the functional crossings were
       paired as same-clock paths. No scan data use them. The shift SDC now gives them the
       functional mode's one-period bound without a hold check (commit d2059aa).
   * - gatesim
     - ``synth/test=underrun: fails from ones ... UNDERRUNS 0 reads 0, 1 requests without a symbol
       were seen``
     - From a random start, ``sym_ready`` can pulse in the edges before the core's delayed reset
       clears the counters, and the testbench counted those pulses. The testbench now restarts its
       counts when ``rst_core_n`` rises (commit c88541c).
   * - drc
     - ``rule/npc.2: 10 of 'npc.2 : min. npc spacing ... 0.27um' at (1136.12, 1418.32) ...``
     - A decap filler abutting an and2_0 or and2_1. The final stage now places plain fill cells
       only.
   * - rtl
     - ``registers: 1266 of 13210 registers' next states differ from the RTL:
       g_lane[0].u_lane.u_farrow.b[0][0] ...``, and 102 netlist registers without a partner, such as
       ``u_farrow.first_carry[0][31]``
     - The RTL reader numbers the bits of ``first_carry [35:5]`` from 0, while synthesis keeps the
       declared indices, so the carry-save rows are paired with the wrong partners. A four-line
       module with ``logic [35:5] r [2]`` read the same way shows it. Listed as a tool fault; the
       project's equivalence check proves the layout netlist equal to the RTL.
   * - mutants
     - ``all: 83.333 % (at least 85), 25 of 30 caught``
     - Under the run's load one more equivalence proof timed out than in the testbench runs before
       (26 of 30). New tests disable every lane at each cycle of the symbol period.
   * - record
     - ``runs/signoff.csv has no row for bureya_dpd``
     - Recorded only from a passing run.

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 76,928
   * - worst setup slack, every mode and corner
     - +0.664 ns
   * - worst hold slack
     - -2.071 ns (shift crossings, see above)
   * - power at the workload (SRAMs at 6 mW each, an estimate)
     - 125.3 mW
   * - static IR drop, VDD and VSS (estimate)
     - 0.29% and 0.28%, limit 3%
   * - signal wire length
     - 4.07 m
   * - cycles per symbol, latency
     - 8, 26

The fixes were checked by a partial run of the changed checks on the next layout (see the run
table).
