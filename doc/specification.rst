Bureya-DPD specification
========================

Bureya-DPD combines ``NUM_CARRIERS`` DVB-S2X carriers (C below, 2 to 5, built with 3) into one
composite I/Q stream for the modulator's DAC interface. Each carrier lane takes APSK symbols from
the mapper, looks up a predistorted constellation point, shapes it with a 24-tap root-raised-cosine
filter at two samples per symbol, resamples it to the 110 MHz composite rate with a cubic Farrow
interpolator and mixes it to its frequency slot with a numerically controlled oscillator. The lanes
are summed, scaled and saturated into one 32-bit sample per cycle. An adaptation engine takes error
records from the monitor demodulator and applies an LMS step to the predistortion tables while the
lanes keep reading them. Software programs the block over APB.

The block is one level, ``bureya_dpd``, closed flat on sky130hd. What is seen at the ports and in
the registers, with every ordering rule, is in *Bureya-DPD interface*. This document gives the
function, the arithmetic to the bit, the pipeline and the clocking. The Python reference model
implements the arithmetic and the lane schedule of this document and is the reference for the
testbench.

Notation
--------

All values are two's complement unless called unsigned. ``>>`` is an arithmetic shift right, which
rounds towards minus infinity. ``sat16(x)`` clips ``x`` to the range -32768 to 32767. ``[a:b]`` is a
bit field. A lane cycle ``t`` is the clock period that follows core clock edge ``E0 + t``, where
``E0`` is the edge at which the lane's enable bit became 1; a register "in cycle t" holds the value
written at edge ``E0 + t``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Count
     - Function
   * - ``lane_input``
     - per lane
     - ``sym_ready`` pulse, symbol capture, underrun, table address
   * - ``pd_table``
     - per lane
     - 512x32 predistortion table, port 1 for the lane, port 0 for updates and APB
   * - ``rrc_filter``
     - per lane
     - polyphase root-raised-cosine filter, 12 coefficients, 6 multipliers
   * - ``resample_ctrl``
     - per lane
     - 32-bit lead phase accumulator, symbol and filter schedule
   * - ``farrow_interp``
     - per lane
     - cubic Lagrange interpolation in Farrow form, one output a cycle
   * - ``nco``
     - per lane
     - 32-bit phase accumulator, quarter-wave table in a 256x32 macro
   * - ``mixer``
     - per lane
     - complex multiply by the oscillator
   * - ``carrier_lane``
     - per lane
     - the lane's units, its clock gate and its clear sequence
   * - ``combiner_sum``
     - block
     - sum of enabled lanes, gain, rounding, saturation, output register
   * - ``err_cdc_fifo``
     - block
     - 8-entry asynchronous FIFO from clk_err to clk_core, Gray pointers
   * - ``err_queue``
     - block
     - 256-entry record queue in a 256x32 macro
   * - ``lms_update``
     - block
     - LMS read-modify-write, port 0 arbitration between LMS and APB
   * - ``apb_bridge``
     - block
     - APB slave in clk_apb, request and acknowledge handshake into clk_core
   * - ``csr_block``
     - block
     - registers in clk_core, table windows
   * - ``reset_ctrl``
     - block
     - reset sequencing of the three domains
   * - wrappers
     -
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_cell``, ``reset_sync``

The macros are sky130_sram_2kbyte_1rw1r_32x512_8 for the predistortion tables and
sky130_sram_1kbyte_1rw1r_32x256_8 for the oscillator tables and the record queue, 2 C + 1 in all,
seven with C = 3. Trial synthesis chose C = 3 as the count nearest the planned 88,000 cells (see
*Trial synthesis and the carrier count* in the run records).

Lane function
-------------

Symbol and table address
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol word carries the symbol index in bits 7:0, the ring of the previous symbol in bits 11:8 and
the ring of the next symbol in bits 15:12. With ``s = FORMAT.SYM_BITS_M1 + 1`` (1 to 8) the table
address is::

    context = {sym[11:8], sym[15:12]}                  8 bits, previous ring high
    address = ((context << s) | (sym[7:0] & (2**s - 1))) & 0x1FF

