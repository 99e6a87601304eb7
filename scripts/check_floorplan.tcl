# Holds the placed bureya_dpd and the layout scripts to the floorplan and scan targets

set target_util 0.58
set util_tolerance 0.005
set frozen_die {2424.48 1818.36}
set least_macro_gap 60.0
set least_edge_channel 60.0
set least_end_channel 30.0
set halo 5.0
set gcell 6.9
set gcell_offset 0.8
set gcell_tolerance 0.05
set farthest_capture 50.0
set farthest_driver 20.0
# The pre-driver is a clkinv_16 as wide as the driver, so its centre is 11 um from the driver's
# input even on the next site, and a tap in that row can put it two rows off.
set farthest_pre 20.0
set farthest_buffer 15.0
set scan_en_fanout 24

set passed 0
set failed 0
proc check {ok message} {
  if {$ok} {
    incr ::passed
    puts "ok    $message"
  } else {
    incr ::failed
    puts "FAIL  $message"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS PLACED_DEF START_DEF CHAIN_LIST FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL  environment variable $name is not set"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization at the start of placement, read from that stage's layout
set start_db [odb::dbDatabase_create]
odb::read_lef $start_db $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  odb::read_lef $start_db $lef
}
odb::read_def [$start_db getTech] $::env(START_DEF)
set start_block [[$start_db getChip] getBlock]
set core_x0 ""
foreach row [$start_block getRows] {
  set box [$row getBBox]
  if {$core_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
  }
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set util [expr {$used / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
check [expr {$util <= $target_util + $util_tolerance && $util >= $target_util - 4 * $util_tolerance}] \
  [format "utilization at the start of placement %.2f%% (at most %.0f%% + %.1f, at least %.0f%% - %.1f)" \
    [expr {100 * $util}] [expr {100 * $target_util}] [expr {100 * $util_tolerance}] \
    [expr {100 * $target_util}] [expr {400 * $util_tolerance}]]

# The outline was fixed at the RTL freeze at 58% of the frozen netlist.
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - 4.0 / 3.0) < 0.001}] [format "die %.2f x %.2f um is 4:3 (%.4f)" [um [$die dx]] [um [$die dy]] $ratio]
lassign $frozen_die frozen_width frozen_height
check [expr {abs([um [$die dx]] - $frozen_width) < 0.001 && abs([um [$die dy]] - $frozen_height) < 0.001}] \
  [format "die %.2f x %.2f um is the frozen outline" [um [$die dx]] [um [$die dy]]]

# Macros by name
set tables [dict create]
set ncos [dict create]
set queue ""
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if {[regexp {g_lane[^0-9a-zA-Z]*([0-9]+)[^a-zA-Z]*u_lane[^a-zA-Z]+u_table[^a-zA-Z]+u_sram[^a-zA-Z]+u_macro$} $name -> lane]} {
    dict set tables $lane $inst
  } elseif {[regexp {g_lane[^0-9a-zA-Z]*([0-9]+)[^a-zA-Z]*u_lane[^a-zA-Z]+u_nco[^a-zA-Z]+u_sram[^a-zA-Z]+u_macro$} $name -> lane]} {
    dict set ncos $lane $inst
  } elseif {[regexp {u_err_queue[^a-zA-Z]+u_sram[^a-zA-Z]+u_macro$} $name]} {
    set queue $inst
  }
}

# Rows of each lane count, west to east, as the floorplan targets give them
set arrangements {
  3 {south {{T0 T1} {N0}} north {{T2} {N1 N2}}}
  4 {south {{T0 T1} {N1 N0}} north {{T2 T3} {N3 N2}}}
}
set lane_count [dict size $tables]
set lanes_whole 1
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $tables $lane] || ![dict exists $ncos $lane]} {
    set lanes_whole 0
  }
}
set found_ok [expr {$lanes_whole && [dict size $ncos] == $lane_count && $queue ne "" \
  && $macro_count == 2 * $lane_count + 1 && [dict exists $arrangements $lane_count]}]
check $found_ok "[expr {2 * $lane_count + 1}] macros found by name for $lane_count lanes, with a row arrangement:\
 [dict size $tables] tables, [dict size $ncos] NCO tables, queue [expr {$queue ne ""}], $macro_count macros in all"
if {!$found_ok} {
  puts "check_floorplan: $passed passed, [incr failed] failed"
  exit 1
}
set rows [dict get $arrangements $lane_count]

proc macro_named {key} {
  set lane [string range $key 1 end]
  if {[string index $key 0] eq "T"} {
    return [dict get $::tables $lane]
  }
  return [dict get $::ncos $lane]
}

