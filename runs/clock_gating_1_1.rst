Clock gating throughout (release 1.1)
=====================================

Release 1.0 has 22 clock gates: one per lane, open while the lane runs, and 19 that synthesis
inferred on the APB holding registers and the error FIFO's words. Release 1.1 gates every register
group by its own load condition, so that a register sees a clock edge only when it loads. This
record gives the saving we expect before the RTL changes, and then what the layout and sign-off
measured.

Estimate
--------

We counted each group's clock edges in release 1.0 and its load rate at the workload from the
activity file of the release run's power check (commit 6298893, installed kit, the final netlist
running ``+test=workload``). ``scripts/gating_estimate.py`` reads that file and the per-instance
power of the same run, and prints the table below.

- Edges in 1.0 are each register's clock-pin toggles over the run, per core cycle. A lane register
  sees 0.25 of an edge a cycle, because the workload runs its lanes for a quarter of its 11,764
  core cycles and the lane gate is closed for the rest.
- Load rates come from enables that the 1.0 netlist already has. A lane takes 0.030 symbols a core
  cycle over the run (its table address enable), which is one symbol every 8 cycles while the lane
  runs. The record queue fetches 0.017 records a cycle, the APB bridge takes 0.034 accesses a
  cycle, and each SRAM wrapper's port-0 request flop gives that port's request rate. The
  configuration words are written once in the run.
- A register edge costs 46.7 fJ, fitted over every register's power against its clock and output
  toggles. The clock network costs on average 39.9 fJ for each register edge (22.8 mW over 5,201
  edges a cycle at 110 MHz). The saving in the network lies between none and that average, because
  the trunk up to each gate keeps toggling, so we give both ends.
