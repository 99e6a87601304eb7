# Clock balance of clk_core on the extracted routes, sourced by the routing stage
#
# The tree builder balances against its own wire estimate. Routed around the macros, the tree of
# clk_core came out with its sinks up to 0.44 ns apart at ss, while the estimate read 0.05 ns. Here
# the sinks that arrive more than the window ahead of the latest one get a clock buffer in front of
# them, one for each leaf net, sized by the time they lack. The touched nets are routed again and
# the layout extracted, for up to five rounds: a round that still adds buffers leaves sinks it has
# not measured, and a third round on the 1.1 layout added 116.

set balance_window 0.22
set balance_rounds 5
set balance_log {}

# Arrival of the rising edge at each sink of clk_core at ss, without derates
proc clock_sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    lappend arrivals [list [get_full_name $pin] [expr {min($rise, $fall)}]]
  }
  return $arrivals
}

# Clock pins of the registers that an SRAM's outputs reach
proc capture_pins {macro} {
  set pins {}
  set seen [dict create]
  foreach dout [get_pins -of_objects $macro -filter "direction == output"] {
    foreach endpoint [get_fanout -from $dout -endpoints_only -flat] {
      set cell [get_cells -of_objects $endpoint]
      if {![get_property $cell is_sequential] || [dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      lappend pins [get_full_name $cell]/CLK
    }
  }
  return $pins
}

proc pin_arrival {name} {
  set pin [get_pins $name]
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Mean arrival at the registers that an SRAM's outputs reach
proc capture_arrival {macro} {
  set pins [capture_pins $macro]
  if {[llength $pins] == 0} {
    return ""
  }
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffer for a lack of time, in ns at ss with a leaf cluster behind it
proc balance_cell {lack} {
  foreach {limit cell} {0.12 clkbuf_16 0.18 clkbuf_8 1e9 clkbuf_4} {
    if {$lack < $limit} {
      return sky130_fd_sc_hd__$cell
    }
  }
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
  unset_timing_derate
  set arrivals [clock_sink_arrivals]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
  set floor [expr {$latest - $balance_window}]
  lappend balance_log [format "round %d: sinks %.3f to %.3f ns, spread %.3f" $round $earliest $latest [expr {$latest - $earliest}]]

  # An SRAM clock pin also stays within 0.10 ns of its capture registers, inside the check's 0.15.
  # A pin later than that raises the floor of its capture registers instead, since no buffer makes a
  # pin earlier.
  set pin_floor [dict create]
  foreach macro [get_cells -hierarchical *u_macro] {
    set captures [capture_arrival $macro]
    if {$captures eq ""} {
      continue
    }
    set latest_pin 0.0
    foreach pin [get_pins -of_objects $macro -filter "name =~ clk*"] {
      dict set pin_floor [get_full_name $pin] [expr {max($floor, $captures - 0.10)}]
      set latest_pin [expr {max($latest_pin, [pin_arrival [get_full_name $pin]])}]
    }
    if {$latest_pin - $captures > 0.10} {
      foreach name [capture_pins $macro] {
        set limit [expr {max($floor, $latest_pin - 0.10)}]
        if {[dict exists $pin_floor $name]} {
          set limit [expr {max($limit, [dict get $pin_floor $name])}]
        }
        dict set pin_floor $name $limit
      }
      lappend balance_log [format "round %d: %s clock %.3f ns after its captures, captures raised to %.3f" \
        $round [get_full_name $macro] [expr {$latest_pin - $captures}] [expr {$latest_pin - 0.10}]]
    }
  }

  # Early sinks by leaf net
  set early [dict create]
  foreach entry $arrivals {
    lassign $entry name arrival
    set limit $floor
    if {[dict exists $pin_floor $name]} {
      set limit [dict get $pin_floor $name]
    }
    if {$arrival < $limit} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      dict lappend early $net [list $name [expr {$arrival - ($limit - $floor)}]]
    }
  }
  if {[dict size $early] == 0} {
    break
  }

  # A buffer ahead of each leaf net's early sinks. A lack under 0.03 ns is left alone, since even the
  # fastest buffer adds more.
  global_route -start_incremental
  set touched {}
  set count 0
  dict for {net sinks} $early {
    set lack [expr {$floor - [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]}]
    if {$lack < 0.03} {
      continue
    }
    set cell [balance_cell $lack]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap sink $sinks {lindex $sink 0}]] \
      -buffer_name clock_balance_${round}_$count -net_name clock_balance_${round}_$count
    lappend touched $net
    incr count
  }
  lappend balance_log [format "round %d: %d buffers on %d leaf nets" $round $count [llength $touched]]
  if {$count == 0} {
    global_route -end_incremental
    break
  }
  # Only the new buffers move while they are made legal
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_balance_${round}_* [$inst getName]]} {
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
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  extract_corners $::env(RESULTS_DIR)/5_route
}