For 16APSK (``s = 4``), for example, the address holds the index in bits 3:0, the next symbol's ring
in bits 7:4 and bit 0 of the previous symbol's ring in bit 8.

A table entry holds the predistorted point, I in bits 15:0 and Q in bits 31:16. A symbol that is
missing when the lane asks for it (an underrun) gives the point (0, 0), and the lane's underrun
count is raised in cycle ``t + 1``. A request that falls while the core is about to enter reset
also gives the point (0, 0) but is not counted, because the core is reset a few cycles later.

Lead phase and schedule
~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps a 32-bit lead phase ``P`` that counts input samples of the interpolator, one sample
being 2\ :sup:`32`. ``S`` is the lane's STEP register (at most 0x4000_0000, a quarter of a sample a
cycle, which is one symbol in 8 cycles). In lane cycle 0, ``P0 = PHASE``; after that::

    P[t] = (P[t-1] + S[t-1]) mod 2**32         W[t] = carry of that sum

A cycle with ``W[t] = 1`` is a wrap, so the first wrap can come in cycle 1 at the earliest (cycle 4
at step 0x4000_0000 from phase 0). The wraps are numbered ``j = 0, 1, 2, ...`` from the enable, and
wrap ``j`` asks for filter sample ``y[j]``. An even ``j = 2n`` also asks for symbol ``n``:
``sym_ready`` is high in that cycle ``t_j`` and the symbol is taken at the edge that ends it. Because
``S`` is at most a quarter, wraps are at least 4 cycles apart and symbols at least 8.

Composite sample ``k`` of the lane belongs to lane cycle ``k``. It interpolates at ``mu = P[k][31:16]``
between the last four filter samples whose wraps lie at or before cycle ``k``, and it is mixed with
the oscillator phase ``phi[k]``.

Filter
~~~~~~

The 24 coefficients ``h[0..23]`` are symmetric and come from twelve 16-bit registers
``c[0..11]`` (Q1.15): ``h[i] = c[i]`` for ``i < 12`` and ``h[i] = c[23 - i]`` otherwise. With the
points ``p[n]`` of symbols ``n`` (I and Q filtered alike, ``p[n] = 0`` before the first symbol
after the enable)::

    acc[2n]   = sum over k = 0..11 of h[2k]     * p[n - k]
    acc[2n+1] = sum over k = 0..11 of h[2k + 1] * p[n - k]
    y[j]      = sat16((acc[j] + 2**14) >> 15)

So ``y[2n]`` is symbol ``n``'s first filter sample, with weight ``h[0]``.

Interpolator
~~~~~~~~~~~~

The window ``x0, x1, x2, x3`` holds the last four filter samples, ``x3`` the newest, zero after the
enable. We work on six times the Lagrange basis, which keeps every coefficient an integer::

    w3 = -x0 + 3*x1 - 3*x2 + x3
    w2 = 3*x0 - 6*x1 + 3*x2
    w1 = -2*x0 - 3*x1 + 6*x2 - x3
    w0 = 6*x1
    b  = w2 + ((w3 * mu) >> 16)
    c  = w1 + ((b  * mu) >> 16)
    d  = w0 + ((c  * mu) >> 16)
    f  = sat16((d + 4) >> 3)

``mu`` is unsigned. ``f`` is 0.75 times the interpolated value at ``mu`` between ``x1`` and ``x2``;
the gain register absorbs the factor. At ``mu = 0`` the output is exactly ``0.75 * x1``, so the
newest sample has weight zero there. Note that ``sat16`` never acts here: the largest ``|f|`` is
0.75 times 1.25 times 32768, which is 30720. The intermediate values need 20 bits for ``b`` and
``c`` and 19 for ``d``.

