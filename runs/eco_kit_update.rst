Kit-update ECO
==============

The kit update raises met1 to met3 wire capacitance by 12% and bans every drive of mux4, a2111oi,
o2111ai and dlygate4sd1. We take it by an ECO on the signed-off database (``build/pnr/6_final.odb``
of commit c93e8a2, whose layout is unchanged since), so the RTL, the constraints and every stage up
to ``finish`` stay as they are and ``make`` still builds the signed-off layout. ``make eco`` runs
``eco/kit_update.tcl`` in one session of eight threads and takes about 75 seconds:

1. The estimate's layer RC for met1 to met3 is scaled by 1.12, and the routes are extracted with
   ``build/eco/rules/*.x1.12.calibre``, which ``make eco-rules`` writes from the kit's own rules
   (``scripts/scale_rcx_rules.tcl`` says which entries it scales).
2. Every banned instance is replaced at its place by two allowed cells of the same function. Of the
   three inputs that enter the banned cell alike, the two with the most setup slack are merged in a
   front gate (or2 for a2111oi, and2 for o2111ai), so the latest input still passes one gate.
3. Only the new cells are legalized. Every other cell is locked while the legalizer runs.
4. Slew, load, setup and hold are repaired on the scaled extraction by sizing and buffering only,
   with the banned cells on the don't-use list (``eco/banned_cells.txt``).
5. The nets on every new, resized or moved cell lose their wires and are routed again
   incrementally, antennas are checked, fill is placed again, and the supplies are connected.
6. The stage writes ``build/eco/7_eco.odb`` and DEF, and ``make eco-gds`` streams the GDS.

The first attempt replaced each a2111oi by a211oi and nor2b, and each o2111ai by o211ai and nand2b,
with D1 through the second gate. The worst setup path at ss then ran through one new o211ai and
nand2b pair (0.63 ns against the old cell's single stage) and lost 85 ps, from +0.390 to +0.305 ns.
Hold repair also padded 147 scan-data ends that already met hold by 0.106 ns at ff, with 111
buffers. The final stage merges the two least critical inputs in front instead and repairs only the
hold ends that miss the margin, and the ECO then costs no slack at all.

Changes
-------

Counted by the stage (``build/eco/7_eco.rpt``) and by sign-off's frozen check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off frozen check
   * - banned cells before (a2111oi_0, o2111ai_1)
     - 19 (7, 12)
     -
   * - banned cells after
     - 0
     -
   * - cells added (or2_1 7, a211oi_1 7, and2_1 12, o211ai_1 12)
     - 38
     - 38
   * - cells removed
     - 19
     - 19
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 128
     - 157
   * - router violations, antenna violations, unrouted nets
     - 0, 0, 0
     -

The count script (``make check-banned-start``) fails on the signed-off layout, as it must::

    banned sky130_fd_sc_hd__a2111oi_0 7
    banned sky130_fd_sc_hd__o2111ai_1 12
    count-banned: FAIL: 19 banned instances

and passes on the ECO layout (``make check-banned``).

Timing
------

Worst slack in ns from the project's own extraction, functional mode, SRAMs at their typical view
with the constraints' derates (estimates).

.. list-table::
   :header-rows: 1

   * - Layout, rules
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - signed off, installed kit
     - +0.527
     - +0.422
     - +3.380
     - +0.099
   * - signed off, +12%
     - +0.390
     - +0.451
     - +3.341
     - +0.106
   * - ECO, installed kit
     - +0.527
     - +0.423
     - +3.380
     - +0.099
   * - ECO, +12%
     - +0.390
     - +0.452
     - +3.341
     - +0.106

The worst path at ss with the update is the same as before the ECO, inside lane 2's Farrow
interpolator::

    g_lane[2].u_lane.u_farrow.window[0][2][1]$_SDFFE_PP0P_/Q
      to g_lane[2].u_lane.u_farrow.w1_even[0][17]$_SDFF_PP0_/D        +0.390 ns

``make check-kit-update KIT_DB=build/eco/7_eco.odb`` passes in both modes at ss and ff by
extraction: port paths +1.513 ns in and +0.889 ns out at ss, +0.117 and +0.183 ns hold at ff, and the
worst SRAM address pin 0.03960 ns against 0.04 ns (estimate). The estimate on the global routes still
reads -0.236 ns on the lane 2 NCO read register into the LMS read mux, which extraction passes; that
row stays pending for both layouts.

Own checks on the ECO layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing gate (``make check-eco-route``)
     - pass: 0 router violations, 0 antennas, 0 unrouted nets, +0.390 / +0.106 ns
   * - clock check at ss and ff (``make check-eco-clocks``)
     - pass: clk_core skew 0.282 ns at ss, 0.102 ns at ff; SRAM clocks within 0.105 ns; divergent
       part 2.878 ns, pending as before
   * - scan shift (``make check-eco-scan``)
     - pass: 8 chains, 13,202 flops
   * - equivalence with the RTL (``make check-eco-equiv``)
     - equivalent
   * - banned cells (``make check-banned``)
     - none
   * - kit-update check on the ECO database
     - pass, one listed estimate miss
   * - SRAM paths at scaled corners on the scaled extraction (``make check-eco-sram``)
     - pass: +1.869 ns setup at ss, +0.100 ns hold at ff (estimates)

The clock tree is untouched (sign-off's frozen check finds no change in it), so the skew at ss
reads 0.282 ns here against 0.250 ns in the routing stage only because the scaled rules load the
tree's met1 to met3 wires more.

Sign-off of the ECO
-------------------

``signoff run signoff/bureya_dpd_eco.toml -j 8 --record`` on the ECO layout of commit 393a882, built
in the project folder, took 67 minutes and 13 GB and ended **SIGNOFF PASS**: 30 checks pass, and
rebuilt, levels, faults and record are not applicable. Every corner is extracted with the scaled
rules. The frozen check passes all seven items (ports, pins, pin order, outline, clock tree and
placement, whose 19 changes are the removed banned cells that the configuration lists), and the
ECO's goals hold: 19 cells removed, none moved, 38 added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed kit, fourth full sign-off (c93e8a2)
     - Kit update, ECO
   * - worst setup slack
     - +0.648 ns
     - +0.570 ns (SRAMs scaled at ss, estimate)
   * - worst hold slack
     - +0.092 ns
     - +0.094 ns
   * - clock skew (sign-off's figure)
     - 0.282 ns
     - 0.308 ns
   * - power at the workload (estimate)
     - 129.3 mW
     - 130.4 mW
   * - static IR drop (estimate)
     - 0.29%
     - 0.29%
   * - cell area
     - 939,609 um2
     - 939,704 um2
   * - DRC, LVS, antennas, gatesim, RTL comparison
     - clean, 24 of 24, 7 of 7
     - clean, 24 of 24, 7 of 7

Lines from the run::

  note: ss_100C_1v60 takes the project's own build/eco/rules/max.x1.12.calibre as given
  PASS  frozen       7 of 7 items passed, 764 s
        note: placement: frozen.except allows 19 changes
  PASS  drc          3 of 3 items passed, 3997 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF PASS bureya_dpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Not checked: the scaled rules change only the tables of met1 to met3 themselves, so a met4 wire over
met3 keeps the kit's value. The sign-off command takes the rules as given, and the stock DRC and LVS
decks are unchanged.
