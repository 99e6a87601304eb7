Bureya-DPD interface
====================

This is what the block shows at its ports and in its registers. It is written so that a testbench
can be built from it alone, together with the arithmetic of *Bureya-DPD specification*. C is
``NUM_CARRIERS`` (3 in this build). Lane ``l`` owns bits ``16l+15:16l`` of ``sym_data`` and bit
``l`` of ``sym_valid`` and ``sym_ready``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``sym_valid``
     - in
     - C
     - clk_core
     - symbol offered, one bit a lane
   * - ``sym_ready``
     - out
     - C
     - clk_core
     - one-cycle pulse when the lane takes a symbol
   * - ``sym_data``
     - in
     - 16 C
     - clk_core
     - index 7:0, previous ring 11:8, next ring 15:12
   * - ``dac_data``
     - out
     - 32
     - clk_core
     - composite sample, Q in 31:16, I in 15:0
   * - ``dac_valid``
     - out
     - 1
     - clk_core
     - OUT_EN, aligned to the pipeline
   * - ``err_valid``, ``err_ready``
     - in, out
     - 1, 1
     - clk_err
     - error record handshake
   * - ``err_data``
     - in
     - 32
     - clk_err
     - carrier 31:29, address 28:20, Q error 19:10, I error 9:0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - clk_apb
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 16, 32
     - clk_apb
     - byte address (bits 1:0 ignored), write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - clk_apb
     - read data, ready, error
   * - ``clk_core``, ``clk_apb``, ``clk_err``
     - in
     - 1
     -
     - clocks, asynchronous to each other
   * - ``rst_core_n``, ``rst_apb_n``, ``rst_err_n``
     - in
     - 1
     -
     - resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - tester
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - tester
     - scan chains

Symbol link
-----------

A transfer happens at a rising edge of clk_core at which ``sym_valid`` and ``sym_ready`` are both
high. ``sym_ready`` is high for exactly one cycle per request, in the cycles that the lane schedule
of the specification gives (the wraps of even number). The source should hold ``sym_valid`` high
with the next symbol whenever it has one. If ``sym_valid`` is low in a ``sym_ready`` cycle, the lane
uses the point (0, 0) for that symbol, adds one to its UNDERRUNS count and sets its STATUS.UNDERRUN
bit. The request is not repeated, so the latency stays fixed. Data offered while ``sym_ready`` is low
are ignored.

``sym_ready`` is low while the lane is disabled and while the core is in reset or about to enter
it. A symbol taken at the same edge at which the lane's enable bit is cleared is discarded with the
rest of the lane's state.

Composite output
----------------

``dac_data`` carries one sample in every cycle, as the specification's combiner defines it. It is
zero while no lane is enabled and after reset. ``dac_valid`` is OUT_EN delayed by four cycles.

Error link
----------

A record is taken at a rising edge of clk_err at which ``err_valid`` and ``err_ready`` are both high.
``err_ready`` is low while the FIFO is full, while the error side is in reset, and while the core is
in reset or about to enter it (see Resets). Records are applied in the order taken.

APB
---

The slave follows APB3. An access has a setup cycle (``apb_psel`` high, ``apb_penable`` low) and
one or more access cycles (``apb_penable`` high) and ends at the edge at which ``apb_pready`` is
high. Every access crosses into clk_core and back, so ``apb_pready`` rises after wait states,
typically 6 to 12 clk_apb cycles after the setup cycle with all clocks at their nominal frequencies
and never more than 40 while the core is up. ``apb_pslverr`` is high with ``apb_pready`` for an unmapped
address and for any access while the core is in reset; such a write changes nothing and such a read
returns 0. Writes to read-only registers and to reserved bits are ignored without error.

Registers
---------

