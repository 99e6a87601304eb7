Clock tree 1.3: clock power
===========================

Release 1.3 keeps the clk_core tree of release 1.2 (trunk, H-tree, taps, one gate level, gate copies
on their originals' enables) and takes the power out of the parts that do not need it. The 1.2
release layout (e9f18f0) draws 26.5 mW of clock network power at the workload against 16.2 mW in
1.1, and the aim for 1.3 is at most 15.7 mW on the installed kit and 16.1 mW with the kit update.

Estimate
--------

We wrote this estimate before the tree changed. ``scripts/clock_power_estimate.py`` reads the 1.2
release layout and both kits' sign-off power runs of it (per-instance internal, switching and
leakage power, and the activity it was computed with) and prices the planned tree from them:

- Every cell size keeps the internal energy a toggle and the leakage that sign-off read for it in
  1.2. Switching power is the net's capacitance at 1.80 V and its toggle rate.
- Leaf and root wire costs 0.148 fF an um of spanning tree on the installed kit and 0.164 fF with
  the update, fitted over 1.2's leaf nets. A tap level's net costs 9.4 fF (9.8 fF) a load beside
  the gate clock pins.
- An sdlclkp_4 costs 3.13 uW with its clock running plus 25.6 fJ a GCLK toggle, fitted over 1.2's
  325 gates on clk_core, plus the switching of its own net.
- Each gate's edge rate comes from ``make gating-window`` (below). The pass mark is on the whole
  workload, as sign-off reads it.
- The trunk, H-tree and branches (41 cells) and the clk_apb and clk_err trees stay as built in 1.2.

The parts come from 1.2's placed sinks. A sink's region is that of its 1.2 gate copy in the clone
list, or of its free head. The sinks of one original gate in one region are split as the layout's
sink split does, at 400 um and 400 sinks, which gives 250 gate parts of 113 originals and 24 free
parts over 12,901 sinks. Leaves take at most 32 sinks within 120 um, as a clkbuf_8, or a clkbuf_16
where a clkbuf_8 would pass 115 ps at tt, and a cluster that even a clkbuf_16 cannot drive at 115 ps
is halved. A part whose clkbuf_16 root would pass 115 ps into its leaves is halved too, so the
installed kit ends with 319 gate parts and 30 free heads (330 and 32 with the update). Each tap
gets one clkbuf_16 level for every 24 heads. Forty clkbuf_8 trims behind gates are priced at the
median gate rate.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, installed
     - Installed (mW)
     - Cells, update
     - Update (mW)
     - 1.2 installed (mW)
   * - trunk, H-tree and branches
     - 41
     - 2.20
     - 41
     - 2.30
     - 2.20
   * - tap levels (clkbuf_16)
     - 22
     - 2.13
     - 23
     - 2.26
     - 2.68 (78)
   * - balance pads on the free clock
     - 0
     - 0
     - 0
     - 0
     - 6.03 (491)
   * - gates (sdlclkp_4)
     - 319
     - 2.99
     - 330
     - 3.31
     - 1.55 (325)
   * - free heads (clkbuf_16)
     - 30
     - 1.17
     - 32
     - 1.29
     - 1.18 (30)
   * - trims behind gates (clkbuf_8)
     - 40
     - 0.02
     - 40
     - 0.02
     -
   * - local roots (clkbuf_16)
     - 349
     - 2.23
     - 362
     - 2.37
     - 4.72 (721 roots and inner levels)
   * - leaf buffers (clkbuf_8 and clkbuf_16)
     - 946
     - 5.21
     - 980
     - 5.41
     - 7.16 (1,635)
   * - leaf balance buffers
     - 0
     - 0
     - 0
     - 0
     - 0.46 (144)
   * - clk_apb, clk_err and other clock cells
     -
     - 0.53
     -
     - 0.54
     - 0.53
   * - total
     -
     - 16.48
     -
     - 17.49
     - 26.51

Balance cells by where they stand: none on the free clock beyond the tap levels, 40 trims on gated
nets, none at the leaves. The leaves are 655 clkbuf_8 and 325 clkbuf_16, at 24 to 115 ps (mean
81 ps) at tt on the installed extraction.

