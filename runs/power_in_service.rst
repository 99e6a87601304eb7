Power in service
================

Sign-off takes the block's power from the locked workload run on the final netlist, over all of its
106,936.725 ns. All three lanes run together for only 2,647 of its 11,765 core cycles. Before that
the bench sets up the case with 270 APB writes while every lane is off, and after it the block is
reset and runs the three latency cases on one lane each. The sign-off figure therefore understates
the block's power with every carrier on air. The plan for release 1.3 (*Bureya-DPD architecture*,
section *Release 1.3: clock power on the designed tree*) asks for sign-off's power check over the
workload's window in which every lane runs, recorded beside the sign-off figure on both kits. Its
targets stay on the sign-off figure.

Two configurations run that check. Each includes its sign-off configuration whole, so the locked
limits, the common settings, the layout files and the extraction rules are the same, and adds only
the window as ``power.from_ns`` and ``power.to_ns``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Includes
     - Layout
   * - ``signoff/bureya_dpd_service.toml``
     - ``signoff/bureya_dpd.toml``
     - routed layout, installed kit
   * - ``signoff/bureya_dpd_eco_service.toml``
     - ``signoff/bureya_dpd_eco.toml``
     - ECO layout, kit update's extraction

They are not part of CI or of ``make signoff``. Only the power group is run, and it exports the
layout, extracts it at tt and repeats the activity simulation on its own:

.. code-block:: sh

   signoff run signoff/bureya_dpd_service.toml --only power --out build/signoff/service_installed
   signoff run signoff/bureya_dpd_eco_service.toml --only power --out build/signoff/service_eco

Each run took about 8.5 minutes with ``-j 3`` and peaked at 1.6 GB. Both configurations pass
``signoff validate`` and the lock check, since the locked limits come in through the sign-off
configuration.

The window
----------

The window is counted in the time of the workload run, which starts at 0 ns in sign-off's activity
simulation as in the bench. This build has three lanes, so every lane runs while ``lane_en`` reads
``111``. The bench is locked and prints no figure for that, so the bounds are written into the
configurations as times.

``make gating-window`` finds the window (runs/, *Clock tree 1.3: clock power*, section *Gate edge
rates and the window*). Its watcher samples ``lane_en`` at each falling edge of ``clk_core`` and
counts a core edge when every lane was enabled before it, since a gate latch takes its enable in the
low phase ahead of the edge. We checked it
with a separate watcher on ``lane_en`` in an RTL run of the same bench (seed 1, period 9.0909 ns):
``lane_en`` turns to ``111`` at the rising edge of 55,078.265 ns and back to ``000`` at the one of
79,139.495 ns. Its messages and its 11,765 core cycles agree to the picosecond with sign-off's
netlist run of release 1.2 (for example ``t=73276.455 ns: case workload: 2000 output cycles
compared``), so the two runs share one time base.

.. list-table::
   :header-rows: 1

   * - Bounds
     - From (ns)
     - To (ns)
     - Core cycles
   * - rising edges where ``lane_en`` changes
     - 55,078.265
     - 79,139.495
     - 2,647
   * - falling edges half a period later (used)
     - 55,082.810
     - 79,144.040
     - 2,647

Both windows hold the same 2,647 rising edges and every register change in them. Sign-off counts a
change strictly after ``from_ns`` and up to ``to_ns``, so the bounds on falling edges count each
clock pulse whole. The rising-edge bounds count the fall of the pulse before the window in place of
the fall of the last pulse in it, so the gated clocks lose one fall. On the 1.2 layout (installed
kit) the two gave 233.65 and 233.66 mW. We use the falling-edge bounds, which are also those of the
gating report, so that the edge rates and the power describe the same cycles.

Release 1.2
-----------

Release 1.2 (e9f18f0) was cloned into a folder of its own, with the two configurations copied in
and ``build`` linked to the release build, whose ``6_final.def`` has the same checksum as in the
release run. Both runs ended with the power check passing (every pin annotated, 313,603 installed
and 313,803 after the ECO, and each clock at its signed-off period). Figures are in mW, and energy
in nJ:

.. list-table::
   :header-rows: 1

   * - Layout, kit
     - Span (sign-off run)
     - Total
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Internal
     - Switching
     - Leakage
     - Energy
   * - 1.2, installed
     - whole workload (``rec_installed``)
     - 118.45
     - 26.51
     - 14.21
     - 12.10
     - 65.63
     - 54.37
     - 21.99
     - 0.092
     - 12,667
   * - 1.2, installed
     - every lane running (``service_installed``)
     - 233.66
     - 56.15
     - 51.19
     - 49.05
     - 77.27
     - 121.83
     - 69.74
     - 0.092
     - 5,622
   * - 1.2, kit update
     - whole workload (``rec_eco``)
     - 119.50
     - 27.02
     - 14.34
     - 12.51
     - 65.63
     - 54.41
     - 23.00
     - 0.092
     - 12,779
   * - 1.2, kit update
     - every lane running (``service_eco``)
     - 236.94
     - 57.26
     - 51.74
     - 50.68
     - 77.27
     - 121.99
     - 72.86
     - 0.092
     - 5,701

The sign-off runs are those of the release record (runs/, *Release 1.2*), and the window runs lie
beside them under the release build's ``signoff`` folder. Pad power is zero in all four. The SRAM
column holds the 6.0 mW that the limits add to each of the seven macros, 42 mW in every row, which
the internal, switching and leakage columns leave out.

With every lane running the block takes 233.7 mW on the installed kit, about twice the sign-off
figure. The window holds 44% of the workload's energy in 22.5% of its time, and the rest of the
workload averages 85 mW. The clock network takes 56.2 mW against 26.5, because the lane gates then
pass every edge where they pass a quarter of them over the workload. Registers and logic grow three
to four times, since most of them sit in the lanes. The SRAMs add 11.6 mW of Liberty power from the
lanes' reads. The kit update adds 3.3 mW in the window (1.1 mW of it in the clock network), against
1.1 mW over the whole workload.

Release 1.3
-----------

Release 1.3 was measured the same way on its release clone beside the project folder (commit
846ac4c, build of the release run), with ``--only power`` and folders of their own beside the
release run's. Both window runs passed the power check.

.. list-table::
   :header-rows: 1

   * - Layout, kit
     - Span (sign-off run)
     - Total
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Internal
     - Switching
     - Leakage
     - Energy
   * - 1.3, installed
     - whole workload (release run)
     - 106.66
     - 14.82
     - 14.12
     - 12.10
     - 65.63
     - 47.37
     - 17.20
     - 0.092
     - 11,406
   * - 1.3, installed
     - every lane running (``service_installed``)
     - 209.63
     - 32.49
     - 50.85
     - 49.02
     - 77.27
     - 109.60
     - 57.95
     - 0.092
     - 5,044
   * - 1.3, kit update
     - whole workload (release run)
     - 107.58
     - 15.21
     - 14.25
     - 12.49
     - 65.63
     - 47.41
     - 18.08
     - 0.092
     - 11,505
   * - 1.3, kit update
     - every lane running (``service_eco``)
     - 212.69
     - 33.41
     - 51.39
     - 50.63
     - 77.27
     - 109.75
     - 60.86
     - 0.092
     - 5,118

With every lane running, 1.3 takes 24.0 mW less than 1.2 on the installed kit (209.6 against
233.7 mW) and 24.3 mW less after the ECO, and the clock network 23.7 mW less (32.5 against
56.2 mW). Over the whole workload the clock network saves 11.7 mW. The saving in service is about
twice that: while the lanes run, the lane gates pass every edge, and 1.2's local trees behind
them, built for 78 ps with five buffers for every 26 registers, cost far more than 1.3's roots and
leaves.

Not checked
-----------

- IR drop was not run over the window. At 1.2's sign-off power it is 0.28%, so twice the current
  stays far inside the 3% limit, but no run shows it.
- Activity comes from a simulation without cell delays, so glitch power is left out, and the SRAM
  power is Liberty's plus the fixed 6.0 mW a macro, as in sign-off.
