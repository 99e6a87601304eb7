# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures are from the fourth full sign-off, on commit c93e8a2 built in the project folder
(runs/, *Fourth full sign-off*), unless a row names another run. Timing and IR figures that rest on
the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 110 MHz at ss 1.60 V 100 C | setup slack >= 0 in every mode | +0.648 ns worst over modes and corners, SRAMs scaled by the kit's ss/tt ratios (estimate) | sign-off slack |
| Hold, every corner | slack >= 0 | +0.092 ns | sign-off slack |
| APB and error link clocks | 50 MHz, 62.5 MHz | met (part of the slack check) | sign-off slack |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 at steps 0.25, 0.1875 and 0.2 | bench `workload` |
| Static IR drop | 3% per rail | 0.29% VDD, 0.28% VSS (estimate, 6 mW per SRAM) | sign-off ir |
| Power at the workload | | 129.3 mW (estimate; 125.3 mW before the inferred gates) | sign-off power |
| Cells | planned 88,000 | 76,936 synthesized, three carriers | sign-off size |
| Outline | 4:3 at 58% | 2424.48 by 1818.36 um | sign-off goals |
| Layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, floorplan check |
| SRAM address and mask pins | slew <= 0.04 ns | 0.0385 ns at ss; 0.0396 ns with met1 to met3 capacitance +12% (estimates) | sign-off electrical, kit-update check |
| Clock gating | throughout | 22 sdlclkp gates, 79.9% of register bits behind one; 2,500 bits with enables left ungated (open) | synthesis, runs/ *Clock gating, the clk_core tree and the clock balance* |
| Clock skew, each clock | <= 0.30 ns | 0.250 ns clk_core at ss, 0.097 at ff | clock check |
| SRAM clock against its capture registers | within 0.15 ns | 0.109 ns worst | clock check |
| clk_core tree, divergent part at ss | <= 1.86 ns (budget's OCV row) | 2.80 ns, pending | clock check |
| SRAM paths at the kit's scaled corners | slack >= 0 | +1.879 ns setup at ss, +0.092 ns hold at ff (estimates) | SRAM timing check |
| Kit update, met1 to met3 +12% | every timing and electrical target | holds by extraction (setup +0.391, hold +0.106 ns); the estimate misses one path by 0.236 ns, pending | kit-update check |
| Coverage | lines and branches >= 90% | 100%, 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | sign-off mutants |
| DRC, LVS, antennas, router, RTL comparison | clean | clean, RTL comparison 7 of 7 | sign-off decks, layout and rtl |

## Status

The design is **signed off**: `signoff` gave SIGNOFF PASS on commit c93e8a2 (29 checks pass, five
are not applicable). The RTL was frozen at commit 15b86b6. It changed once since, at 040f5cc, where
every register range now starts at 0 so that the sign-off RTL comparison pairs every register, and
`make check-rtl-freeze` proves the changed modules equal to the frozen ones. The outline is fixed
(2424.48 by 1818.36 um, held by sign-off goals).

The block is one level, so there is no flat timing across a hierarchy to check.

Open items and known weaknesses:

| Item | State |
|---|---|
| Clock gating throughout | synthesis gates 303 bits beside the three lane gates; 1,105 configuration bits, whose enables decode a register loaded across the APB crossing, and 1,395 bits with a synchronous clear beside their enable stay on multiplexers, and the gated bits keep their multiplexers too (runs/, *Clock gating, the clk_core tree and the clock balance*) |
| Clock tree of clk_core, divergent part | 2.80 ns at ss against 1.86 ns, pending; a trunk to the lane gates was tried and was worse; costs about 0.05 ns, inside the setup slack |
| Kit update, estimate on the global routes | one setup miss of 0.236 ns at +12% on a cross-die read path, pending; extraction passes |
| SRAM address-pin slew with the kit update | 0.0396 ns against 0.04 ns, 0.4 ps of margin (estimate) |
| SRAM timing | scaled from the kit's logic cells, not from a characterization of the macros (estimate) |
| Mutants | survivors 1, 4 and 20 cannot be seen at the ports (runs/, *CI on the mutant score*) |
| Test-mode core reset with clk_core stopped | the synchronized FIFO write pointer is not flushed, so stale records follow unless the pointers were at zero; outside the functional reset rule (specification, *Clocks and resets*) |
| Reset-to-output paths through register clears | timed in no mode, since the timer does not trace clears |
| Test-mode reset bypass | not timed, because shift holds every reset pin |
| Kit-update ECO | not started; 19 banned cells from synthesis are counted for it |

Closed: the specification and interface, the bit-exact model with eight golden cases, the full RTL
with three carriers, the self-checking testbench (12 runs, line and branch coverage 100%), the layout
flow from synthesis to GDS with scan and clock balance, the full sign-off, and the project's own
checks, each seen to fail on a bad input: floorplan and scan targets, scan shift through all eight
chains (also with an inferred gate's scan enable tied low), four-state reset simulation, the routing
gate, the clock trees, the SRAM paths at scaled corners, the kit-update margin and the proof of RTL
changes against the freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and golden case generator |
| `tests/cases/` | golden cases written by the generator |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout |
| `flow/` | layout stages from floorplan to GDS |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see the tools document there |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | run table and records |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL and the
proof of RTL changes against the freeze, and beside them synthesis, the layout stages through
detailed routing, the sign-off command's early check on the placed layout, the floorplan check, the
routing gate, the clock check at ss and ff, the SRAM timing check at scaled corners, the kit-update
check, the scan shift through every chain of the routed netlist and the equivalence of the routed
netlist with the RTL. Each own check also runs once on its bad input and must fail there. `make signoff` rebuilds
every stage from a clean checkout and runs the full sign-off.

The project needs the sign-off command `signoff`, the four tools named in the tools document (tools/), OpenROAD
for pictures, Yosys for the proof of RTL changes (with the git history back to the freeze), Verilator,
KLayout, Python 3 and the sky130A PDK with its sky130_fd_sc_hd cells and
sky130_sram_macros under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.
