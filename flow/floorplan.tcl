# Floorplan, power grid and pins of bureya_dpd

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite unithd]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Macros by master and instance name
set table_master sky130_sram_2kbyte_1rw1r_32x512_8
set small_master sky130_sram_1kbyte_1rw1r_32x256_8
set tables [dict create]
set ncos [dict create]
set queue ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $table_master && [regexp {g_lane[^0-9a-zA-Z]*([0-9]+)[^a-zA-Z]*u_lane[^a-zA-Z]+u_table[^a-zA-Z]+u_sram[^a-zA-Z]+u_macro$} $name -> lane]} {
    dict set tables $lane $inst
  } elseif {$master eq $small_master && [regexp {g_lane[^0-9a-zA-Z]*([0-9]+)[^a-zA-Z]*u_lane[^a-zA-Z]+u_nco[^a-zA-Z]+u_sram[^a-zA-Z]+u_macro$} $name -> lane]} {
    dict set ncos $lane $inst
  } elseif {$master eq $small_master && [regexp {u_err_queue[^a-zA-Z]+u_sram[^a-zA-Z]+u_macro$} $name]} {
    set queue $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set lane_count [dict size $tables]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $tables $lane] || ![dict exists $ncos $lane]} {
    error "lane $lane lacks a table or an NCO table; found tables [lsort [dict keys $tables]], NCO tables [lsort [dict keys $ncos]]"
  }
}
if {[dict size $ncos] != $lane_count || $queue eq ""} {
  error "found $lane_count tables, [dict size $ncos] NCO tables and [expr {$queue ne ""}] queue"
}

# Macro rows by lane count: tables packed from the west end, NCO tables from the east end
# (T is a table, N an NCO table, with its lane). With three lanes a row of two tables and two
# NCO tables is wider than the core, so lane 1, whose logic runs through the centre of the
# middle band, has its table in the south row and its NCO table in the north row.
set arrangements {
  3 {south {{T0 T1} {N0}} north {{T2} {N1 N2}}}
  4 {south {{T0 T1} {N1 N0}} north {{T2 T3} {N3 N2}}}
}
if {![dict exists $arrangements $lane_count]} {
  error "no macro arrangement for $lane_count lanes (drawn for [join [dict keys $arrangements] { and }])"
}
set rows [dict get $arrangements $lane_count]

proc macro_named {key} {
  set lane [string range $key 1 end]
  if {[string index $key 0] eq "T"} {
    return [dict get $::tables $lane]
  }
  return [dict get $::ncos $lane]
}

proc row_macros {row} {
  return [lmap key [concat {*}[dict get $::rows $row]] {macro_named $key}]
}

