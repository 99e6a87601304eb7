# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs, and re-closed by
an ECO for the kit update that raises met1 to met3 capacitance by 12% and bans four cell kinds.
Every register group that loads well under once a cycle stands behind a clock gate of its own.

![Routed layout](doc/layout_routed.png)

## Release 1.1

Release 1.1 is the power recovery after the first release: clock gating throughout. It is commit
bfa0903, **signed off**: on a clean clone of d60955a the build and `signoff run` with `--record`
gave SIGNOFF PASS for both configurations, the installed kit with 28 checks and the kit-update ECO
with 29 (runs/, *Release 1.1*). bfa0903 adds the record that this run wrote (`runs/signoff.csv`) and
the pending list's hand-off row; no stage of the flow changed after d60955a, and the commits after
bfa0903 change documents only. Release 1.0 (commit 6298893) stays buildable from its commit.

An earlier 1.1, commit 2e8c531, was signed off without gates on the record queue's four counters.
This release gates them too, and its routing stage changed to close that netlist (runs/, *Clock
gating throughout*, Record queue counters).

| At the workload (estimates) | 1.0 (6298893) | 1.1, first (2e8c531) | 1.1 (bfa0903) |
|---|---|---|---|
| power, installed kit | 129.3 mW | 109.0 mW | 107.9 mW |
| power, kit update (ECO) | 130.4 mW | 109.9 mW | 108.9 mW |
| clock network power, installed kit | 22.8 mW | 17.1 mW | 16.2 mW |
| register power, installed kit | 28.5 mW | 14.4 mW | 14.3 mW |
| clock gates | 22 | 120 | 123 |
| register bits behind a gate | 79.9% | 96.5% | 96.7% |
| register clock edges a core cycle | 5,201 | 2,310 | 2,274 |

Before the RTL changed we estimated a saving of 14.6 to 27.3 mW; sign-off's power check measured
21.4 mW on the installed kit (runs/, *Clock gating throughout*).

What changed from 1.0:

- RTL: 120 new `clock_gate` instances, each opened by its group's load condition or the lane clear,
  with no hold multiplexer behind them. Configuration words open on a registered write strobe and
  take the write one edge later. The record queue's fetch count steps one edge after the fetch
  request. The filter's operands and accumulators, the oscillator, the mixer, the resample control
  and the Horner steps keep only the lane gate, since they load in nearly every cycle of a running
  lane. The sum tree, gain stage and output register stay on the free clock. `make
  check-rtl-freeze` proves three changed modules equal to release 1.0 and lists the ten whose
  registers changed.
- Tests: the locked testbench of 1.0 passes unchanged. `make check-gating` counts every gate's clock
  edges at the workload against its group's load condition (124 of 124), and an extra sign-off bench
  disables the last lane with OUT_EN set and wants `dac_data` zero from the fourth edge.
- Layout: the outline, pins and floorplan of 1.0, group gates at their registers' centroid, and
  routing with 20% slew and load margin, so the installed layout passes every kit-update check. The
  routing stage ends with a last slew repair on the global routes, routes the SRAM address nets again
  alone, and balances clk_core in up to five rounds, raising the captures of a late SRAM clock pin
  and splitting balance buffers too heavy for the clock slew limit.
- The kit-update ECO ran again on the 1.1 layout and replaced its 33 banned cells.
- The hand-off SDC resolves each clock's arrival into the port delays, so OpenSTA and the layout
  tool read the same budgets, and `make check-handoff` times it in both.

Still open in 1.1 (details under Open items): `make check-handoff` misses its own tolerance on one
model figure of each kit (5.4 and 5.3 ps against 5), and the clk_core tree's divergent part stays
pending.

The installed kit counts 28 checks where the first 1.1 counted 29, because this run wrote the record
instead of comparing it.

## Targets and results

Figures of release 1.1 from its release run on a clean clone of d60955a (sign-off) and from CI on a
clean clone of the same commit (own checks), both on the same layout. The first 1.1 sign-off
(2e8c531) and 1.0 are beside the figures that moved.

