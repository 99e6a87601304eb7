CI on the mutant score, and checks through detailed routing
===========================================================

CI at commit 7e0718e failed after 22 minutes in the bench's mutant check::

   FAIL  mutants      1 of 2 items passed, 973 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
         note: survivor 22 (all): rtl/farrow_interp.sv:169: u_csr_block.lane_en[1] inverted in
               'mu_negative[step] <= '0', in the logic of g_lane[1].u_lane.u_farrow.mu_negative

Mutant 22 is equivalent, and the second full sign-off proved it so. On the loaded CI machine its proof
did not finish, so it counted as a survivor, and the score fell from 26 to 25 of 30. The bench had no
margin. Each survivor was read again against the mutated netlist.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reading
   * - 7, ``visible_count`` without reset
     - The register still loads the write count, which is zero during reset, so any clk_core edge
       under reset clears it. Only a reset with no core edge shows the fault.
   * - 5, lane 2 table address bit stuck
     - Only the hold path of the address register. The macro takes the address at the one edge where
       the read request is high, so the pin differs only while the port is idle.
   * - 1, 94, 108
     - Stale values in the lane's resampler and NCO pipeline after a disable, each masked by a
       cleared qualifier (``wrap``, ``live``) until it is flushed.
   * - 20
     - Needs a lane disabled for exactly one core cycle, which APB cannot produce.
   * - 96
     - The APB holding registers are stable whenever the request is seen.
   * - 109
     - ``err_q`` is read at the third edge after the update starts, and the next record reaches the
       record register three edges after a take at the earliest.

The ``clock_stopped`` run now takes a core reset in test mode with clk_core stopped, after 16 records
that bring the FIFO pointers back to zero, checks the queue level, the record counters and STATUS, and
sends eight records that must each change their entry once. It catches mutant 7 (QUEUE_LEVEL read
0x1e7 with it) and passes on the RTL. The mutant run ``mut1`` then caught 26 of 30 with mutant 22
counted as a survivor, and 16 of 20 in control logic. The bench still has no margin beyond that
equivalent mutant. The same test showed that a test-mode core reset with clk_core stopped leaves the
core's synchronized FIFO write pointer as it was, so stale records follow when the pointers were not
at zero. The functional reset rule, with all clocks running, avoids it, and the specification now
says so.

Checks through detailed routing
-------------------------------

CI now runs the clock tree and routing stages and three checks on them, each also on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Layout of 32ccafb, rebuilt in a clean clone
     - Bad input
   * - routing gate (router and antenna violations, unrouted nets, slack against the pending list)
     - 0, 0, 0; setup +0.434 ns at ss, hold +0.131 ns at ff (flow's extraction)
     - two hand-written reports, both fail
   * - clock trees at ss and ff
     - skew 0.289 ns, SRAM clocks within 0.11 ns; divergent part 2.82 ns, pending
     - a delay cell in place of the lane 1 table's clock driver: skew 1.04 ns, that SRAM +0.94 ns
   * - scan shift and equivalence on the routed netlist
     - 8 chains, 13,202 flops; equivalent
     - the scan faults as before

The layout lane took 8.5 minutes beside the bench's 22. The first clean-clone run failed twice for
the harness, not the design: two checks summed the same stage side by side and removed each other's
scratch file, and the golden case test counted the hand-written reports as stray cases. Both are
fixed (commit 75308ab).

The sign-off RTL comparison was run alone again at commit 0de920a and failed as before, on the same
1,266 carry-save registers. Its pending row stays.
