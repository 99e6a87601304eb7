# Mux-D scan flops in place of every flop, before placement

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

read_db $::env(RESULTS_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "the netlist has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Macros, clock gates and synchronizer first stages keep their roles.
set macros {}
set clock_gates {}
set first_stages {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  } elseif {[regexp {^sky130_fd_sc_hd__s?dlclkp_} $master]} {
    lappend clock_gates $inst
  } elseif {[scan_twin $master] ne ""} {
    lappend flops $inst
    if {[string match *sync_stage0* [$inst getName]]} {
      lappend first_stages [$inst getName]
    }
  }
}

# Inferred clock gates
# Synthesis ties the scan enable of the gates that it infers low. In shift they must pass the clock.
foreach gate $clock_gates {
  set enable [$gate findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getMaster] eq [$db findMaster sky130_fd_sc_hd__conb_1]
      && [$driver getMTerm] eq [[$db findMaster sky130_fd_sc_hd__conb_1] findMTerm LO]} {
    $enable disconnect
    $enable connect $scan_en
  }
}

foreach gate $clock_gates {
  set enable [$gate findITerm SCE]
  lassign [source_port $enable] port inversions
  if {$port ne "scan_en" || $inversions % 2 != 0} {
    error "clock gate [$gate getName] ([[$gate getMaster] getName]) has no scan enable on scan_en"
  }
}

# The new flop takes the old one's place and name; its scan data loops back from its own
# output until the chains are stitched after global placement.
set swapped [dict create]
foreach flop $flops {
  set name [$flop getName]
  set twin_name [scan_twin [[$flop getMaster] getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$name has no scan twin $twin_name"
  }
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  $scan_flop setOrient [$flop getOrient]
  $scan_flop setLocation {*}[$flop getLocation]
  $scan_flop setPlacementStatus [$flop getPlacementStatus]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$scan_flop findITerm $pin]
    if {$target eq "NULL"} {
      error "$twin_name has no pin $pin of $name"
    }
    $iterm disconnect
    $target connect $net
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name

  [$scan_flop findITerm SCE] connect $scan_en
  set q [$scan_flop findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}__q"]
    $q connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  dict incr swapped $twin_name
}
global_connect

set report [open $::env(RESULTS_DIR)/2_scan_swap.rpt w]
puts $report "scan flops by master"
foreach twin_name [lsort [dict keys $swapped]] {
  puts $report [format "  %-32s %6d" $twin_name [dict get $swapped $twin_name]]
}
puts $report "macros left as they are: [llength $macros]"
puts $report "clock gates with scan enable on scan_en: [llength $clock_gates]"
puts $report "synchronizer first stages, never last in a chain: [llength $first_stages]"
foreach name [lsort $first_stages] {
  puts $report "  $name"
}
close $report

write_db $::env(RESULTS_DIR)/2_scan_swap.odb
write_def $::env(RESULTS_DIR)/2_scan_swap.def
