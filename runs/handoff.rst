Hand-off views and their read-back
==================================

Chip integration gets ``bureya_dpd`` as a hard block. ``make handoff`` writes its views for the
installed kit (from ``build/pnr/6_final.odb``) and for the kit update's ECO (from
``build/eco/7_eco.odb``, with the extraction rules whose met1 to met3 capacitance is raised 12%) into
``build/handoff/installed/`` and ``build/handoff/eco/``. Each view is written by the layout tool in a
session of its own, two sessions at a time with four threads each. Both kits take about a minute
each from scratch, and a stage runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - routed database
     - ``bureya_dpd.odb``
     - a copy of the kit's routed database
   * - GDS
     - ``bureya_dpd.gds``
     - a copy of the kit's GDS
   * - abstract
     - ``bureya_dpd.lef``
     - write_abstract_lef: pins, obstructions, the met5 straps' ends as VDD and VSS, antenna areas
   * - netlists
     - ``bureya_dpd.v``, ``bureya_dpd.pg.v``
     - write_verilog, without fill and tap cells, and with supplies and every cell
   * - parasitics
     - ``bureya_dpd.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef``
     - extraction with the kit's max, nom and min rules (ECO: the scaled copies)
   * - timing models
     - ``bureya_dpd.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib``
     - write_timing_model, one corner a session, functional mode, that corner's parasitics
   * - constraints
     - ``bureya_dpd.func.sdc``, ``bureya_dpd.shift.sdc``
     - the mode's SDC read on the routed database with propagated clocks, then write_sdc, with each
       clock's arrival at ss moved into the port delays

Constraints
-----------

The project's SDC takes the port budgets from the sign-off helper's ``at_mean_arrival``. On a routed
database that resolves to the register clock pin nearest the clock's mean arrival, and write_sdc keeps
each budget against that pin (``set_input_delay 3.6 -clock clk_core -max -reference_pin [get_pins
{...}]``). Timers read such a line differently (see *Port budgets in every timer* below), so the
hand-off SDC holds no reference pin. The generating session times every port once against the pin and
once with the same delay from the clock's ideal edge, and moves the delay by the change in the port's
worst slack. A maximum input delay thus gains the pin's late arrival and a minimum one its early
arrival. An output delay loses the early arrival on its maximum and the late one on its minimum, each
moved toward the other by the credit for the clock path that the port's registers share with the pin.
On the installed kit the symbol inputs read ``set_input_delay 7.360042 -clock [get_clocks {clk_core}]
-max -add_delay [get_ports {sym_data[0]}]``, and the maximum output delay of ``dac_valid`` is 0.970074
ns (4.5 ns less the early arrival of 3.4019 ns and 0.1280 ns of shared clock path). Ports that no timed
path passes (``apb_paddr[1:0]``, ``apb_penable``) take the pin's own arrival on the same side.

The header names the pin of each clock with its early and late arrival and the range that went into
the port delays. Those are the ss arrivals, so the port delays hold at ss only, as the SRAM derates
below do. The generating session refuses an SDC with any command that is not a constraint or with a
reference pin left in it, and the read-back checks the first before it reads one. The session also
writes the same constraints with the reference pins kept (``work/func.ss_100C_1v60.pin.sdc``), which
``make check-handoff-fails`` reads as a bad input.

The SRAM derates differ by corner, because a sign-off session scales the macros' typical view by the
kit's cell ratios (``scripts/sram_scale.tcl``). We write the hand-off SDC with the ss_100C_1v60
numbers, where that scaling binds setup (late delay 2.17455, setup check 3.551). The file's header
lists the factors that sign-off uses at tt and ff (at ff the early delay factor is 0.4674 and the late
one 1.10), so a reader who times another corner can replace those six lines.

Timing models
-------------

Each model is written with the corner's Liberty and SPEF loaded alone, because with several corners
the fast model takes the slow clock-to-output. The SDC is the mode's own at that corner less the
``set_driving_cell`` lines on the three clock ports, since write_timing_model counts the clock port's
driver into every arc. The SRAM arcs inside carry the same scaled estimate as sign-off, and each file
says so in its first comment.

The first read-back showed that write_timing_model leaves the OCV derate out of delay arcs and keeps
it in setup and hold arcs. Without a derate at the top, the latest clock to dac_valid read 5.687 ns
through the ss model against 5.972 ns flat, which is exactly the 5% late derate. With the block
instance given the chip's ``-cell_delay`` derate of 0.95 and 1.05, as ``tests/cases/handoff/clocks.sdc``
does, the two agree within 0.1 ps, and the input checks were right from the start (5.1026 against
5.1020 ns).