proc row_keys {row} {
  return [concat {*}[dict get $::rows $row]]
}

set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows, order and channels
dict for {row groups} $rows {
  lassign $groups west_keys east_keys
  set keys [row_keys $row]
  set order [lmap key $keys {macro_named $key}]
  set in_row 1
  foreach inst $order {
    lassign [box_of $inst] x0 y0 x1 y1
    if {($row eq "south") != (($y0 + $y1) / 2 < $core_mid_y)} {
      set in_row 0
    }
  }
  check $in_row "$row row holds [join $keys {, }]"

  set masters_ok 1
  foreach key $keys inst $order {
    set want [expr {[string index $key 0] eq "T" ? "*32x512*" : "*32x256*"}]
    if {![string match $want [[$inst getMaster] getName]]} {
      set masters_ok 0
    }
  }
  set gaps {}
  set previous ""
  foreach inst $order {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$previous ne ""} {
      lappend gaps [expr {$x0 - $previous}]
    }
    set previous $x1
  }
  set increasing 1
  foreach gap $gaps {
    if {$gap <= 0} {
      set increasing 0
    }
  }
  check [expr {$masters_ok && $increasing}] "$row row runs [join $keys {, }] from west to east, tables before NCO tables"

  set central [llength $west_keys]
  set group_gaps {}
  set narrow 0
  for {set index 1} {$index < [llength $keys]} {incr index} {
    if {$index == $central} {
      continue
    }
    set gap [lindex $gaps [expr {$index - 1}]]
    lappend group_gaps [format "%s-%s %.2f" [lindex $keys [expr {$index - 1}]] [lindex $keys $index] [um $gap]]
    if {$gap < $least_macro_gap * $dbu} {
      set narrow 1
    }
  }
  check [expr {!$narrow}] "$row row macro gaps at least $least_macro_gap um ([join $group_gaps {, }])"
  set central_gap [lindex $gaps [expr {$central - 1}]]
  check [expr {$central_gap >= $least_macro_gap * $dbu}] \
    [format "$row row central gap %.2f um (at least %.0f)" [um $central_gap] $least_macro_gap]

  lassign [box_of [lindex $order 0]] west_x0
  lassign [box_of [lindex $order end]] - - east_x1
  set west_end [expr {$west_x0 - $core_x0}]
  set east_end [expr {$core_x1 - $east_x1}]
  check [expr {min($west_end, $east_end) >= $least_end_channel * $dbu}] \
    [format "$row row end channels %.2f and %.2f um (at least %.0f)" [um $west_end] [um $east_end] $least_end_channel]
  set edge_least ""
  foreach inst $order {
    lassign [box_of $inst] x0 y0 x1 y1
    set edge [expr {$row eq "south" ? $y0 - $core_y0 : $core_y1 - $y1}]
    set edge_least [expr {$edge_least eq "" ? $edge : min($edge_least, $edge)}]
  }
  check [expr {$edge_least >= $least_edge_channel * $dbu}] \
    [format "$row edge channel %.2f um (at least %.0f)" [um $edge_least] $least_edge_channel]
}

set south_top [tcl::mathfunc::max {*}[lmap key [row_keys south] {lindex [box_of [macro_named $key]] 3}]]
set north_bottom [tcl::mathfunc::min {*}[lmap key [row_keys north] {lindex [box_of [macro_named $key]] 1}]]
lassign [box_of $queue] qx0 qy0 qx1 qy1
check [expr {$qy0 - $south_top >= $least_macro_gap * $dbu && $north_bottom - $qy1 >= $least_macro_gap * $dbu \
  && ($qx0 + $qx1) / 2 < $core_mid_x && $qx0 - $core_x0 >= $least_macro_gap * $dbu}] \
  [format "queue in the middle band, west half, %.2f um above the south row, %.2f um below the north row, %.2f um from the west core edge" \
    [um [expr {$qy0 - $south_top}]] [um [expr {$north_bottom - $qy1}]] [um [expr {$qx0 - $core_x0}]]]