The plan misses the pass mark by 0.8 mW installed and 1.4 mW with the update. The miss lies in the
gates and their nets (3.0 mW against 1.55 mW in 1.2). The placement rule by edge rate puts the
three lane gates' 124 parts (installed) beside their roots, because each passes 1.00 edges a cycle while every
lane runs, and their reach of up to 850 um from the tap then switches every cycle, where at the tap
it would switch a quarter of the workload. With every gate at its tap the estimate gives 15.26 mW
installed and 16.07 mW with the update, and nothing changes while every lane runs (33.0 mW in both
placements), so the rule gains nothing in service and costs 1.2 mW on the sign-off figure. The
update then passes by 0.03 mW only.

We propose two changes to the plan before the layout:

- Every gate stands at its tap, the lane gates too.
- The local root is sized for the 150 ps clock-pin limit into its leaves, not for 115 ps. The
  leaves keep the 115 ps aim. That holds the parts near the 400 um and 400 sink rule (284 gates
  instead of 319) and gives 14.47 mW installed and 15.21 mW with the update, with the same
  insertion below.

Gate edge rates and the window
------------------------------

``make gating-window`` runs the locked workload with a second edge counter in every sdlclkp_4
and a watcher on ``lane_en`` in the top, and ``scripts/gating_report.py --bench-log`` turns its
log into each gate's edges a core cycle. The window in which every lane runs starts at the first
core edge with every lane enabled and ends at the last. The sign-off power run over that window
must use the same bounds:

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Core cycles
   * - every lane enabled
     - 55,082.810
     - 79,144.040
     - 2,647 of 11,765

Both bounds fall between core edges, and every lane stays enabled for all 2,647 cycles.

.. list-table::
   :header-rows: 1

   * - Gate (RTL)
     - Workload
     - Every lane running
   * - lane gates (3)
     - 0.250
     - 1.000
   * - LMS read data
     - 0.089
     - 0.395
   * - filter outputs (3)
     - 0.062 to 0.064
     - 0.249
   * - Farrow window, weights and delays (21)
     - 0.062 to 0.064
     - 0.248 to 0.249
   * - port-0 requests and other per-symbol gates
     - 0.009 to 0.125
     - up to 0.25
   * - gates that pass no edge in the window
     - 0 to 0.003
     - 0 (39 gates)

No gate but the lane gates is near one edge a cycle while every lane runs, so the rule of P3 leaves
every group gate at its tap. The power run over the window on the 1.2 layout was not yet available,
so the in-service figures use these bench rates.

Insertion and skew
------------------

Each planned head is timed behind its tap level from the kit's Liberty tables at ss
(ss_100C_1v60) and ff (ff_n40C_1v95), at its own loads with the wire capacitance scaled from tt
by sign-off's ratio for the kit, and without the wire's own RC. The tap level's output slew is
taken as 0.15 ns at ss and 0.07 ns at ff. The taps arrive at 2.12 to 2.22 ns at ss and a tap level
takes 0.21 to 0.33 ns (1.2), and at ff we scaled both by 1.2's ff-to-ss ratio of the upper tree
(0.84 to 0.88 ns and 0.09 to 0.15 ns).

.. list-table::
   :header-rows: 1

   * - Stage (installed kit)
     - ss (ns)
     - ff (ns)
   * - sdlclkp_4 into its root's net
     - 0.34 to 0.79 (mean 0.48)
     - 0.10 to 0.27
   * - clkbuf_16 free head into its root's net
     - 0.26 to 0.45
     - 0.09 to 0.17
   * - clkbuf_16 root into its leaves
     - 0.20 to 0.44 (slew up to 0.19)
     - 0.07 to 0.14
   * - leaf into up to 32 clock pins
     - 0.18 to 0.38 (slew up to 0.20)
     - 0.06 to 0.14
   * - behind the tap level
     - 0.64 to 1.44
     - 0.23 to 0.45
   * - insertion
     - 2.97 to 3.98
     - 1.16 to 1.48

With the update's extraction the deepest head reads 4.05 ns at ss and 1.50 ns at ff. The deepest
head is a gate whose root stands far from its tap, and the spread behind the levels (0.8 ns at ss)
is what the tap levels and trims must balance, so the skew rests on the balance, as in 1.2. The
estimate stays inside 1.2's 4.13 ns ceiling but not inside the 3.8 ns aim.

What this leaves open: the estimate has not been set against a built 1.3 tree, the internal energy
of each size is 1.2's mean at 1.2's loads and slews, and the gate's reach and the leaf nets are
spanning trees, not routes.
