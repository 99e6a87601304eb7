# Clock cells of a layout, one line each, for scripts/clock_power_estimate.py --built
#
# Each cell below clk_core, clk_apb and clk_err is listed with its clock, the gate above it (or - on
# the free clock), its place, its output net's routed length and every load on that net. Places are
# cell origins in um, as the estimate takes them from the DEF.

foreach name {CLOCK_DB CELLS_FILE} {
  if {![info exists ::env($name)]} {
    puts "clock-cells: FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.3f %.3f" [expr {$x / $::scale}] [expr {$y / $::scale}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / $::scale}]
}

set out [open $::env(CELLS_FILE) w]
puts $out "# cell master clock gate x y net routed_um | load pin master x y ... (written by scripts/clock_cells.tcl)"
set count 0
foreach clock {clk_core clk_apb clk_err} {
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    puts "clock-cells: FAIL: no net $clock"
    exit 1
  }
  set stack [list [list $net -]]
  set seen [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] net gate
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set is_gate [expr {[string match *__sdlclkp_* $master] && $pin eq "CLK"}]
      set is_repeater [expr {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal)\w*_\d+$} $master] && $pin eq "A"}]
      if {!$is_gate && !$is_repeater} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set output [output_of $inst]
      if {$output eq {}} {
        continue
      }
      set out_net [$output getNet]
      set loads {}
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal]} {
          set load_inst [$load getInst]
          lappend loads "[$load_inst getName] [[$load getMTerm] getName] [[$load_inst getMaster] getName] [place_of $load_inst]"
        }
      }
      set below [expr {$is_gate ? [$inst getName] : $gate}]
      puts $out "[$inst getName] $master $clock $gate [place_of $inst] [$out_net getName] [format %.1f [routed_length $out_net]] | [join $loads { | }]"
      lappend stack [list $out_net $below]
      incr count
    }
  }
}
close $out
puts "clock-cells: $count cells written to $::env(CELLS_FILE)"