# Port 0 toward the edge channel, port 1 toward the middle
proc pin_mean_y {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}
set row_macros [concat [dict values $tables] [dict values $ncos]]
set bad_orient {}
foreach inst $row_macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set south [expr {($y0 + $y1) / 2 < $core_mid_y}]
  set port0 [pin_mean_y $inst {^dout0\[}]
  set port1 [pin_mean_y $inst {^dout1\[}]
  if {$south != ($port0 < $port1)} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
}
check [expr {[llength $bad_orient] == 0}] \
  "port 0 faces the edge channel and port 1 the middle band on all [llength $row_macros] row macros $bad_orient"

set off_grid {}
foreach inst [concat $row_macros [list $queue]] {
  lassign [box_of $inst] x0 y0 x1 y1
  set above [expr {fmod([um $y1], $gcell)}]
  if {abs($above - $gcell_offset) > $gcell_tolerance} {
    lappend off_grid [format "%s top %.3f" [$inst getName] [um $y1]]
  }
}
check [expr {[llength $off_grid] == 0}] "every macro top edge lies $gcell_offset um above a $gcell um line $off_grid"

# Keep-outs: no cell in a macro halo, soft blockages over the end channels and the gaps within a group
set macros [concat $row_macros [list $queue]]
set halo_dbu [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo_dbu && [$box xMin] < $x1 + $halo_dbu && [$box yMax] > $y0 - $halo_dbu && [$box yMin] < $y1 + $halo_dbu} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within the $halo um halo of a macro ($intruders found)"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
set uncovered 0
dict for {row groups} $rows {
  set west_count [llength [lindex $groups 0]]
  set order [lmap key [row_keys $row] {macro_named $key}]
  set spans [list [list $core_x0 [lindex [box_of [lindex $order 0]] 0]]]
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {$index != $west_count} {
      lappend spans [list [lindex [box_of [lindex $order [expr {$index - 1}]]] 2] [lindex [box_of [lindex $order $index]] 0]]
    }
  }
  lappend spans [list [lindex [box_of [lindex $order end]] 2] $core_x1]
  set y_mid [expr {([lindex [box_of [lindex $order 0]] 1] + [lindex [box_of [lindex $order 0]] 3]) / 2}]
  foreach span $spans {
    lassign $span x0 x1
    incr channels
    set covered 0
    foreach box $soft {
      if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1 && [lindex $box 1] < $y_mid && [lindex $box 3] > $y_mid} {
        set covered 1
      }
    }
    if {!$covered} {
      incr uncovered
    }
  }
}
check [expr {$uncovered == 0}] "soft placement blockages over the $channels channels beside the row macros ($uncovered uncovered)"

# Pins by edge and layer
set expected_edge [list \
  {^sym_} west met3 {^dac_} east met3 {^(clk_core|rst_core_n)$} east met3 \
  {^(err_|apb_)} north met2 {^(clk_err|rst_err_n|clk_apb|rst_apb_n)$} north met2 \
  {^(scan_|test_mode)} south met2]
set edge_count [dict create west 0 east 0 north 0 south 0]
set misplaced {}
set north_outside {}
lassign [dict get $rows north] north_west north_east
lassign [box_of [macro_named [lindex $north_west end]]] - - gap_x0
lassign [box_of [macro_named [lindex $north_east 0]]] gap_x1
set south_outside {}
lassign [dict get $rows south] south_west south_east
lassign [box_of [macro_named [lindex $south_west end]]] - - south_gap_x0
lassign [box_of [macro_named [lindex $south_east 0]]] south_gap_x1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -index 1 -integer [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  dict incr edge_count $edge
  set rule ""
  foreach {pattern want_edge want_layer} $expected_edge {
    if {[regexp $pattern $name]} {
      set rule [list $want_edge $want_layer]
      break
    }
  }
  if {$rule ne [list $edge $layer]} {
    lappend misplaced "$name $edge $layer"
  }
  if {$edge eq "north" && ($x < $gap_x0 || $x > $gap_x1)} {
    lappend north_outside $name
  }
  if {$edge eq "south" && ($x < $south_gap_x0 || $x > $south_gap_x1)} {
    lappend south_outside $name
  }
}
check [expr {[llength $misplaced] == 0}] "every signal pin on its edge and layer [lrange $misplaced 0 9]"
set west_pins [expr {18 * $lane_count}]
check [expr {[dict get $edge_count north] == 123 && [dict get $edge_count west] == $west_pins && [dict get $edge_count east] == 35 && [dict get $edge_count south] == 18}] \
  "pins per edge: north [dict get $edge_count north] (123), west [dict get $edge_count west] ($west_pins), east [dict get $edge_count east] (35), south [dict get $edge_count south] (18)"
check [expr {[llength $north_outside] == 0}] "north pins within the north row's central gap ([llength $north_outside] outside)"
check [expr {[llength $south_outside] == 0}] "south pins within the south row's central gap ([llength $south_outside] outside)"

