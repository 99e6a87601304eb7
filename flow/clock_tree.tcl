# clk_core trunk, H-tree and taps, gate clones and sinks on the taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
# Tree pitch
# A clkbuf_16 stage costs its own delay into the wire's capacitance, since the wire's resistance
# adds only a few picoseconds at these lengths, so fewer and longer stages are faster. At 600 um of
# met3 a stage reads 0.42 ns and 0.20 ns of slew at ss, and 0.138 ns at tt (placement estimate),
# under the 0.15 ns that sign-off allows at a register's clock pin. No register hangs on these nets.
set tree_pitch 600.0
set tree_report [open $::env(RESULTS_DIR)/4_clock_tree.rpt w]

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Macros, rows and channels
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set macro_boxes {}
set south_row {}
set north_row {}
set band_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  lappend macro_boxes $entry
  if {[lindex $entry 3] < $core_mid_y} {
    lappend south_row $entry
  } elseif {[lindex $entry 1] > $core_mid_y} {
    lappend north_row $entry
  } else {
    lappend band_macros $entry
  }
}
set band_y0 [tcl::mathfunc::max {*}[lmap box $south_row {lindex $box 3}]]
set band_y1 [tcl::mathfunc::min {*}[lmap box $north_row {lindex $box 1}]]
set south_y0 [tcl::mathfunc::min {*}[lmap box $south_row {lindex $box 1}]]
set north_y1 [tcl::mathfunc::max {*}[lmap box $north_row {lindex $box 3}]]

# H-tree bars
# The lower bar passes below the record queue and the upper one above it, with room for the buffers.
set clearance 15.0
set band_height [expr {$band_y1 - $band_y0}]
set bar_y0 [expr {$band_y0 + $band_height / 4.0}]
set bar_y1 [expr {$band_y1 - $band_height / 4.0}]
foreach box $band_macros {
  lassign $box x0 y0 x1 y1
  set bar_y0 [expr {min($bar_y0, $y0 - $clearance)}]
  set bar_y1 [expr {max($bar_y1, $y1 + $clearance)}]
}
set root_x [expr {($core_x0 + $core_x1) / 2.0}]
set root_y [expr {($bar_y0 + $bar_y1) / 2.0}]
set core_width [expr {$core_x1 - $core_x0}]

# Legal sites
# A tree cell takes a free site of a row near its point, clear of fixed cells, macros and the other
# tree cells. The placed logic around it moves at the next legalization.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set taken {}

set first_row_y [lindex $rows 0 0]

proc take {x0 y0 x1 y1} {
  set row_y [expr {$::first_row_y + (($y0 - $::first_row_y) / $::row_height) * $::row_height}]
  for {} {$row_y < $y1} {incr row_y $::row_height} {
    if {$row_y + $::row_height > $y0} {
      dict lappend ::taken $row_y [list $x0 $x1]
    }
  }
}

