# Clock trees of bureya_dpd, then timing repair at both corners

source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_routing_layers -signal met1-met4 -clock met3-met4

set report $::env(RESULTS_DIR)/4_cts.rpt
file delete $report
estimate_parasitics -placement
report_corner_timing $report "placed, ideal clocks"

# conb_1 and and2_0 have npc at their edges and break npc.2 beside some cells and beside decap, so
# every legalization keeps a site free on both sides of them.
set npc_edge_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Clock cells
# Clock buffers alone gave a tree 0.7 ns slower than with the strong plain buffers and inverters beside
# them. The weaker drives are left out too: with them the routed tree read 0.38 to 0.41 ns of skew,
# against 0.29 ns without, because its long branches around the macros came out slower than estimated.
set clock_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}
foreach size {12 16} {
  lappend clock_cells sky130_fd_sc_hd__buf_$size sky130_fd_sc_hd__inv_$size
}
set_placement_padding -masters $npc_edge_cells -left 1 -right 1

# clk_core trunk, H-tree, taps and gate clones
source [file join [file dirname [info script]] clock_tree.tcl]
write_db $::env(RESULTS_DIR)/4_clock_tree.odb

# Trees of clk_apb and clk_err
# The tree builder works only on clk_apb, clk_err and their gates' nets; clk_core's local trees are
# built with its tree. Its cluster size and diameter keep a leaf buffer's clock pins under the 150 ps
# slew at tt with room at ss.
set local_roots {clk_apb clk_err}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] \
      && ![string match clk_core_* [[[$inst findITerm CLK] getNet] getName]]} {
    lappend local_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
clock_tree_synthesis -clk_nets $local_roots -buf_list $clock_cells -max_skew 0.15 -apply_ndr half \
  -sink_clustering_size 24 -sink_clustering_max_diameter 80 -max_sink_slew 0.15
report_cts -out_file $::env(RESULTS_DIR)/4_cts_tree.rpt

# Gates and free heads moved to deeper levels at their taps
source [file join [file dirname [info script]] clock_trim.tcl]
append_report $report "\n== clock trim of clk_core at ss, placement estimate\n[join $trim_log \n]"

# A clock of a few registers can be left without a tree. Its port then gets one buffer.
foreach clock {clk_apb clk_err} {
  set net [$block findNet $clock]
  set loads [llength [$net getITerms]]
  if {$loads > 1} {
    insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -buffer_name ${clock}_root -net_name ${clock}_root
  }
}

# Port budgets count from the mean clock arrival at the registers, so the constraints are read again.
# scan_en's delays are set with -add_delay, which would keep those from before the tree beside the
# new ones, and the old minimum, a whole tree earlier, would then pad scan_en for hold.
foreach clock {clk_core clk_apb clk_err} {
  unset_input_delay -clock $clock [get_ports scan_en]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $report
report_macro_clocks $report
report_corner_timing $report "clock trees built"

# Setup at the slow corner, then hold at the fast corner
source [file join [file dirname [info script]] dont_use.tcl]
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.15

# Legal placement of the cells that repair added or resized
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

estimate_parasitics -placement
report_clock_trees $report
report_corner_timing $report "clock trees and repair, wires estimated from the placement"
report_worst_paths $report 20