Read-back
---------

``make check-handoff`` reads each view once and fails on any figure outside its tolerance.

1. A stand-in top (``tests/cases/handoff/handoff_top.v``) is read in OpenROAD with the kit's technology
   and cell LEF, the abstract and the block's model of one corner. It checks that every abstract pin
   is a pin of the model, floorplans a die with a 90 um ring, places ``u_block`` as a macro, runs
   check_placement, and times the symbol inputs and the DAC outputs with
   ``tests/cases/handoff/ports.sdc``. The flat block is timed with the same port lines at that corner
   from the routed database, the hand-off SPEF and the model's constraints. Tolerance 5 ps.
2. The abstract's gate and diffusion area on each of the 230 signal pins is compared with the sums
   over the cell pins on that pin's net in the routed database. Tolerance 0.0005 um2.
3. The netlist with supplies is linked in OpenROAD on the kit's LEF views, as an LVS deck would take
   it. Its instance count and the number of supply pins on the right net (power on VDD, ground on VSS)
   must equal those of the routed database, and none may be open or swapped.
4. The netlist without supplies, the kit's Liberty and SRAM LEFs, the ss SPEF and the SDC of each mode
   are read in the layout tool's timer and again in OpenSTA (OpenROAD). Worst setup and hold of every
   path group, and of the paths from inputs and to outputs by clock, are compared with the same
   figures from ``constraints/func.sdc`` or ``shift.sdc`` on the routed database in the layout tool,
   with the sign-off variables set and an extraction of its own. Tolerance 3 ps for each timer.
5. Every expected file must exist and be non-empty.

Results
-------

Figures from the hand-off scripts of commit 74ed86a, on ``build/pnr/6_final.odb`` (sha256
2ef9eedbf8ec...) and on ``build/eco/7_eco.odb`` (sha256 3b6519895288..., the ECO stage of commit
3ea9154). All are in ns
and rest on the SRAMs' scaled typical view, so they are estimates.

.. list-table:: Model in the top against the flat block (flat / model)
   :header-rows: 1

   * - Kit, corner
     - setup from sym_*
     - hold from sym_*
     - latest to dac_*
     - earliest to dac_*
   * - installed, ss
     - 5.1020 / 5.1026
     - -2.3158 / -2.3127
     - 5.9715 / 5.9716
     - 4.0489 / 4.0461
   * - installed, tt
     - 5.2904 / 5.2910
     - -1.3808 / -1.3791
     - 3.1980 / 3.1981
     - 2.2056 / 2.2035
   * - installed, ff
     - 5.3466 / 5.3470
     - -0.9888 / -0.9877
     - 2.1114 / 2.1114
     - 1.4822 / 1.4811
   * - ECO, ss
     - 5.0384 / 5.0391
     - -2.3684 / -2.3651
     - 6.1929 / 6.1930
     - 4.1429 / 4.1401
   * - ECO, tt
     - 5.2497 / 5.2502
     - -1.4140 / -1.4126
     - 3.3125 / 3.3126
     - 2.2565 / 2.2547
   * - ECO, ff
     - 5.3258 / 5.3262
     - -1.0085 / -1.0074
     - 2.1839 / 2.1859
     - 1.5146 / 1.5134

The hold figures are negative because the read-back's minimum input delay of 0 counts from the clock
port, while the block's registers see clk_core up to 3.4 ns later at ss. The largest difference is
3.3 ps (hold from sym_* on the ECO at ss).

.. list-table:: Hand-off SDC, netlist and SPEF at ss, equal to the project's constraints on the database
   :header-rows: 1

   * - Figure
     - installed
     - ECO
   * - func, setup clk_core
     - +0.5272
     - +0.3900
   * - func, hold clk_core
     - +0.4221
     - +0.4516
   * - func, setup inputs / outputs of clk_core
     - +1.6731 / +1.0244
     - +1.5078 / +0.8938
   * - func, setup clk_apb / clk_err
     - +8.0932 / +4.7400
     - +8.0082 / +4.6975
   * - shift, setup / hold clk_core
     - +16.4331 / +0.4221
     - +16.4234 / +0.4516

In the layout tool all 21 functional and 19 shift figures agree to 0.1 ps for both kits, and in
OpenSTA to 1.5 ps (*Port budgets in every timer*). All 460 antenna areas agree exactly. The netlist
with supplies holds 374,354 instances with 1,426,046 supply pins on the installed kit (374,369 and
1,426,106 on the ECO), as the databases do, with none open or swapped.