- A new gate costs 29.1 fJ an input edge (the 1.0 gates' internal power), with 78 gates on a free
  clock and 36 behind a lane gate.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Edges a cycle, 1.0
     - Planned
     - Saved, registers (mW)
     - Saved, with network (mW)
   * - filter delay line
     - 1,152
     - 287.9
     - 35.2
     - 1.30
     - 2.41
   * - filter output
     - 96
     - 24.0
     - 5.9
     - 0.09
     - 0.17
   * - Farrow window, partial and basis weights, weight delays
     - 2,142
     - 535.3
     - 130.7
     - 2.08
     - 3.85
   * - lane point register and table address
     - 123
     - 123.0
     - 6.7
     - 0.59
     - 1.11
   * - table read capture, port 1
     - 96
     - 24.0
     - 2.9
     - 0.11
     - 0.20
   * - table read capture, port 0
     - 192
     - 192.0
     - 0.6
     - 0.98
     - 1.82
   * - configuration words
     - 896
     - 896.0
     - 0.1
     - 4.61
     - 8.54
   * - event counters, table window, read select and answer
     - 180
     - 180.0
     - 4.8
     - 0.90
     - 1.67
   * - APB holding registers
     - 160
     - 111.7
     - 5.4
     - 0.55
     - 1.01
   * - error FIFO words
     - 256
     - 4.4
     - 0.5
     - 0.02
     - 0.04
   * - record queue registers
     - 80
     - 80.0
     - 1.4
     - 0.40
     - 0.75
   * - LMS working registers
     - 280
     - 280.0
     - 15.8
     - 1.36
     - 2.52
   * - SRAM port-0 request and write forward
     - 514
     - 370.0
     - 5.6
     - 1.87
     - 3.47
   * - total
     - 6,167
     - 3,108
     - 216
     - 14.88
     - 27.56

With 0.28 mW for the gates, we expect the workload's power to fall by 14.6 to 27.3 mW, from 129.3 mW
to between 102 and 115 mW (estimates, since they rest on the SRAMs' typical-only Liberty), and the
register clock edges from 5,201 to about 2,300 a core cycle. That is the aim of this release.

The configuration words give a third of the saving. They sit on the free clock in 1.0, because
their write enable decodes ``acc_addr`` just behind the APB crossing, and synthesis gated none of
them.

Two groups are not in the plan's load table. The SRAM wrappers register port 0's write data,
address and write enable every cycle, and port 1 keeps a copy of the write data for forwarding
(514 bits). Only a request uses them, so we gate them on the port-0 request. The filter output
loads once a filter sample, one cycle in four, which is well under one, so it gets its own gate,
where the plan's table leaves it on the lane gate.

Groups that stay on the lane gate or the free clock are listed with the results.

Results
-------

The RTL got 117 new ``clock_gate`` instances (commit 1ccb3ae, with the changes of 31b9775), so the
netlist holds 120 gates and no gate that synthesis inferred. Synthesis reported no enable left that
it could gate: the groups that keep an enable load in nearly every cycle of a running lane. The
figures below come from sign-off's power check on the 1.1 layout (commit a325e15, ``signoff
--record`` with the slack, power and routing groups, both configurations) and from
``scripts/gating_report.py`` on its activity. The release run on 2e8c531 built the same layout and
gave the same figures (runs/, *Release 1.1*). They are estimates, because the SRAMs have
typical-only Liberty.

.. list-table::
   :header-rows: 1

   * - At the workload
     - 1.0 (release run, 6298893)
     - Estimate before the RTL change
     - 1.1 (a325e15)
   * - power, installed kit (mW)
     - 129.3
     - 102 to 115
     - 109.0
   * - power, kit update ECO (mW)
     - 130.4
     -
     - 109.9
   * - clock network, installed kit (mW)
     - 22.8
     -
     - 17.1
   * - registers, installed kit (mW)
     - 28.5
     -
     - 14.4
   * - clock gates
     - 22
     - 114
     - 120
   * - register bits behind a gate
     - 79.9%
     -
     - 96.5% (12,785 of 13,252)
   * - register clock edges a core cycle
     - 5,201
     - about 2,300
     - 2,310

The installed kit's power fell by 20.2 mW, inside the estimate's range of 14.6 to 27.3 mW and near
its middle. The registers lost half their power, 14.1 mW, close to the 14.9 mW that the estimate
gave for the register clock pins alone. The clock network lost 5.7 mW of the up to 12.7 mW that a
share proportional to the sink edges would give, because the trunk up to each gate still toggles
every cycle. An earlier 1.1 layout, whose only difference was the FIFO words held in one array and
a smaller outline, read 105.8 mW with 13.7 mW in the clock network, so the tree that the builder
makes moves the clock network's power by some 3 mW.

The release layout, with the record queue's counters behind gates too and the routing stage of
d60955a, reads 107.9 mW on the installed kit (clock network 16.2 mW, registers 14.3 mW), with 123
gates, 96.7% of the register bits (12,821 of 13,252) behind one and 2,274 register clock edges a
core cycle: 21.4 mW below 1.0 (runs/, *Release 1.1*).

Gated edges a core cycle per group, against the plan (the estimate's "planned" column):

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - 1.0
     - Planned
     - 1.1
   * - filter delay line
     - 1,152
     - 287.9
     - 35.2
     - 37.7
   * - filter output
     - 96
     - 24.0
     - 5.9
     - 6.0
   * - Farrow window, weights and weight delays
     - 2,142
     - 535.3
     - 130.7
     - 134.4
   * - lane point register and table address
     - 123
     - 123.0
     - 6.7
     - 5.6
   * - table read capture, ports 1 and 0
     - 288
     - 216.0
     - 3.5
     - 2.9
   * - configuration words
     - 896
     - 896.0
     - 0.1
     - 0.2
   * - event counters, table window, read select and answer
     - 180
     - 180.0
     - 4.8
     - 3.6
   * - APB holding registers
     - 160
     - 111.7
     - 5.4
     - 6.4
   * - error FIFO words
     - 256
     - 4.4
     - 0.5
     - 0.5
   * - record queue and LMS working registers
     - 360
     - 360.0
     - 17.2
     - 10.0
   * - SRAM port-0 request and write forward
     - 514
     - 370.0
     - 5.6
     - 4.3

The bench check ``make check-gating`` counts each gate's own edges at the workload of the locked
testbench and finds all 121 gates of the first 1.1 RTL (124 with the record queue counters, below)
within their group's load count (the one more is the
record queue's port-0 read capture, which synthesis removes because nothing reads it). A gate
enable tied high in a copy of the RTL (``make check-gating-fails``) gives the delay line 2,648 edges
against 329 expected, and the check fails.

Registers without a gate of their own, 6,588 bits behind only the lane gate and 431 on the free
clock (467 in the first 1.1 build, whose record queue counters had none):

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Reason
   * - filter operands, Booth digits, products and accumulators
     - 1,974
     - load in four cycles of each filter sample, two samples a symbol, so every cycle of a running lane
   * - interpolator mu delay, Horner steps, mu digits and output
     - 1,905
     - mu changes every cycle
   * - resample control (lead phase, mu delay, wrap delays)
     - 717
     - the lead phase adds STEP every cycle
   * - oscillator (phase, angle delay, table read capture, output)
     - 846
     - the phase adds FCW every cycle, and the table is read every cycle
   * - mixer
     - 1,059
     - every cycle
   * - filter and interpolator sequencing, under 8 bits a group
     - 87
     - every cycle, or too small to pay for a gate
   * - sum tree, gain stage and output register
     - 250
     - carry no reset, and ``dac_data`` must read zero from the fourth edge after the last lane is
       disabled (review row G2)
   * - reset controller, synchronizers, write strobes, FORMAT and other groups under 8 bits
     - 181
     - the plan keeps them on the free clock

Record queue counters
---------------------

The four 9-bit counters of the record queue (``write_count``, ``visible_count``, ``level``,
``fetch_count``) load only when a record is written, fetched or taken, 0.02 to 0.04 times a core
cycle at the workload. At the 2.15 uW a register bit cost in 1.0, their 36 bits would save about
0.08 mW. We gated them in a trial on the release candidate's RTL:

.. list-table::
   :header-rows: 1

   * - Counter
     - Gate and enable
     - Why that enable
   * - ``write_count``
     - the write gate, ``fifo_take``
     - loads with the write address
   * - ``visible_count``
     - own gate, ``write_req``
     - it only changes in the cycle after a write
   * - ``level``
     - own gate, ``fifo_valid || rec_take``
     - ``fifo_take`` reads ``full``, which is ``level[8]``, and no enable may depend on a register
       behind its own gate
   * - ``fetch_count``
     - own gate, ``fetch_req``, so it steps one edge after ``fetch_start``
     - ``fetch_start`` reads the count; ``fetch_req`` and ``fetch_wait`` hold ``fetch_start`` low
       for the next two cycles, so the fetch address and the next start see the same count as before

On the RTL, ``make check-gating`` found 124 of 124 gates within their load counts (the level's
gate 366 edges against 200 to 400), sign-off's bench check passed (coverage and mutants not
run), and ``make check-rtl-freeze`` passed with ``err_queue`` listed, since its fetch count now
steps one edge later. The layout of that netlist, with the flow of a325e15, did not close on our
own checks:

.. list-table::
   :header-rows: 1

   * - Check (own)
     - Trial layout
     - a325e15
   * - clk_core insertion at ss
     - 4.57 to 4.82 ns
     - 3.98 to 4.23 ns
   * - clk_core divergent part at ss (pending row)
     - 3.69 ns
     - 3.38 ns
   * - SRAM clock balance, three rounds
     - four pins 0.155 to 0.194 ns early (the third round still added 116 buffers)
     - one pin 0.173 ns late
   * - SRAM clock balance, five rounds
     - one pin (queue, port 0) 0.172 ns late
     -
   * - SRAM address slew with the kit update (extracted)
     - 0.04006 ns on the lane 1 oscillator table's ``addr1[7]``, whose 21.3 um route is the longest
       address net
     - 0.0394 ns
   * - kit-update estimate on the global routes
     - two nets over slew or load
     - none
   * - kit-update ECO
     - two start cells that it grew had to move; a step that puts such a cell back at its start size
       and place made it 0 moved, 33 banned cells replaced
     - 0 moved, 30 replaced

The counters move the clock tree builder's result by 0.6 ns of insertion, as other near-identical
1.1 netlists did. The first 1.1 sign-off (2e8c531) went out without these four gates.

We then read each miss of the trial layout down to its cause and changed the routing stage, not the
design (commit 6a32e07):

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - address slew with the kit update, 0.04006 ns
     - At each cluster of four address pins within 2.4 um the drivers stand four rows deep, and
       routed with every other net, the farthest one lost the straight met2 tracks to the chain's
       own nets: 21.3 um of wire for 15.2 um from driver to pin
     - After detailed routing, the 146 SRAM address and mask nets lose their wires and are routed
       again alone. On the trial routes this gave 18.9 um at most, and all 146 together 1,265 um
       against 1,397
   * - kit-update estimate, two nets over slew and load
     - A clkbuf_1 net drawn in 191 um kept a global route of about 500 um round a congested area,
       made after the last repair; the estimate read 0.099 pF and 1.8 ns on it
     - One more slew and load repair on the global routes after detailed routing, with the same 20%
       margins; only the cells that it adds or sizes are made legal, and their nets are routed again
       with the address nets
   * - SRAM clock balance, queue port 0 late by 0.172 ns
     - The balance only delays early sinks, so a macro clock pin later than its captures stayed
     - A macro clock pin more than 0.10 ns after the mean of its captures raises those captures'
       floor to 0.10 ns before the pin, as an early pin was already raised to its captures
   * - clock-pin slew at tt 201 ps (sign-off, 130 pins over 150 ps), found by the first sign-off of
       the layout with the three changes above (commit d4f0be7)
     - The five rounds left balance buffers ahead of up to 42 sinks over 500 um of wire, and one
       clkbuf_4 ahead of three sinks 380 um apart. Over the 362 clkbuf_16 balance buffers, the worst
       sink slew at tt with the kit's nominal extraction fit 28.6 ps + 1.72 ps a sink + 0.137 ps an
       um of routed wire within 4 ps (rms)
     - After the rounds, a balance buffer whose figure passes 125 ps keeps part of its sinks and gets
       parallel buffers for the rest, each at its part's centre, and a clkbuf_4 on more than 60 um
       of wire becomes a clkbuf_8 (commit 39b8d27: 40 split, 2 sized; d60955a gave the added nets
       names of their own, since sign-off's netlist reader refused a net and a cell of one name).
       Both only take delay away.
       Splitting inside the rounds instead, with parts of at most 16 or 24 sinks, did not converge:
       each round's buffers overshot and the spread stayed near 0.31 ns after five rounds
   * - ECO grew and moved two start cells
     - Legalizing a grown cell moved it
     - The ECO puts such a cell back at its start size and place, then legalizes the new cells
       round it (from the trial)

On the release layout (commit d60955a, the same in CI and in the release run):

.. list-table::
   :header-rows: 1

   * - Check (own)
     - Release layout
     - Trial layout
     - First 1.1 sign-off (2e8c531)
   * - longest address net, routed
     - 20.0 um (lane 0 oscillator table ``addr1[7]``)
     - 21.3 um
     - 20.3 um
   * - SRAM address slew with the kit update, extracted at ss
     - 0.03944 ns (queue ``addr1[7]``, 19.0 um)
     - 0.04006 ns
     - 0.0394 ns
   * - kit-update estimate on the global routes
     - passes
     - two nets over
     - passes
   * - SRAM clock against its captures at ss
     - all 18 pins within 0.15 ns (-0.131 to +0.100 ns)
     - one pin 0.172 ns late
     - one pin 0.173 ns late (pending)
   * - clk_core insertion at ss
     - 4.54 to 4.82 ns
     - 4.57 to 4.82 ns
     - 3.98 to 4.23 ns
   * - clk_core skew, ss / ff
     - 0.279 / 0.144 ns
     -
     - 0.249 / 0.137 ns
   * - clk_core divergent part at ss (pending row)
     - 3.68 ns
     - 3.69 ns
     - 3.38 ns
   * - SRAM paths at the kit's scaled corners (estimates)
     - +1.780 ns setup at ss, +0.137 ns hold at ff
     -
     - +1.985 ns, +0.016 ns
   * - kit-update ECO
     - 33 banned cells replaced, 70 cells added, 2 resized, 0 moved
     - 33 replaced, 0 moved
     - 30 replaced, 0 moved

The clock balance took five rounds (63, 16, 117, 121 and 53 buffers), raised the captures of the
lane 1 and lane 2 oscillator tables and of the queue, and then split 40 heavy buffers and sized two.
The fifth round's 53 buffers and the split are measured by no round; the clock check after the stage
reads them. The split takes some delay from the sinks behind the split buffers, and the skew at
ss rose from 0.255 to 0.279 ns, inside 0.30. The worst register clock-pin slew at tt, read with
the kit's nominal extraction outside the flow, fell from 0.184 to 0.138 ns. The tree builder's
insertion stays 0.6 ns above the first 1.1 layout's, and with it the divergent part.

The SRAM timing check's fault, a delay cell for the lane 1 table's port-0 clock driver, now leaves
only the write data short of hold at ff, where the first 1.1 layout had two to four groups; the
check still fails on it and passes with it pending.

Equivalence with release 1.0
----------------------------

``make check-rtl-freeze`` compared each changed module with the freeze (15b86b6) on one clock, and
it failed on the release 1.1 RTL, because every gated register now sits on a gate cell's output.
The check now takes release 1.0 (6298893) as its reference and reads every clock gate as a load
enable before the proof. A register on a gate's output becomes a register on the gate's input
clock that loads when the gate's enable (GATE or SCE) was high before the edge and holds
otherwise, which is what the latch in the sdlclkp does. Gates behind gates multiply their
enables, and a FIFO word on a gated clock becomes a write port with the gate's enable. The rtl/
files are read as they are, ``clock_gate`` with its kit cell included. A gated clock that reaches
anything else (a macro clock pin, logic or a port) stops the check, because the reading would not
hold there. ``scan_en`` is held low on both sides, since it opens every gate during shift where 1.0
held its registers.

Registers are paired by name and the proof steps them all together, so the script also compares
the clock port of every register on both sides and fails on one that moved. This closes the gap
that the freeze proof left open (see the record on register ranges). Every changed module is
either proven or listed in ``scripts/rtl_changes_1_1.txt`` with what changed. The check prints the
listed ones with the line "register stage added/changed, locked bench and gate edge check stand
in". A changed module that is neither listed nor proven fails it, and so does a listed module that
equals 1.0.

Modules proven equal to 1.0 at their registers (the first 1.1 build; in the release ``err_queue``
moved to the listed modules, since its fetch count steps one edge later, and CI reads "3 changed
modules proven equal to 6298893, 10 listed"):

.. list-table::
   :header-rows: 1

   * - Module
     - Points proven
     - Gates read as enables
     - Time (s)
   * - ``rrc_filter``
     - 6,362
     - 2 (delay line, output)
     - 137 to 162
   * - ``apb_bridge``
     - 179
     - 4 (read data, holding registers in both clocks)
     - 2 to 4
   * - ``err_queue``
     - 159
     - 3 (write, fetch, record)
     - 2 to 3
   * - ``nco``
     - 550
     - none
     - 3 to 4

``err_queue`` and ``nco`` are proven with their ``sram_256x32`` instance cut out. Its inputs
become outputs of the module and its outputs become inputs, so the proof shows that both versions
drive the wrapper alike, and the wrapper stands in the list. The only change in ``nco`` is the
wrapper's ``READ_GATE`` parameter, which goes with the cut.

Modules listed, with the locked testbench and the gate edge check standing in:

.. list-table::
   :header-rows: 1

   * - Module
     - What changed at the registers
   * - ``farrow_interp``
     - shift delay register added, window, weights and their delays hold between shifts
   * - ``lane_input``
     - ``point_live`` added, point register holds zero between captures
   * - ``csr_block``
     - write strobes registered, gated words written one edge later
   * - ``lms_update``
     - read data, products and scaled error hold outside their load cycles
   * - ``sram_256x32``, ``sram_512x32``
     - port-0 request and write forward registers hold between requests
   * - ``err_queue`` (release)
     - counters behind their own gates, fetch count one edge after the fetch request
   * - ``err_cdc_fifo``
     - each FIFO word a register of its own instead of one array, so the names no longer pair
   * - ``carrier_lane``
     - holds ``farrow_interp``, ``lane_input`` and both table wrappers
   * - ``bureya_dpd``
     - holds every listed module

As a cross-check we ran the proof on the listed leaf modules too, and each fails exactly where the
table says: ``lane_input`` on ``point_i`` and ``point_q`` (32 of 82 points), ``lms_update`` on the
read data, products and scaled error (162 of 437), ``csr_block`` on the gated configuration words
and read select (918 of 1,208), ``farrow_interp`` on the window, the weights and their delays (586
of 7,137). ``carrier_lane`` stops before the proof, because in 1.0 already its lane gate drives the
table macros' read clocks, and the wrappers' proofs stop at the macro cells, which have no model.

``make check-rtl-freeze`` passed in 2 min 45 s with four proofs at a time, ``rrc_filter`` taking
most of it. ``make check-rtl-freeze-fails`` passed in 4 min 56 s. It runs the check on a copy of
the RTL with three faults, and each fails:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``resample_ctrl``: filter start read from ``wrap_delay[START_DELAY]``
     - 2 of 374 points unproven
   * - ``rrc_filter``: delay line gate opened by ``start`` without ``!odd``
     - 384 of 6,362 points unproven, the whole delay line (2 x 12 x 16 bits)
   * - ``apb_bridge``: holding register gate fed from ``clk_core``
     - registers on another clock (``hold_addr[0] clk_apb -> clk_core`` and the rest)

``err_cdc_fifo`` was first proven equal to 1.0 (346 points) with its words in one array, each on
its own gated clock. Sign-off's RTL comparison then could not read that array, which a reader
takes as one memory with eight write clocks, so each word became a register of its own
(``g_entry[i].word``). Its names no longer pair with 1.0's, the proof leaves the 32 read-data
points unproven, and the module is listed. With the array, every word's gate opened on any push
had also failed by hand (256 of 346 points unproven). The interpolator's weight delays became one
array a delay stage for the same reason, which its listing already covers.

What this leaves unchecked: the listed modules have no proof against 1.0, scan mode is not
compared, and a proof rests on one step of induction over registers paired by name, so a change
that needs an invariant over a new register (``point_live``) cannot pass and is listed instead.
The results of the locked testbench and the gate edge check are not part of this record.

Clock tree
----------

The lane gates stay near the clock root, where the placer puts them, and the layout moves every
group gate to its registers' centroid after the first global placement, so 36 gates in the lanes sit
two levels deep. The tree builder then balances the free branches to the deepest sinks. The clock
check read the routed layouts at ss (CI runs on clean clones, without derates):

.. list-table::
   :header-rows: 1

   * - clk_core, routed, at ss
     - 1.0 (fourth full sign-off)
     - 1.1, ac85702
     - 1.1, a325e15 (frozen outline)
   * - clock gates
     - 22
     - 120
     - 120
   * - insertion (ns)
     - 3.49 to 3.74
     - 3.40 to 3.65
     - 3.98 to 4.23
   * - skew (ns), limit 0.30
     - 0.250
     - 0.249
     - 0.249
   * - shared trunk ends at (ns)
     - 0.94
     - 0.90
     - 0.85
   * - divergent part (ns), target 1.86
     - 2.80
     - 2.75
     - 3.38
   * - worst SRAM clock pin against its captures (ns), limit 0.15
     - 0.109
     - 0.101
     - 0.173 (lane 2 oscillator table, port 0), pending

The layout of ac85702 was built on an outline that the floorplan had sized from 1.1's smaller
netlist, and the one of a325e15 on 1.0's frozen outline. The same RTL gave trees whose insertion
differs by 0.6 ns, and a third layout between them read 4.18 to 4.43 ns, so the tree builder's
result moves more between layouts than the second gate level adds. The divergent part misses the
budget's 1.86 ns and stays pending with its new figure. On the final layout one SRAM clock pin
arrives late against its capture registers. The clock balance delays early sinks only, so it
cannot mend a late macro pin, and the SRAM timing check passes on that macro with +2.52 ns setup
(estimate), so we list the miss as pending. The ff corner was not read on that layout, because the
check stops at its first corner's miss.

The clock budget in the floorplan document (*Clock trees*) now counts the second gate level. A
group gate adds one sdlclkp delay to the clock paths of its registers, and the tree builder
balances the other sinks to it.
