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
