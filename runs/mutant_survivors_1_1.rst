Mutant survivors of the 1.1 release run
=======================================

The release run of 1.1 (a clean clone of d60955a, see *Release 1.1*) drew the same mutants for both
kits, and both reports give the mutant check the same items and survivors::

   all: 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (8 others proved equivalent, 4 set aside)
   survivor 1 (all): rtl/resample_ctrl.sv:49: u_csr_block.lane_en[2] stuck at 1 in 'if (clear) begin',
      in the logic of g_lane[2].u_lane.u_resample.wrap_odd
   survivor 20 (all): rtl/carrier_lane.sv:53: g_lane[2].u_lane.lane_en_delayed inverted in
      'lane_en | lane_en_delayed', in the logic of g_lane[2].u_lane.u_clock_gate.enable
   survivor 23 (all): rtl/farrow_interp.sv:266: u_csr_block.lane_en[1] inverted in
      'mu_negative[step] <= '0', in the logic of g_lane[1].u_lane.u_farrow.mu_negative
   survivor 94 (control): rtl/nco.sv:44: 'angle[i] <= '0' stuck at 0, in the logic of
      g_lane[2].u_lane.u_nco.angle
   survivor 108 (control): rtl/nco.sv:44: u_csr_block.lane_en[1] inverted in 'angle[i] <= '0',
      in the logic of g_lane[1].u_lane.u_nco.angle

Sign-off's own proofs did not decide these five. We read each one in the run's mutated netlist and
showed four of them equivalent at every module output that reaches a port, three by proof and 23 by an
exhaustive check of the one step that it touches. The fifth needs a lane disable of exactly one core
cycle, which no port can produce. None of them is a test gap, so no
bench was added. Mutant 23 is the one that *Mutant 22 and the proof time limit* calls 22, and 1, 20,
94 and 108 are the survivors that *CI on the mutant score, and checks through detailed routing* read
as masked or unreachable.

.. list-table::
   :header-rows: 1
   :widths: 8 16 30 10 14 22

   * - Mutant
     - File:line
     - Change
     - Configuration
     - Cause
     - Evidence
   * - 1 (all)
     - rtl/resample_ctrl.sv:49
     - lane 2: ``wrap_odd`` loads ``next_odd`` at the lane clear instead of zero
     - installed and ECO
     - equivalent
     - proofs A and B, random comparison
   * - 20 (all)
     - rtl/carrier_lane.sv:53
     - lane 2: the lane gate opens on ``lane_en | !lane_en_delayed``, so it shuts at the clearing edge
       and opens at every edge while the lane is off
     - installed and ECO
     - equivalent at the ports, a one-edge disable shows it
     - bridge argument, forced one-edge disables, ``make check-gating``
   * - 23 (all)
     - rtl/farrow_interp.sv:266
     - lane 1: ``mu_negative[0]`` holds at the lane clear
     - installed and ECO
     - equivalent
     - check D with the argument below, random comparison
   * - 94 (control)
     - rtl/nco.sv:44
     - lane 2: ``angle[11]`` holds at the lane clear
     - installed and ECO
     - equivalent
     - proof C, random comparison
   * - 108 (control)
     - rtl/nco.sv:44
     - lane 1: ``angle[15]`` holds at the lane clear
     - installed and ECO
     - equivalent
     - proof C, random comparison

In the netlist that sign-off mutates, the clear of an array is a write port of its own ahead of the load
port, one port for each entry. Mutant 94 takes the enable off the clear port of ``angle[11]``. In 23 and
108 the clear port's enable becomes ``lane_en``, and the load port, which comes later, wins whenever
``lane_en`` is high. In all three the entry simply holds at the clearing edge.

Stale values behind the lane clear (1, 23, 94, 108)
---------------------------------------------------

Each of these leaves one register of a lane uncleared at the edge that clears the lane, while every
other lane register is zeroed. Three of them hold, and ``wrap_odd`` takes its neighbour's old value. The lane gate then shuts until the next enable, and the first enabled
edge reloads the register from a cleared neighbour, so the stale value lives until that edge and meets
a cleared qualifier on the way.

- ``wrap_odd`` (1) enters ``odd_delay`` beside ``wrap`` = 0, and the pair stays side by side down to
  ``filt_start`` and ``filt_odd``. ``rrc_filter`` reads ``odd`` only with ``start`` high (lines 66,
  87, 101 and 114).
- ``mu_negative[0]`` (23) meets ``mu_one[0]`` = ``mu_two[0]`` = 0 and ``w2`` = 0, all cleared at the
  same edge. With no one or two select, each Booth row is a minus zero whose data bits no longer
  depend on ``w3``, and the first Horner step gives ``b`` = 0 for every one of the 256 sign patterns
  (check D). At that first enabled edge ``mu_negative[0]`` reloads, and ``first_sum`` and ``first_carry`` are
  replaced one edge later, so nothing stale is left after two enabled edges.
- ``angle[11]`` and ``angle[15]`` (94, 108) move down to the port-1 address while ``live`` is still low,
  so ``read_req`` is low whenever a stale address arrives. The macro takes the address only with its
  chip select active, and the forwarding flag that the wrapper compares against it is used only under
  ``read1``, which is registered from the request at the same edge. The stale quadrant meets
  ``live_word`` = 0, which zeroes ``cos`` and ``sin``.

A core reset clears the lane the same way, since ``lane_en`` resets low and ``lane_en_delayed`` high.
The mutated register then keeps its power-up value, which is one of the values that the proofs reach.

The lane gate one edge late (20)
--------------------------------

With the mutant, lane 2's gate is shut at the edge that should clear the lane, and open at every later
edge while the lane stays off, each of which clears it. A lane that is off for two edges or more is
therefore cleared before it comes back. Only a disable of exactly one edge shows, because the lane
then resumes from its old state.

