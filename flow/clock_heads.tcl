# Gates and free heads of clk_core, and their balance at the taps
#
# Every register of clk_core hangs behind one gate or free head, and every head on a level of
# clkbuf_16 at its tap (clk_core_tap_TAP_LEVEL_INDEX). The balance measures the latest register
# behind each head at ss and brings the heads toward the latest of its first round, by levels of
# about 0.3 ns at the taps and a clkbuf_8 of a head's own ahead of its clock input, whose single
# load makes its 0.2 ns about the same everywhere.

set tap_fanout 24
set pad_serial 0
set head_kept [dict create]
set head_new_cells {}

# Gate or free head that a register's clock comes through, with its clock input and output net
proc clock_head {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match clk_core_free_* [$inst getName]]} {
      set input [expr {[string match clk_core_free_* [$inst getName]] ? "A" : "CLK"}]
      return [list $inst [$inst findITerm $input] $net]
    }
    if {[string match clk_core_tap_* [$inst getName]]} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

# Pad of its own ahead of a head's clock input, if it has one
proc head_pad {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match clk_core_pad_* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return {}
}

# Input that joins a head to its level at the tap: the head's own, or its first pad's
proc head_joint {iterm} {
  while {[set pad [head_pad $iterm]] ne {}} {
    set iterm [$pad findITerm A]
  }
  return $iterm
}

proc head_pad_count {iterm} {
  set count 0
  while {[set pad [head_pad $iterm]] ne {}} {
    set iterm [$pad findITerm A]
    incr count
  }
  return $count
}

# Tap and level of the net a head hangs on
proc head_level {iterm} {
  regexp {^clk_core_tap_(.+)_([0-9]+)_([0-9]+)$} [[[head_joint $iterm] getNet] getName] -> tap level index
  return [list $tap $level]
}

# A net of the given level at a tap with room for one more load, made from the level above
proc level_net {tap level} {
  set block [ord::get_db_block]
  for {set index 0} {[set buffer [$block findInst clk_core_tap_${tap}_${level}_${index}_buf]] ne "NULL"} {incr index} {
    set net [[$buffer findITerm X] getNet]
    if {[llength [$net getITerms]] <= $::tap_fanout} {
      return $net
    }
  }
  set first [$block findInst clk_core_tap_${tap}_1_0_buf]
  set input [expr {$level == 1 ? [[$first findITerm A] getNet] : [level_net $tap [expr {$level - 1}]]}]
  $input setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
    clk_core_tap_${tap}_${level}_${index}_buf]
  $buffer setLocation {*}[$first getLocation]
  $buffer setOrient [$first getOrient]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  $input setDoNotTouch 1
  set net [odb::dbNet_create $block clk_core_tap_${tap}_${level}_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  lappend ::head_new_cells $buffer
  return $net
}

# A head's clock input onto another level net; the level nets are kept from timing repair
proc move_head {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch 1
  $net setDoNotTouch 1
  $inst setDoNotTouch $kept
}

# Latest register arrival behind each head at ss, without derates, and each head's clock input
proc head_arrivals {} {
  set latest [dict create]
  set inputs [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set head [clock_head [sta::sta_to_db_pin $pin]]
    if {$head eq {}} {
      continue
    }
    set name [[lindex $head 0] getName]
    if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
      dict set latest $name $arrival
    }
    dict set inputs $name [lindex $head 1]
  }
  return [list $latest $inputs]
}

# Arrival at each level of each tap, from its buffers' outputs
proc level_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_core_tap_(.+)_([0-9]+)_([0-9]+)_buf$} [$inst getName] -> tap level index]} {
      set value [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      if {![dict exists $arrivals $tap $level] || [dict get $arrivals $tap $level] < $value} {
        dict set arrivals $tap $level $value
      }
    }
  }
  return $arrivals
}

proc head_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# One round against the target. Each head may hang on any level of its tap, with or without a
# clkbuf_8 of its own ahead of its clock input (pad_delay into its single load). It takes the choice
# that brings its latest register closest to the target without passing it by more than 20 ps,
# from the levels' arrivals measured in this round, where that gains more than 40 ps; one level
# beyond the deepest counts 0.35 ns. Returns the number of changed heads and the nets they touch.
set pad_delay 0.21