All registers are 32 bits wide, in clk_core, and reset by ``rst_core_n`` only. A write takes effect
at the clk_core edge at which the core performs it. The core performs a write to CTRL, STATUS or
FORMAT at the first edge after it takes the access, and a write to any other register one edge
later, which is also the edge at which a read takes its word. The APB answer is the same for both.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4244_0100 + C
     - block identifier, version 1, C in bits 7:0
   * - 0x0004
     - CTRL
     - RW
     - 0
     - LANE_EN in bits C-1:0, OUT_EN in bit 8
   * - 0x0008
     - STATUS
     - RW1C
     - 0
     - UNDERRUN in bits C-1:0 (sticky, one a lane), QUEUE_FULL in bit 8 (sticky, set in every cycle in
       which QUEUE_LEVEL is 256)
   * - 0x000C
     - GAIN
     - RW
     - 0x1000
     - bits 15:0, unsigned Q4.12
   * - 0x0010
     - MU
     - RW
     - 0
     - bits 15:0, LMS step, unsigned, in units of 1/256
   * - 0x0014
     - REC_DROPPED
     - RO
     - 0
     - bits 15:0, records dropped, wraps
   * - 0x0018
     - REC_APPLIED
     - RO
     - 0
     - bits 15:0, records applied, wraps
   * - 0x001C
     - QUEUE_LEVEL
     - RO
     - 0
     - bits 8:0, records in the queue that the engine has not yet taken, at most 256
   * - 0x0100 + 0x40 l
     - STEP
     - RW
     - 0x4000_0000
     - lead phase step of lane ``l``; a write above 0x4000_0000 stores 0x4000_0000
   * - 0x0104 + 0x40 l
     - FCW
     - RW
     - 0
     - oscillator frequency word of lane ``l``
   * - 0x0108 + 0x40 l
     - FORMAT
     - RW
     - 7
     - SYM_BITS_M1 in bits 2:0
   * - 0x010C + 0x40 l
     - PHASE
     - RW
     - 0
     - lead phase at the enable
   * - 0x0110 + 0x40 l
     - UNDERRUNS
     - RO
     - 0
     - bits 15:0, underruns of lane ``l``, wraps
   * - 0x0120 + 0x40 l + 4 i
     - COEF\ *i*
     - RW
     - 0
     - ``c[2i]`` in bits 15:0, ``c[2i+1]`` in bits 31:16, ``i`` = 0 to 5
   * - 0x1000 + 0x800 l + 4 a
     - PD table
     - RW
     - none
     - entry ``a`` (0 to 511) of lane ``l``'s predistortion table, Q in 31:16, I in 15:0
   * - 0x4000 + 0x400 l + 4 a
     - NCO table
     - RW
     - none
     - entry ``a`` (0 to 255) of lane ``l``'s oscillator table, sine in 31:16, cosine in 15:0

Every other address, and every lane address of a lane ``l`` of C or more, is unmapped. Reserved
bits read 0. When a write of 1 to a STATUS bit meets a new event of that bit in the same cycle, the
event wins and the bit stays set. The oscillator tables share the port-0 arbitration of the
predistortion tables. STEP, FCW, FORMAT, PHASE and the coefficients may be written at any time; a write to a
running lane takes effect in the cycle after the edge at which the core performs it, and PHASE
matters only at the next enable.

Shared resources
----------------

Where requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - lane read (port 1) and LMS or APB write (port 0) of one table address latched at the same edge
     - the lane gets the written word
   * - lane read and a port-0 write latched one edge or more earlier
     - the lane gets the written word
   * - lane read and a port-0 write latched one edge or more later
     - the lane gets the old word
   * - APB table access and an LMS update in progress
     - the APB access waits until the update has written its result
   * - LMS update and an APB table access in progress
     - the update waits until the APB access is done
   * - APB table access and LMS update ready in the same cycle
     - APB goes first
   * - two records for one address
     - the second is applied to the result of the first, in record order
   * - record for a lane that is disabled when the engine takes it, or for carrier C or more
     - dropped, REC_DROPPED counts it, the table is unchanged
   * - queue full
     - the FIFO stops draining, ``err_ready`` falls once its 8 entries are full, STATUS.QUEUE_FULL sets
   * - lane disabled in its ``sym_ready`` cycle (enable cleared at the edge that ends it)
     - the symbol is taken and discarded with the lane's state, and neither UNDERRUNS nor
       STATUS.UNDERRUN changes
   * - lane disabled at an earlier edge
     - ``sym_ready`` stays low
   * - APB write and read of the same register
     - they are performed one at a time, in APB order

Between lanes, and between a lane and its own two tables, the order is free: the tables of different
lanes are separate macros and one lane's read never waits for another's.

Resets
------

The minimum length of every reset is 16 clk_core periods and 4 periods of each other clock, with
all clocks running. The resets may come in any order and overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect
     - First transfer after the pin rises
   * - ``rst_core_n``
     - ``err_ready`` is low from the fourth clk_err edge after the pin falls. An APB access that
       ends at the fifth clk_apb edge after it, or later, ends with PSLVERR, and one that ends
       earlier may end OKAY. The core enters reset 10 to 11 clk_core edges after the pin falls.
       Registers take their reset values, every lane is disabled, the FIFO, queue and LMS engine
       are emptied (waiting records are lost), and ``dac_data`` and ``dac_valid`` are 0 from the
       edge at which the core enters reset. Tables keep their contents, and a table write in
       progress completes.
     - the internal reset releases 2 to 3 clk_core edges after the pin rises; APB accesses are
       served and ``err_ready`` rises 1 clk_core edge later plus 2 to 3 edges of their clocks.
       ``sym_ready`` rises only after software enables a lane.
   * - ``rst_apb_n``
     - ``apb_pready`` and ``apb_pslverr`` are low at once and the APB side forgets any access. The
       core completes an access that it had already taken, including a table write, and takes no
       new one. Nothing else changes.
     - the APB side leaves reset at the second clk_apb edge after the pin rises; an access started
       in the next cycle is served normally.
   * - ``rst_err_n``
     - ``err_ready`` is low at once. Records in the FIFO that the core has not taken are lost. The
       queue and the engine go on with what they hold.
     - ``err_ready`` rises at the third clk_err edge after the pin rises, if the core is up.

A record accepted before ``err_ready`` falls for a core reset is lost with the FIFO contents.
An APB access that is in progress when the core enters reset ends with PSLVERR; a table write in it
either completes in full or does not happen.
