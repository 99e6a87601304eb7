# Placement of bureya_dpd

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/2_scan_swap.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_routing_layers -signal met1-met4 -clock met3-met4
source [file join [file dirname [info script]] dont_use.tcl]

# The floorplan set the address drivers beside their pins. Repair would put a chain of
# buffers between them and the macro, so their output nets are kept too.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
  }
}

# Start of placement: standard cells, taps and macros over the core
report_design_area

# Global placement, timed on the flow constraints
# Address registers and other cells tied to pins on both sides of a macro settle over it, and
# legalization then carries them 200 um or more. A lower overflow target leaves fewer there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY) -overflow 0.05 -random_seed 1

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and repair; scan_en and the resets get their buffer trees here
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design

# Group clock gates at their registers' centroid
# The placer pulls a gate toward its enable logic as much as toward its registers. The lane gates
# stay where the placer put them, near the root: each lane spans most of the die's width, and with
# the gate at the lane's centroid the tree behind it took 2.6 ns at ss and the clk_core skew grew to 0.39 ns.
set gate_report {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdlclkp_} [[$inst getMaster] getName]] || [string match *u_clock_gate* [$inst getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($sum_x / $sinks)}]
  set new_y [expr {round($sum_y / $sinks)}]
  $inst setLocation $new_x $new_y
  lappend gate_report [list [$inst getName] $sinks [expr {hypot($new_x - $old_x, $new_y - $old_y) / 1000.0}]]
}

# Legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Slack after the design repair
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/3_place.rpt
set file [open $report w]
puts $file "== group clock gates moved to their registers' centroid"
foreach gate [lsort -index 0 $gate_report] {
  puts $file [format "  %-48s %5d registers, moved %7.1f um" {*}$gate]
}
puts $file "\n== after design repair, wires estimated from the placement"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -format slack_only >> $report

# Setup repair at the slow corner. Global routes read 0.3 to 0.5 ns worse than the placement,
# so the repair aims that far past zero. Ends that cannot meet, such as port paths bounded by a
# share of another clock, would otherwise stop it short on all the others.
set_opt_config -close_reachable 1
repair_timing -setup -setup_margin 0.3

# Slew and load limits that the setup repair broke
repair_design

# Legal placement of the cells that repair added or resized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# Timing at the slow corner with the derates of the constraints
estimate_parasitics -placement
set file [open $report a]
puts $file "\n== placed, wires estimated from the placement"
close $file
report_design_area >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -format slack_only >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Slew at the macro address pins, whose limit is 0.04 ns in the macros' own 10-90% measure
set address_pins 0
set address_over 0
set address_worst 0.0
set address_worst_pin ""
foreach pin [get_pins *u_macro/addr*] {
  set slew [get_property $pin slew_max]
  incr address_pins
  if {$slew > 0.04} {
    incr address_over
  }
  if {$slew > $address_worst} {
    set address_worst $slew
    set address_worst_pin [get_full_name $pin]
  }
}
set file [open $report a]
puts $file [format "\naddress pins %d, %d over 0.04 ns, worst slew %.4f ns at %s\n" \
  $address_pins $address_over $address_worst $address_worst_pin]
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# Congestion estimate with the router's layer adjustments
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
set file [open $report a]
puts $file "\n== wires estimated from the global routes"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -format slack_only >> $report
