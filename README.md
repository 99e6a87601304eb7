# Bureya-DPD

Bureya-DPD is the uplink combiner of our DVB-S2X teleport modulator, with adaptive predistortion. For
each of its three carriers it looks up an adaptively predistorted APSK point, shapes it with a 24-tap root-raised-cosine
filter, resamples it with a cubic Farrow interpolator to the 110 MHz composite rate and mixes it to its
frequency slot. The lanes are summed, scaled and saturated into one 32-bit I/Q sample per cycle for the
DAC interface, while an LMS engine updates the predistortion tables from the monitor demodulator's
error records. The block, `bureya_dpd`, is closed flat on sky130hd with seven SRAMs, and re-closed by
an ECO for the kit update that raises met1 to met3 capacitance by 12% and bans four cell kinds.
Every register group that loads well under once a cycle stands behind a clock gate of its own, and
the clk_core tree is built from the floorplan: a trunk, an H-tree and taps, with the gates at the taps.

![Routed layout](doc/layout_routed.png)

## Release 1.2

Release 1.2 rebuilds the clk_core clock tree from the floorplan: a trunk from the pin, an H-tree
over the band, taps of their own for the wide gaps and the edge channels behind the macros, every
clock gate copied to the taps of its registers, one gate level between the tree and every register,
and local trees only below the gates. It is commit e9f18f0, **signed off**: on a clean clone of that
commit beside the project folder, the build and `signoff run` with `--record` gave SIGNOFF PASS for
both configurations with the lock compared, the installed kit with 29 checks and the kit-update ECO
with 30 (runs/, *Release 1.2*). The commits after e9f18f0 change the clock fault of two own
checks, the equivalence check's netlist (gate copies folded into their originals), the pending
list, the records and documents; no stage of the flow changed. Release 1.1
(bfa0903) and 1.0 (6298893) stay buildable from their commits.

| Clock tree of clk_core | 1.1 (bfa0903) | 1.2 (e9f18f0) |
|---|---|---|
| insertion at ss (own check) | 4.54 to 4.82 ns | 3.90 to 4.13 ns |
| insertion at ff | 1.6 to 1.8 ns | 1.42 to 1.54 ns |
| divergent part at ss (budget 1.86 ns) | 3.68 ns | 3.24 ns |
| skew at ss / ff, installed | 0.279 / 0.144 ns | 0.229 / 0.115 ns |
| clock-pin slew at tt (sign-off) | 128 ps | 78 ps |
| clock network power, installed | 16.2 mW | 26.5 mW |
| balance buffers | 362 and 40 split | 78 levels, 491 pads, 171 leaf buffers |
| clock gates | 123 | 335 (123 in the RTL) |

The tree is shallower and tighter, but it costs 10.3 mW more clock power than 1.1's, which misses
the release's power target: the balance puts 491 clkbuf_8 pads ahead of the gates, on the
free-running clock (6.0 mW), and the levels at the taps, the gate copies and their local trees from
the taps take the rest (runs/, *The clk_core tree by design*).

What changed from 1.1:

- RTL: the 36 group gates that stood behind a lane gate now run on the free clock with the lane
  gate's enable (`lane_en | lane_en_delayed`) ANDed into their own, so every register passes exactly
  one gate. `make check-rtl-1-1` proves the changed modules equal to 1.1 with the gates read as
  enables, and fails on four planted faults. The locked testbench of 1.1 passes unchanged, and the
  gate edge check counts the same edges.
- Layout: `flow/clock_tree.tcl` builds the trunk, H-tree, branches and taps by query and by script
  before the tree builder, copies the gates to their taps and writes the clone list, which
  `make check-clones` holds to the originals. The heads are balanced at the taps in measured rounds,
  and a setup repair follows the balance on the extracted routes. The clkbuf_8 at the pin is gone.
- The kit-update ECO ran again on the 1.2 layout and replaced its 97 banned cells; it now restores a
  moved cell's orientation with its place.
