# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures are from the second full sign-off run, on the layout of commit 32ccafb (runs/, *Second full
sign-off*), unless a row names another run. Timing and IR figures that rest on the SRAMs'
typical-only Liberty are estimates.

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
| Outline | 4:3 at 58% | 2424.5 by 1818.4 um, 58.11% | placement record |
| Layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, floorplan check |
| DRC, LVS, antennas, router | clean | clean | sign-off decks and layout |

## Status

The design is **not signed off**. The second full sign-off passes 27 checks, and the only open item is
the RTL comparison, which fails for a tool reason: the sign-off RTL reader renumbers the bits of
registers whose range does not start at 0, so it pairs 1,266 carry-save registers with the wrong
partners. The project's equivalence check (`make equiv`, also in CI) proves the layout netlist
equal to the RTL and stands in; signoff/pending lists the item.

Closed: the specification and interface, the bit-exact model with eight golden cases, the full RTL
with three carriers (the count nearest 88,000 cells in trial synthesis), the self-checking testbench
(12 runs, line and branch coverage 100%), mutants at 26 of 30 and 16 of 20, the layout flow from
synthesis to GDS with scan, and the project's own checks (floorplan and scan targets, scan shift
through all eight chains, four-state reset simulation), each seen to fail on a bad input.

Still to do: RTL freeze and the declaration of the outline, CI through detailed routing with its own
gate, coverage in CI, and the kit-update ECO. The mutant score sits exactly at its bar, because one
equivalent mutant's proof can time out under heavy load.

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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | run table and records |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks on the RTL, synthesis, the layout
stages as far as they go, the sign-off command's early check on the placed layout, the floorplan check
and the equivalence of the last layout netlist with the RTL. `make signoff` rebuilds every stage from a
clean checkout and runs the full sign-off.

The project needs the sign-off command `signoff`, the four tools named in `tools/README.rst`, OpenROAD
for pictures, Verilator, KLayout, Python 3 and the sky130A PDK with its sky130_fd_sc_hd cells and
sky130_sram_macros under `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.