Oscillator
~~~~~~~~~~

The oscillator phase starts at ``phi[0] = 0`` and advances by the FCW register,
``phi[t] = (phi[t-1] + FCW[t-1]) mod 2**32``. The quarter-wave table entry ``a`` holds the cosine of
``2*pi*a/1024`` in bits 15:0 and its sine in bits 31:16, both Q1.15, loaded by software (the
customary contents are ``round(32767 * cos)`` and ``round(32767 * sin)``). With ``q = phi[31:30]``,
``a = phi[29:22]`` and the entry's ``C`` and ``S``::

    q = 0:  (cos, sin) = ( C,  S)
    q = 1:  (cos, sin) = (-S,  C)
    q = 2:  (cos, sin) = (-C, -S)
    q = 3:  (cos, sin) = ( S, -C)

Negation saturates, so -(-32768) gives 32767.

Mixer
~~~~~

With ``fi`` and ``fq`` the interpolator outputs of I and Q::

    mi = (fi * cos - fq * sin + 2**14) >> 15
    mq = (fi * sin + fq * cos + 2**14) >> 15

Both lie within plus and minus 65535 and are carried as 18-bit values.

Combiner
~~~~~~~~

The combiner adds the mixer outputs of the lanes whose enable bit is set in the cycle in which the
mixer output is registered (cycle ``k + 23`` of sample ``k``), a 21-bit sum for I and for Q, and
scales it by the 16-bit unsigned GAIN register of that same cycle (Q4.12, reset value 0x1000)::

    out = sat16((sum * GAIN + 2**11) >> 12)

``dac_data`` is ``{out_Q, out_I}``. ``dac_valid`` is the OUT_EN bit of four cycles earlier, so it
follows the pipeline.

Lane pipeline and latency
-------------------------

Every stage is a register stage in clk_core. Times are lane cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Stage
     - Cycles
     - Holds in cycle
   * - wrap of an even ``j`` in cycle ``t``, ``sym_ready`` high
     -
     - ``t``
   * - input register and table address (symbol taken at edge ``t + 1``)
     - 1
     - ``t + 1``
   * - table read: address latched at edge ``t + 2``, data after the falling edge, captured at ``t + 3``
     - 2
     - ``t + 3``
   * - same-address forwarding, point register
     - 1
     - ``t + 4``
   * - filter multiply and sum
     - 7
     - ``t + 11``
   * - filter sample enters the interpolator window at edge ``t + 12``
     -
     - ``t + 12``
   * - interpolator
     - 8
     - ``t + 20``
   * - mixer
     - 3
     - ``t + 23``
   * - sum, gain, saturation, output register
     - 4
     - ``t + 27``

In general, composite sample ``k`` enters the interpolator in cycle ``k + 12``, leaves the mixer in
cycle ``k + 23`` and is in ``dac_data`` in cycle ``k + 27``. The oscillator's own pipeline (phase,
folded table address, table read, folding) is aligned to it internally.

**Latency.** It is counted from the rising edge at which a symbol is taken to the first ``dac_data``
sample computed with that symbol's first filter sample in the interpolator window, whatever its
weight. The symbol is taken at edge ``E0 + t + 1`` and that sample is registered at edge
``E0 + t + 27``, so the latency is exactly **26 cycles** for every symbol and every step. The
requirement is at most 32. A test measures it with an isolated symbol that enters the window at a
non-zero ``mu`` (set by PHASE), where the first sample that changes is the first that contains it.

**Throughput.** At S = 0x4000_0000 a lane takes exactly one symbol every 8 cycles (13.75 Msym/s at
110 MHz), the filter gives a sample every 4 cycles and the interpolator one every cycle. The filter
spreads its 24 products of a sample over 4 cycles on 6 multipliers.

