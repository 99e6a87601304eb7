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

Release 1.1 is the power recovery after the first release: clock gating throughout. Its candidate
is commit 04a31c9. It is **not signed off yet**: `make signoff` on a clean clone of 04a31c9 was
started and had not finished when this was written, so release 1.0 (commit 6298893, tag v1.0)
stays the signed-off release and stays buildable from its commit. On the 1.1 layout every sign-off
group that has run so far passed, in the runs that the table below names.

| At the workload (estimates) | 1.0 (6298893) | 1.1 (a325e15 layout) |
|---|---|---|
| power, installed kit | 129.3 mW | 109.0 mW |
| power, kit update (ECO) | 130.4 mW | 109.9 mW |
| clock network power, installed kit | 22.8 mW | 17.1 mW |
| register power, installed kit | 28.5 mW | 14.4 mW |
| clock gates | 22 | 120 |
| register bits behind a gate | 79.9% | 96.5% |
| register clock edges a core cycle | 5,201 | 2,310 |

Before the RTL changed we estimated a saving of 14.6 to 27.3 mW, and sign-off's power check measured
20.2 mW on the installed kit (runs/, *Clock gating throughout*).

What changed from 1.0:

- RTL: 117 new `clock_gate` instances, each opened by its group's load condition or the lane clear,
  with no hold multiplexer behind them. Configuration words open on a registered write strobe and
  take the write one edge later. The filter's operands and accumulators, the oscillator, the mixer,
  the resample control and the Horner steps keep only the lane gate, since they load in nearly
  every cycle of a running lane. The sum tree, gain stage and output register stay on the free
  clock. `make check-rtl-freeze` now proves four changed modules equal to release 1.0 and lists the
  nine whose registers changed.
- Tests: the locked testbench of 1.0 passes unchanged. `make check-gating` counts every gate's clock
  edges at the workload against its group's load condition (121 of 121), and an extra sign-off bench
  disables the last lane with OUT_EN set and wants `dac_data` zero from the fourth edge.
- Layout: the outline, pins and floorplan of 1.0, group gates at their registers' centroid, and
  routing with 20% slew and load margin, so the installed layout passes every kit-update check,
  including the global-route estimate that 1.0 listed as pending.
- The kit-update ECO ran again on the 1.1 layout and replaced its 30 banned cells.
- The hand-off SDC resolves each clock's arrival into the port delays, so OpenSTA and the layout
  tool read the same budgets, and `make check-handoff` times it in both.

## Targets and results

The table below holds the figures of the signed-off release 1.0, from its release run on commit
6298893. The 1.1 figures measured so far are in the table above and in runs/, *Clock gating
throughout*.

| Target | Specification | Installed kit | Kit update (ECO) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | sign-off |
| Core clock, 110 MHz at ss 1.60 V 100 C | setup slack >= 0 in every mode | +0.648 ns, SRAMs scaled by the kit's ss/tt ratios | +0.570 ns, with the scaled extraction rules | sign-off slack |
| Hold, every corner | slack >= 0 | +0.092 ns | +0.094 ns | sign-off slack |
| APB and error link clocks | 50 MHz, 62.5 MHz | met | met | sign-off slack |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 | 26 | bench `workload` |
| Static IR drop | 3% per rail | 0.29% VDD, 0.28% VSS | 0.29% VDD, 0.29% VSS | sign-off ir |
| Power at the workload | | 129.3 mW | 130.4 mW | sign-off power |
| Cells | planned 88,000 | 76,936 synthesized | 38 added, 19 removed | sign-off size, frozen |
| Outline | 4:3 at 58% | 2424.48 by 1818.36 um | unchanged | sign-off goals, frozen |
| Banned cells | none after the update | 19 (the ECO's input) | 0 | count script |
| SRAM address and mask pins | slew <= 0.04 ns | 0.0385 ns at ss | 0.0396 ns at ss | sign-off electrical (installed), kit-update check (ECO) |
| Clock skew, each clock | <= 0.30 ns | 0.250 ns clk_core at ss, 0.097 at ff | 0.282, 0.102 | clock check |
| SRAM clock against its capture registers | within 0.15 ns | 0.109 ns | 0.105 ns | clock check |
| clk_core tree, divergent part at ss | <= 1.86 ns (budget's OCV row) | 2.80 ns, pending | 2.88 ns, pending | clock check |
| SRAM paths at the kit's scaled corners | slack >= 0 | +1.879 ns setup at ss, +0.092 ns hold at ff | +1.869, +0.100 | SRAM timing check |
| Clock gating | throughout | 22 sdlclkp gates, 79.9% of register bits behind one; 2,500 bits with enables left ungated (open) | same | synthesis |
| Coverage | lines and branches >= 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off mutants |
| DRC, LVS, antennas, router, RTL comparison | clean | clean, RTL comparison 7 of 7 | clean, 7 of 7 | sign-off decks, layout and rtl |
| Hand-off models against the flat block | within 5 ps | 3.3 ps worst | 3.3 ps worst | `make check-handoff` |

The installed kit's clock, SRAM-pin and SRAM-path figures come from the project's own checks on the
same layout (runs/, *Fourth full sign-off*), and the ECO's from its run record (runs/, *Kit-update
ECO*).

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
| Release 1.1 sign-off | `make signoff` on a clean clone of 04a31c9 was running when this was written; until it gives SIGNOFF PASS for both configurations, 1.1 is not signed off. In that run the installed kit had passed 26 checks (every one but DRC, goals and the figures record, which had not run yet; mutants 27 of 30, LVS, gatesim, RTL comparison, crossings, IR among them), and the ECO's sign-off had not started. The ECO layout passed the frozen check and the slack, power and routing groups in a `--record` run on the layout of a325e15, and DRC passed on an earlier 1.1 layout (ac85702) only |
| Clock gating, groups left | 36 bits of record queue counters are written as sums every cycle and could open on a record taken or fetched (noticed after the layout); the other groups without a gate of their own load in nearly every cycle of a running lane, or are the free-clock groups the plan keeps (runs/, *Clock gating throughout*) |
| Hold and setup slack against 1.0 | setup +0.540 ns (1.0: +0.648), worst on the `sym_data` input budget into the lane's table address register, which now has its own gate; hold +0.055 ns (1.0: +0.092), on the record queue SRAM's write data, whose request registers now sit behind a gate while the clock balance delays the macro clock (estimates) |
| Clock tree of clk_core, divergent part | 3.38 ns at ss against 1.86 ns, pending; 1.0 read 2.80 ns, and the tree builder's result moves by 0.6 ns between layouts |
| SRAM clock balance | the lane 2 oscillator table's port-0 clock arrives 0.173 ns after its captures against 0.15, pending; SRAM timing passes on that macro |
| SRAM address-pin slew with the kit update | 0.0394 ns against 0.04 ns, 0.6 ps of margin (1.0: 0.4 ps), estimate |
| SRAM timing | scaled from the kit's logic cells, not from a characterization of the macros (estimate) |
| Hand-off views | the GDS is not read back by a chip router, models are functional mode only, and the SDC is compared at ss only; its port delays now carry the ss clock arrivals, so timing at tt or ff needs them resolved again (runs/, *Hand-off views and their read-back*) |
| Mutants | the score was 28 and 27 of 30 in two CI runs of the 1.1 RTL; equivalent mutants near the sign-off command's fixed 31 s proof limit may survive, and `patience` does not lengthen that limit, though the sign-off help says it scales every time-out (runs/, *Mutant 22 and the proof time limit*) |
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
