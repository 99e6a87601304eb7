Bureya-DPD integration notes
============================

Bureya-DPD is one hard block, ``bureya_dpd``, with three carrier lanes. It sits between the three
mapper links on its west edge and the DAC interface on its east edge, with APB and the monitor
demodulator's error link on its north edge. This page lists what the chip around it must provide.
The port list and the register map are in *Bureya-DPD interface*.

The block is delivered for two kits. The installed kit is sky130A as it stands. The kit update raises
the capacitance of met1 to met3 wires by 12% and bans every drive of mux4, a2111oi, o2111ai and
dlygate4sd1. It is taken by an ECO on the installed kit's final layout that keeps the block's outline, pins,
clock tree and placement, so the abstract is the same for both and only the timing views differ.

.. list-table::
   :header-rows: 1

   * - Kit
     - Layout
     - Sign-off configuration
   * - installed
     - ``build/pnr/6_final.odb``, from ``make finish gds``
     - ``signoff/bureya_dpd.toml``
   * - kit update
     - ``build/eco/7_eco.odb``, from ``make eco eco-gds`` on the installed kit's layout
     - ``signoff/bureya_dpd_eco.toml``, with the scaled extraction rules at every corner

Pins
----

The die is 2424.48 by 1818.36 um. Signal pins are on met2 (north and south edges) and met3 (west and
east edges), and their order on each edge is fixed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``sym_valid``, ``sym_data`` and ``sym_ready`` of each lane, in groups by lane
     - 54
   * - east
     - ``dac_data``, ``dac_valid``, ``clk_core``, ``rst_core_n``
     - 35
   * - north, central gap
     - ``apb_*``, ``err_*``, ``clk_apb``, ``rst_apb_n``, ``clk_err``, ``rst_err_n``
     - 123
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Note
   * - ``clk_core``
     - 110 MHz
     - DAC clock
     - must run whenever ``rst_core_n`` is high, and during every core reset
   * - ``clk_apb``
     - 50 MHz
     - system bus
     - asynchronous to the others
   * - ``clk_err``
     - 62.5 MHz
     - monitor demodulator
     - asynchronous to the others

In scan shift every clock port is driven by the tester at 25 MHz. The block balances its own trees;
the chip only delivers each clock to its pin.

Resets
------

Every reset is active low and may be asserted and released at any time relative to any clock. Each
one must be held low for at least 16 clk_core periods and 4 periods of each other clock, with all
three clocks running (146 ns at the nominal frequencies). The order of the three is free. The core
reset takes effect 10 to 11 clk_core edges after the pin falls. It loses every record that the FIFO,
queue and engine hold when it takes effect, including those taken after the pin fell. Table contents
survive every reset.

Port timing
-----------

The block was closed against these budgets, counted from the mean clock arrival at its registers.
Every port is assumed driven by a sky130_fd_sc_hd__buf_2 and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay (ns)
     - Output delay (ns)
   * - ``sym_*``
     - west
     - 3.6
     - 3.6
   * - ``dac_*``
     - east
     -
     - 4.5
   * - ``err_*``
     - north
     - 7.2
     - 7.2
   * - ``apb_*``
     - north
     - 8.0
     - 8.0
   * - ``scan_in``, ``scan_out`` (shift)
     - south
     - 8.0
     - 8.0

Test
----

``test_mode`` selects every reset straight from its pin. ``scan_en`` shifts the eight chains (six on
clk_core, one each on clk_apb and clk_err) and holds every SRAM chip select inactive, so shifting
never changes a table. Both must be low in functional operation. The tester must hold every reset
pin high while it shifts, because the shift mode was timed with the resets inactive.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which feeds the cells (``VPWR``, ``VGND``) and the
SRAMs (``vccd1``, ``vssd1``) through the block's own grid. The supply pins are the ends of the met5
straps on the west and east edges, and the chip's grid must reach them there. Signals use met1 to
met4 only, so the chip may route over the block on met5 between the straps. The static drop inside
the block is 0.26% at 106.7 mW, with each SRAM counted as 6 mW (estimate, release 1.3 run; runs/,
*Release 1.3*).

Timing models
-------------

The Liberty models are written by the layout tool's ``write_timing_model`` from the routed database,
one corner a session with that corner's Liberty and SPEF loaded alone. With several corners loaded,
the fast model takes the slow clock-to-output and would hide hold misses at the top. The functional
SDC is read without the ``set_driving_cell`` lines of the three clock ports, since the model would
otherwise count the clock port's driver into every arc.

