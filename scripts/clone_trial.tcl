# Trial input for the clone check while the layout writes no clones of its own

read_db $::env(TRIAL_FROM)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_gate {inst} {
  return [regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|clkinv|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Clock pins behind a net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm [expr {[regexp {inv_} [[$inst getMaster] getName]] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set lane_gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane\.u_clock_gate\.u_cell$} [$inst getName] -> lane]} {
    dict set lane_gates $lane $inst
  }
}
if {[dict size $lane_gates] < 3} {
  puts "clone-trial: [dict size $lane_gates] lane gates in $::env(TRIAL_FROM), 3 needed"
  exit 1
}

# Group gates onto the free clock, as in release 1.2
set moved 0
foreach lane [dict keys $lane_gates] {
  set gate [dict get $lane_gates $lane]
  set clock [[$gate findITerm CLK] getNet]
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    if {[is_gate [$sink getInst]]} {
      move_pin $sink $clock
      incr moved
    }
  }
}
puts "clone-trial: $moved group gates moved onto the free clock"

if {![info exists ::env(TRIAL_LIST)]} {
  write_db $::env(TRIAL_DB)
  exit 0
}

# Lane gate clones
# Lane 0 keeps its gate and gains one clone, lane 1 gains two, and lane 2's gate gives way to two
# clones. Clock pins are dealt out in turn, so every gate gets registers of the whole lane.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set plan {
  0 {{keep band_1} {clone band_2}}
  1 {{keep band_4} {clone band_3} {clone band_5}}
  2 {{clone band_7} {clone band_8}}
}
set lines {}
foreach {lane regions} $plan {
  set original [dict get $lane_gates $lane]
  set name [$original getName]
  lassign [$original getLocation] x y
  set gclk [[$original findITerm GCLK] getNet]
  set targets {}
  foreach entry $regions {
    lassign $entry action region
    if {$action eq "keep"} {
      lappend targets $gclk
      lappend lines "$name $name $region"
      continue
    }
    set clone [odb::dbInst_create $block $master ${name}_$region]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE VPWR VGND VPB VNB} {
      [$clone findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_${region}_gclk]
    [$clone findITerm GCLK] connect $net
    lappend targets $net
    lappend lines "${name}_$region $name $region"
  }
  set index 0
  foreach sink [clock_sinks $gclk] {
    move_pin $sink [lindex $targets [expr {$index % [llength $targets]}]]
    incr index
  }
  if {$gclk ni $targets} {
    odb::dbInst_destroy $original
  }
  puts "clone-trial: lane $lane, $index clock pins over [llength $targets] gates"
}

# Every other gate in place
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![string match *u_clock_gate.u_cell* [$inst getName]]} {
    lappend lines "[$inst getName] [$inst getName] band_0"
  }
}

set file [open $::env(TRIAL_LIST) w]
puts $file "# Trial clone list: instance, original, region"
puts $file [join $lines "\n"]
close $file
write_db $::env(TRIAL_DB)