proc pad_remove {iterm} {
  set pad [head_pad $iterm]
  set input [[$pad findITerm A] getNet]
  set output [$iterm getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  $iterm disconnect
  odb::dbNet_destroy $output
  $iterm connect $input
  $input setDoNotTouch 1
}

proc pad_insert {iterm} {
  set input [$iterm getNet]
  $input setDoNotTouch 0
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [sta::db_to_sta_pin $iterm] \
    -buffer_name clk_core_pad_[incr ::pad_serial] -net_name clk_core_pad_net_$::pad_serial
  $input setDoNotTouch 1
  set pad [head_pad $iterm]
  $pad setDoNotTouch 1
  lappend ::head_new_cells $pad
}

proc balance_heads {target} {
  lassign [head_arrivals] latest inputs
  set levels [level_arrivals]
  set changes 0
  set touched {}
  dict for {name arrival} $latest {
    set iterm [dict get $inputs $name]
    lassign [head_level $iterm] tap level
    set padded [expr {[head_pad $iterm] ne {}}]
    set tap_levels [dict get $levels $tap]
    set deepest [tcl::mathfunc::max {*}[dict keys $tap_levels]]
    dict set tap_levels [expr {$deepest + 1}] [expr {[dict get $tap_levels $deepest] + 0.35}]
    set base [expr {$arrival - [dict get $tap_levels $level] - $padded * $::pad_delay}]
    set best {}
    dict for {candidate value} $tap_levels {
      foreach pad {0 1} {
        set predicted [expr {$base + $value + $pad * $::pad_delay}]
        if {$predicted <= $target + 0.02 && ($best eq {} || $predicted > [lindex $best 2])} {
          set best [list $candidate $pad $predicted]
        }
      }
    }
    if {$best eq {}} {
      set best [list 1 0 [expr {$base + [dict get $tap_levels 1]}]]
    }
    lassign $best next pad predicted
    if {($next == $level && $pad == $padded) || abs($predicted - $arrival) < 0.04} {
      continue
    }
    if {$pad != $padded} {
      lappend touched [[$iterm getNet] getName]
      if {$padded} {
        pad_remove $iterm
      } else {
        pad_insert $iterm
      }
    }
    set joint [head_joint $iterm]
    if {$next != $level} {
      lappend touched [[$joint getNet] getName]
      move_head $joint [level_net $tap $next]
    }
    lappend touched [[$joint getNet] getName] [[$iterm getNet] getName]
    incr changes
  }
  return [list $changes [lsort -unique $touched]]
}

# Spread of the registers of clk_core at ss, without derates
proc clock_spread {{clock clk_core}} {
  set arrivals [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Early leaf nets of a clock: the sinks of a leaf net that lie more than the window before the
# target get a clkbuf_16 ahead of them where its 0.2 ns keeps them before the target. Returns the count and the
# nets touched.
proc balance_leaves {target window {clock clk_core}} {
  set early [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend early $net [list $pin $arrival]
  }
  set count 0
  set touched {}
  dict for {net sinks} $early {
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$low >= $target - $window || $high + 0.2 > $target + 0.02} {
      continue
    }
    set pins [lmap sink $sinks {expr {[lindex $sink 1] < $target - $window ? [lindex $sink 0] : [continue]}}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
      -buffer_name ${clock}_leaf_[incr ::pad_serial] -net_name ${clock}_leaf_net_$::pad_serial
    foreach driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ::head_new_cells [$driver getInst]
      }
    }
    lappend touched $net
    incr count
  }
  return [list $count $touched]
}

# Pads on the extracted routes. Moving a head between shared levels shifts the other heads on them,
# so after routing only the heads' own pads change: a head that lacks 0.16 ns or more gets one pad
# for each 0.21 ns, up to three, and a padded head more than 30 ps after the target loses one and
# keeps the rest.
# Returns the count of changed heads and the nets touched.
proc balance_pads {target} {
  lassign [head_arrivals] latest inputs
  set changes 0
  set touched {}
  dict for {name arrival} $latest {
    set iterm [dict get $inputs $name]
    set pads [head_pad_count $iterm]
    if {$arrival > $target + 0.03 && $pads > 0} {
      lappend touched [[[[head_pad $iterm] findITerm A] getNet] getName]
      pad_remove $iterm
      dict set ::head_kept $name 1
      incr changes
      continue
    }
    if {[dict exists $::head_kept $name]} {
      continue
    }
    set add [expr {min(3 - $pads, int(($target - $arrival + 0.05) / $::pad_delay))}]
    if {$add <= 0} {
      continue
    }
    lappend touched [[$iterm getNet] getName]
    for {set step 0} {$step < $add} {incr step} {
      pad_insert $iterm
    }
    incr changes
  }
  return [list $changes [lsort -unique $touched]]
}
