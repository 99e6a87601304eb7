# Global and detailed routing of bureya_dpd, with antenna repair

source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(RC_FILE)
read_routed_constraints $::env(SDC_FILE)

set report $::env(RESULTS_DIR)/5_route.rpt
file delete $report

# The kit's cell LEF gives the antenna diode a gate area as large as its diffusion, so each diode
# counted as 0.43 um2 of gate and hid most of its net's metal: 23 met4 side-area ratios that sign-off
# reads up to 13% over read a quarter of that here. Sign-off's cell views give the diode no gate area,
# and the diode's pin model is cleared to match.
set diode [[[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] findMTerm DIODE]
$diode createDefaultAntennaModel

# conb_1 and and2_0 have npc at their edges, so each legalization keeps a site free beside them
set npc_edge_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Signals on met1 to met4, clock trunks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Nets into the SRAM inputs stay below met4. Their pins lie on met4, where sign-off's antenna check
# counts the net's whole met4 against the pin's own 0.06 um2 of gate and credits no diode, so a write
# data net with 300 um of met4 read 20 times the limit.
set sram_nets {}
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
  if {![string match clk* [get_property $pin lib_pin_name]]} {
    lappend sram_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set_net_routing -layers met1-met3 [get_nets [lsort -unique $sram_nets]]

# Layer adjustments for a flat block with SRAMs. They stay out of the placement stage,
# where the placer would read them and inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# clk_core trunk, H-tree and branches, routed alone and fixed
source [file join [file dirname [info script]] clock_route.tcl]

# Global route
# Without -allow_congestion an overflow stops the stage here, before detailed routing.
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(RESULTS_DIR)/5_route_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing $report "global routes"

# Repair on the global routes, whose wires read about 0.6 ns worse on clk_core than the placement
# estimate. Hold keeps the margin of the clock tree stage. Slew and load keep 20% in hand, because
# the kit update's 12% more met1 to met3 capacitance took three long nets past the slew limit. The
# SRAM address pins' own 0.04 ns limit is left to the address chains.
source [file join [file dirname [info script]] dont_use.tcl]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -spare_tight_limits
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_route_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing $report "global routes after repair"

# Antenna repair on the global routes
# The SRAM views give every input pin a gate area, so nets into the macros are repaired too.
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement

# The antenna repair puts repeaters and load gates on long nets, whose drivers then broke the slew
# limit by up to 1.4 ns, so slew and load are repaired once more before the wires are drawn.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -spare_tight_limits
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_route_congestion.rpt
check_placement

# Detailed route
set drc_report $::env(RESULTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Antenna repair on the detailed routes, with the same margin, and the routes mended
# The router cures antennas only to the exact limit. Here diodes alone, since nothing repairs the
# slew of a repeater's net after this point.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
check_placement
detailed_route -output_drc $drc_report -verbose 1

# Slew and load once more on the global routes, which the kit update check reads. The routes redone
# after the last repair can run round congested areas: one clkbuf_1 net drawn in 191 um kept a 500 um
# global route and read 1.8 ns there. Only the cells that this repair adds or sizes are made legal.
set start_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -spare_tight_limits
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name] \
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set reroute [dict create]
set repaired 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}

# SRAM address and mask nets routed again, alone. Routed with the rest, the four drivers stacked at a
# pin cluster lose the straight tracks to the chain's other nets: up to 21.3 um of wire for 15.2 um
# to the pin, and 0.04006 ns at the pin with the kit update. Routed again they read 18.9 um at most.
set address_nets 0
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
  if {[regexp {^(addr|wmask)[0-9]} [get_property $pin lib_pin_name]]} {
    dict set reroute [get_full_name [get_nets -of_objects $pin]] 1
    incr address_nets
  }
}
foreach name [dict keys $reroute] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_route_congestion.rpt
detailed_route -output_drc $drc_report -verbose 1
set reroute_log [format "cells added or changed by the last repair %d, SRAM address and mask nets %d, nets routed again %d" \
  $repaired $address_nets [dict size $reroute]]

# Clock balance on the extracted routes
extract_corners $::env(RESULTS_DIR)/5_route
source [file join [file dirname [info script]] clock_balance.tcl]

# Setup repair with the balanced clocks, on the extracted routes. The balance moves each head's
# registers by up to a trim, and a data path between two heads of one tap read 0.205 ns of setup
# slack installed and -0.060 ns after the kit-update ECO without this repair. Every clock cell and
# net is kept from it and no register is resized, so the clocks stay as the last balance round
# measured them. Hold is repaired after it, since its resized cells took hold at ff from 0.093 to
# 0.022 ns, and slew and load with the 20% margin of the other repairs, for the update's 12% more
# capacitance. Only the cells that these repairs add or size are made legal and
# their nets routed again.
# Clock cells and nets, from every register and SRAM clock pin back to its port; a gate is followed
# through its clock input only
set clock_objects [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ clk*"]] {
  set iterm [sta::sta_to_db_pin $pin]
  while {[set net [$iterm getNet]] ne "NULL" && ![dict exists $clock_objects $net]} {
    dict set clock_objects $net [$net isDoNotTouch]
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    dict set clock_objects $driver [$driver isDoNotTouch]
    set iterm [$driver findITerm [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
}
foreach inst [get_cells [all_registers]] {
  set object [sta::sta_to_db_inst $inst]
  dict set clock_objects $object [$object isDoNotTouch]
}
dict for {object kept} $clock_objects {
  $object setDoNotTouch 1
}
set start_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 20 -cap_margin 20 -spare_tight_limits
dict for {object kept} $clock_objects {
  $object setDoNotTouch $kept
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name] \
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $npc_edge_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set setup_repaired 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    continue
  }
  incr setup_repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_route_congestion.rpt
detailed_route -output_drc $drc_report -verbose 1
lappend balance_log "setup repair after the balance: $setup_repaired cells added or changed"

# Router violations, antennas and nets left without wire
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/5_route_antenna.rpt]
check_wiring
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

report_tree_routes "after routing"
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

append_report $report [format "\n== detailed routes\nrouter violations %d\nantenna violations %d\nunrouted nets %d" \
  $violations $antennas $unrouted]
append_report $report "\n== last repair and address nets\n$reroute_log"
append_report $report "\n== clock balance of clk_core at ss\n[join $balance_log \n]"

# Timing on the extracted routes
extract_corners $::env(RESULTS_DIR)/5_route
report_corner_timing $report "detailed routes, extracted"
report_clock_trees $report
report_worst_paths $report 20