set halo [to_dbu 5.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst isFixed]} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc site_free {row_y x0 x1} {
  if {![dict exists $::taken $row_y]} {
    return 1
  }
  foreach span [dict get $::taken $row_y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc place_cell {inst x y {status FIRM}} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set want_x [to_dbu $x]
  set want_y [to_dbu $y]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 orient
    if {abs($row_y - $want_y) > [to_dbu 30.0]} {
      continue
    }
    set start [expr {$row_x0 + (($want_x - $row_x0) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {(($step + 1) / 2) * ($step % 2 ? 1 : -1) * $::site_width}]
      set cell_x [expr {$start + $offset}]
      if {$cell_x < $row_x0 || $cell_x + $width > $row_x1} {
        continue
      }
      if {[site_free $row_y $cell_x [expr {$cell_x + $width}]]} {
        set cost [expr {abs($cell_x - $want_x) + abs($row_y - $want_y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $cell_x $row_y $orient]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site for [$inst getName] near $x $y"
  }
  lassign $best cost cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus $status
  take $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]
}

# Tree buffers
# Each stage is one clkbuf_16. A node drives each of its branches through a buffer of its own.
set tree_cells {}
set tree_nets {}

proc tree_stage {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer_master clk_core_tree_${name}_buf]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block clk_core_tree_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::tree_cells $inst
  lappend ::tree_nets $net
  return $net
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc point_at {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $length || $b eq [lindex $points end]} {
      set t [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$ax + ($bx - $ax) * $t}] [expr {$ay + ($by - $ay) * $t}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Stages evenly along a route, the first at its start; the net they end in reaches its far end
proc tree_line {name points input stages} {
  set length [path_length $points]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [point_at $points [expr {$length * $stage / $stages}]] x y
    set net [tree_stage ${name}_$stage $x $y $net]
  }
  return $net
}

# A run up to 5% over the pitch keeps its stage count
proc line_stages {points} {
  return [expr {max(1, int(ceil([path_length $points] / (1.05 * $::tree_pitch))))}]
}

# Tap points
# Band taps end the H-tree. The two widest gaps of the macro rows and the edge channel behind each
# macro get taps of their own, on branches routed round the macros from the root.
set quarter [expr {$core_width / 4.0}]
set eighth [expr {$core_width / 8.0}]
set tap_points {}
foreach {side bar_y} [list south $bar_y0 north $bar_y1] {
  foreach index {0 1 2 3} {
    set tap_x [expr {$core_x0 + $eighth * (2 * $index + 1)}]
    dict set tap_points band_[expr {$index + ($side eq "north" ? 4 : 0)}] [list $tap_x $bar_y]
  }
}
foreach {side row row_y channel_y} [list \
    south $south_row [expr {($south_y0 + $band_y0) / 2.0}] [expr {($core_y0 + $south_y0) / 2.0}] \
    north $north_row [expr {($north_y1 + $band_y1) / 2.0}] [expr {($north_y1 + $core_y1) / 2.0}]] {
  set row [lsort -real -index 0 $row]
  set widest 0.0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set width [expr {[lindex $right 0] - [lindex $left 2]}]
    if {$width > $widest} {
      set widest $width
      set gap_x [expr {([lindex $right 0] + [lindex $left 2]) / 2.0}]
    }
  }
  if {$widest > 200.0} {
    dict set tap_points gap_$side [list $gap_x $row_y]
  }
  set index 0
  foreach box $row {
    dict set tap_points channel_${side}_$index [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] $channel_y]
    incr index
  }
}

# Routing grid
# Distances are taken on a 10 um grid round the macros and their halos, so that a sink behind a
# macro row belongs to the tap that reaches it by the shortest route.
set grid 10.0
set grid_x [expr {int(ceil(($core_x1 - $core_x0) / $grid))}]
set grid_y [expr {int(ceil(($core_y1 - $core_y0) / $grid))}]
set blocked [lrepeat [expr {$grid_x * $grid_y}] 0]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  for {set j 0} {$j < $grid_y} {incr j} {
    set cell_y [expr {$core_y0 + ($j + 0.5) * $grid}]
    if {$cell_y < $y0 - 5.0 || $cell_y > $y1 + 5.0} {
      continue
    }
    for {set i 0} {$i < $grid_x} {incr i} {
      set cell_x [expr {$core_x0 + ($i + 0.5) * $grid}]
      if {$cell_x >= $x0 - 5.0 && $cell_x <= $x1 + 5.0} {
        lset blocked [expr {$i + $j * $grid_x}] 1
      }
    }
  }
}

proc grid_cell {x y} {
  set i [expr {min($::grid_x - 1, max(0, int(($x - $::core_x0) / $::grid)))}]
  set j [expr {min($::grid_y - 1, max(0, int(($y - $::core_y0) / $::grid)))}]
  set cell [expr {$i + $j * $::grid_x}]
  if {![lindex $::blocked $cell]} {
    return $cell
  }
  for {set reach 1} {$reach < 40} {incr reach} {
    foreach {di dj} [list $reach 0 -$reach 0 0 $reach 0 -$reach $reach $reach -$reach -$reach $reach -$reach -$reach $reach] {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni >= 0 && $nj >= 0 && $ni < $::grid_x && $nj < $::grid_y && ![lindex $::blocked [expr {$ni + $nj * $::grid_x}]]} {
        return [expr {$ni + $nj * $::grid_x}]
      }
    }
  }
  error "no free grid cell near $x $y"
}

proc grid_distances {start} {
  set distance [lrepeat [expr {$::grid_x * $::grid_y}] -1]
  lset distance $start 0
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    set next [expr {[lindex $distance $cell] + 1}]
    set i [expr {$cell % $::grid_x}]
    set j [expr {$cell / $::grid_x}]
    foreach {ni nj} [list [expr {$i + 1}] $j [expr {$i - 1}] $j $i [expr {$j + 1}] $i [expr {$j - 1}]] {
      if {$ni < 0 || $nj < 0 || $ni >= $::grid_x || $nj >= $::grid_y} {
        continue
      }
      set neighbour [expr {$ni + $nj * $::grid_x}]
      if {[lindex $::blocked $neighbour] || [lindex $distance $neighbour] >= 0} {
        continue
      }
      lset distance $neighbour $next
      lappend queue $neighbour
    }
  }
  return $distance
}