``make check-handoff-fails`` sees the read-back fail on a model without the dac_valid pin, on the ff
model set against the ss flat figures (3.86 ns off), on an abstract whose clk_core pin claims 1 um2
more gate area, on a netlist with supplies whose first cell has VPWR on VSS, on a functional SDC with
a clk_core period of 9.5 ns (setup 0.409 ns off), on an SDC that sources the sign-off helper again,
and on a hand-off without its tt model. OpenSTA must also fail on the two bad inputs of the next
section.

Port budgets in every timer
---------------------------

Release 1.0 wrote the port budgets against reference pins. OpenSTA, as ``sta`` 3.1.0 and inside
OpenROAD 26Q2, read that netlist, SPEF and SDC within 1.2 ps of the layout tool on every internal
group, but read the output ports optimistic. For an output's setup check it takes the reference pin's
late arrival as the capture clock and credits no common path. The layout tool takes the early arrival
and credits the clock path that the launching register shares with the pin. For hold OpenSTA takes
the early arrival, and the layout tool the late one less the credit. On ``dac_valid`` of the
installed kit (ns):

::

  layout tool   capture 12.4928 (3.4019 after the edge)   credit 0.1280   slack 1.4833
  OpenSTA       capture 12.8510 (3.7600 after the edge)   credit 0.0000   slack 1.7142

The input ports were read alike, because both timers launch a maximum input delay at the pin's late
arrival and a minimum one at its early arrival.

The hand-off SDC now carries these arrivals in its numbers (*Constraints* above), and the read-back
times it in both timers against the flat block. The arrivals that went into the port delays at ss
(ns):

.. list-table::
   :header-rows: 1

   * - Kit, clock
     - pin early / late
     - inputs, max / min
     - outputs, max
     - outputs, min
   * - installed, clk_core
     - 3.4019 / 3.7600
     - 3.7600 / 3.4019
     - 3.4961 to 3.6206
     - 3.5029 to 3.6659
   * - installed, clk_apb
     - 1.1510 / 1.2721
     - 1.2721 / 1.1510
     - 1.2145 to 1.2721
     - 1.1511 to 1.2086
   * - installed, clk_err
     - 1.3748 / 1.5195
     - 1.5195 / 1.3748
     - 1.4382
     - 1.4562
   * - ECO, clk_core
     - 3.4981 / 3.8663
     - 3.8663 / 3.4981
     - 3.5961 to 3.6315
     - 3.6578 to 3.7683
   * - ECO, clk_apb
     - 1.1693 / 1.2924
     - 1.2924 / 1.1693
     - 1.2340 to 1.2923
     - 1.1693 to 1.2277
   * - ECO, clk_err
     - 1.3994 / 1.5467
     - 1.5467 / 1.3994
     - 1.4642
     - 1.4819

.. list-table:: Largest difference from the flat block, over 21 functional or 19 shift figures (ps)
   :header-rows: 1

   * - Kit, mode
     - 1.0 SDC, layout tool
     - 1.0 SDC, OpenSTA
     - hand-off SDC, layout tool
     - hand-off SDC, OpenSTA
   * - installed, func
     - 0.0
     - +262.9
     - 0.0
     - 1.2
   * - installed, shift
     - 0.1
     - +265.2
     - 0.1
     - 1.4
   * - ECO, func
     - 0.0
     - +269.9
     - 0.0
     - 1.2
   * - ECO, shift
     - 0.0
     - +271.3
     - 0.0
     - 1.5

Each cell below gives the flat block, OpenSTA on the 1.0 SDC, and OpenSTA and the layout tool on the
hand-off SDC.

.. list-table:: Output port slacks in func at ss (ns)
   :header-rows: 1

   * - Figure
     - installed
     - ECO
   * - setup.out.clk_core
     - +1.0244 / +1.2548 / +1.0246 / +1.0244
     - +0.8938 / +1.1281 / +0.8937 / +0.8938
   * - hold.out.clk_core
     - +0.6250 / +0.8879 / +0.6241 / +0.6250
     - +0.6505 / +0.9204 / +0.6498 / +0.6505
   * - setup.out.clk_err
     - +5.6451 / +5.7268 / +5.6455 / +5.6451
     - +5.5799 / +5.6628 / +5.5803 / +5.5799
   * - hold.out.clk_err
     - +1.6214 / +1.7025 / +1.6211 / +1.6214
     - +1.6550 / +1.7373 / +1.6547 / +1.6550
   * - setup.out.clk_apb
     - +8.9833 / +9.0085 / +8.9838 / +8.9833
     - +8.9251 / +8.9474 / +8.9255 / +8.9251
   * - hold.out.clk_apb
     - +1.4724 / +1.4974 / +1.4720 / +1.4724
     - +1.4820 / +1.5073 / +1.4817 / +1.4820

