# Gates and free heads of clk_core, and their balance at the taps
#
# Every register of clk_core hangs behind one gate or free head, and every head on a level of
# clkbuf_16 at its tap (clk_core_tap_TAP_LEVEL_INDEX). The balance measures the latest register
# behind each head at ss and brings the heads toward the latest of its first round, by levels of
# about 0.3 ns at the taps, then by trims and local root sizes behind the head. A trim is a clkbuf
# next to the head's local root, so it switches only when the gate passes an edge. Nothing is added
# ahead of a head for balance.

set tap_fanout 24
set pad_serial 0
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

# Output of a head, and the trims behind it in order
proc head_output {inst} {
  return [$inst findITerm [expr {[string match clk_core_free_* [$inst getName]] ? "X" : "GCLK"}]]
}

proc head_trims {inst} {
  set trims {}
  set iterm [head_output $inst]
  while 1 {
    set next {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match clk_core_trim_* [[$load getInst] getName]]} {
        set next [$load getInst]
      }
    }
    if {$next eq {}} {
      return $trims
    }
    lappend trims $next
    set iterm [$next findITerm X]
  }
}

# Tap and level of the net a head hangs on
proc head_level {iterm} {
  regexp {^clk_core_tap_(.+)_([0-9]+)_([0-9]+)$} [[$iterm getNet] getName] -> tap level index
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

# Latest register or SRAM clock pin arrival behind each head at ss, without derates, and each head's
# clock input
proc clock_sinks {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {$clock eq "clk_core"} {
    set pins [concat $pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ clk*"]]
  }
  return $pins
}

proc head_arrivals {} {
  set latest [dict create]
  set inputs [dict create]
  foreach pin [clock_sinks clk_core] {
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

# One round of levels against the target. Each head may hang on any level of its tap, and takes the
# deepest level that leaves its lack within 0.08 ns of a step of its ladder (below). It moves where
# that changes its arrival by more than 0.12 ns. Levels' arrivals are measured in this round, and one
# level beyond the deepest counts 0.35 ns. A move changes the load of two shared levels, so levels
# settle before the trims. Returns the number of changed heads and the nets touched.
proc balance_heads {common} {
  set sram [sram_targets]
  lassign [head_arrivals] latest inputs
  set levels [level_arrivals]
  set changes 0
  set touched {}
  dict for {name arrival} $latest {
    set iterm [dict get $inputs $name]
    set inst [$iterm getInst]
    set target [expr {[dict exists $sram $name] ? [dict get $sram $name] : $common}]
    lassign [head_level $iterm] tap level
    set tap_levels [dict get $levels $tap]
    set deepest [tcl::mathfunc::max {*}[dict keys $tap_levels]]
    dict set tap_levels [expr {$deepest + 1}] [expr {[dict get $tap_levels $deepest] + 0.35}]
    set base [expr {$arrival - [dict get $tap_levels $level]}]
    set steps [lmap step [head_ladder $inst] {lindex $step 0}]
    set best {}
    dict for {candidate value} $tap_levels {
      set lack [expr {$target - $base - $value}]
      set error [tcl::mathfunc::min {*}[lmap step $steps {expr {abs($step - $lack)}}]]
      if {$lack >= -0.02 && $error <= 0.08} {
        if {$best eq {} || $lack < $target - [lindex $best 1]} {
          set best [list $candidate [expr {$base + $value}]]
        }
      }
    }
    if {$best eq {}} {
      dict for {candidate value} $tap_levels {
        set predicted [expr {$base + $value}]
        if {$predicted <= $target + 0.02 && ($best eq {} || $predicted > [lindex $best 1])} {
          set best [list $candidate $predicted]
        }
      }
    }
    if {$best eq {}} {
      set best [list 1 [expr {$base + [dict get $tap_levels 1]}]]
    }
    lassign $best next predicted
    if {$next == $level || abs($predicted - $arrival) < 0.12} {
      continue
    }
    if {$next != $level} {
      lappend touched [[$iterm getNet] getName]
      move_head $iterm [level_net $tap $next]
    }
    lappend touched [[$iterm getNet] getName] [[[head_output $inst] getNet] getName]
    incr changes
  }
  return [list $changes [lsort -unique $touched]]
}

# Trims behind a head, each next to its load
set trim_serial 0

proc trim_remove {inst} {
  set trim [lindex [head_trims $inst] end]
  set input [[$trim findITerm A] getNet]
  set output [[$trim findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach net [list $input $output] {
    $net setDoNotTouch 0
  }
  $trim setDoNotTouch 0
  odb::dbInst_destroy $trim
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
  return [$input getName]
}

proc trim_insert {inst {size 4}} {
  set trims [head_trims $inst]
  set output [expr {$trims eq {} ? [head_output $inst] : [[lindex $trims end] findITerm X]}]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_$size -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
    -buffer_name clk_core_trim_[incr ::trim_serial] -net_name clk_core_trim_net_$::trim_serial
  foreach driver [[[lindex $loads 0] getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set trim [$driver getInst]
    }
  }
  $trim setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $trim setPlacementStatus PLACED
  $trim setDoNotTouch 1
  $net setDoNotTouch 1
  [[$trim findITerm X] getNet] setDoNotTouch 1
  lappend ::head_new_cells $trim
  return [$net getName]
}

# Spread of the registers and SRAM clock pins of clk_core at ss, without derates
proc clock_spread {{clock clk_core}} {
  set arrivals [lmap pin [clock_sinks $clock] {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Early leaf nets of a clock: the sinks of a leaf net that lie more than the window before the
# target get a clkbuf_16 ahead of them where its 0.2 ns keeps them before the target. With the
# target "heads", each leaf net of clk_core is held against the latest register of its own head,
# and the free heads' leaves, which run on the free clock, are left alone. Returns the count and
# the nets touched.
proc balance_leaves {target window {clock clk_core}} {
  set early [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend early $net [list $pin $arrival]
  }
  if {$target eq "heads"} {
    lassign [head_arrivals] head_latest head_inputs
  }
  set count 0
  set touched {}
  dict for {net sinks} $early {
    if {[info exists head_latest]} {
      set head [clock_head [sta::sta_to_db_pin [lindex $sinks 0 0]]]
      if {$head eq {} || [string match clk_core_free_* [[lindex $head 0] getName]]} {
        continue
      }
      set target [dict get $head_latest [[lindex $head 0] getName]]
    }
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$low >= $target - $window || $high + 0.2 > $target + 0.05} {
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

# Trims against the target, after the levels. Each head steps along a ladder of its own size, its
# local root's size and trims, ordered by their delay at ss. A smaller gate (sdlclkp_2, _1) into its
# root's pin adds 20 to 40 ps, a clkbuf_8 root into a load of leaves about 0.09 ns,
# and a trim between the gate and its root 0.29 ns (clkbuf_16) or 0.33 ns (clkbuf_4). A free head's
# registers run on the free clock, so it takes no trim, only sizes. Each round a head that lies more
# than 40 ps before or 20 ps after the target moves up to three steps toward it, short of a step
# that it has already passed; once none is left it takes the best step it has measured, since a
# step's delay varies with the root's load. No root is smaller than clkbuf_8, and a root of more than
# six leaves stays clkbuf_16: a clkbuf_4 root slowed its leaves' input enough to take their clock
# pins past 150 ps at tt. On the placement estimate a late head on its first step moves one
# level up instead, and an early one on its last step one level down; after routing only a free
# head, which takes no trim, moves down. With late given, the
# offset is the mean of the two extractions' offsets, each against its own target. Returns the count
# of changed heads and the nets touched.
set ladder_deep {
  {0.00 {} 16 0} {0.03 {} 16 1} {0.06 {} 16 2} {0.09 {} 8 0} {0.12 {} 8 1} {0.15 {} 8 2}
  {0.29 {16} 16 0} {0.33 {4} 16 0} {0.36 {4} 16 1} {0.38 {16} 8 0} {0.41 {16} 8 1} {0.44 {16} 8 2}
  {0.47 {4} 8 1} {0.58 {16 16} 16 0} {0.62 {16 4} 16 0} {0.67 {16 16} 8 0} {0.71 {16 4} 8 0}
  {0.74 {16 4} 8 2}
}
set ladder_free {
  {0.00 {} 16 0} {0.02 {} 16 1} {0.05 {} 16 2} {0.09 {} 8 0} {0.11 {} 8 1} {0.14 {} 8 2}
}
set ladder_flat {
  {0.00 {} 16 0} {0.29 {16} 16 0} {0.33 {4} 16 0} {0.58 {16 16} 16 0} {0.62 {16 4} 16 0}
}
set ladder_tried [dict create]
set ladder_done [dict create]

proc trim_size {cell} {
  regexp {clkbuf_([0-9]+)$} [[$cell getMaster] getName] -> size
  return $size
}

proc trim_resize {cell size} {
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
  $cell setDoNotTouch $kept
  lappend ::head_new_cells $cell
  return [list [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]]
}

# Local root behind a head and its trims, and whether it drives leaves
proc head_root {inst} {
  set trims [head_trims $inst]
  set output [expr {$trims eq {} ? [head_output $inst] : [[lindex $trims end] findITerm X]}]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      return [$load getInst]
    }
  }
}

proc root_has_leaves {root} {
  foreach load [[[$root findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [string match clk_core_local_* [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc head_ladder {inst} {
  if {[string match clk_core_free_* [$inst getName]]} {
    return $::ladder_free
  }
  set root [head_root $inst]
  if {![root_has_leaves $root]} {
    return $::ladder_flat
  }
  if {[llength [[[$root findITerm X] getNet] getITerms]] > 7} {
    return [lmap step $::ladder_deep {expr {[lindex $step 2] == 8 ? [continue] : $step}}]
  }
  return $::ladder_deep
}

# Sizes of a head itself, fastest first: into its root's pin they differ by 20 to 40 ps
proc head_sizes {inst} {
  if {[string match clk_core_free_* [$inst getName]]} {
    return {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
  }
  return {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}

proc head_step {inst} {
  set trims [lmap cell [head_trims $inst] {trim_size $cell}]
  set root [trim_size [head_root $inst]]
  set size [lsearch [head_sizes $inst] [[$inst getMaster] getName]]
  set index 0
  foreach step [head_ladder $inst] {
    if {[lindex $step 1] eq $trims && [lindex $step 2] == $root && [lindex $step 3] == $size} {
      return $index
    }
    incr index
  }
  return -1
}

proc set_step {inst step} {
  lassign $step delay trims root size
  set touched {}
  set master [lindex [head_sizes $inst] $size]
  if {[[$inst getMaster] getName] ne $master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
    lappend ::head_new_cells $inst
    lappend touched [[[head_output $inst] getNet] getName]
  }
  while {[head_trims $inst] ne {}} {
    lappend touched [trim_remove $inst]
  }
  set cell [head_root $inst]
  if {[trim_size $cell] != $root} {
    lappend touched {*}[trim_resize $cell $root]
  }
  foreach size $trims {
    lappend touched [trim_insert $inst $size]
  }
  return $touched
}

# Balance target: the latest of the heads on the first step of their ladders, each as it would come
# on its tap's first level. Those heads can't be made faster; a head on a later step can step back.
# The steps' own delays vary too much with the root's load to count back from them.
proc floor_target {} {
  lassign [head_arrivals] latest inputs
  set levels [level_arrivals]
  set target 0.0
  dict for {name arrival} $latest {
    set iterm [dict get $inputs $name]
    if {[head_step [$iterm getInst]] != 0} {
      continue
    }
    lassign [head_level $iterm] tap level
    set target [expr {max($target, $arrival - [dict get $levels $tap $level] + [dict get $levels $tap 1])}]
  }
  return $target
}

# Median of the heads' latest registers, the target after routing, where the routes shift every tap
# and head by their own amount and the floor of the placement would leave most heads early
proc median_target {} {
  lassign [head_arrivals] latest inputs
  set values [lsort -real [dict values $latest]]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Targets of the heads of SRAM clock pins: the mean arrival of each SRAM's capture registers at ss
proc sram_targets {} {
  set targets [dict create]
  foreach macro [get_cells -hierarchical *u_macro] {
    set captures {}
    foreach dout [get_pins -of_objects $macro -filter "direction == output"] {
      foreach endpoint [get_fanout -from $dout -endpoints_only -flat] {
        set cell [get_cells -of_objects $endpoint]
        if {[get_property $cell is_sequential]} {
          lappend captures [get_full_name $cell]
        }
      }
    }
    set sum 0.0
    set captures [lsort -unique $captures]
    foreach capture $captures {
      set pin [get_pins $capture/CLK]
      set sum [expr {$sum + min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    foreach pin [get_pins -of_objects $macro -filter "name =~ clk*"] {
      set head [clock_head [sta::sta_to_db_pin $pin]]
      if {$head ne {} && [llength $captures] > 0} {
        dict set targets [[lindex $head 0] getName] [expr {$sum / [llength $captures]}]
      }
    }
  }
  return $targets
}

proc tune_trims {target {late {}}} {
  set sram [sram_targets]
  lassign [head_arrivals] latest inputs
  set changes 0
  set touched {}
  dict for {name arrival} $latest {
    if {[dict exists $::ladder_done $name]} {
      continue
    }
    set inst [[dict get $inputs $name] getInst]
    set offset [expr {$arrival - ([dict exists $sram $name] ? [dict get $sram $name] : $target)}]
    if {$late ne {} && [dict exists $late $name]} {
      set offset [expr {($offset + [dict get $late $name]) / 2.0}]
    }
    set ladder [head_ladder $inst]
    set index [head_step $inst]
    if {$index < 0} {
      set index 0
      lappend touched {*}[set_step $inst [lindex $ladder 0]]
    }
    dict set ::ladder_tried $name $index $offset
    if {$offset >= -0.04 && $offset <= 0.02} {
      continue
    }

    # A late head without trims moves one level up, where it starts its ladder again
    set iterm [dict get $inputs $name]
    lassign [head_level $iterm] tap level
    if {$offset > 0.02 && $index == 0 && $level > 1 && $late eq {}} {
      lappend touched [[$iterm getNet] getName]
      move_head $iterm [level_net $tap [expr {$level - 1}]]
      lappend touched [[$iterm getNet] getName]
      dict unset ::ladder_tried $name
      incr changes
      continue
    }

    # An early head at the top of its ladder moves one level down and starts again from its first step
    if {$offset < -0.06 && $index == [llength $ladder] - 1 && ($late eq {} || [string match clk_core_free_* $name])} {
      lappend touched [[$iterm getNet] getName] {*}[set_step $inst [lindex $ladder 0]]
      move_head $iterm [level_net $tap [expr {$level + 1}]]
      lappend touched [[$iterm getNet] getName]
      dict unset ::ladder_tried $name
      incr changes
      continue
    }

    # Next step toward the target, short of a step already passed
    set low 0
    set high [expr {[llength $ladder] - 1}]
    dict for {tried value} [dict get $::ladder_tried $name] {
      if {$value < -0.04 && $tried >= $low} {
        set low [expr {$tried + 1}]
      }
      if {$value > 0.02 && $tried <= $high} {
        set high [expr {$tried - 1}]
      }
    }
    set want [expr {[lindex $ladder $index 0] - $offset - 0.01}]
    set next {}
    for {set candidate [expr {max($low, $index - 3)}]} {$candidate <= min($high, $index + 3)} {incr candidate} {
      if {[dict exists $::ladder_tried $name $candidate]} {
        continue
      }
      set error [expr {abs([lindex $ladder $candidate 0] - $want)}]
      if {$next eq {} || $error < [lindex $next 1]} {
        set next [list $candidate $error]
      }
    }
    if {$next eq {}} {
      set best {}
      dict for {tried value} [dict get $::ladder_tried $name] {
        set error [expr {abs($value + 0.01)}]
        if {$best eq {} || $error < [lindex $best 1]} {
          set best [list $tried $error]
        }
      }
      dict set ::ladder_done $name 1
      if {[lindex $best 0] == $index} {
        continue
      }
      set next $best
    }
    lappend touched {*}[set_step $inst [lindex $ladder [lindex $next 0]]]
    incr changes
  }
  return [list $changes [lsort -unique $touched]]
}