# Route from the root: walk back down the distances, keeping the direction where it can
proc grid_route {distance x y} {
  set cell [grid_cell $x $y]
  set points [list [list $x $y]]
  set direction {}
  while {[lindex $distance $cell] > 0} {
    set i [expr {$cell % $::grid_x}]
    set j [expr {$cell / $::grid_x}]
    set want [expr {[lindex $distance $cell] - 1}]
    set moves [list x+ [expr {$i + 1}] $j x- [expr {$i - 1}] $j y+ $i [expr {$j + 1}] y- $i [expr {$j - 1}]]
    set chosen {}
    foreach {move ni nj} $moves {
      if {$ni < 0 || $nj < 0 || $ni >= $::grid_x || $nj >= $::grid_y} {
        continue
      }
      set neighbour [expr {$ni + $nj * $::grid_x}]
      if {[lindex $distance $neighbour] == $want && ![lindex $::blocked $neighbour]} {
        if {$chosen eq {} || $move eq $direction} {
          set chosen [list $move $neighbour]
        }
      }
    }
    lassign $chosen move cell
    if {$move ne $direction && $direction ne {}} {
      set corner_i [expr {$i}]
      set corner_j [expr {$j}]
      lappend points [list [expr {$::core_x0 + ($corner_i + 0.5) * $::grid}] [expr {$::core_y0 + ($corner_j + 0.5) * $::grid}]]
    }
    set direction $move
  }
  lappend points [list $::root_x $::root_y]
  return [lreverse $points]
}

# Sinks and their regions
set clock_net [$block findNet clk_core]
set tap_distance {}
dict for {name point} $tap_points {
  dict set tap_distance $name [grid_distances [grid_cell {*}$point]]
}

