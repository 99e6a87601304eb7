Trial synthesis and the carrier count
=====================================

The first synthesis of the full RTL (commit 6e44afd and the block level of 24f30bb, the same RTL for
every row) was run once for each allowed carrier count, with the project's synthesis script at the
slow corner (ss, 1.60 V, 100 C) against 9.09 ns. Only ``NUM_CARRIERS`` changed between the runs.
Logic cells leave out buffers and ties, as the size check counts them.

.. list-table::
   :header-rows: 1

   * - C
     - Logic cells
     - All cells
     - Registers
     - Area, macros included (um2)
     - Estimated slack after layout (ns)
   * - 2
     - 55,728
     - 56,381
     - 8,368
     - 1,675,372
     - 0.179
   * - 3
     - 80,791
     - 81,940
     - 11,866
     - 2,385,094
     - 0.130
   * - 4
     - 108,540
     - 109,395
     - 15,364
     - 3,089,332
     - 0.225
   * - 5
     - 132,827
     - 133,995
     - 18,862
     - 3,815,519
     - -0.604

A lane costs about 25,000 cells against the plan's 20,000. Each lane has 16 pipelined multipliers,
and keeping every register for the RTL comparison adds about 5%. The shared logic is about 5,700
cells. The planned size is 88,000 cells, and C = 3 lands nearest to it (7,200 below, against 20,500
above for C = 4), so the design is built with ``NUM_CARRIERS = 3``. Both counts are well inside the
reach of sign-off on this machine (about 150,000 cells at 130 nm).

With three lanes the two-row floorplan of four lanes no longer fits, so the floorplan is redrawn for
C = 3 (see *Bureya-DPD floorplan and clocking*). The slack figures are synthesis estimates before
any layout and say only that no path is far out of reach.
