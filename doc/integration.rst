Bureya-DPD integration notes
============================

Bureya-DPD is one hard block, ``bureya_dpd``, with three carrier lanes. It sits between the three
mapper links on its west edge and the DAC interface on its east edge, with APB and the monitor
demodulator's error link on its north edge. This page lists what the chip around it must provide.
The port list and the register map are in *Bureya-DPD interface*.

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
reset takes effect 10 to 11 clk_core edges after the pin falls, after the error link and APB have
closed, so a reset never accepts a record or an access that it then discards. Table contents survive
every reset.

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
SRAMs (``vccd1``, ``vssd1``) through the block's own grid. The supply pins are the ends of the met5 straps on the west and
east edges; the chip's grid must reach them there. Signals use met1 to met4 only.
