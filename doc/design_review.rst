Bureya-DPD design review
========================

The plan was reviewed from three sides before design work started: ordinary operation, limits and
errors and mode changes, and budgets. A second reading of the plan against the requirements added
the reset cases R1 to R4. Each finding was worked through a concrete case, and the plan or the
specification was changed as the table says. The last column names the test or run that covers the
finding; where it is not run yet, the row says so and signoff/pending lists it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lane clock gate also stopped port 0 of the lane's tables and ``sym_ready``. After reset
       every lane is disabled, so a table load over APB got no macro clock edge, the write was lost
       and the read-back hung. A lane disabled in its ``sym_ready`` cycle held ready high and lost
       symbols.
     - high
     - The lane enable gates only the datapath and the read port. ``lane_input`` runs on the free
       clock and qualifies ``sym_ready`` by the enable register. Port 0 runs on the free clock.
     - bench ``tables`` (both tables of a disabled lane), ``reenable`` (disable in the
       ``sym_ready`` cycle), ``lms`` (disable while its records wait)
   * - 2
     - The far-side reset entered each bridge side through an asynchronously asserting
       synchronizer. With ``rst_err_n`` falling just before the core edge that takes a FIFO entry,
       the read pointer cleared before the synchronized write pointer and an unsent record was
       applied. With ``rst_apb_n`` in a table write, a half-cleared address was written.
     - high
     - Far-side resets are synchronized on assert and release by the local clock. The side blocks
       first, then flushes. Address, data and holding registers carry no reset.
     - bench ``reset_sweep``: each reset swept across a FIFO transfer and an APB table write,
       tables compared afterwards; sign-off crossings, which pass with every listed scheme in the
       fourth full sign-off and in the ECO's (8 of 8 items)
   * - 3
     - "Core in reset" came from the ``rst_core_n`` pin. With the pin released before clk_core
       starts, APB stopped answering PSLVERR although the core was held, so a read hung and
       ``err_ready`` took records into logic in reset.
     - medium
     - The core's released reset is synchronized back into clk_apb and clk_err. clk_core must run
       whenever ``rst_core_n`` is high.
     - bench ``clock_stopped``: pin released with clk_core stopped, PSLVERR and ``err_ready`` low,
       then the first allowed access
   * - 4
     - Latency counted to the first output that contains the symbol is not fixed: at step 0.25
       from phase 0 every new sample enters at mu = 0 with weight 0, so it read 27, and at step
       0.24 it varied from symbol to symbol.
     - medium
     - Latency is defined structurally, to the first output computed with the symbol's first
       filter sample in the window. It is 26 cycles.
     - bench ``workload`` and ``latency``: ``FIGURE latency_cycles`` at steps 0.25, 0.1875 and
       0.2, bit-exact against the model
   * - 5
     - STEP accepted values above 0.25. A write of 0x5000_0000 asked for a symbol every 6.4
       cycles, more than the six filter multipliers serve.
     - low
     - Writes above 0x4000_0000 store 0x4000_0000.
     - bench ``tables`` (0x4000_0001 and 0xFFFF_FFFF read back 0x4000_0000) and ``latency``
       (rate and latency after a legal step)
   * - 6
     - The two-row floorplan fits only C = 4. With C = 3 the row needs 2506 um in a core about
       2330 to 2430 um wide, and with C = 5 a row of three lanes needs 3789 um.
     - high
     - The floorplan is drawn for the C that synthesis chose. The floorplan script checks every
       gap and channel width.
     - floorplan check in CI
   * - 7
     - The plan stripped the macros' 0.04 ns slew limit on address and mask pins, but a strong
       driver within about 20 um meets it at ss.
     - medium
     - Each address pin has its own chain of a buffer and two clkinv_16, the last within 20 um of
       the pin, and the mask is tied. The wrapper's buf_8 is placed as a buf_16, and the record
       queue stands on the routing-grid line nearest a whole row, for margin against the kit
       update's 12% more wire capacitance. The limit stays.
     - floorplan check (chain placement), sign-off electrical check, kit-update check with met1 to
       met3 capacitance +12% (runs/, *Kit update margin on the routed layout*)
   * - 8
     - Capture registers up to 100 um from ``dout`` would use most of the macro's 27.6 fF output
       load limit, more after the kit update.
     - medium
     - Capture registers sit within 50 um of the ``dout`` pins.
     - floorplan check (distance), sign-off electrical check in the second full sign-off (worst
       ``dout`` load 6.5 fF at ff)
   * - 9
     - The budget gave 0.75 ns to flop overhead and trusted a 10% derate on the macros.
     - medium
     - 1.2 ns for the scan flop, 0.45 ns OCV, 7.1 ns of logic; macro access taken as 1.2 ns at ss,
       an estimate.
     - placed timing at ss with scan flops, clock gates, OCV and uncertainty (runs table), sign-off
       slack with the macros scaled by the kit's own ss/tt and ff/tt ratios, SRAM timing check at
       scaled corners, clock check (the tree's divergent part, listed)
   * - 10
     - The plan counted 247 signal pins; the port table gives 248 with C = 4.
     - low
     - 18 C + 176 pins, with the count per edge.
     - pin-side check in CI
   * - 11
     - The locked cell ceiling (176,000) lies above what sign-off runs here at 130 nm (about
       150,000).
     - medium
     - C is chosen for the planned 88,000; the synthesis summary compares the count with 88,000
       and 150,000.
     - synthesis cell count in the runs table
   * - R1
     - An asynchronous core reset asserted inside a macro's setup or hold window could cut a table
       write short and leave a damaged word that survives reset.
     - high
     - The internal core reset asserts at a clock edge, eight edges after the synchronized pin, so
       chip selects change only at edges and an access in progress completes.
     - bench ``reset_sweep``: core reset swept across an LMS update, entry read back old or new
   * - R2
     - A clk_err reset cleared the FIFO write pointer, whose synchronizer could see the new value
       one edge before the reset's own synchronizer. The core then saw a non-empty FIFO and applied
       an old record a second time.
     - high
     - The write pointer crosses through two more flops than the far-side reset, so blocking comes
       first. The APB request is a level, so a reset can never start an access.
     - bench ``reset_sweep``: ``rst_err_n`` swept across the FIFO transfer, REC_APPLIED and
       tables checked
   * - R3
     - A lane disabled and enabled again resumed from its frozen datapath and sent old symbols in
       its new slot, about 110,000 cycles late.
     - medium
     - The datapath clock runs one edge after a disable with every register cleared, so a lane
       always starts from zero.
     - bench ``reenable``: the output after a re-enable matches the model's fresh start
   * - R4
     - ``err_ready`` fell only after the core reset had passed a synchronizer in clk_err, so two
       records were accepted while the core was already in reset.
     - medium
     - The pin clears the "core is up" flag at once, and the internal reset asserts eight core
       edges later, after ``err_ready`` is low.
     - bench ``resets`` (records at full rate around a core reset) and the port monitors of every
       run
   * - G1
     - Clock gating throughout, first plan: at STEP 0x4000_0000 a filter sample starts every fourth
       cycle and its operands and accumulators load in all four cycles, so 304 bits a lane load
       every cycle, and 57 gates on them would pass every edge and only add latch and clock pin
       power. The load table also gave the delay line as 2 x 24 x 16 bits, where the filter holds 12
       taps a component (384 bits a lane).
     - medium
     - Only groups whose load rate at the workload is well under one get a gate of their own. The
       filter operands, products and accumulators keep the lane gate. The delay line is 384 bits a
       lane.
     - the gating run record (runs/, *Clock gating throughout*): clock edges per group at the
       workload against the load table, and the estimate made before the RTL change against the
       sign-off power after
   * - G2
     - A gate on the sum tree opened by "any lane enabled" shuts at the edge that disables the last
       lane. ``sum_i`` and ``sum_q`` have no reset and hold the last sum, so ``dac_data`` would show
       it for ever, where the interface requires zero from the fourth edge after the last lane is
       disabled.
     - medium
     - The sum tree, gain stage and output register stay on the free clock.
     - the last-lane bench (an extra bench of the sign-off configuration, run by coverage and
       mutants and by ``make check-gating-last-lane``): after the last lane is disabled with OUT_EN
       set, ``dac_data`` reads zero from the fourth edge; ``make check-gating`` also watches every
       run of the locked bench for it
   * - G3
     - A mutant that holds a gate enable high, where the group's next value then equals its held
       value, changes no port, so the 1.0 testbench cannot catch it. A gate stuck open in the design
       would pass every check.
     - medium
     - A new bench file counts each gate's clock edges at the workload and checks them against its
       group's load condition. The 1.0 bench files stay unchanged. The sign-off bench may not bind
       into the design, so the count runs on the locked bench as the project's own check.
     - ``make check-gating`` (121 of 121 gates within their load counts), seen to fail on a gate
       enable tied high (``make check-gating-fails``); the sign-off mutants do not run it, and scored
       28 and 27 of 30 on the 1.1 RTL in CI at ac85702 and c4d5c9b
   * - G4
     - The first plan put every gate at its registers' centroid. Release 1.0 tried that for the lane
       gates and withdrew it (insertion 4.36 to 4.75 ns, skew 0.390 ns), because a lane spans
       x = 203 to 2,158 um. A second gate level also adds a gate delay to a divergent part that
       already misses its target.
     - low
     - Lane gates stay near the root and only group gates move to their centroid. The second level
       is added to the clock budget.
     - clock check at ss and ff: skew, SRAM clock balance, insertion and divergent part before and
       after (floorplan document, *Clock trees*)
   * - C1
     - The first clk_core targets for release 1.2 (insertion 3.2 ns, divergent part 1.86 ns) could
       not be met. A clkbuf_16 line runs at 0.83 to 1.12 ns a millimetre at ss, 2.3 to 2.4 mm of
       trunk and H-tree put the taps at 2.3 ns or more, and two gate levels and a leaf add 1.05 ns.
     - high
     - One gate level: group gates behind a lane gate move onto the free clock with the lane
       enable ANDed in. The trunk pitch follows the clock-pin slew; insertion at most 3.8 ns, the
       divergent budget stays and a miss stays pending with its OCV.
     - ``make check-rtl-1-1`` (the RTL proven equal to 1.1, seen to fail on four faults); the clock
       tree record (runs/, *The clk_core tree by design*) with the estimate made before the change
       and the clock check at ss and ff on the release layout
   * - C2
     - Sinks behind the macro rows can't share band regions: lane 2's port 0 capture registers in
       the north channel are about 1.2 mm of route from the band, and the H-tree's first west node
       would land inside the record queue.
     - high
     - The two wide gaps and the six edge channels get taps on branches round the macros; every
       sink and SRAM clock pin belongs to the tap that reaches it by the shortest route; the
       H-tree's bars pass below and above the record queue.
     - ``make check-clocks`` at ss and ff: skew over all clk_core sinks, edge-channel registers
       included, and every SRAM clock pin against its captures
   * - C3
     - A clone enabled by ``lane_en`` alone stays shut through reset and the clearing edge, so the
       lane registers keep stale values and equivalence fails behind every clone.
     - high
     - Every clone takes its original's own enable net and ``scan_en``.
     - locked bench (lane disable and re-enable, resets in mid-traffic); sign-off's RTL comparison
       and ``make equiv`` with the copies folded into their originals; ``make check-clones``
   * - C4
     - A one-round trim with delay cells cannot hold skew, slew or the SRAM balance: the fastest
       delay cell gives 0.387 ns at ss and reads 0.314 ns of slew at tt on ten flops.
     - medium
     - The balance adds clkbuf_16 and clkbuf_8 only, in measured rounds until one changes
       nothing, and the clock check reads the final tree.
     - sign-off clock-pin slew on both kits; clock check skew and SRAM balance; the banned-cell
       count of the installed layout
   * - C5
     - The gate edge check simulates the RTL, which has no clones, and a netlist count would mark
       every clone "not applied".
     - medium
     - The RTL edge check stays; a structural check holds every clone to its original from the
       clone list that the layout writes.
     - ``make check-clones`` (113 originals, 335 gates), seen to fail on a clone tied to
       ``lane_en`` alone and on a register moved to another group's clone
       (``make check-clones-fails``)
   * - P1
     - The setup repair after the balance can't simply go: in 1.2 lane 1's window part to weights
       part read +0.205 ns installed and -0.060 ns on the ECO without it. Yet the same repair,
       resizing and moving cells after the last clock measurement, caused both of 1.2's small
       pending rows (an SRAM clock pin 4 ps outside its window, one net 1.3% over its load limit
       with the update's extraction).
     - high
     - The repair stays after the balance with every clock cell and net and every register kept
       from it, followed by hold repair and a slew and load repair with the 20% margin. The clock
       check and the SRAM balance read the database that sign-off reads.
     - ``make check-clocks`` and ``make check-kit-update`` on the release layout; ECO setup slack
       (runs/, *Release 1.3*)
   * - P2
     - The estimate's pass mark of 16.2 mW leaves nothing for the update's extra 0.5 mW of clock
       power, or for the rest of the block drawing 92.0 mW against 1.1's 91.7.
     - medium
     - The estimate covers both kits and must reach 15.7 mW installed and 16.1 mW with the update,
       or the plan changes before the layout.
     - the estimate in the clock tree record (runs/, *Clock tree 1.3: clock power*), made before the
       tree changed, against sign-off power of the release layout on both kits
   * - P3
     - Lane gates and per-sample gates were to stand off their taps because they "pass nearly every
       edge", but over the sign-off workload the lanes run about a quarter of the time, and
       sign-off's power figure understates power with every carrier running.
     - medium
     - Gates are placed by their measured edge rate in the window in which every lane runs. The
       sign-off power check also runs over that window on the 1.2 and 1.3 layouts, both kits.
     - ``make gating-window`` (each gate's rate over the workload and over the window); the service
       configurations of sign-off (runs/, *Power in service*)
   * - P4
     - Skew with the update's extraction had 3 ps of room in 1.2 (0.229 to 0.267 ns), the balance
       read only the installed extraction, and the clock check judged 0.30 ns.
     - medium
     - Every balance round is measured on both extractions, and the clock check judges 0.27 ns at
       ss and ff on both.
     - ``make check-clocks`` (four sessions), seen to fail on a layout between 0.27 and 0.30 ns
       (``make check-clocks-fails``)
   * - P5
     - Larger local trees eat the insertion ceiling, and an estimate from 1.2's stages at 78 ps of
       slew would read low.
     - medium
     - Local trees are estimated from the kit's stage table at the planned slew; a part is one gate,
       a root and one level of leaves.
     - the insertion estimate in the clock tree record against the clock check's insertion at ss and
       ff on the release layout
