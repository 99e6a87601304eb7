# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs, and re-closed by
an ECO for the kit update that raises met1 to met3 capacitance by 12% and bans four cell kinds.
Every register group that loads well under once a cycle stands behind a clock gate of its own, and
the clk_core tree is built from the floorplan: a trunk, an H-tree and taps, with the gates at the
taps and our own local trees below them.

![Routed layout](doc/layout_routed.png)

## Release 1.3

Release 1.3 keeps 1.2's clk_core structure (trunk, H-tree, taps, one gate level, gate copies on
their originals' enables), its RTL, pins, outline, macros and testbench, and takes the power out of
the clock tree. No cell stands on the free-running clock for balance beyond the tap levels. Every
gate and free head at its tap drives a clkbuf_16 root beside it and one level of leaves that
`flow/clock_local.tcl` places (the tree builder now works only on clk_apb and clk_err). Parts are
larger (350 um, 320 registers), each SRAM clock pin has a head of its own, and the heads are balanced
by tap levels and then by a ladder of gate sizes, root sizes and trims behind the gates. The trunk,
H-tree and branches are routed first and kept. It is commit 846ac4c.

Release 1.3 is **not signed off**, on either kit. `make signoff` on a clean clone of 15570f3 beside
the project folder (the flow of 846ac4c, the same layouts byte for byte) gave SIGNOFF PASS on both
configurations, the installed kit with 30 checks and the kit-update ECO with 31, and every own check
passed but the hand-off read-back, which fails on both kits on one OpenSTA figure in shift mode
(pending). The clock check passes only with three misses listed in signoff/pending: clk_core skew,
the tree's divergent part and the lane 1 table's port-1 clock. Each configuration is signed off
once `make signoff` passes with none of these open (runs/, *Release 1.3*). The commits after
846ac4c change `make signoff`, the pending list, pictures, records and documents; no stage of the
flow changed. Releases 1.2 (e9f18f0), 1.1 (bfa0903) and 1.0 (6298893) stay buildable from their
commits.

| Clock tree of clk_core | 1.1 (bfa0903) | 1.2 (e9f18f0) | 1.3 (846ac4c) |
|---|---|---|---|
| insertion at ss (own check) | 4.54 to 4.82 ns | 3.90 to 4.13 ns | 3.64 to 4.07 ns |
| insertion at ff; mean swing from ss | 1.6 to 1.8 ns | 1.42 to 1.54 ns; 2.54 ns | 1.33 to 1.50 ns; 2.42 ns |
| divergent part at ss (budget 1.86 ns) | 3.68 ns | 3.24 ns | 3.15 ns |
| skew at ss / ff, installed extraction | 0.279 / 0.144 ns | 0.229 / 0.115 ns | 0.421 / 0.169 ns |
| skew at ss / ff, update's extraction | 0.295 ns at ss | 0.267 / 0.112 ns | 0.471 / 0.181 ns |
| clock-pin slew at tt (sign-off), installed / ECO | 128 / 138 ps | 78 / 82 ps | 126 / 133 ps |
| clock network power at the workload, installed / ECO | 16.2 / 16.6 mW | 26.5 / 27.0 mW | 14.8 / 15.2 mW |
| clock power by part, installed | | local trees 12.1, pads 6.0, tap levels 2.7, trunk 2.2, gates 1.6, free heads 1.2, leaf buffers 0.7 mW | leaves 5.9, roots 2.4, trunk 2.2, tap levels 2.1, gates 0.9, clk_apb and clk_err 0.6, free heads 0.4, trims 0.2 mW |
| power with every lane running, installed / ECO | | 233.7 / 236.9 mW (clock 56.2 / 57.3) | 209.6 / 212.7 mW (clock 32.5 / 33.4) |
| balance cells on the free clock, gated nets, leaves | 362 and 40 split | 78 levels and 491 pads, none, 171 | 70 levels, 129 trims, none |
| clock gates | 123 | 335 (123 in the RTL) | 261 (123 in the RTL) |

The clock network now draws 14.8 mW at the workload, under 1.1's 16.2 mW and 11.7 mW under 1.2's,
and the block 106.7 mW, under 1.1's 107.9 mW; the estimate made before the tree changed gave 14.69
mW. With every lane running the block takes 24 mW less than 1.2. The price is skew: the heads'
own delays below their taps differ by 1 ns, and after routing the balance behind the gates leaves
0.421 ns at ss against the release's 0.27 ns, which stays open (runs/, *Clock tree 1.3: clock
power*). Setup slack is 14 ps below 1.2's for the same reason (equal to it on the ECO), and hold
slack 91 ps above it.

What changed from 1.2:

- Layout: `flow/clock_local.tcl` builds the local trees below every gate and free head (a root at
  the tap, leaves of at most 24 pins within 100 um); the balance steps along a ladder of gate and
  root sizes and trims behind the gates, measured on both extractions after routing;
  `flow/clock_route.tcl` routes the trunk, H-tree and branches first and fixes them (42 of 42 nets
  kept). The setup repair after the balance keeps every clock cell, clock net and register, and is
  followed by hold repair and a slew and load repair with 20% margin.
- Own checks: the clock check judges skew at 0.27 ns at ss and ff on both extractions and an
  insertion ceiling of 4.13 ns; `make gating-window` gives each gate's edge rate over the window in
  which every lane runs; `scripts/clock_power_estimate.py` prices the tree part by part.
- Sign-off: `signoff/bureya_dpd_service.toml` and `signoff/bureya_dpd_eco_service.toml` run the power
  check over that window (runs/, *Power in service*); the ECO's except list and goals follow the
  1.3 layout (98 banned cells).

## Release 1.2

Release 1.2 (e9f18f0, SIGNOFF PASS on both kits) rebuilt the clk_core tree from the floorplan: the
trunk, H-tree and taps that 1.3 keeps, gate copies at the taps, one gate level (the 36 group gates
behind lane gates moved onto the free clock with the lane enable ANDed in, proven equal to 1.1 by
`make check-rtl-1-1`), and local trees from the tree builder below the gates. Its tree took 0.6 to
0.7 ns off 1.1's insertion but drew 26.5 mW of clock power, 6.0 mW of it in 491 balance pads on the
free clock (runs/, *The clk_core tree by design*, *Release 1.2*).

## Targets and results

Figures of release 1.3 from `make signoff` on a clean clone of 15570f3, which built the layouts of
846ac4c and ran sign-off and every own check on both final layouts; power in service from the
service configurations on the same layouts. Release 1.2's figures are in brackets where they moved.

