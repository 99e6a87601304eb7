# Scan twins and clock tracing for the scan stages

# Mux-D twin of a flop master name, or an empty string for any other cell
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_([0-9]+)$} $master_name -> enable kind drive]} {
    return ""
  }
  return "sky130_fd_sc_hd__s${enable}${kind}_${drive}"
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Input port behind a pin, through buffers, inverters and clock gates, with the count of inversions
proc source_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?dlclkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sky130_fd_sc_hd__(clk)?inv} $master]} {
      set iterm [$inst findITerm A]
      incr inversions
    } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|dlybuf|dlygate|dlymetal)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_port {iterm} {
  return [lindex [source_port $iterm] 0]
}
