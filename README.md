# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures are from the third full sign-off, `make signoff` from a clean clone of commit 13ae0a2
(runs/, *Third full sign-off*), whose layout equals that of the second, unless a row names another
run. Timing and IR figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 110 MHz at ss 1.60 V 100 C | setup slack >= 0 in every mode | +0.624 ns worst over modes and corners | sign-off slack |
| Hold, every corner | slack >= 0 | +0.114 ns | sign-off slack |
| APB and error link clocks | 50 MHz, 62.5 MHz | met (part of the slack check) | sign-off slack |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 at steps 0.25, 0.1875 and 0.2 | bench `workload` |
| Static IR drop | 3% per rail | 0.29% VDD, 0.28% VSS (estimate, 6 mW per SRAM) | sign-off ir |
| Power at the workload | | 125.3 mW (estimate) | sign-off power |
| Cells | planned 88,000 | 76,928 synthesized, three carriers | sign-off size |
| Outline | 4:3 at 58% | 2424.48 by 1818.36 um, 58.11% at placement | sign-off goals, placement record |
| Layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, floorplan check |
| SRAM address and mask pins | slew <= 0.04 ns | 0.0394 ns at ss (estimate) | sign-off electrical |
| Clock skew, each clock | <= 0.30 ns | 0.289 ns clk_core at ss, 0.117 at ff | clock check, CI at 75308ab |
| SRAM clock against its capture registers | within 0.15 ns | 0.11 ns worst | clock check, CI at 75308ab |
| clk_core tree, divergent part at ss | <= 1.86 ns (budget's OCV row) | 2.82 ns, pending | clock check, CI at 75308ab |
| Coverage | lines and branches >= 90% | 100%, 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | clean | clean | sign-off decks and layout |

## Status

The design is **not signed off**. The RTL is frozen at commit 15b86b6, and the outline is fixed there
(2424.48 by 1818.36 um, held by sign-off goals); from here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit. Sign-off passes every check but the RTL
comparison, which fails for a tool reason: the sign-off RTL reader renumbers the bits of registers
whose range does not start at 0, so it pairs 1,266 carry-save registers with the wrong partners. It
was tried again alone with the same result. The project's equivalence check (`make equiv`, also in
CI) proves the routed netlist equal to the RTL and stands in, and signoff/pending lists the item.

The block is one level, so there is no flat timing across a hierarchy to check.

Open items and known weaknesses:

| Item | State |
|---|---|
| RTL comparison in sign-off | tool fault, pending; `make equiv` stands in |
| Clock tree of clk_core, divergent part | 2.82 ns at ss against 1.86 ns from the budget's OCV row, pending; costs about 0.05 ns, inside the setup slack (floorplan and clocking document, *Clock trees*) |
| SRAM address-pin slew | 0.0394 ns at ss against 0.04 ns; the kit update's 12% more wire capacitance needs the margin |
| Mutants | at the bar without the equivalent mutant 22, whose proof does not finish under load; the other survivors cannot be seen at the ports (runs/, *CI on the mutant score*) |
| Test-mode core reset with clk_core stopped | the synchronized FIFO write pointer is not flushed, so stale records follow unless the pointers were at zero; outside the functional reset rule (specification, *Clocks and resets*) |
| Reset-to-output paths through register clears | timed in no mode, since the timer does not trace clears |
| Test-mode reset bypass | not timed, because shift holds every reset pin |
| Kit-update ECO | not started |

Closed: the specification and interface, the bit-exact model with eight golden cases, the full RTL
with three carriers (the count nearest 88,000 cells in trial synthesis), the self-checking testbench
(12 runs, line and branch coverage 100%), the layout flow from synthesis to GDS with scan, and the
project's own checks, each seen to fail on a bad input: floorplan and scan targets, scan shift
through all eight chains, four-state reset simulation, the routing gate (router violations, unrouted
nets, slack against the pending list) and the clock trees (skew, SRAM clock balance, divergent part).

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

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the RTL, and
beside them synthesis, the layout stages through detailed routing, the sign-off command's early check
on the placed layout, the floorplan check, the routing gate, the clock check at ss and ff, the scan
shift through every chain of the routed netlist and the equivalence of the routed netlist with the
RTL. Each own check also runs once on its bad input and must fail there. `make signoff` rebuilds
every stage from a clean checkout and runs the full sign-off.

The project needs the sign-off command `signoff`, the four tools named in the tools document (tools/), OpenROAD
for pictures, Verilator, KLayout, Python 3 and the sky130A PDK with its sky130_fd_sc_hd cells and
sky130_sram_macros under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.