| Target | Specification | Installed kit | Kit update (ECO) | From |
|---|---|---|---|---|
| Signed off | `make signoff` passes with no miss pending | no: hand-off read-back fails, three clock misses pending | no: the same | `make signoff` |
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | sign-off |
| Core clock, 110 MHz at ss 1.60 V 100 C | setup slack >= 0 in every mode | +0.580 ns, SRAMs scaled by the kit's ss/tt ratios (1.2: +0.594) | +0.446 ns, with the scaled extraction rules (+0.446) | sign-off slack |
| Hold, every corner | slack >= 0 | +0.149 ns (+0.058) | +0.152 ns (+0.058) | sign-off slack |
| APB and error link clocks | 50 MHz, 62.5 MHz | met | met | sign-off slack |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 | 26 | bench `workload` |
| Static IR drop | 3% per rail | 0.26% (0.28%) | 0.26% (0.28%) | sign-off ir |
| Power at the workload | not above 1.1's 107.9 / 108.9 mW without a stated cause | 106.7 mW (118.5), clock network 14.8 mW (26.5) | 107.6 mW (119.5), clock network 15.2 mW (27.0) | sign-off power |
| Power with every lane running | recorded | 209.6 mW (233.7), clock 32.5 mW (56.2) | 212.7 mW (236.9), clock 33.4 mW (57.3) | sign-off power over the window |
| Cells | planned 88,000 | 74,219 synthesized | 198 added, 98 removed, 0 moved | sign-off size, frozen |
| Outline | 4:3 at 58% | 2424.48 by 1818.36 um | unchanged | sign-off goals, frozen |
| Banned cells | none after the update | 98 (the ECO's input) | 0 | count script |
| SRAM address and mask pins | slew <= 0.04 ns | passes | passes; 0.03921 ns in the kit-update check of the installed layout (0.03964) | sign-off electrical, kit-update check |
| Kit-update check | passes | passes in every mode, corner and method | passes in every mode, corner and method | kit-update check |
| Clock-pin slew | <= 150 ps at tt; 1.3: at most 135 | 126 ps (78) | 133 ps (82) | sign-off clocks |
| Clock skew, each clock | 0.27 ns at ss and ff on both extractions | clk_core 0.421 ns at ss, 0.169 at ff (0.229, 0.115), missed, pending | clk_core 0.471 ns at ss, 0.181 at ff, with the update's extraction, tree unchanged (0.267, 0.112) | clock check |
| clk_core insertion | at most 4.13 ns at ss, aim 3.8 ns | 3.64 to 4.07 ns at ss, 1.33 to 1.50 at ff (3.90 to 4.13, 1.42 to 1.54); aim missed | 3.74 to 4.21 ns at ss with the update's extraction | clock check |
| SRAM clock against its capture registers | within 0.15 ns (balanced to 0.13) | 13 of 14 pins; lane 1 table port 1 0.160 ns early, pending | 0.151 ns early with the update's extraction | clock check |
| clk_core tree, divergent part at ss | <= 1.86 ns (budget's OCV row) | 3.15 ns, pending (3.24) | 3.25 ns with the update's extraction | clock check |
| Balance cells | none on the free clock beyond the tap levels, a few tens in all | 70 tap levels, 129 trims behind gates, none at the leaves; more than a few tens, missed | tree unchanged | layout |
| Gate copies | each on its original's enable and scan enable, its group's registers only | 113 originals, 251 gates, 12,492 registers | the same, passes | clone check |
| Scan | full scan, every chain shifts | 8 chains, 13,252 flops, pass | 8 chains, 13,252 flops, pass | scan shift simulation |
| Equivalence with the RTL | equivalent | EQUIVALENT, gate copies folded | EQUIVALENT, gate copies folded | `make equiv` |
| Control outputs after reset | none unknown, four-state | pass, 7 outputs, functional and test mode | (RTL) | four-state reset simulation |
| SRAM paths at the kit's scaled corners | slack >= 0 | +2.120 ns setup at ss, +0.138 ns hold at ff (+1.849, +0.148) | +2.140 ns setup at ss, +0.147 ns hold at ff, scaled extraction | SRAM timing check |
| Clock gating | throughout | 123 sdlclkp in the RTL, 261 after copies | same | synthesis, clone check |
| Coverage | lines and branches >= 90% | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS, antennas, router, RTL comparison | clean | clean | clean, RTL comparison 7 of 7 | sign-off decks, layout and rtl |
| Hand-off models against the flat block | within 5 ps | 2.1 ps worst (2.9) | 2.3 ps worst (2.9) | `make check-handoff` |
| Hand-off SDC against the project's constraints | within 3 ps in each timer | 0.0 ps layout tool; OpenSTA 2.2 ps in functional mode, 29.7 ps on one shift-mode input path (the timers' delay for one and2_1), missed, pending | 0.1 ps layout tool; OpenSTA 2.3 ps in functional mode, 6.2 ps on the same path, pending | `make check-handoff` |

SRAM figures are estimates, since the macros have typical-only Liberty. The ECO keeps the clock
tree of the installed layout (sign-off's frozen check).

## Hand-off

`make handoff` builds both layouts if needed and writes each kit's views into `build/handoff/installed/`
and `build/handoff/eco/`. *Bureya-DPD integration notes* (doc/) describes them for chip integration.

| View | File (`bureya_dpd` with) | Read back by `make check-handoff` |
|---|---|---|
| routed database, GDS | `.odb`, `.gds` | not read back (copies of the final layout's files) |
| abstract LEF | `.lef` | placed in a stand-in top; antenna areas against the database |
| Verilog netlist, without and with supplies | `.v`, `.pg.v` | timed with the SPEF and SDC; linked on the kit's LEF, supplies counted |
| SPEF at ss, tt, ff | `.ss_100C_1v60.spef` and so on | timed with the netlist and SDC |
| Liberty models at ss, tt, ff | `.ss_100C_1v60.lib` and so on | timed in the stand-in top against the flat block |
| SDC of each mode | `.func.sdc`, `.shift.sdc` | timed with the netlist and SPEF in the layout tool and in OpenSTA against the project's constraints |

## Open items

| Item | State |
|---|---|
| Sign-off of release 1.3 | not signed off on either kit: `make signoff` fails on the hand-off read-back below, and the clock check passes only with the skew, divergent-part and SRAM clock misses listed in signoff/pending |
| clk_core skew | 0.421 ns at ss on the installed extraction and 0.471 ns with the update's, against the release's 0.27 ns (1.2: 0.229 / 0.267), pending. The heads' own delays below their taps differ by 1 ns; the balance behind the gates moves in steps whose delay depends on the local root's load, which routing changes, and settles on the best step measured. Five attempts are in runs/, *Clock tree 1.3: clock power*; parts of equal load, or a small load-independent trim, were not tried |
| Balance cells | 70 tap levels and 129 trims behind the gates against the plan's few tens; none on the free clock beyond the tap levels, none at the leaves |
| clk_core insertion | 3.64 to 4.07 ns at ss, inside 1.2's 4.13 ns and over the 3.8 ns aim |
| Clock tree of clk_core, divergent part | 3.15 ns at ss against 1.86 ns, pending (1.2: 3.24 ns); 3.25 ns with the update's extraction |
| SRAM clock balance | the lane 1 table's port-1 clock lies 0.160 ns before its captures (0.151 ns with the update's extraction), pending; its head is on the free clock and takes sizes only. SRAM timing passes at the scaled corners (estimates) |
| Setup slack | +0.580 ns installed against 1.2's +0.594 ns, from the skew above; the ECO's +0.446 ns equals 1.2's |
| Trunk and branch routes | routed first and fixed; 18,290 um routed against 18,225 um planned, on met3 and met4 |
| Power figures | the SRAMs' power is Liberty's plus a fixed 6.0 mW a macro, and activity comes from a run without cell delays (estimates); IR drop was not run over the every-lane window |
| SRAM timing | scaled from the kit's logic cells, not from a characterization of the macros (estimate) |
| Hand-off SDC in OpenSTA | `make check-handoff`, and with it `make signoff`, fails on one figure of each kit: in shift mode OpenSTA reads the setup slack from apb_psel to the APB holding gate 29.7 ps (installed) and 6.2 ps (ECO) below the layout tool, against 3 ps, with 28 ns of slack; the SDC reads alike and the two timers give one and2_1 a different falling delay (0.4428 against 0.4062 ns), pending |
| Hand-off views | the GDS is not read back by a chip router, models are functional mode only, the clock-slew axis of the models keeps the writer's points, and the SDC is compared at ss only; its port delays carry the ss clock arrivals |
| Mutants | equivalent mutants near the sign-off command's fixed 31 s proof limit may survive (runs/, *Mutant survivors of the 1.1 release run*) |
| Gate edge count | runs as an own check on the locked testbench (`make check-gating`, `make gating-window`), since the sign-off bench may not bind into the design, so the sign-off mutants do not run it |
| Equivalence of the layout | `make equiv` folds each gate copy into its original before the proof, since the proof pairs every gate latch with the RTL's; that rests on the clone check. Sign-off's own RTL comparison and equivalence take the copies as they are |
| Proof against 1.1 | eqcheck could not prove 1.2 against 1.1 (inconclusive, the gate latches have no partner); `make check-rtl-1-1` proves the changed modules with Yosys instead |
| Test-mode core reset with clk_core stopped | the synchronized FIFO write pointer is not flushed, so stale records follow unless the pointers were at zero; outside the functional reset rule (specification, *Clocks and resets*) |
| Reset-to-output paths through register clears | timed in no mode, since the timer does not trace clears |
| Test-mode reset bypass | not timed, because shift holds every reset pin |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and golden case generator |
| `tests/cases/` | golden cases written by the generator, and the inputs of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout |
| `flow/` | layout stages from floorplan to GDS, and the hand-off views |
| `eco/` | the kit-update ECO stage and its list of banned cells |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see the tools document there |
| `signoff/` | sign-off configurations of both kits, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | run table and records |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, the
proofs of RTL changes against releases 1.0 and 1.1, the four-state reset simulation, the clock gate
edge count and the last-lane check on the locked testbench, and beside them synthesis, the layout
stages through detailed routing, the sign-off command's early check on the placed layout, the
floorplan check, the routing gate, the clock check at ss and ff, the clone check, the SRAM timing
check at scaled corners, the kit-update check, the scan shift through every chain of the routed
netlist, the equivalence of the routed netlist with the RTL, the kit-update ECO with its banned-cell
count, routing gate and equivalence, and the own-check stage of `make signoff` on a bad clone list.
Each own check also runs once on its bad input and must fail there.

`make signoff` rebuilds every stage and the ECO from a clean checkout, signs off both configurations
one after the other, and then runs every own check on both final layouts (the installed kit's
`6_final` and the ECO's `7_eco`): scan shift, clock check at ss and ff, SRAM timing at the scaled
corners, kit-update check, clone check, equivalence, routing gate and hand-off read-back, the ECO's
banned-cell count and the floorplan check, and on the RTL the four-state reset simulation, the gate
edge count and the last-lane check. It fails unless both runs end SIGNOFF PASS and every check
passes, and it prints each check's verdict and the pending rows that the checks list in
`build/own/summary.txt` (about 2.5 hours on eight cores, and 30 GB). `make signoff-checks` runs the
checks alone on built layouts, and `OWN_ONLY` picks some of them by name. The proofs of RTL changes
against releases 1.0 and 1.1 run in CI, not in `make signoff`. `make handoff` and
`make check-handoff` build and read back the hand-off views. The power over the window in which every lane
runs comes from `signoff run signoff/bureya_dpd_service.toml --only power` and its ECO twin, each
with an `--out` of its own (runs/, *Power in service*); they are not part of CI.

The project needs the sign-off command `signoff`, the four tools named in the tools document (tools/), OpenROAD
for pictures and the hand-off read-back, Yosys for the proof of RTL changes (with the git history back to release 1.0), Verilator,
KLayout, Python 3 and the sky130A PDK with its sky130_fd_sc_hd cells and
sky130_sram_macros under `$PDK_ROOT`. The design is signed off when `make signoff` passes with no
miss listed in signoff/pending; SIGNOFF PASS from `signoff` is its first part.