The models' delay arcs carry no OCV derate, while their setup and hold arcs do. The chip should give
the block instance the same cell derate as the block's own sign-off (0.95 early, 1.05 late). The
writer thins each output's load index to its driver cell's own points, and its late tables read up
to 13 ps above the timer's latest arrival, so after the writer the model script tabulates every
output arc again from the block's own arrivals and slews, at the pin's own load plus 0 to 80 fF
outside (5 fF steps to 30 fF) and at each load of the driver cell's tables. On release 1.3 the
models then lie within 2.1 ps (installed) and 2.3 ps (ECO) of the flat block at every corner (release
1.3 run; runs/, *Release 1.3*). The internal clock tree is in the models as latency: clk_core reaches
the registers 3.64 to 4.07 ns after its pin at ss and 1.33 to 1.50 ns at ff on release 1.3, so a top
that balances its own flops to the block must allow for that.

The hand-off SDC of each mode stands alone and reads the same in every timer. Its port budgets count
from the mean clock arrival at the block's registers, as in sign-off, and that arrival at ss is
already part of each input and output delay, which counts from the clock's edge at the port. On the
installed kit of release 1.3, for example, a symbol input has 3.6 ns of budget and 4.02 ns of
clk_core arrival (late, with the derate), so its maximum input delay reads 7.62 ns. The file header
names the register that each arrival was taken from. The port delays and the SRAM derates are those
of ss, and the header lists the SRAM factors for tt and ff. At another corner the clock arrivals
differ, so the port delays must be resolved again for it. ``make check-handoff`` times this SDC in
the layout tool's timer and in OpenSTA. On release 1.3 the layout tool reads every path group and
port figure within 0.1 ps of the flat block, and OpenSTA within 2.3 ps in functional mode. In shift
mode OpenSTA reads the setup slack from ``apb_psel`` to the APB holding gate 29.7 ps (installed) and
6.2 ps (ECO) below the layout tool, against our 3 ps tolerance, with 28 ns of slack: the two timers
give one and2_1 on that path a different falling delay (release 1.3 run; listed as open in the
README).

SRAM timing
-----------

The SRAMs have a typical view only. Every figure that rests on them is an estimate: sign-off scales
their delays and setup checks at ss, and their delays at ff, by the ratios of like logic cells in the
kit's own Liberty (``scripts/sram_scale.tcl``, generated by ``scripts/sram_scale.py``), with the
cells' 5% OCV on top. The timing models carry the same scaling. On release 1.3 the SRAM timing check's
worst slack is +2.120 ns of setup at ss and +0.138 ns of hold at ff on the installed kit, and +2.140
and +0.147 ns on the kit update (``make signoff`` run; runs/, *Release 1.3*).

Kit update
----------

The installed layout of release 1.3 holds 98 banned cells, all chosen by synthesis. The ECO replaces
them by 198 allowed cells at their places and routes their nets again. No other cell moves, and the
clock tree is untouched. The figures of both kits are in the README's targets table.

Hand-off views
--------------

``make handoff`` builds every view of both kits into ``build/handoff/installed/`` and
``build/handoff/eco/``, and ``make check-handoff`` reads each one back in the tool that chip
integration would use. Each file is named ``bureya_dpd`` with the suffix below.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Make target
   * - routed database
     - ``.odb``
     - ``handoff-installed``, ``handoff-eco``
   * - GDS
     - ``.gds``
     - ``handoff-installed``, ``handoff-eco``
   * - abstract LEF (pins, obstructions, VDD and VSS on the met5 straps' ends, antenna areas)
     - ``.lef``
     - ``handoff-installed``, ``handoff-eco``
   * - Verilog netlist, without and with supply pins
     - ``.v``, ``.pg.v``
     - ``handoff-installed``, ``handoff-eco``
   * - SPEF at ss (maximum rules), tt (nominal) and ff (minimum)
     - ``.ss_100C_1v60.spef``, ``.tt_025C_1v80.spef``, ``.ff_n40C_1v95.spef``
     - ``handoff-installed``, ``handoff-eco``
   * - Liberty timing models at ss, tt and ff
     - ``.ss_100C_1v60.lib``, ``.tt_025C_1v80.lib``, ``.ff_n40C_1v95.lib``
     - ``handoff-installed``, ``handoff-eco``
   * - SDC of each mode
     - ``.func.sdc``, ``.shift.sdc``
     - ``handoff-installed``, ``handoff-eco``
   * - read-back of all of them
     - 
     - ``check-handoff`` (``check-handoff-installed``, ``check-handoff-eco``)

The kit update's views are extracted with the scaled rules. The GDS is a copy of the layout's own,
with pin shapes on the pin datatype (16) only, and has not been read back by a chip-level router.