- Hand-off: the Liberty models' output tables are tabulated again round every pin's load, and
  `make check-handoff` passes on both kits (2.9 ps worst, against 5).

## Targets and results

Figures of release 1.2 from its release run on a clean clone of e9f18f0 (sign-off, hand-off) and
from the own checks on the same layout (CI on a clean clone of 9eb54c9, whose flow is that of
e9f18f0, the project folder's byte-identical build, and the release clone for the ECO's clock check). Release 1.1's figures are in brackets
where they moved.

| Target | Specification | Installed kit | Kit update (ECO) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | sign-off |
| Core clock, 110 MHz at ss 1.60 V 100 C | setup slack >= 0 in every mode | +0.594 ns, SRAMs scaled by the kit's ss/tt ratios (1.1: +0.652) | +0.446 ns, with the scaled extraction rules (+0.534) | sign-off slack |
| Hold, every corner | slack >= 0 | +0.058 ns (+0.056) | +0.058 ns (+0.060) | sign-off slack |
| APB and error link clocks | 50 MHz, 62.5 MHz | met | met | sign-off slack |
| Throughput per lane | 8 cycles a symbol (13.75 Msym/s) | 8.000 | 8.000 | bench `workload` |
| Latency | fixed, at most 32 cycles | 26 | 26 | bench `workload` |
| Static IR drop | 3% per rail | 0.28% (0.26%) | 0.28% | sign-off ir |
| Power at the workload | not above 1.1 without a stated cause | 118.5 mW (107.9), clock network 26.5 mW (16.2), missed | 119.5 mW (108.9) | sign-off power |
| Cells | planned 88,000 | 74,219 synthesized | 197 added, 97 removed, 0 moved | sign-off size, frozen |
| Outline | 4:3 at 58% | 2424.48 by 1818.36 um | unchanged | sign-off goals, frozen |
| Banned cells | none after the update | 97 (the ECO's input) | 0 | count script |
| SRAM address and mask pins | slew <= 0.04 ns | passes | passes; 0.03964 ns in the kit-update check of the installed layout (0.03944) | sign-off electrical, kit-update check |
| Clock-pin slew | <= 150 ps at tt | 78 ps (128) | 82 ps | sign-off clocks |
| Clock skew, each clock | <= 0.30 ns, aim 0.27 | clk_core 0.229 ns at ss, 0.115 at ff (0.279, 0.144) | clk_core 0.267 ns at ss, 0.112 at ff, with the update's extraction, tree unchanged (0.295) | clock check |
| clk_core insertion | aim 3.8 ns at ss | 3.90 to 4.13 ns at ss, 1.42 to 1.54 at ff (4.54 to 4.82, 1.6 to 1.8), missed | tree unchanged | clock check |
| SRAM clock against its capture registers | within 0.15 ns | 13 of 14 pins; lane 2 table port 1 0.154 ns early, pending | tree unchanged | clock check |
| clk_core tree, divergent part at ss | <= 1.86 ns (budget's OCV row) | 3.24 ns, pending (3.68) | tree unchanged | clock check |
| Gate copies | each on its original's enable and scan enable, its group's registers only | 113 originals, 335 gates, 12,492 registers | unchanged | clone check |
| SRAM paths at the kit's scaled corners | slack >= 0 | +1.849 ns setup at ss, +0.148 ns hold at ff (+1.780, +0.137) | passes | SRAM timing check |
| Clock gating | throughout | 123 sdlclkp in the RTL, 335 after copies | same | synthesis, clone check |
| Coverage | lines and branches >= 90% | 100%, 99.6% | 100%, 99.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS, antennas, router, RTL comparison | clean | clean, RTL comparison 7 of 7 | clean, RTL comparison 7 of 7 | sign-off decks, layout and rtl |
| Hand-off models against the flat block | within 5 ps | 2.9 ps worst (5.4, miss) | 2.9 ps worst (5.3, miss) | `make check-handoff` |
| Hand-off SDC against the project's constraints | within 3 ps in each timer | 0.0 ps layout tool, 2.1 ps OpenSTA | 0.0 ps, 2.1 ps | `make check-handoff` |

SRAM figures are estimates, since the macros have typical-only Liberty. The ECO keeps the clock
tree of the installed layout (sign-off's frozen check).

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
| Clock network power | 26.5 mW at the workload against 1.1's 16.2 mW and the release's aim of less: the balance's 491 pads stand ahead of the gates on the free-running clock (6.0 mW), the 78 tap levels take 2.7 mW, the 335 gates and 30 free heads switching at the taps 2.8 mW, and the local trees from the taps 12.1 mW. Pads behind the gates, fewer and larger parts and gates nearer their registers were not tried (runs/, *The clk_core tree by design*) |
| clk_core insertion | 3.90 to 4.13 ns at ss against the aim of 3.8 ns; the balance brings every head to the deepest one |
| Balance buffers | 740 (78 levels, 491 pads, 171 leaf buffers) against 1.1's 362 and 40 split; only the levels are shared |
| Clock tree of clk_core, divergent part | 3.24 ns at ss against 1.86 ns, pending (1.1: 3.68 ns) |
| SRAM clock balance | the lane 2 table's port-1 clock lies 0.154 ns before its captures, 4 ps over 0.15, after the setup repair that follows the balance; pending. SRAM timing passes at the scaled corners (estimates) |
| Kit-update margin of the installed layout | one net reads 0.1169 pF against 0.1154 with the update's extraction (1.3% over), from the setup repair after the balance, which keeps no load margin; pending. The ECO repairs load on the scaled extraction |
| Setup slack | +0.594 ns installed against 1.1's +0.652: the balance gives two gates of one tap up to a pad apart, and the worst path runs between two gate parts of lane 1's interpolator, with 5% OCV on up to 3 ns of unshared clock |
| Trunk and branch routes | placed as fixed cells and kept from timing repair, but routed by the router with the rest of the design, which may move them; long vertical runs land on met4, horizontal ones on met3 |
| Gate copies | the plan's one copy of a lane gate per tap region became one per part of at most 300 um and 100 registers, since one copy drove its region through five levels |
| SRAM address-pin slew with the kit update | 0.03964 ns in the kit-update check of the installed layout, against 0.04 ns (1.1: 0.03944), estimate |
| Clock-pin slew | judged by sign-off only (at tt); the own clock check reads skew, insertion and SRAM balance at ss and ff, not slew |
| SRAM timing | scaled from the kit's logic cells, not from a characterization of the macros (estimate) |
| Hand-off views | the GDS is not read back by a chip router, models are functional mode only, the clock-slew axis of the models keeps the writer's points, and the SDC is compared at ss only; its port delays carry the ss clock arrivals |
| Mutants | equivalent mutants near the sign-off command's fixed 31 s proof limit may survive; the five survivors of the 1.1 release run are equivalent at the ports (runs/, *Mutant survivors of the 1.1 release run*) |
| Gate edge count | runs as an own check on the locked testbench (`make check-gating`), since the sign-off bench may not bind into the design, so the sign-off mutants do not run it |
| Equivalence of the layout | `make equiv` folds each gate copy into its original before the proof, since the proof pairs every gate latch with the RTL's; that rests on the clone check. Sign-off's own RTL comparison and equivalence take the copies as they are |
| Proof against 1.1 | eqcheck could not prove 1.2 against 1.1 (inconclusive after 41 minutes, the gate latches have no partner); `make check-rtl-1-1` proves the changed modules with Yosys instead |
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
proofs of RTL changes against releases 1.0 and 1.1, the clock gate edge count and the last-lane check on the
locked testbench, and beside them synthesis, the layout stages through
detailed routing, the sign-off command's early check on the placed layout, the floorplan check, the
routing gate, the clock check at ss and ff, the clone check, the SRAM timing check at scaled corners, the kit-update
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
