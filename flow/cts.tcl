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

# Clock trees
# The skew limit keeps the tree builder from spending skew on timing. It also holds the SRAM clock
# pins, which are sinks like the registers, to the arrival at their capture registers.
# Clock buffers alone gave a tree 0.7 ns slower than with the strong plain buffers and inverters beside them.
set clock_cells {}
foreach size {4 8 16} {
  lappend clock_cells sky130_fd_sc_hd__clkbuf_$size sky130_fd_sc_hd__clkinv_$size
}
foreach size {8 12 16} {
  lappend clock_cells sky130_fd_sc_hd__buf_$size sky130_fd_sc_hd__inv_$size
}
# Trunk of clk_core
# An unbranched chain of clkbuf_16 carries the clock from the east-edge pin to the centroid of its
# sinks, where each lane gate counts for its registers. Everything below branches there, so every
# register shares the trunk, and the lane gates, placed at their own registers' centroid, start
# short local trees.
set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set sinks [$clock_net getITerms]
set weight_sum 0.0
set hub_x 0.0
set hub_y 0.0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set weight 1.0
  if {[regexp {^sky130_fd_sc_hd__s?dlclkp_} [[$inst getMaster] getName]]} {
    set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  }
  lassign [$inst getLocation] x y
  set hub_x [expr {$hub_x + $weight * $x}]
  set hub_y [expr {$hub_y + $weight * $y}]
  set weight_sum [expr {$weight_sum + $weight}]
}
set hub_x [expr {$hub_x / $weight_sum}]
set hub_y [expr {$hub_y / $weight_sum}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

# A clkbuf_16 every 300 um or less, the first 20 um inside the pin
set trunk_length [expr {hypot($hub_x - $pin_x, $hub_y - $pin_y)}]
set trunk_count [expr {max(2, int(ceil(($trunk_length - 20000.0) / 300000.0)) + 1)}]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set input_net $clock_net
for {set index 0} {$index < $trunk_count} {incr index} {
  set share [expr {(20000.0 + $index * ($trunk_length - 20000.0) / ($trunk_count - 1)) / $trunk_length}]
  set trunk [odb::dbInst_create $block $trunk_master clk_core_trunk_$index]
  $trunk setLocation [expr {round($pin_x + $share * ($hub_x - $pin_x))}] [expr {round($pin_y + $share * ($hub_y - $pin_y))}]
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block clk_core_trunk_$index]
  [$trunk findITerm X] connect $output_net
  set input_net $output_net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
global_connect
puts [format "clk_core trunk: %d clkbuf_16 over %.0f um to (%.0f, %.0f) um" \
  $trunk_count [expr {$trunk_length / 1000.0}] [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}]]
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
detailed_placement

set_placement_padding -masters $npc_edge_cells -left 1 -right 1
clock_tree_synthesis -buf_list $clock_cells -max_skew 0.15 -apply_ndr half
report_cts -out_file $::env(RESULTS_DIR)/4_cts_tree.rpt

# A clock of a few registers can be left without a tree. Its port then gets one buffer.
set block [ord::get_db_block]
foreach clock {clk_core clk_apb clk_err} {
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