# Heavy balance buffers split. A leaf net of the tree can span a good part of the die, and a balance
# buffer ahead of all its early sinks read up to 180 ps at tt, against sign-off's 150 ps for a clock
# pin. Over the 362 clkbuf_16 balance buffers of that layout the worst sink slew at tt followed
# 28.6 ps + 1.72 ps a sink + 0.137 ps an um of routed wire within 4 ps (rms). A buffer whose figure
# passes 125 ps keeps the first part of its sinks, cut at the median of the longer side until each
# part's figure (its share of the wire by sink count) is within 125 ps, and every other part gets
# a buffer of its own beside it, on the same input net, at the part's centre. A clkbuf_4 on more
# than 60 um of wire, which read 184 ps ahead of three sinks 380 um apart, becomes a clkbuf_8. Both
# only take delay away, so the measured rounds above are not undone by a later sink.
proc sink_slew {count wire} {
  return [expr {0.0286 + 0.00172 * $count + 0.000137 * $wire}]
}

# Sinks given as {name x y iterm}, in parts whose figure is within 125 ps
proc sink_parts {sinks wire_per_sink} {
  if {[llength $sinks] <= 1 || [sink_slew [llength $sinks] [expr {$wire_per_sink * [llength $sinks]}]] <= 0.125} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]] $wire_per_sink] \
    [sink_parts [lrange $sorted $half end] $wire_per_sink]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clkbuf_8 [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set split_buffers 0
set split_added 0
set split_sized 0
set touched {}
set added {}
global_route -start_incremental
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match clock_balance_* $inst]} {
    continue
  }
  set inst [$block findInst $inst]
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set named {}
  foreach sink [lsort -real -index 1 [lsort -real -index 2 $sinks]] {
    lassign $sink iterm x y
    lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $iterm]
  }
  set wire [expr {[$output getWire] eq "NULL" ? 0.0 : double([[$output getWire] getLength]) / $dbu}]
  set master [$inst getMaster]
  if {[$master getName] eq "sky130_fd_sc_hd__clkbuf_4"} {
    set parts [list $named]
    set cell [expr {$wire > 60.0 ? $clkbuf_8 : $master}]
  } else {
    set parts [sink_parts [lsort -dictionary -index 0 $named] [expr {$wire / max(1, [llength $named])}]]
    set cell $master
  }
  set first 1
  foreach part $parts {
    if {$first} {
      set first 0
      if {$cell ne $master} {
        $inst swapMaster $cell
        incr split_sized
        lappend added $inst
        lappend touched [$input getName] [$output getName]
      }
      continue
    }
    set name clock_balance_split_$split_added
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block clock_balance_split_net_$split_added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach sink $part {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    $buffer setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu) - [$cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend touched [$input getName] [$output getName] [$net getName]
    incr split_added
  }
  if {[llength $parts] > 1} {
    incr split_buffers
  }
}
lappend balance_log [format "split: %d buffers split, %d buffers added beside them, %d clkbuf_4 made clkbuf_8" \
  $split_buffers $split_added $split_sized]
if {[llength $added] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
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
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $added] > 0} {
  detailed_route -output_drc $drc_report -verbose 1
  extract_corners $::env(RESULTS_DIR)/5_route
}

read_routed_constraints $::env(SDC_FILE)