In OpenSTA the input figures were within 1.4 ps of the flat block before and are within 1.5 ps now.
``sta`` on its own reads the new installed SDC alike: ``dac_valid`` setup +1.4840 and hold +0.6976 ns,
against +1.4833 and +0.6980 ns in the layout tool. From ``make check-handoff``:

::

  func, OpenSTA                hold.out.clk_core           0.6250    0.6241    -0.9 ps  PASS
  func, OpenSTA                setup.out.clk_core          1.0244    1.0246    +0.2 ps  PASS
  func, OpenSTA                21 figures within 3 ps

A moved delay holds each port's worst slack exactly. Other paths through the same port move with it,
so one whose register shares less of the tree with the pin reads optimistic by the difference in
credit, though never below the port's worst, and one that shares more reads pessimistic.

``make check-handoff-fails`` reads two bad inputs in OpenSTA. The installed kit's functional SDC with
the reference pins kept passes in the layout tool (21 figures within 3 ps) and fails in OpenSTA on six
output figures, and one whose DAC output delays are set back to 4.5 ns without the arrival fails on
two:

::

  func, pins, OpenSTA          setup.out.clk_core          1.0244    1.2548  +230.4 ps  FAIL
  func, DAC at 4.5, OpenSTA    setup.out.clk_core          1.0244   -2.0460 -3070.4 ps  FAIL

Not checked
-----------

- The GDS is a copy and is not read back, and no LVS was run on it against the netlist with supplies.
  Its pin shapes are on the pin datatype (16), and whether a top's router reaches them there was not
  tried.
- There is one model per corner, in functional mode. Shift is given by its SDC alone.
- The SDC is compared at ss only. The tt and ff SPEFs are read in the model comparison, through the
  routed database.
- The port delays hold the ss clock arrivals, so a reader who times another corner must resolve them
  again. The functional SDC at tt and ff, from which the models are written, is resolved the same way
  in each kit's ``work/`` folder, but it is not delivered and its port delays are not read back.
- Only OpenSTA and the layout tool's timer have read the hand-off SDC.
- The models and the SDC leave the reset paths through register clears untimed, as the project's own
  constraints do.

Model tables of release 1.2
---------------------------

On the 1.1 layouts ``make check-handoff`` read the latest DAC output arrival 5.4 ps (installed) and
5.3 ps (ECO) late at ss against its 5 ps tolerance. Read against the layout tool's own arrivals, the
miss has two parts: the straight line between the writer's first two loads (-2.0 and -1.5 ps), and
a fixed offset in the writer's late tables (+7.3 and +6.8 ps), which sit 5 to 13 ps above the timer's
own latest arrival at ss even at the writer's own load points, with the derates at 1 and without
coupling. The writer takes each output's loads from its driver cell's tables and has no option for
them. The ECO model tabulates ``dac_valid`` rising at 19.8, 96.0 and 274.7 fF (late 6.581, 7.564 and
9.866 ns), against 39.8 fF on the pin in the stand-in top.

``flow/handoff_model.tcl`` now tabulates every output arc again after the writer, in the same
one-corner session and without the derate: at the pin's own load plus 0 to 30 fF in 5 fF steps,
40, 50, 60 and 80 fF, and at every load of the driver cell's own tables, where the delay curve
bends. The stand-in top fails a table without index points on both sides of the pin's load within
10 fF, and ``make check-handoff-fails`` sees that fail on the writer's own ss model (264 of 632
tables). The tolerance stays 5 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Models, worst
     - DAC arrivals
     - SDC, layout tool / OpenSTA
   * - 1.1, before (d60955a)
     - 5.4 ps installed, 5.3 ps ECO (miss)
     - 5.4 ps
     - 0.0 / 1.8 ps
   * - 1.1, tables written again
     - 2.8 ps installed, 3.1 ps ECO
     - 0.0 ps
     - unchanged
   * - 1.2 (e9f18f0, release clone)
     - 2.9 ps (symbol hold slack at ss)
     - 0.0 ps at every corner, both kits
     - 0.0 / 2.1 ps

Midway between index points, up to 80 fF outside, the rewritten installed ss tables lie within
0.33 ps of the timer, where the writer's own tables were 11.8 ps off; that was not measured at tt or
ff or on the ECO. The clock-slew axis keeps the writer's points, and the stand-in top uses slew 0
only.