set supply_bad {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_bad "$name missing"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set at_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
      if {[[$box getTechLayer] getName] ne "met5" || !$at_edge} {
        lappend supply_bad "$name [[$box getTechLayer] getName] [um [$box xMin]]"
      }
    }
  }
}
check [expr {[llength $supply_bad] == 0}] "supply pins only on met5 at the west and east edges [lrange $supply_bad 0 5]"

# Routing layers: grid on met1, met4 and met5, signals on met1 to met4, in the layout and the scripts
set grid_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 5 * $dbu} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
check [expr {$grid_layers eq {met1 met4 met5}}] "power grid straps and rails on met1, met4 and met5 (found $grid_layers)"
set signal_high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend signal_high [$net getName]
  }
}
check [expr {[llength $signal_high] == 0}] "no signal wiring before routing ([llength $signal_high] nets wired)"
set settings {}
foreach script [glob -nocomplain $::env(FLOW_DIR)/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings [list [file tail $script] $arguments]
    }
  }
  close $file
}
set bad_settings [lmap setting $settings {expr {[lindex $setting 1] eq "-signal met1-met4 -clock met3-met4" ? [continue] : $setting}}]
check [expr {[llength $settings] > 0 && [llength $bad_settings] == 0}] \
  "layout scripts route signals on met1 to met4 ([llength $settings] settings, off: $bad_settings)"

# Address drivers and capture registers beside their macro pins
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {iterm inst} {
  lassign [pin_centre $iterm] px py
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
}
# Input pins on the nets given, looking through the buffers that repair put in
proc loads_past_buffers {nets} {
  set loads {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        } else {
          lappend loads $load
        }
      }
    }
    set nets $next
  }
  return $loads
}

# Cell of an address chain that drives the given input: the wrapper's own instance for that
# port and bit, of the given master, with that input as its only load
proc chain_cell {iterm macro port bit role master} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set inst [[$net getFirstOutput] getInst]
  set prefix [regsub {u_macro$} [$macro getName] {}]
  set name [$inst getName]
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {[[$inst getMaster] getName] ne $master || [string first $prefix $name] != 0 \
      || ![regexp "^u_addr${port}_$role\\W*$bit\\W*\$" [string range $name [string length $prefix] end]] \
      || $loads != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return $inst
}

proc is_register {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

set driver_worst 0
set driver_bad {}
set pre_worst 0
set pre_bad {}
set buffer_worst 0
set buffer_bad {}
set address_pins 0
set pre_count 0
set buffer_count 0
set capture_worst 0
set capture_bad {}
set capture_count 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[regexp {^addr([01])\[([0-9]+)\]$} $pin -> port bit]} {
      incr address_pins
      set driver [chain_cell $iterm $macro $port $bit drv sky130_fd_sc_hd__clkinv_16]
      if {$driver eq ""} {
        lappend driver_bad "[$macro getName]/$pin"
        continue
      }
      set far [distance $iterm $driver]
      set driver_worst [expr {max($driver_worst, $far)}]
      if {$far > $farthest_driver * $dbu} {
        lappend driver_bad "[$macro getName]/$pin [um $far]"
      }
      set input [$driver findITerm A]
      set pre [chain_cell $input $macro $port $bit pre sky130_fd_sc_hd__clkinv_16]
      if {$pre eq ""} {
        lappend pre_bad [$driver getName]
        continue
      }
      incr pre_count
      set far [distance $input $pre]
      set pre_worst [expr {max($pre_worst, $far)}]
      if {$far > $farthest_pre * $dbu} {
        lappend pre_bad "[$pre getName] [um $far]"
      }
      set input [$pre findITerm A]
      set buffer [chain_cell $input $macro $port $bit buf sky130_fd_sc_hd__buf_16]
      if {$buffer eq ""} {
        lappend buffer_bad [$pre getName]
        continue
      }
      incr buffer_count
      set far [distance $input $buffer]
      set buffer_worst [expr {max($buffer_worst, $far)}]
      if {$far > $farthest_buffer * $dbu} {
        lappend buffer_bad "[$buffer getName] [um $far]"
      }
    } elseif {[regexp {^dout[01]\[} $pin] && $net ne "NULL"} {
      set frontier [list $net]
      set registers {}
      for {set level 0} {$level < 3 && [llength $registers] == 0} {incr level} {
        set next {}
        foreach load [loads_past_buffers $frontier] {
          set inst [$load getInst]
          if {[is_register $inst]} {
            lappend registers $inst
          } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
        set frontier $next
      }
      foreach register [lsort -unique $registers] {
        incr capture_count
        set far [distance $iterm $register]
        set capture_worst [expr {max($capture_worst, $far)}]
        if {$far > $farthest_capture * $dbu} {
          lappend capture_bad "[$register getName] [um $far]"
        }
      }
    }
  }
}
check [expr {$address_pins > 0 && [llength $driver_bad] == 0}] \
  [format "every one of %d address pins driven by its own clkinv_16 u_addr*_drv within %.0f um (worst %.2f um) %s" $address_pins $farthest_driver [um $driver_worst] [lrange $driver_bad 0 5]]