Enable, disable and clear
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's enable bit (CTRL.LANE_EN) gates the clock of the lane datapath (filter, resample
control, interpolator, oscillator accumulator, mixer) and of the table's read port. ``lane_input``
and port 0 of both macros run on the free clock. When the bit is cleared at edge ``D`` the clock runs
for one more edge, ``D + 1``, at which every datapath register is cleared, and then stops. Reset
clears the datapath the same way. A lane therefore always starts from zero when it is enabled: lead
phase PHASE, oscillator phase 0, empty filter and window, and the next wrap is ``j = 0``. No sample
from before a disable ever reaches the output.

While the bit is clear, ``sym_ready`` is low and the lane adds nothing to the output. The tables of
a disabled lane can be loaded and read over APB, which is how software prepares a lane. Both of the
lane's read ports run on the lane clock.

The coefficients, the tables and FORMAT are meant to be written while the lane is disabled. A
filter sample reads its coefficients over four cycles, so a coefficient write to a running lane can
give one sample made with old and new coefficients. An oscillator table write to a running lane
applies from the sample whose phase is read after the write reaches the macro (for a port-0 write
issued in cycle ``r``, sample ``k = r - 16`` onwards, counted in lane cycles).

Tables and their hazards
------------------------

Each macro has a read-write port 0 and a read-only port 1. The lane reads its predistortion table
and its oscillator table on port 1. Port 0 serves the LMS updates and APB. A port-0 request issued
in cycle ``r`` is registered beside the macro at ``r + 1``, latched by the macro at ``r + 2``, and
its read data are registered at ``r + 3``.

- A port-1 read and a port-0 write of the same address latched at the same edge return the written
  word. The wrapper compares the latched addresses and forwards the write data, because the macro's
  read is undefined in that case. A write latched one edge earlier is already in the array.
- An LMS read-modify-write is atomic on port 0. An APB table access waits for one in progress, an
  LMS update waits for an APB access in progress, and APB wins a tie.
- Updates to one address apply in record order, each to the result of the one before.
- Both chip selects are held inactive while ``scan_en`` is high, so shifting never touches a table.
- Reset never clears a table. Only the chip selects are reset, to inactive. Address and data
  registers at the macros carry no reset.

Adaptation engine
-----------------

