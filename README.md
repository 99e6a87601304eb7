# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs.

![Routed layout](doc/layout_routed.png)

## Targets and results

Layout figures are from the full flow at commit 142553a (the final stage with plain fill) and the
partial sign-off run on it; the first full sign-off ran on commit c5b22f3 (see runs/). Timing and IR
figures that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 110 MHz, slack >= 0 | +0.60 ns (flow, extracted); sign-off slack check passes in both modes | runs/, partial sign-off |
| Hold at ff | slack >= 0 | +0.13 ns (flow); sign-off passes | partial sign-off |
| APB and error link clocks | 50 MHz, 62.5 MHz | +8.1 ns, +4.2 ns at ss | flow report |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 at steps 0.25, 0.1875 and 0.2 | bench `workload` |
| Static IR drop | 3% per rail | 0.29% VDD, 0.28% VSS (estimate, 6 mW per SRAM) | first full sign-off |
| Power at the workload | | 125.3 mW (estimate) | first full sign-off |
| Cells | planned 88,000 | 76,928 synthesized, three carriers | trial synthesis record |
| Outline | 4:3 at 58% | 2424.5 by 1818.4 um, 58.11% | placement record |
| Layers | signals met1 to met4, grid met4 and met5 | as specified, checked in CI | floorplan check |
| Router DRC, antennas, LVS | clean | 0, 0, LVS passes | first full sign-off |
| Kit DRC | clean | 6 npc.2 markers (10 in the first run) | partial sign-off on 142553a |

## Status

Closed: the specification and interface, the bit-exact model with eight golden cases, the full RTL
with three carriers (the count nearest 88,000 cells in trial synthesis), the self-checking testbench
(12 runs, line and branch coverage 100%), mutants at 26 of 30 and 16 of 20, the layout flow from
synthesis to GDS with scan, the floorplan and scan checks, the scan shift and four-state reset
simulations, and equivalence of the layout netlist with the RTL.

Open (signoff/pending lists each with its figure):

- The design is **not signed off**. The first full sign-off (commit c5b22f3) found shift-mode hold
  misses on crossings, an underrun count in gate simulation from a random start, and ten npc.2 DRC
  markers. The first two are fixed: slack, gate simulation, clocks, electrical rules and equivalence
  pass on the layout of commit 142553a. Plain fill removed the npc.2 markers at decap cells, and six
  remain where an and2_0 abuts an input buffer; the stages now keep a free site beside and2_0, which
  the next full run must confirm.
- The sign-off RTL comparison fails for a tool reason: its reader renumbers the bits of registers
  whose range does not start at 0. The project's equivalence check stands in.
- The mutant score is exactly at its bar (26 of 30). One equivalent mutant's proof times out under
  heavy load, which gives 25.
- RTL freeze is not declared yet, and the kit-update ECO is not started.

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
