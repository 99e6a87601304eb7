Fourth full sign-off
====================

Commit c93e8a2 was built in the project folder (``make synth layout cts route finish gds``, every
stage from the committed files) and signed off with ``signoff run signoff/bureya_dpd.toml -j 8
--record``. The run took 64 minutes and ended **SIGNOFF PASS**: 29 checks pass, and frozen, rebuilt,
levels, faults and record are not applicable. The lock check ran in the project folder and passed.

What changed since the third sign-off: register ranges from 0 in the RTL (runs/, *Register ranges
from 0 and the RTL comparison*), inferred clock gates, the clock tree from strong cells with a clock
balance on the extracted routes (runs/, *Clock gating, the clk_core tree and the clock balance*), the
address chain's buf_16 and the record queue's position, the SRAMs scaled by the kit's corner ratios in
the sign-off constraints, and the kit update's banned cells kept out of every repair step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third (13ae0a2)
     - Fourth (c93e8a2)
   * - verdict
     - SIGNOFF OPEN (RTL comparison, tool row)
     - SIGNOFF PASS
   * - RTL comparison
     - fail, 1,266 registers mispaired
     - 7 of 7, 127 of 40,082 points on 20,000 random cycles
   * - worst setup slack, every mode and corner
     - +0.624 ns
     - +0.648 ns (SRAMs scaled at ss, estimate)
   * - worst hold slack, every mode and corner
     - +0.114 ns
     - +0.092 ns
   * - worst SRAM address-pin slew at ss
     - 0.0394 ns
     - 0.0385 ns (``g_lane[2]`` NCO ``addr1[7]``, estimate)
   * - power at the workload, tt (estimate, SRAMs at 6 mW)
     - 125.3 mW
     - 129.3 mW (clock 22.8 mW)
   * - static IR drop (estimate)
     - 0.29% VDD, 0.28% VSS
     - 0.29% VDD, 0.28% VSS
   * - mutants
     - 26 of 30, 16 of 20
     - 27 of 30 (4 proved equivalent), 16 of 20
   * - synthesized cells / cell area
     - 76,928 / 924,652 um2
     - 76,936 / 939,609 um2
   * - wire length
     - 4.06 m
     - 4.11 m
   * - DRC, LVS, antennas, gatesim, coverage
     - clean, 24 of 24, 100%
     - clean, 24 of 24, 100%

Power rose by 4 mW although 303 more register bits stand behind a gate. The inferred gates keep the
enable multiplexers beside them, the clock tree is now built from 16-drive cells, and the clock
balance added 23 buffers. We did not split the 4 mW among these. Both power figures are estimates.

Lines from the run::

  PASS  slack        42 of 42 items passed, 659 s
        note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
  PASS  rtl          7 of 7 items passed, 2021 s
        note: not a full proof: 127 of 40082 compare points rest on 20000 random cycles (g_lane[1].u_lane.u_mixer.mix_q[16], u_combiner_sum.part_i_high[10], u_combiner_sum.part_i_high[11] and 124 more)
  PASS  drc          3 of 3 items passed, 3848 s
  SIGNOFF PASS bureya_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors are 1, 4 and 20, each of which the ports cannot show (runs/, *CI on the mutant
score, and checks through detailed routing*).

The project's own checks on the same layout, from the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check, ss / ff
     - pass: clk_core skew 0.250 / 0.097 ns, SRAM clock pins -0.094 to +0.109 ns from their captures;
       divergent part 2.80 ns, pending
   * - SRAM timing at scaled corners (estimate)
     - pass: worst setup +1.879 ns at ss (lane 1 NCO ``dout1``), worst hold +0.092 ns at ff (queue ``din0``)
   * - kit update, met1 to met3 +12%, extracted
     - pass: setup +0.391 ns, hold +0.106 ns, address pin 0.0396 ns, ports positive, no banned cell
       added by the layout (19 from synthesis, counted)
   * - kit update, +12%, estimated on the global routes
     - one miss, pending: -0.236 ns on the lane 2 NCO read register into the LMS read mux
   * - routing gate, floorplan, scan flush of 8 chains, equivalence of the routed netlist
     - pass
