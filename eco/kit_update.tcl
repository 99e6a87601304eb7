# Kit-update ECO of the signed-off layout: banned cells replaced, timing repaired under the new capacitance

source [file join $::env(FLOW_DIR) read_corners.tcl]
source [file join $::env(FLOW_DIR) timing_report.tcl]

set_thread_count $::env(THREADS)
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set report $::env(RESULTS_DIR)/7_eco.rpt
file delete $report

# Layer RC for estimation, met1 to met3 capacitance scaled
source $::env(RC_FILE)
set file [open $::env(RC_FILE)]
set rc_text [read $file]
close $file
foreach layer {met1 met2 met3} {
  if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-capacitance\\s+(\\S+)\\s+-resistance\\s+(\\S+)\\s*$" \
      $rc_text -> capacitance resistance]} {
    error "no set_layer_rc line for $layer in $::env(RC_FILE)"
  }
  set_layer_rc -layer $layer -capacitance [expr {$capacitance * $::env(CAP_SCALE)}] -resistance $resistance
}
read_routed_constraints $::env(SDC_FILE)

# Banned cells
set banned {}
set file [open $::env(BANNED_LIST)]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend banned $line
  }
}
close $file
source [file join $::env(FLOW_DIR) dont_use.tcl]
set_dont_use $banned

proc is_banned {master} {
  foreach pattern $::banned {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Start state of every instance
set start [dict create]
# Fill is left out, since it is placed anew.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__fill_* $master]} {
    dict set start [$inst getName] [list $master {*}[$inst getOrigin] [$inst getOrient]]
  }
}

# Timing of the start on the scaled extraction
extract_corners $::env(RESULTS_DIR)/7_eco_start
report_corner_timing $report "start, extracted"
set npc_edge_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

remove_fillers
global_route -start_incremental

# Replacements, each a pair of allowed cells of the same function. Of the three inputs that enter the
# banned cell alike, the two with the most setup slack are merged in front, so the latest input still
# passes a single gate.
#   a2111oi: Y = !(A1 A2 + B1 + C1 + D1) = a211oi(A1, A2, third, or2(first, second))
#   o2111ai: Y = !((A1 + A2) B1 C1 D1) = o211ai(A1, A2, third, and2(first, second))
#   mux4:    two mux2 on S0 into a mux2 on S1
#   dlygate4sd1: the next delay gate up
set replacements {
  a2111oi {{or2_1 {A first B second X =mid}} {a211oi_1 {A1 A1 A2 A2 B1 third C1 =mid Y Y}}}
  o2111ai {{and2_1 {A first B second X =mid}} {o211ai_1 {A1 A1 A2 A2 B1 third C1 =mid Y Y}}}
  mux4    {{mux2_1 {A0 A0 A1 A1 S S0 X =low}} {mux2_1 {A0 A2 A1 A3 S S0 X =high}}
           {mux2_1 {A0 =low A1 =high S S1 X X}}}
  dlygate4sd1 {{dlygate4sd2_1 {A A X X}}}
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

set replaced [dict create]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_banned $master]} {
    continue
  }
  regexp {^sky130_fd_sc_hd__(.+)_[0-9]+$} $master -> kind
  if {![dict exists $replacements $kind]} {
    error "no replacement for $master ([$inst getName])"
  }
  set name [$inst getName]
  set origin [$inst getOrigin]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {$kind in {a2111oi o2111ai}} {
    set order [lsort -real -decreasing -index 1 [lmap pin {B1 C1 D1} {
      list $pin [setup_slack [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin"]]
    }]]
    foreach role {first second third} entry $order {
      dict set nets $role [dict get $nets [lindex $entry 0]]
    }
  }
  odb::dbInst_destroy $inst

  set part 0
  foreach cell [dict get $replacements $kind] {
    lassign $cell new_master pins
    set new [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$new_master] eco_kit_${count}_$part]
    $new setOrigin {*}$origin
    $new setPlacementStatus PLACED
    foreach {pin from} $pins {
      if {[string index $from 0] eq "="} {
        set net_name eco_kit_${count}_[string range $from 1 end]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      } elseif {[dict exists $nets $from]} {
        set net [dict get $nets $from]
      } else {
        error "$name has nothing on $from"
      }
      [$new findITerm $pin] connect $net
    }
    incr part
  }
  dict lappend replaced $master $name
  incr count
}
global_connect

set lines {}
dict for {master names} $replaced {
  lappend lines [format "%-32s %3d replaced" $master [llength $names]]
}
append_report $report "\n== banned cells\n[join $lines \n]"

# Only new and resized cells move while they are made legal
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start $name]} {
      continue
    }
    if {[lindex [dict get $::start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::npc_edge_cells -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# Repair on the scaled extraction, by sizing and buffering only
# The setup margin keeps the paths through the new pairs near the start's 0.39 ns at ss. Hold repair
# touches only ends that miss its margin, because the router would pad some 150 narrow scan-data ends
# that the start already holds by 0.1 ns at ff.
repair_design
repair_timing -setup -sequence size,buffer -skip_last_gasp -skip_placing_again -setup_margin 0.35
repair_timing -hold -hold_margin 0.05 -hold_missed_only -skip_last_gasp -skip_placing_again
legalize

# A start cell that grew and had to move for it goes back to its start size and place, so no cell
# of the signed-off placement moves; the new cells are then made legal around it
proc restore_moved {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} {
      continue
    }
    lassign [dict get $::start $name] master x y orient
    if {[list $x $y] eq [$inst getOrigin] && $orient eq [$inst getOrient]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [$::db findMaster $master]
    }
    $inst setOrient $orient
    $inst setOrigin $x $y
    incr restored
  }
  return $restored
}
set restored [restore_moved]
if {$restored > 0} {
  legalize
}
append_report $report "\n== start cells restored\ncells restored $restored"

# Nets on every new, resized or moved cell lose their wires and are routed again
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master x y
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      set changed 1
    }
    if {[list $x $y] ne [$inst getOrigin]} {
      incr moved
      set changed 1
    }
    if {!$changed} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(RESULTS_DIR)/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Antennas of the new wires
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
  legalize
  detailed_route -output_drc $drc_report -verbose 1
}

# Fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1}
check_placement
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Router violations, antennas and nets left without wire
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/7_eco_antenna.rpt]
check_wiring
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def

set banned_left 0
foreach inst [$block getInsts] {
  if {[is_banned [[$inst getMaster] getName]]} {
    incr banned_left
  }
}
append_report $report [format "\n== changes\ncells added %d\ncells removed %d\ncells resized %d\ncells moved %d\nnets rerouted %d\nbanned cells left %d" \
  $added $removed $resized $moved [dict size $touched] $banned_left]
append_report $report [format "\n== detailed routes\nrouter violations %d\nantenna violations %d\nunrouted nets %d" \
  $violations $antennas $unrouted]

# Timing on the scaled extraction, then on the installed kit's rules
extract_corners $::env(RESULTS_DIR)/7_eco
report_corner_timing $report "detailed routes, extracted"
report_clock_trees $report
report_macro_clocks $report
report_worst_paths $report 20

set ::env(RCX_MAX_RULES) $::env(INSTALLED_MAX_RULES)
set ::env(RCX_MIN_RULES) $::env(INSTALLED_MIN_RULES)
extract_corners $::env(RESULTS_DIR)/7_eco.installed
report_corner_timing $report "detailed routes, extracted with the installed kit's rules"
