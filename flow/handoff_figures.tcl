# Figures that the read-back compares, one "name value" line each

proc write_figures {path figures} {
  set file [open $path w]
  dict for {name value} $figures {
    puts $file [format "%s %s" $name [expr {[string is integer -strict $value] ? $value : [format %.4f $value]}]]
  }
  close $file
}

# Worst slack of every path group, setup and hold, read back from a scratch report
proc group_slacks {report} {
  set figures {}
  foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -format slack_only -digits 6 > $report
    set file [open $report]
    set text [read $file]
    close $file
    file delete $report
    foreach line [split $text "\n"] {
      if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
        dict set figures $check.[string map {" " _} $group] $slack
      }
    }
  }
  return $figures
}

# Worst setup and hold slack of the paths from inputs and of those to outputs, by clock
proc port_path_slacks {} {
  set figures {}
  foreach {side check} {max setup min hold} {
    foreach {way ports} [list in [all_inputs] out [all_outputs]] {
      set from_to [expr {$way eq "in" ? "-from" : "-to"}]
      foreach path [find_timing_paths $from_to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock in {"" NULL}} continue
        set name $check.$way.[get_name $clock]
        set slack [get_property $path slack]
        if {![dict exists $figures $name] || $slack < [dict get $figures $name]} {
          dict set figures $name $slack
        }
      }
    }
  }
  return $figures
}

# Worst setup and hold slack from the symbol inputs, latest and earliest clock to output at the DAC port
proc port_figures {} {
  set figures {}
  set inputs [get_ports {sym_valid* sym_data*}]
  set outputs [get_ports {dac_data* dac_valid}]
  foreach {side name} {max sym_setup_slack min sym_hold_slack} {
    set paths [find_timing_paths -from $inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      dict set figures $name [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
  }
  foreach {side name} {max dac_late_arrival min dac_early_arrival} {
    set paths [find_timing_paths -to $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set arrivals [lmap path $paths { get_property [lindex [get_property $path points] end] arrival }]
      dict set figures $name [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
    }
  }
  return $figures
}

# Gate and diffusion area on each signal pin, in um2
# Of a routed block, the sums over the cell pins on each pin's net
proc block_antenna_figures {} {
  set figures {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set model [[$iterm getMTerm] getDefaultAntennaModel]
      if {$model ne "NULL"} {
        foreach pair [$model getGateArea] { set gate [expr {$gate + [lindex $pair 0]}] }
      }
      foreach pair [[$iterm getMTerm] getDiffArea] { set diff [expr {$diff + [lindex $pair 0]}] }
    }
    dict set figures gate.[$bterm getName] $gate
    dict set figures diff.[$bterm getName] $diff
  }
  return $figures
}

# Of an abstract, the figures in its LEF text. OpenROAD's Tcl cannot read a pin's diffusion area.
proc abstract_antenna_figures {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  set figures {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set gate 0.0
      set diff 0.0
      set signal 1
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {USE (POWER|GROUND)} $line]} {
      set signal 0
    } elseif {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      set gate [expr {$gate + $area}]
    } elseif {[regexp {ANTENNADIFFAREA ([0-9.]+)} $line -> area]} {
      set diff [expr {$diff + $area}]
    } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
      if {$signal} {
        dict set figures gate.$pin $gate
        dict set figures diff.$pin $diff
      }
      set pin ""
    }
  }
  return $figures
}

# Instances, and supply pins on the right net (power pins on VDD, ground pins on VSS)
proc supply_figures {} {
  set instances 0
  set right 0
  set wrong 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq [dict get {POWER VDD GROUND VSS} $type]} {
        incr right
      } else {
        incr wrong
      }
    }
  }
  return [dict create instances $instances supply_pins $right supply_pins_open_or_swapped $wrong]
}
