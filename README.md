# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs, and re-closed by
an ECO for the kit update that raises met1 to met3 capacitance by 12% and bans four cell kinds.

![Routed layout](doc/layout_routed.png)

## Release 1.0

Release 1.0 is commit 6298893. `make signoff` on a clean clone of it built every stage from
the committed files and gave **SIGNOFF PASS** for both configurations: the installed kit
(`signoff/bureya_dpd.toml`) and the kit update's ECO (`signoff/bureya_dpd_eco.toml`), see runs/,
*Release 1.0*. CI (`make ci` through `.ci/run`) passed on a clean clone of the same commit. The
commits after it change documents and the CI schedule (three jobs at once, which passed in 18.8
minutes at 206a4eb) and add the SRAM timing check on the ECO layout. They touch no stage of the
flow.

What 1.0 holds:

- the RTL, frozen at 15b86b6 and changed once since, at 040f5cc, where every register range starts
  at 0 (`make check-rtl-freeze` proves the changed modules equal to the frozen ones);
- the layout on the installed kit, from synthesis to GDS, with scan, inferred clock gates and a
  balanced clock tree;
- the kit-update ECO on that layout (`make eco eco-gds`), which replaces the 19 banned cells that
  synthesis chose and leaves outline, pins, clock tree and every other cell's place as they are;
- the hand-off views of both kits (`make handoff`) and their read-back (`make check-handoff`);
- the project's own checks, each seen to fail once on a bad input.

What stays open is listed under *Open items*.

## Targets and results

Figures are from the release run on commit 6298893 unless a row names another run. Timing,
power and IR figures that rest on the SRAMs' typical-only Liberty are estimates.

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
| SDC of each mode | `.func.sdc`, `.shift.sdc` | timed with the netlist and SPEF against the project's constraints |

## Open items

| Item | State |
|---|---|
| Clock gating throughout | synthesis gates 303 bits beside the three lane gates; 1,105 configuration bits, whose enables decode a register loaded across the APB crossing, and 1,395 bits with a synchronous clear beside their enable stay on multiplexers, and the gated bits keep their multiplexers too (runs/, *Clock gating, the clk_core tree and the clock balance*) |
| Clock tree of clk_core, divergent part | 2.80 ns at ss (2.88 ns with the update) against 1.86 ns, pending; a trunk to the lane gates was tried and was worse; costs about 0.05 ns, inside the setup slack |
| Kit update, estimate on the global routes | one setup miss of 0.236 ns at +12% on a cross-die read path, on both layouts, pending; extraction passes and so does sign-off |
| SRAM address-pin slew with the kit update | 0.0396 ns against 0.04 ns, 0.4 ps of margin (estimate) |
| SRAM timing | scaled from the kit's logic cells, not from a characterization of the macros (estimate) |
| Hand-off views | the GDS is not read back by a chip router, models are functional mode only, and the SDC is compared at ss only; OpenSTA reads the SDC's reference-pin output delays up to 0.26 ns optimistic (runs/, *Hand-off views and their read-back*) |
| Mutants | survivors 1, 4 (5 in the release run's numbering) and 20 cannot be seen at the ports (runs/, *CI on the mutant score*); the score's margin is one mutant, because the proof that mutant 22 is equivalent may not finish on a loaded machine, as in the release run (26 of 30) |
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

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL and the
proof of RTL changes against the freeze, and beside them synthesis, the layout stages through
detailed routing, the sign-off command's early check on the placed layout, the floorplan check, the
routing gate, the clock check at ss and ff, the SRAM timing check at scaled corners, the kit-update
check, the scan shift through every chain of the routed netlist, the equivalence of the routed
netlist with the RTL, and the kit-update ECO with its banned-cell count, routing gate and
equivalence. Each own check also runs once on its bad input and must fail there.

`make signoff` rebuilds every stage and the ECO from a clean checkout and signs off both
configurations, one after the other (about 2.5 hours and 30 GB). `make handoff` and
`make check-handoff` build and read back the hand-off views.

The project needs the sign-off command `signoff`, the four tools named in the tools document (tools/), OpenROAD
for pictures and the hand-off read-back, Yosys for the proof of RTL changes (with the git history back to the freeze), Verilator,
KLayout, Python 3 and the sky130A PDK with its sky130_fd_sc_hd cells and
sky130_sram_macros under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.
