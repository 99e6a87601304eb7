Clock gating, the clk_core tree and the clock balance
=====================================================

Clock gating
------------

Synthesis now infers clock gates (commit 63491de). Every group of at least 8 register bits that
shares a load enable gets an sdlclkp_4, with at most 16 bits behind one gate. Below 8 bits the
gate's latch toggles about as much clock load as it saves. Synthesis ties the new gates' scan enable
low, and the scan swap after the floorplan moves it to ``scan_en``, as the RTL's lane gates have it.
After the first global placement each inferred gate is moved to its registers' centroid (36 to 119
um) before legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (13ae0a2)
     - With inferred gates (040f5cc)
   * - clock gates
     - 3 (one per lane, in the RTL)
     - 22 (19 inferred)
   * - register bits behind a gate
     - 10,248 of 13,202 (77.6%)
     - 10,551 of 13,202 (79.9%)
   * - synthesized cells
     - 76,928
     - 76,943
   * - power at the workload (estimate)
     - 125.3 mW (third full sign-off)
     - see the fourth full sign-off

The 19 gates sit on the APB holding registers (``hold_addr``, ``hold_wdata``, gated by
``apb_psel``) and the error FIFO's words (gated by ``err_valid``). Most enables stay ungated, and we
list that as open:

- The configuration registers (1,105 bits) load under an enable that decodes the APB bridge's
  ``acc_addr``, a register loaded straight from the ``clk_apb`` holding registers. Synthesis counts
  an enable from the first stages behind a clock crossing as untimed and keeps the multiplexer.
  ``csr_block`` synthesized alone, or beside the reset controller, got 61 to 65 gates for about
  1,000 bits; with the APB bridge beside it, none.
- Registers with a synchronous clear beside their enable (1,395 bits, mostly in the lanes) are not
  offered for gating.
- Where an enable also has a term from a synchronizer (``core_up_apb``, ``ack_seen``, the FIFO's
  write pointer), the gate takes the timed term and the multiplexer stays for the rest.

The RTL stays as it is. The gates are timed like any sdlclkp: the enable's setup and hold at the
gate are part of the sign-off slack. The equivalence check proved the routed netlist with the gates
equal to the RTL (``make equiv``), and the scan shift flushes all eight chains through them. A
netlist whose first inferred gate has its scan enable tied low breaks chain 6 there, which
``make check-scan-fails`` now requires.

A trunk for clk_core
--------------------

The divergent part of the clk_core tree (from the end of the unbranched trunk to the latest sink)
read 2.82 ns at ss against 1.86 ns from the budget. We made one designed attempt (commit 753aabd): an
unbranched chain of five clkbuf_16 from the east-edge pin over 1,188 um to the centroid of the
clk_core sinks, each lane gate counting for its registers, and the three lane gates moved to their
own registers' centroid (480 to 676 um from where the placer had them). The tree builder then built
the local trees behind the gates and balanced the free sinks to them.

.. list-table::
   :header-rows: 1

   * - clk_core, routed, at ss
     - Stock tree (75308ab)
     - Trunk attempt (753aabd)
   * - insertion (ns)
     - 3.25 to 3.54
     - 4.36 to 4.75
   * - skew at ss / ff (ns)
     - 0.289 / 0.117
     - 0.390 / 0.124
   * - common trunk ends at (ns)
     - 0.71
     - 1.81
   * - divergent part (ns)
     - 2.82
     - 2.94
   * - setup slack at ss, flow (ns)
     - +0.434
     - +0.358

The trunk grew the common part by 1.1 ns but added 1.2 ns of insertion, because each lane spans most
of the die's width. Lane 0's registers lie between x = 203 and 2,158 um, lane 2's between 382 and
2,137 um, so the tree behind a gate at their centroid still crosses 1,000 um each way and took 2.6 ns
at ss. The attempt was taken back (commit 221c4cd), and the lane gates stay where the placer
puts them, near the root. The target stays missed and the pending row stays, with the figure of the
final layout below.

Tree cells and the clock balance
--------------------------------

With the inferred gates the stock tree's skew at ss read 0.376 to 0.450 ns on the routed layout in
three runs from one placement (0.408 as it stood, 0.376 with non-default rules on every level, 0.450
with buffers at most 150 um apart), over the 0.30 ns target, while the tree builder's own estimate read 0.05 ns and the
placement estimate 0.12 ns. The late sinks lay around the record queue and the LMS engine in the
middle band, the early ones at the combiner near the pin and at the NCO tables' clock pins. The
global-route estimate read 0.56 ns, so the difference comes from clock wires routed round the macros.

Two changes went in (commits 527f801 and f9dd43c):

- The tree is built from clkbuf_16, clkinv_16 and the 12- and 16-drive buffers and inverters only.
  On the same placement this gave 0.293 ns and 0.2 ns less insertion (0.368 ns with met2 added to
  the clock layers), but on the next placement it read 0.436 ns.
- A clock balance at the end of the routing stage reads the arrivals on the extracted routes, puts a
  clock buffer (clkbuf_16, _8 or _4 by the time lacking) ahead of every leaf net's sinks that arrive
  more than 0.22 ns before the latest sink, or more than 0.10 ns before the capture registers of an
  SRAM clock pin, and routes the touched nets again. It stops when nothing is left to do, after at
  most three rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Spread before the balance (ns)
     - Buffers
     - Spread after (ns)
   * - 527f801, first routing
     - 0.436
     - 41
     - 0.246
   * - 040f5cc RTL, 527f801 flow
     - 0.339
     - 9
     - 0.249
   * - f9dd43c
     - 0.345
     - 23
     - 0.250

The balance only delays early sinks, so it does not shorten the tree. The final figures are in the
floorplan and clocking document (*Clock trees*) and in the fourth full sign-off's record.

What did not run: the trunk attempt was routed once, and its shift mode and the fast-corner hold
after the balance were read from the flow's own report only.