check [expr {$pre_count == $address_pins && [llength $pre_bad] == 0}] \
  [format "every address driver fed by its own clkinv_16 u_addr*_pre within %.0f um (%d found, worst %.2f um) %s" $farthest_pre $pre_count [um $pre_worst] [lrange $pre_bad 0 5]]
check [expr {$buffer_count == $address_pins && [llength $buffer_bad] == 0}] \
  [format "every address pre-driver fed by its own buf_16 u_addr*_buf within %.0f um (%d found, worst %.2f um) %s" $farthest_buffer $buffer_count [um $buffer_worst] [lrange $buffer_bad 0 5]]
check [expr {$capture_count > 0 && [llength $capture_bad] == 0}] \
  [format "%d read capture registers within %.0f um of their dout pins (worst %.2f um) %s" $capture_count $farthest_capture [um $capture_worst] [lrange $capture_bad 0 5]]

# Scan chains traced through the netlist from scan_in to scan_out
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Scan data pins and ports that a net reaches through buffers and inverters
proc scan_successors {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach each $frontier {
      foreach bterm [$each getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach load [$each getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {$pin eq "A" && [regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set chain_flops [dict create]
set chain_problems {}
set expected_clock [dict create 0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_apb 7 clk_err]
set chain_count 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$port getNet]
  set order {}
  set ended 0
  while {!$ended} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or breaks after [llength $order] flops"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends at $target"
      }
      set ended 1
    } else {
      if {[llength $order] > 100000} {
        lappend chain_problems "chain $chain loops"
        break
      }
      lappend order $target
      set net [[$target findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend chain_problems "chain $chain stops at [$target getName]"
        break
      }
    }
  }
  if {!$ended} {
    continue
  }
  incr chain_count
  dict set chain_flops $chain $order
  set clocks [lsort -unique [lmap flop $order {clock_of $flop}]]
  if {$clocks ne [list [dict get $expected_clock $chain]]} {
    lappend chain_problems "chain $chain clocks $clocks"
  }
  if {[llength $order] > 0 && [string match *sync_stage0* [[lindex $order end] getName]]} {
    lappend chain_problems "chain $chain ends on [[lindex $order end] getName]"
  }
}
check [expr {$chain_count == 8}] "eight scan chains traced from scan_in to scan_out ($chain_count)"
check [expr {[llength $chain_problems] == 0}] "each chain in its one clock domain, none ending on a synchronizer first stage [lrange $chain_problems 0 5]"

set core_lengths [lmap chain {0 1 2 3 4 5} {expr {[dict exists $chain_flops $chain] ? [llength [dict get $chain_flops $chain]] : 0}}]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check [expr {$spread <= 1}] "core chains balanced within one flop (lengths $core_lengths)"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
  }
}
set on_chains 0
dict for {chain order} $chain_flops {
  incr on_chains [llength $order]
}
check [expr {$scan_flops == $on_chains && $scan_flops > 0}] "every scan flop on a chain ($on_chains of $scan_flops)"

set listed [dict create]
if {[file readable $::env(CHAIN_LIST)]} {
  set file [open $::env(CHAIN_LIST)]
  foreach line [split [read $file] \n] {
    if {[regexp {^([0-9]+)\s+\S+\s+[0-9]+\s+(\S+)$} $line -> chain name]} {
      dict lappend listed $chain $name
    }
  }
  close $file
}
set listing_ok [expr {[dict size $listed] == 8}]
dict for {chain order} $chain_flops {
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lmap flop $order {$flop getName}]} {
    set listing_ok 0
  }
}
check $listing_ok "chain listing [file tail $::env(CHAIN_LIST)] matches the stitched netlist"

# Buffer tree on scan_en
set widest 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      set inst [$load getInst]
      if {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
}
check [expr {$widest <= $scan_en_fanout}] "scan_en reaches its loads through a buffer tree (widest net $widest loads, at most $scan_en_fanout)"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