# Area as the placer counts it, flops at their scan twins' size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "[$inst getName] has no scan twin $twin"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Pin orientation of a macro from its LEF pins
proc pin_centre {master pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[regexp $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc orient_for {master port0_edge addr1_side} {
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [pin_centre $master {^(din0|dout0)\[}] port0_x port0_y
  lassign [pin_centre $master {^addr1\[}] addr1_x addr1_y
  foreach orient {R0 MX MY R180} {
    set y $port0_y
    set x $addr1_x
    if {$orient eq "MX" || $orient eq "R180"} {
      set y [expr {$height - $port0_y}]
    }
    if {$orient eq "MY" || $orient eq "R180"} {
      set x [expr {$width - $addr1_x}]
    }
    if {($y < $height / 2.0) == ($port0_edge eq "S") && ($x < $width / 2.0) == ($addr1_side eq "W")} {
      return $orient
    }
  }
  error "no orientation of [$master getName] puts port 0 $port0_edge and addr1 $addr1_side"
}

# Port 0 faces the edge channel and the read address side faces the lane's input, which is west.
set orients [dict create]
foreach {row edge} {south S north N} {
  foreach macro [row_macros $row] {
    dict set orients $macro [orient_for [$macro getMaster] $edge W]
  }
}
set small_width [[$queue getMaster] getWidth]
set small_height [[$queue getMaster] getHeight]
set queue_orient [orient_for [$queue getMaster] N E]

# Ports by edge, in the order they are laid out
proc port_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set north_ports [concat \
  [port_bits {^apb_paddr}] [port_bits {^apb_pwdata}] \
  [port_bits {^apb_psel$}] [port_bits {^apb_penable$}] [port_bits {^apb_pwrite$}] \
  [port_bits {^apb_prdata}] [port_bits {^apb_pready$}] [port_bits {^apb_pslverr$}] \
  [port_bits {^clk_apb$}] [port_bits {^rst_apb_n$}] [port_bits {^clk_err$}] [port_bits {^rst_err_n$}] \
  [port_bits {^err_valid$}] [port_bits {^err_ready$}] [port_bits {^err_data}]]
set east_ports [concat \
  [lrange [port_bits {^dac_data}] 0 15] [port_bits {^dac_valid$}] \
  [port_bits {^clk_core$}] [port_bits {^rst_core_n$}] [lrange [port_bits {^dac_data}] 16 end]]
set south_ports {}
foreach chain {0 1 2 3} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_ports scan_en test_mode
foreach chain {4 5 6 7} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_groups [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  dict set west_groups $lane [concat \
    [port_bits "^sym_valid\\\[$lane\\\]\$"] [port_bits "^sym_ready\\\[$lane\\\]\$"] \
    [lrange [port_bits {^sym_data}] [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
}
set placed_ports [concat $north_ports $east_ports $south_ports {*}[dict values $west_groups]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}

# Sizes and margins
set target_util 0.58
set core_margin [to_dbu 5.0]
set macro_gap [to_dbu 60.0]
set edge_channel [to_dbu 60.0]
set end_channel_least [to_dbu 30.0]
set end_channel_most [to_dbu 60.0]
set halo 5.0
set gcell [to_dbu 6.9]
set gcell_offset [to_dbu 0.8]
set vertical_pin_pitch [to_dbu 0.92]
set horizontal_pin_pitch [to_dbu 1.36]
set south_pin_pitch [to_dbu 3.68]
set central_gap_least [dict create \
  north [expr {max($macro_gap, [llength $north_ports] * $vertical_pin_pitch + [to_dbu 6.0])}] \
  south [expr {max($macro_gap, [llength $south_ports] * $south_pin_pitch + [to_dbu 6.0])}]]

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# Top edge of a macro just above a global-routing cell line, within the bounds given
proc macro_bottom {height top_least top_most} {
  set step $::gcell
  set top [expr {[snap_up [expr {$top_least - $::gcell_offset}] $step] + $::gcell_offset}]
  if {$top > $top_most} {
    error "no macro top edge fits between [to_um $top_least] and [to_um $top_most]"
  }
  return [expr {$top - $height}]
}

proc place_block {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc widths_of {macros} {
  set sum 0
  foreach macro $macros {
    incr sum [[$macro getMaster] getWidth]
  }
  return $sum
}

# The outline was fixed at the RTL freeze, 4:3 at 58% of the frozen netlist, and the die-area goal
# holds it. The netlist of release 1.1 lost its hold multiplexers, so the same outline now comes out
# under 58%.
set die_width [to_dbu 2424.48]
set die_height [to_dbu 1818.36]
set tap_area 0.0
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - $core_margin - $core_x0}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - $core_margin - $core_y0}] $row_height]}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
  -core_area [list [to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]]

# End channels as wide as the narrower row allows, the same in both rows
set core_width [expr {$core_x1 - $core_x0}]
set end_channel $end_channel_most
dict for {row groups} $rows {
  lassign $groups west_keys east_keys
  set gaps [expr {[llength $west_keys] + [llength $east_keys] - 2}]
  set row_slack [expr {$core_width - [widths_of [row_macros $row]] - $gaps * $macro_gap}]
  set end_channel [expr {min($end_channel, ($row_slack - [dict get $central_gap_least $row]) / 2 - 2 * $site_width)}]
}
if {$end_channel < $end_channel_least} {
  error "core [to_um $core_width] um wide leaves end channels of [to_um $end_channel] um, under [to_um $end_channel_least]"
}

# Two macro rows, tables from the west end and NCO tables from the east end
set macro_x [dict create]
set north_top [expr {[snap_down [expr {$core_y1 - $edge_channel - $gcell_offset}] $gcell] + $gcell_offset}]
dict for {row groups} $rows {
  lassign $groups west_keys east_keys
  set x [snap_up [expr {$core_x0 + $end_channel}] $site_width]
  foreach key $west_keys {
    set macro [macro_named $key]
    dict set macro_x $macro $x
    set x [snap_up [expr {$x + [[$macro getMaster] getWidth] + $macro_gap}] $site_width]
  }
  set x_end [expr {$core_x1 - $end_channel}]
  foreach key [lreverse $east_keys] {
    set macro [macro_named $key]
    set x [snap_down [expr {$x_end - [[$macro getMaster] getWidth]}] $site_width]
    dict set macro_x $macro $x
    set x_end [expr {$x - $macro_gap}]
  }
  foreach macro [row_macros $row] {
    set height [[$macro getMaster] getHeight]
    if {$row eq "south"} {
      set y [macro_bottom $height [expr {$core_y0 + $edge_channel + $height}] $core_y1]
    } else {
      set y [expr {$north_top - $height}]
    }
    place_block $macro [dict get $orients $macro] [dict get $macro_x $macro] $y
  }
}

# Record queue in the middle band, centred in the west half
set band_y0 [tcl::mathfunc::max {*}[lmap macro [row_macros south] {[$macro getBBox] yMax}]]
set band_y1 [tcl::mathfunc::min {*}[lmap macro [row_macros north] {[$macro getBBox] yMin}]]
set queue_x [snap_down [expr {$core_x0 + $core_width / 4 - $small_width / 2}] $site_width]
# Its addr1 pins face north. Of the routing-grid tops within two cells below the centred one, we
# take the one whose halo leaves the least gap to the first whole row above it, since the address
# drivers stack there four rows deep and the last wire sets the pin's slew.
set queue_top_least [expr {($band_y0 + $band_y1 + $small_height) / 2 - $gcell / 2}]
set centred_y [macro_bottom $small_height $queue_top_least $band_y1]
set queue_y $centred_y
set queue_gap ""
for {set step 0} {$step <= 2} {incr step} {
  set y [expr {$centred_y - $step * $gcell}]
  set top [expr {$y + $small_height}]
  set first_row [expr {$core_y0 + [snap_up [expr {$top + [to_dbu $halo] - $core_y0}] $row_height]}]
  if {$queue_gap eq "" || $first_row - $top < $queue_gap} {
    set queue_gap [expr {$first_row - $top}]
    set queue_y $y
  }
}
place_block $queue $queue_orient $queue_x $queue_y

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um, utilization %.4f" \
  [to_um $die_width] [to_um $die_height] $utilization]
if {$utilization > $target_util + 0.002} {
  error "utilization [format %.4f $utilization] is over the outline's [expr {100 * $target_util}]%"
}

# Channel and gap widths
set problems {}
proc need {what value least} {
  if {$value < $least} {
    lappend ::problems "$what is [to_um $value] um, under [to_um $least] um"
  }
}
set channel_report {}
proc channel {what value} {
  lappend ::channel_report [format "%-40s %10s um" $what [to_um $value]]
}
dict for {row groups} $rows {
  lassign $groups west_keys east_keys
  set keys [concat $west_keys $east_keys]
  set first [[macro_named [lindex $keys 0]] getBBox]
  set last [[macro_named [lindex $keys end]] getBBox]
  need "$row west end channel" [expr {[$first xMin] - $core_x0}] $end_channel_least
  channel "$row west end channel" [expr {[$first xMin] - $core_x0}]
  for {set index 1} {$index < [llength $keys]} {incr index} {
    set west_key [lindex $keys [expr {$index - 1}]]
    set east_key [lindex $keys $index]
    set gap [expr {[[[macro_named $east_key] getBBox] xMin] - [[[macro_named $west_key] getBBox] xMax]}]
    if {$index == [llength $west_keys]} {
      need "$row central gap $west_key-$east_key" $gap [dict get $central_gap_least $row]
      channel "$row central gap $west_key-$east_key" $gap
    } else {
      need "$row gap $west_key-$east_key" $gap $macro_gap
      channel "$row gap $west_key-$east_key" $gap
    }
  }
  need "$row east end channel" [expr {$core_x1 - [$last xMax]}] $end_channel_least
  channel "$row east end channel" [expr {$core_x1 - [$last xMax]}]
  set edge_least ""
  foreach macro [row_macros $row] {
    set box [$macro getBBox]
    set edge [expr {$row eq "south" ? [$box yMin] - $core_y0 : $core_y1 - [$box yMax]}]
    need "$row edge channel at [$macro getName]" $edge $edge_channel
    set edge_least [expr {$edge_least eq "" ? $edge : min($edge_least, $edge)}]
  }
  channel "$row edge channel" $edge_least
}
set queue_box [$queue getBBox]
need "queue to south row" [expr {[$queue_box yMin] - $band_y0}] $macro_gap
need "queue to north row" [expr {$band_y1 - [$queue_box yMax]}] $macro_gap
need "queue to west core edge" [expr {[$queue_box xMin] - $core_x0}] $macro_gap
channel "middle band height" [expr {$band_y1 - $band_y0}]
channel "queue to south row" [expr {[$queue_box yMin] - $band_y0}]
channel "queue to north row" [expr {$band_y1 - [$queue_box yMax]}]
channel "queue to west core edge" [expr {[$queue_box xMin] - $core_x0}]
if {[llength $problems] > 0} {
  error "floorplan channels too narrow:\n  [join $problems "\n  "]"
}

# Soft blockages over the end channels and the gaps inside each group of a row keep logic out
# of their mouths; the central gaps stay open.
dict for {row groups} $rows {
  lassign $groups west_keys east_keys
  set macros [row_macros $row]
  set y0 [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set spans [list $core_x0 [[[lindex $macros 0] getBBox] xMin]]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    if {$index != [llength $west_keys]} {
      lappend spans [[[lindex $macros [expr {$index - 1}]] getBBox] xMax] [[[lindex $macros $index] getBBox] xMin]
    }
  }
  lappend spans [[[lindex $macros end] getBBox] xMax] $core_x1
  foreach {x0 x1} $spans {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# Hard blockages over each macro and its halo, which legalization keeps clear
set halo_dbu [to_dbu $halo]
foreach macro [concat [row_macros south] [row_macros north] [list $queue]] {
  set box [$macro getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Tracks and routing layers
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal met1-met4 -clock met3-met4

# Power grid
foreach name {VDD VSS} {
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -macro -cells {sky130_sram_.*} -halo $halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen -dont_add_pins

# Supply pins only at the west and east ends of the met5 straps, where the chip grid joins
set met5 [[$db getTech] findLayer met5]
set pin_length [to_dbu 3.2]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  $net setSpecial
  $net setSigType $type
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      if {[$box xMin] <= 0 && [$box xMax] >= $die_width} {
        foreach {x0 x1} [list 0 $pin_length [expr {$die_width - $pin_length}] $die_width] {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
          $pin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  if {$ends == 0} {
    error "no met5 strap of $name reaches both die edges"
  }
}

# Signal pins: west and east on met3, north and south on met2
set h_layer met3
set v_layer met2
proc pin_row {ports layer edge centre pitch} {
  set first [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {round($first + $index * $pitch)}]
    switch $edge {
      west { set location [list 0 [to_um $along]] }
      east { set location [list [to_um $::die_width] [to_um $along]] }
      north { set location [list [to_um $along] [to_um $::die_height]] }
      south { set location [list [to_um $along] 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# North and south pins in their row's central gap
proc central_gap_centre {row} {
  lassign [dict get $::rows $row] west_keys east_keys
  set west [[macro_named [lindex $west_keys end]] getBBox]
  set east [[macro_named [lindex $east_keys 0]] getBBox]
  return [expr {([$west xMax] + [$east xMin]) / 2}]
}
pin_row $north_ports $v_layer north [central_gap_centre north] $vertical_pin_pitch
pin_row $south_ports $v_layer south [central_gap_centre south] $south_pin_pitch
pin_row $east_ports $h_layer east [expr {($band_y0 + $band_y1) / 2}] $horizontal_pin_pitch

# Symbol pins by lane from south to north: the south row's lanes west to east, then the north
# row's east to west, so that each lane enters beside the band it runs along.
set lane_order {}
foreach key [lindex [dict get $rows south] 0] {
  lappend lane_order [string range $key 1 end]
}
foreach key [lreverse [lindex [dict get $rows north] 0]] {
  lappend lane_order [string range $key 1 end]
}
set slot 0
foreach lane $lane_order {
  set centre [expr {$band_y0 + ($band_y1 - $band_y0) * (2 * $slot + 1) / (2 * $lane_count)}]
  pin_row [dict get $west_groups $lane] $h_layer west $centre $horizontal_pin_pitch
  incr slot
}

# Free sites in the rows, for cells pinned beside the macros
set free_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_is_free {y x0 x1} {
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free spot for a cell whose centre should be at x y; the cell keeps it, fixed.
proc pin_cell {inst x y width} {
  set best ""
  set best_cost ""
  set height $::row_height
  foreach row_y [dict keys $::free_rows] {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > [to_dbu 40.0] || ($best_cost ne "" && $dy >= $best_cost)} {
      continue
    }
    foreach span [dict get $::free_rows $row_y] {
      lassign $span row_x0 row_x1 orient
      set start [expr {$row_x0 + [snap_down [expr {$x - $width / 2 - $row_x0}] $::site_width]}]
      for {set step 0} {$step < 200} {incr step} {
        if {$best_cost ne "" && ($step - 1) * $::site_width > $best_cost} {
          break
        }
        foreach sign {1 -1} {
          set x0 [expr {$start + $sign * $step * $::site_width}]
          set x1 [expr {$x0 + $width}]
          if {$x0 < $row_x0 || $x1 > $row_x1} {
            continue
          }
          set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
          if {$best_cost ne "" && $cost >= $best_cost} {
            continue
          }
          if {[site_is_free $row_y $x0 $x1]} {
            set best [list $x0 $row_y $orient]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [to_um $x] [to_um $y] for [$inst getName]"
  }
  lassign $best x0 row_y orient
  $inst setOrient $orient
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $row_y [list $x0 [expr {$x0 + $width}]]
}

# Manhattan distance from a macro pin to the centre of a cell
proc pin_distance {iterm inst width} {
  lassign [$iterm getAvgXY] ok x y
  set box [$inst getBBox]
  return [expr {abs([$box xMin] + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Point just outside the macro edge that a pin lies on, for a cell of the given size
proc beside_pin {macro iterm width} {
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] ok x y
  set clearance [expr {[to_dbu $::halo] + [to_dbu 0.5]}]
  set to_west [expr {$x - [$box xMin]}]
  set to_east [expr {[$box xMax] - $x}]
  set to_south [expr {$y - [$box yMin]}]
  set to_north [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -integer [list $to_west $to_east $to_south $to_north]] 0]
  if {$nearest == $to_west} {
    return [list [expr {[$box xMin] - $clearance - $width / 2}] $y]
  } elseif {$nearest == $to_east} {
    return [list [expr {[$box xMax] + $clearance + $width / 2}] $y]
  } elseif {$nearest == $to_south} {
    return [list $x [expr {[$box yMin] - $clearance - $::row_height / 2}]]
  }
  return [list $x [expr {[$box yMax] + $clearance + $::row_height / 2}]]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[scan_twin [[$inst getMaster] getName]] ne "" || [$inst findITerm SCD] ne "NULL"}]
}

# Registers fed by a macro output, directly or through at most two gates
proc capture_registers {iterm} {
  set found {}
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < 3 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          if {[lsearch -exact $found $inst] < 0} {
            lappend found $inst
          }
        } else {
          set output [$inst getFirstOutput]
          if {$output ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $found] > 0} {
      break
    }
    set frontier $next
  }
  return $found
}

proc pinned_width {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    return [expr {max([$master getWidth], [[$::db findMaster $twin] getWidth])}]
  }
  return [$master getWidth]
}

# Point beside a pinned cell on its side away from the macro, for the next cell of a pair
proc outside_of {macro inst width} {
  set macro_box [$macro getBBox]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] <= [$macro_box xMin]} {
    return [list [expr {[$box xMin] - $width / 2}] $y]
  } elseif {[$box xMin] >= [$macro_box xMax]} {
    return [list [expr {[$box xMax] + $width / 2}] $y]
  } elseif {[$box yMax] <= [$macro_box yMin]} {
    return [list $x [expr {$y - $::row_height}]]
  }
  return [list $x [expr {$y + $::row_height}]]
}

# Cell of an address chain that drives the given input, checked by master and by name: the
# wrapper's own instance for that port and bit, with no other load on its output.
proc chain_cell {iterm macro port bit role master} {
  set inst [driver_of $iterm]
  set prefix [regsub {u_macro$} [$macro getName] {}]
  set expected "u_addr${port}_$role\\W*$bit\\W*"
  set owner [expr {$inst eq "" ? "nothing" : [$inst getName]}]
  if {$inst eq "" || [[$inst getMaster] getName] ne $master \
      || [string first $prefix [$inst getName]] != 0 \
      || ![regexp "^$expected\$" [string range [$inst getName] [string length $prefix] end]]} {
    error "[$macro getName]/addr$port\[$bit\]: the chain's $role cell is $owner, not a $master u_addr${port}_$role\[$bit\] of the wrapper"
  }
  set loads 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
    error "[$inst getName] drives $loads loads, not the one of its chain"
  }
  return $inst
}

# Address chains: at each address pin a clkinv_16 driver, beside it the clkinv_16 that feeds
# it, and beside that the buffer that takes the address register
# The wrapper's buf_8 is placed as a buf_16. Its sharper edge speeds the pre-driver and the driver,
# which keeps the pin under 0.04 ns with the kit update's heavier met1 to met3 wires.
set chain_buffer [$db findMaster sky130_fd_sc_hd__buf_16]
set macros [concat [dict values $tables] [dict values $ncos] [list $queue]]
set driver_count 0
set driver_worst 0
set pre_worst 0
set buffer_worst 0
set chains {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^addr([01])\[([0-9]+)\]$} $pin -> port bit]} {
      continue
    }
    set driver [chain_cell $iterm $macro $port $bit drv sky130_fd_sc_hd__clkinv_16]
    set pre [chain_cell [$driver findITerm A] $macro $port $bit pre sky130_fd_sc_hd__clkinv_16]
    set buffer [chain_cell [$pre findITerm A] $macro $port $bit buf sky130_fd_sc_hd__buf_8]
    $buffer swapMaster $chain_buffer
    set width [[$driver getMaster] getWidth]
    lassign [beside_pin $macro $iterm $width] x y
    pin_cell $driver $x $y $width
    $driver setDoNotTouch 1
    set driver_worst [expr {max($driver_worst, [pin_distance $iterm $driver $width])}]
    lappend chains [list $macro $driver $pre $buffer]
    incr driver_count
  }
}

# The drivers take the sites next to the pins first, where pins stand close together, then the
# inverters, then the buffers.
foreach chain $chains {
  lassign $chain macro driver pre
  set width [[$pre getMaster] getWidth]
  lassign [outside_of $macro $driver $width] x y
  pin_cell $pre $x $y $width
  $pre setDoNotTouch 1
  set pre_worst [expr {max($pre_worst, [pin_distance [$driver findITerm A] $pre $width])}]
}
foreach chain $chains {
  lassign $chain macro driver pre buffer
  set width [[$buffer getMaster] getWidth]
  lassign [outside_of $macro $pre $width] x y
  pin_cell $buffer $x $y $width
  $buffer setDoNotTouch 1
  set buffer_worst [expr {max($buffer_worst, [pin_distance [$pre findITerm A] $buffer $width])}]
}

# Gates that a macro output drives on its way to the capture register, such as the forwarding
# mux. Left free, the placer pulls them toward their other inputs and the read data cross the die.
proc read_gates {iterm} {
  set gates {}
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && ![is_register $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

set capture_count 0
set capture_worst 0
set gate_count 0
set gate_worst 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gates [read_gates $iterm]
    if {[llength $gates] <= 2} {
      foreach gate $gates {
        if {[$gate getPlacementStatus] eq "FIRM"} {
          continue
        }
        set width [[$gate getMaster] getWidth]
        lassign [beside_pin $macro $iterm $width] x y
        pin_cell $gate $x $y $width
        set gate_worst [expr {max($gate_worst, [pin_distance $iterm $gate $width])}]
        incr gate_count
      }
    }
    foreach register [capture_registers $iterm] {
      if {[$register getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [pinned_width $register]
      lassign [beside_pin $macro $iterm $width] x y
      pin_cell $register $x $y $width
      set capture_worst [expr {max($capture_worst, [pin_distance $iterm $register $width])}]
      incr capture_count
    }
  }
}

# Report
set report [open $::env(RESULTS_DIR)/1_floorplan.rpt w]
puts $report [format "die %s x %s um, core %s %s %s %s um" [to_um $die_width] [to_um $die_height] \
  [to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]]
puts $report [format "cells with scan twins %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
  $cell_area $tap_area $macro_area $core_area [expr {100 * $utilization}]]
puts $report "lanes $lane_count, south row [dict get $rows south], north row [dict get $rows north], queue in the middle band"
puts $report "\nmacro                                              orient  x_um       y_um"
foreach macro $macros {
  set box [$macro getBBox]
  puts $report [format "%-50s %-6s %10s %10s" [$macro getName] [$macro getOrient] [to_um [$box xMin]] [to_um [$box yMin]]]
}
puts $report "\n[join $channel_report \n]"
puts $report [format "\naddress drivers %d, farthest %s um from its pin (Manhattan, centre)" $driver_count [to_um $driver_worst]]
puts $report [format "address pre-drivers %d, farthest %s um from its driver's input" $driver_count [to_um $pre_worst]]
puts $report [format "address buffers %d, farthest %s um from its pre-driver's input" $driver_count [to_um $buffer_worst]]
puts $report [format "read gates %d, farthest %s um from its pin" $gate_count [to_um $gate_worst]]
puts $report [format "capture registers %d, farthest %s um from its pin" $capture_count [to_um $capture_worst]]
puts $report "pins: north [llength $north_ports], west [llength [concat {*}[dict values $west_groups]]], east [llength $east_ports], south [llength $south_ports]"
close $report

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
