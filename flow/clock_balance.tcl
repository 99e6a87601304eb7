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

read_routed_constraints $::env(SDC_FILE)