``lane_en`` changes only on a CTRL write. Its ``acc_valid`` pulse comes from the core state machine of
``apb_bridge``, which raises it in ``CORE_IDLE`` and can come back to ``CORE_IDLE`` at the next edge
at the earliest, so two CTRL writes land two edges apart or more. A core reset clears ``lane_en`` and
``acc_valid`` together, so the first write after it lands at the second edge, after the mutant's late
clear. While the lane is off, ``sym_ready``, ``underrun`` and the combiner's sum are masked by
``lane_en``. No port sees 20, but its extra gate edges are a power fault, and the gate edge check
counts them.

Proofs
------

Each proof compares the RTL module with a scratch copy that carries the mutation, side by side on
shared free inputs, from all registers at zero, which is the state of a lane after its clear. The clear
is a free input, so every enable sequence is covered, and an edge where the lane gate is shut changes
neither copy. Clock gates inside a module were read as their registers' load enables. Yosys read the
sources and ABC proved them, with pdr through SBY or with signal correspondence. Proofs A to C were
also run without their qualifier and failed, so the two copies do differ inside.

.. list-table::
   :header-rows: 1
   :widths: 8 22 34 18 18

   * - Proof
     - Modules
     - Property
     - Result
     - Without the qualifier
   * - A (1)
     - ``resample_ctrl``
     - ``sym_req``, ``filt_start``, ``farrow_shift`` and ``farrow_mu`` equal, ``filt_odd`` equal while
       ``filt_start`` is high
     - proved, 0.8 s
     - fails at step 6
   * - B (1)
     - ``rrc_filter`` twice, the second copy's ``odd`` free while ``start`` is low
     - ``y_i`` and ``y_q`` equal
     - proved, no register of the 2,162 left unpaired, under 2 s
     - not equivalent, frame 7
   * - C (94, 108)
     - ``nco``, cut at the port-1 pins of its ``sram_256x32``, read data free and shared
     - ``cos``, ``sin`` and the read request equal, the port-1 address equal while the request is high
     - proved, 1.5 s and 1.9 s
     - fails at step 19
   * - D (23)
     - ``booth_rows`` and ``carry_save_tree`` as in the first Horner step, one and two selects zero,
       ``w2`` zero
     - ``b`` = 0 for all 256 sign patterns, with ``w3`` zero and three random words each
     - 1,024 of 1,024, no carry bit below bit 5 set
     -

Random comparison
-----------------

The unmutated RTL and the run's mutated netlist also ran side by side in Verilator on the same random
traffic, with every port compared at each core edge. The traffic loads random steps, phases, frequency
words, coefficients and table entries, sends symbols and error records, writes CTRL with random lane
masks at gaps down to zero core cycles, reads status, counters and tables, and resets the core now and
then, in test mode too with pulses shorter than a core period. A second set forced one lane's
``lane_en`` low for exactly one edge in both copies at random times.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 12 20

   * - Traffic
     - Runs
     - Core edges
     - CTRL writes or forced disables
     - Core resets
     - Cycles that differ
   * - APB only, no mutant, and each of 1, 20, 23, 94, 108
     - 24 each
     - 4,545,858
     - 33,694 writes
     - 963
     - 0 for each
   * - forced one-edge disables, no mutant, and each of 1, 23, 94, 108
     - 12 each
     - 2,305,489
     - 2,351 disables
     -
     - 0 for each
   * - forced one-edge disables, mutant 20
     - 12
     - 2,305,489
     - 2,351 disables
     -
     - some in 12 of 12 runs, first at lane 2's ``sym_ready``

The same comparison caught mutants 8, 102 and 110 of the draw, which the bench catches too.

The gate edge check sees mutant 20. With the change made in ``carrier_lane`` (all three lanes share
the line), ``make check-gating`` on the workload and reenable runs gave::

   GATE FAIL g_lane[2].u_lane.u_clock_gate (lane): 8698 edges, expected 2648, slack 6, 0.9999 per core cycle
   gating: 124 gates in the design, 124 rows, 124 checked, 36 failed, 0 unlisted, 0 rows not found
   check-gating: FAIL

and on the RTL of d60955a the same runs gave 0 failed and PASS. That check runs in CI beside
sign-off, but sign-off's mutant check does not run it, because its bind reaches inside the design.

Result
------

All five survivors are equivalent at the ports, so no bench can catch them, and the locked bench, the
last-lane bench and the sign-off configuration stay as they are. The score margin that *Mutant 22 and
the proof time limit* asks for cannot come from these five. Mutants 94 and 108 change only an SRAM
address pin while the port is idle and a forwarding flag that no output reads, which is the kind that
sign-off sets aside by its own rule when its analysis finishes.

Not checked
-----------

- A proof of 23 on the whole interpolator. pdr on the full miter was still at frame 5 after 16
  minutes, and induction with helper properties on the first Horner step had not returned after 30
  minutes, so 23 rests on check D and the register reading above.
- The bridge argument for 20 is a reading of ``apb_bridge`` and ``csr_block``, not a proof at the top.
- The random comparison keeps ``scan_en`` low. Raising it in mid-traffic makes a lane capture the
  macro's unknown read data, which differs between the two copies even with no mutant on. Proofs A to
  C leave ``scan_en`` free.
- The proof copies, miters and the comparison bench stayed in the build folder.
- Everything here is on the RTL of d60955a. Moving the lanes' group gates onto the free clock with the
  lane enable ANDed in will redraw some of these mutants, and a change like 20 on the lane gate's
  enable would then reach the group gates too.
- No ``signoff run`` was made, because nothing that it reads changed.