| Target | Specification | Installed kit | Kit update (ECO) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | sign-off |
| Core clock, 110 MHz at ss 1.60 V 100 C | setup slack >= 0 in every mode | +0.652 ns, SRAMs scaled by the kit's ss/tt ratios (first 1.1: +0.540, 1.0: +0.648) | +0.534 ns, with the scaled extraction rules (+0.479, +0.570) | sign-off slack |
| Hold, every corner | slack >= 0 | +0.056 ns (+0.055, +0.092) | +0.060 ns (+0.059, +0.094) | sign-off slack |
| APB and error link clocks | 50 MHz, 62.5 MHz | met | met | sign-off slack |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 | 26 | bench `workload` |
| Static IR drop | 3% per rail | 0.26% VDD, 0.26% VSS | 0.26% VDD, 0.26% VSS | sign-off ir |
| Power at the workload | | 107.9 mW (first 1.1: 109.0, 1.0: 129.3) | 108.9 mW (109.9, 130.4) | sign-off power |
| Cells | planned 88,000 | 73,762 synthesized | 70 added, 33 removed | sign-off size, frozen |
| Outline | 4:3 at 58% | 2424.48 by 1818.36 um | unchanged | sign-off goals, frozen |
| Banned cells | none after the update | 33 (the ECO's input) | 0 | count script |
| SRAM address and mask pins | slew <= 0.04 ns | 0.0387 ns at ss | 0.0392 ns at ss | sign-off electrical |
| Clock-pin slew | <= 150 ps at tt | passes | passes | sign-off clocks |
| Clock skew, each clock | <= 0.30 ns | 0.279 ns clk_core at ss, 0.144 at ff | 0.295 ns at ss with the update's extraction, tree unchanged | clock check |
| SRAM clock against its capture registers | within 0.15 ns | all 18 pins, -0.131 to +0.100 ns | tree unchanged | clock check |
| clk_core tree, divergent part at ss | <= 1.86 ns (budget's OCV row) | 3.68 ns, pending | 3.77 ns, pending | clock check |
| SRAM paths at the kit's scaled corners | slack >= 0 | +1.780 ns setup at ss, +0.137 ns hold at ff | passes | SRAM timing check |
| Clock gating | throughout | 123 sdlclkp gates, 96.7% of register bits behind one | same | synthesis, gating report |
| Coverage | lines and branches >= 90% | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS, antennas, router, RTL comparison | clean | clean, RTL comparison 7 of 7 | clean, 7 of 7 | sign-off decks, layout and rtl |
| Hand-off models against the flat block | within 5 ps | 5.4 ps worst (miss) | 5.3 ps worst (miss) | `make check-handoff` |
| Hand-off SDC against the project's constraints | within 3 ps in each timer | 0.0 ps layout tool, 1.8 ps OpenSTA | 0.0 ps, 1.8 ps | `make check-handoff` |

SRAM figures are estimates, since the macros have typical-only Liberty. The ECO keeps the clock
tree of the installed layout (sign-off's frozen check); the clock and SRAM timing checks ran on both
databases, the ECO's with the kit update's extraction.

## Hand-off

`make handoff` builds both layouts if needed and writes each kit's views into `build/handoff/installed/`
and `build/handoff/eco/`. *Bureya-DPD integration notes* (doc/) describes them for chip integration.

| View | File (`bureya_dpd` with) | Read back by `make check-handoff` |
|---|---|---|
| routed database, GDS | `.odb`, `.gds` | not read back (copies of the signed-off files) |
| abstract LEF | `.lef` | placed in a stand-in top; antenna areas against the database |
| Verilog netlist, without and with supplies | `.v`, `.pg.v` | timed with the SPEF and SDC; linked on the kit's LEF, supplies counted |
| SPEF at ss, tt, ff | `.ss_100C_1v60.spef` and so on | timed with the netlist and SDC |
| Liberty models at ss, tt, ff | `.ss_100C_1v60.lib` and so on | timed in the stand-in top against the flat block |
| SDC of each mode | `.func.sdc`, `.shift.sdc` | timed with the netlist and SPEF in the layout tool and in OpenSTA against the project's constraints |

## Open items

| Item | State |
|---|---|
| Hand-off read-back | `make check-handoff` fails on the 1.1 layout on one figure of each kit: the ss model reads the latest DAC output arrival 5.4 ps (installed) and 5.3 ps (ECO) late, against a 5 ps tolerance, on the side that is pessimistic for setup; every other figure passes, OpenSTA included. On the installed kit the miss is the model table's linear interpolation between its first two loads (17.7 and 96.0 fF) for `dac_valid` (runs/, *Release 1.1*). Listed as pending; the tolerance is unchanged |
| Clock tree of clk_core, divergent part | 3.68 ns at ss against 1.86 ns, pending; 1.0 read 2.80 ns and the first 1.1 build 3.38 ns, and the tree builder's result moves by 0.6 ns between near-identical netlists |
| clk_core skew margin with the kit update | 0.295 ns at ss on the ECO layout against 0.30 ns (0.279 ns installed); the split of heavy balance buffers took some delay from their sinks |
| Hold and setup slack against 1.0 | setup +0.652 ns (1.0: +0.648) and hold +0.056 ns (1.0: +0.092) on the installed kit; setup is now above 1.0. The worst hold path is a scan-data hop at ff into lane 1's point register (`u_filter.taps[1][3][5]` to `u_input.point_q[3]`), not a functional path; the SRAM timing check at the kit's scaled ff corner reads the queue's write data at +0.137 ns (1.0: +0.092, first 1.1: +0.016) (estimates) |
| SRAM address-pin slew with the kit update | 0.0392 ns in the ECO's sign-off and 0.03944 ns in the kit-update check of the installed layout, against 0.04 ns (1.0: 0.0396); the worst pin is the queue's addr1[7], at the top of a four-deep driver stack, estimate. The routing stage now routes the address nets again alone, which took the longest from 21.3 to 18.9 um on the trial layout |
| Clock balance rounds | the fifth round still added 53 buffers and the split 40 more, which no round measures; the clock check after the stage reads them |
| Clock-pin slew | judged by sign-off only (at tt); the own clock check reads skew, insertion and SRAM balance at ss and ff, not slew |
| SRAM timing | scaled from the kit's logic cells, not from a characterization of the macros (estimate) |
| Hand-off views | the GDS is not read back by a chip router, models are functional mode only, and the SDC is compared at ss only; its port delays carry the ss clock arrivals, so timing at tt or ff needs them resolved again (runs/, *Hand-off views and their read-back*) |
| Mutants | 27 of 30, 18 of 20 on the installed kit in the release run, 27 of 30 in CI; equivalent mutants near the sign-off command's fixed 31 s proof limit may survive, and `patience` does not lengthen that limit, though the sign-off help says it scales every time-out (runs/, *Mutant 22 and the proof time limit*) |
| Gate edge count | runs as an own check on the locked testbench (`make check-gating`), since the sign-off bench may not bind into the design, so the sign-off mutants do not run it |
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
proof of RTL changes against release 1.0, the clock gate edge count and the last-lane check on the
locked testbench, and beside them synthesis, the layout stages through
detailed routing, the sign-off command's early check on the placed layout, the floorplan check, the
routing gate, the clock check at ss and ff, the SRAM timing check at scaled corners, the kit-update
check, the scan shift through every chain of the routed netlist, the equivalence of the routed
netlist with the RTL, and the kit-update ECO with its banned-cell count, routing gate and
equivalence. Each own check also runs once on its bad input and must fail there.

`make signoff` rebuilds every stage and the ECO from a clean checkout and signs off both
configurations, one after the other (about 2.5 hours and 30 GB). `make handoff` and
`make check-handoff` build and read back the hand-off views.

The project needs the sign-off command `signoff`, the four tools named in the tools document (tools/), OpenROAD
for pictures and the hand-off read-back, Yosys for the proof of RTL changes (with the git history back to release 1.0), Verilator,
KLayout, Python 3 and the sky130A PDK with its sky130_fd_sc_hd cells and
sky130_sram_macros under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.