An error record holds the carrier in bits 31:29, the 9-bit table address in bits 28:20, the Q error
in bits 19:10 and the I error in bits 9:0 (both two's complement). Records cross into clk_core
through the 8-entry FIFO and wait in the 256-entry queue. The engine takes them in order. A record
whose carrier is C or more, or whose lane is disabled when it is taken, is dropped and counted in
REC_DROPPED. Otherwise the engine reads the addressed entry on port 0 and writes::

    delta = (e * MU + 2**7) >> 8               e signed 10 bits, MU unsigned 16 bits
    new   = sat16(old - delta)                  for I and for Q

and counts the record in REC_APPLIED. When the queue is full the engine stops draining the FIFO,
which then lowers ``err_ready``. An update takes at most 8 cycles, so the engine applies at least
13.75 million records a second, and the link's peak of 62.5 million fills the queue in bursts. With
the queue empty and port 0 free, the engine takes a record at most 12 clk_core cycles after the
clk_err edge that takes it from the link.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``clk_core``
     - 110 MHz
     - lanes, combiner, queue, LMS engine, registers, FIFO read side, APB core side
   * - ``clk_apb``
     - 50 MHz
     - APB slave side
   * - ``clk_err``
     - 62.5 MHz
     - error link and FIFO write side

clk_apb and clk_err may run at any lower frequency. They may stop between transfers and while their
own reset pin is low. Otherwise every clock runs during a reset.

The three clocks are asynchronous to each other. Every crossing goes through ``sync_cell`` (two
flops), the Gray-pointer FIFO (data words held while qualified by the pointers) or the APB
request/acknowledge handshake (address and data held while qualified by the request). There is no
crossing between clk_apb and clk_err.

**Core reset.** ``rst_core_n`` is sampled by a two-flop synchronizer. Eight edges after the sampled
pin first reads low, the internal core reset asserts, at a clock edge, and it releases at the edge
at which the sampled pin first reads high again. So a macro access is never cut short: a chip
select can only change at an edge, like any other register. In the eight edges between, the core
stops taking symbols, APB requests and records, and an access in progress completes. The "core is
up" flag that the other domains see is cleared asynchronously by the pin itself and set in clk_core
only after the internal reset has released. The APB and error sides sample it through ``sync_cell``,
so they close ``err_ready`` and answer PSLVERR before the core enters reset, and a core whose clock
has not started still reads as in reset. clk_core must run whenever ``rst_core_n`` is high.

**APB reset.** ``rst_apb_n`` resets the APB side through ``reset_sync`` (asserted at once, released
on the second clk_apb edge). The core side samples the pin through ``sync_cell``, with assertion
and release both on clk_core, blocks new requests and drops its acknowledge once an access in
progress has completed. The request crosses through two more flops than the reset, so the core sees
the reset before it sees the request fall. The request is a level, so a reset can end a request but
never start one.

**Error-link reset.** ``rst_err_n`` resets the FIFO write side and ``err_ready`` through
``reset_sync``. The core side samples it through ``sync_cell``, stops reading the FIFO and resets its
read pointer. The write pointer crosses through two more flops than the reset, so blocking comes
first and an emptied FIFO never looks full of old records.

**Minimum length.** Every reset pin must be held low for at least 16 clk_core periods and 4 periods
of each of clk_apb and clk_err, with all three clocks running (146 ns at the nominal frequencies).
This covers the eight-edge delay of the core reset, the synchronizers of every far side and the
flush of the FIFO pointers. The resets may overlap in any order.

**Test mode.** With ``test_mode`` high every internal reset, and every far-side reset, comes straight
from its pin, so the tester controls reset. A reset then works with the clocks stopped, but the core's
synchronized copy of the FIFO write pointer has no reset and is flushed only by clk_core edges. If
that copy differs from zero when a core reset is taken with clk_core stopped, the core reads stale
FIFO words as records once the clock runs again. The functional rule above, with all clocks running,
avoids this. To leave test mode, lower ``test_mode`` while every reset pin is low and the clocks run,
then release the resets as in functional operation.

Configuration registers are reset only by ``rst_core_n``. The tables are never cleared.

Scan and clock gating
---------------------

The design has full scan with mux-D flops in 8 chains: chains 0 to 5 in clk_core, chain 6 in
clk_apb and chain 7 in clk_err. Chains never mix clocks, so no lockup latch is needed, and no chain
ends on the first stage of a synchronizer. The scan ports stand in the RTL, with ``scan_out`` tied
low; the layout swaps the flops and stitches the chains by location. Every clock gate is a
sky130_fd_sc_hd__sdlclkp, instantiated in the RTL through the ``clock_gate`` wrapper, with its scan
enable on ``scan_en``, so all flops shift while ``scan_en`` is high and capture follows the
functional enables.

Every register group of 8 bits or more whose load rate at the workload is well under one has a gate
of its own, opened by the group's load condition, and a gated register has no hold multiplexer. In a
lane these gates run on the free clock with the lane gate's enable (``lane_en | lane_en_delayed``)
ANDed into their own, so every register passes exactly one gate, and they also open on the lane
clear, so the clear still reaches every lane register. The layout may copy a gate, and every copy
takes the original's enable and scan enable. Groups that load in nearly every cycle of a running lane (the filter's
operands and accumulators, the resample control, the oscillator, the mixer and the interpolator's
Horner steps) have only the lane gate. The sum tree and gain stage carry no reset, and the core
reset clears the output register. None of them has a gate, because ``dac_data`` must read zero from
the fourth edge after the last lane is disabled. Synchronizers, the reset controller and groups of
under 8 bits have no gate either.

Floorplan
---------

The floorplan, the die size and its derivation are in *Bureya-DPD floorplan and clocking*.