proc pin_region {iterm} {
  set box [$iterm getBBox]
  set cell [grid_cell [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set best {}
  dict for {name distance} $::tap_distance {
    set value [lindex $distance $cell]
    if {$value >= 0 && ($best eq {} || $value < [lindex $best 1])} {
      set best [list $name $value]
    }
  }
  return [lindex $best 0]
}

proc is_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

set direct {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  } else {
    dict lappend direct [pin_region $iterm] $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Sinks in parts of at most part_span across and part_size sinks, cut at the median of the longer
# side. One gate, a clkbuf_16 root and one level of leaves serve a part of this size.
set part_span 350.0
set part_size 320

proc sink_points {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend points [list $iterm [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

proc sink_parts {iterms} {
  return [split_points [sink_points $iterms] $::part_span $::part_size]
}

proc point_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_points {points span size} {
  lassign [point_span $points] width height
  if {[llength $points] <= 1 || (max($width, $height) <= $span && [llength $points] <= $size)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
    [split_points [lrange $sorted $half end] $span $size]]
}

# Gate clones
# A gate gets one gate for each part of its registers in each region, on its own enable and test
# enable. The original keeps its largest part. Every gate stands at its tap, so the free clock ends
# there: with the gates at their registers' centroid the tree builder spread each tap over five
# levels (0.91 ns at ss) to reach them.
set clone_list [open $::env(RESULTS_DIR)/clock_clones.txt w]
puts $clone_list "# instance original region (written by flow/clock_tree.tcl)"
set region_heads {}
foreach gate $gates {
  set by_region {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_region [pin_region $iterm] $iterm
    }
  }
  set parts {}
  dict for {region members} $by_region {
    foreach part [sink_parts $members] {
      lappend parts [list $region $part]
    }
  }
  set parts [lsort -decreasing -command [list apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}] $parts]
  set original [$gate getName]
  set index 0
  foreach entry $parts {
    lassign $entry region part
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master ${original}_${region}_$index]
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${original}_${region}_${index}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $part {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_cell $clone {*}[dict get $tap_points $region] PLACED
    dict lappend region_heads $region [$clone findITerm CLK]
    puts $clone_list "[$clone getName] $original $region"
    incr index
  }
}
close $clone_list

# Registers without a gate and SRAM clock pins behind a buffer of their own at the tap, so that they
# hang at the depth of a gate's registers and are trimmed as a group
set free_heads 0
# Each SRAM clock pin has a free head of its own (clk_core_free_REGION_sram_INDEX_buf), whose level
# and sizes the balance sets against the SRAM's capture registers rather than the common target.
dict for {region members} $direct {
  set index 0
  set parts {}
  set registers {}
  foreach iterm $members {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend parts [list sram_$index [sink_points [list $iterm]]]
      incr index
    } else {
      lappend registers $iterm
    }
  }
  set index 0
  if {$registers ne {}} {
    foreach part [sink_parts $registers] {
      lappend parts [list $index $part]
      incr index
    }
  }
  foreach entry $parts {
    lassign $entry index part
    set buffer [odb::dbInst_create $block $buffer_master clk_core_free_${region}_${index}_buf]
    set net [odb::dbNet_create $block clk_core_free_${region}_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach point $part {
      [lindex $point 0] connect $net
    }
    place_cell $buffer {*}[dict get $tap_points $region] PLACED
    dict lappend region_heads $region [$buffer findITerm A]
    incr free_heads
  }
}

source [file join [file dirname [info script]] clock_local.tcl]

# Trunk from the pin to the H-tree's root
set pin_box [[$clock_net get1stBTerm] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pin_x [expr {min(max($pin_x, $core_x0 + 10.0), $core_x1 - 10.0)}]
set trunk [list [list $pin_x $pin_y] [list $pin_x $root_y] [list $root_x $root_y]]
set root_net [tree_line trunk $trunk $clock_net [line_stages $trunk]]

# H-tree to the band taps
# Every tap lies three stages from the root: root to bar, bar to the half's centre, centre to tap.
# The last stage's net is the tap, which the level buffers at the tap's point take over.
set tap_nets {}
set tap_drivers {}
foreach {side bar_y} [list south $bar_y0 north $bar_y1] {
  set bar_net [tree_line h_$side [list [list $root_x $root_y] [list $root_x $bar_y]] $root_net 1]
  foreach {half sign} {west -1 east 1} {
    set node_x [expr {$root_x + $sign * $quarter}]
    set node_net [tree_line h_${side}_$half [list [list $root_x $bar_y] [list $node_x $bar_y]] $bar_net 1]
    foreach part {0 1} {
      set index [expr {($sign < 0 ? 0 : 2) + $part + ($side eq "north" ? 4 : 0)}]
      lassign [dict get $tap_points band_$index] tap_x tap_y
      dict set tap_nets band_$index [tree_line tap_band_$index [list [list $node_x $bar_y] [list $tap_x $bar_y]] $node_net 1]
      dict set tap_drivers band_$index clk_core_tree_tap_band_${index}_0_buf
    }
  }
}

# Branches to the gap and channel taps, three stages each like the H-tree's
set root_distance [grid_distances [grid_cell $root_x $root_y]]
dict for {name point} $tap_points {
  if {[string match band_* $name]} {
    continue
  }
  if {![dict exists $region_heads $name]} {
    dict unset tap_points $name
    continue
  }
  set route [grid_route $root_distance {*}$point]
  puts $tree_report [format "branch %-18s %7.1f um %s" $name [path_length $route] $route]
  dict set tap_nets $name [tree_line tap_$name $route $root_net 3]
  dict set tap_drivers $name clk_core_tree_tap_${name}_2_buf
}

# Gates and free heads onto their taps
# Each tap fans out through clkbuf_16 at its point, at most tap_fanout gates or free heads on each.
# The trim later moves an early gate one or more such levels deeper.
source [file join [file dirname [info script]] clock_heads.tcl]

proc tap_level_buffer {tap level input} {
  set index 0
  while {[$::block findInst clk_core_tap_${tap}_${level}_${index}_buf] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $::block $::buffer_master clk_core_tap_${tap}_${level}_${index}_buf]
  place_cell $buffer {*}[dict get $::tap_points $tap] PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block clk_core_tap_${tap}_${level}_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

dict for {name net} $tap_nets {
  set heads [dict get $region_heads $name]
  set count 0
  foreach iterm $heads {
    if {$count % $tap_fanout == 0} {
      set level_net [tap_level_buffer $name 1 $net]
    }
    $iterm connect $level_net
    incr count
  }
  puts $tree_report [format "tap %-18s %7.1f %7.1f  %4d gates and free heads" $name {*}[dict get $tap_points $name] $count]
}
puts $tree_report "free heads: $free_heads"

# Tap arrivals
# A tap that comes out more than half a stage early gets one more stage ahead of its last one.
set_propagated_clock [all_clocks]
proc tap_arrival {name} {
  return [get_property [get_pins [dict get $::tap_drivers $name]/X] arrival_max]
}
estimate_parasitics -placement
set arrivals {}
dict for {name net} $tap_nets {
  dict set arrivals $name [tap_arrival $name]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {name arrival} $arrivals {
  puts $tree_report [format "tap %-18s arrival %.3f ns" $name $arrival]
  if {$latest - $arrival < 0.15} {
    continue
  }
  set driver [$block findInst [dict get $tap_drivers $name]]
  set iterm [$driver findITerm A]
  set input [$iterm getNet]
  $iterm disconnect
  lassign [$driver getLocation] x y
  $iterm connect [tree_stage tap_${name}_pad [to_um $x] [to_um $y] $input]
}
estimate_parasitics -placement
dict for {name net} $tap_nets {
  puts $tree_report [format "tap %-18s arrival %.3f ns after padding" $name [tap_arrival $name]]
}
close $tree_report

foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  if {[lsearch -exact [dict values $tap_nets] $net] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}
