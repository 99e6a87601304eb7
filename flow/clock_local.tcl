# clk_core local trees below the gates and free heads, sourced by flow/clock_tree.tcl
#
# Every head drives one clkbuf_16 root beside it at the tap, so that a gate's own delay is the same
# everywhere (an sdlclkp_4 takes 0.35 ns into a root's pin and 0.68 ns into 100 fF at ss), and the
# root drives one level of leaves at the clusters' centres. A part of one cluster gets a leaf too, so
# that every head's registers lie three cells behind it and the heads differ only by their loads.
# A leaf serves up to leaf_size clock pins within leaf_span. Leaves of more than leaf_light pins are
# clkbuf_16, the rest clkbuf_8. Leaves of 32 pins within 120 um read up to 177 ps at tt behind long
# root nets, over sign-off's 150 ps, and clkbuf_8 leaves of 20 to 24 pins up to 193 ps.

set leaf_size 24
set leaf_span 100.0
set leaf_light 12
set root_master $buffer_master
set local_serial 0
set local_report [open $::env(RESULTS_DIR)/4_clock_local.rpt w]
puts $local_report "# head sinks clusters (written by flow/clock_local.tcl)"

# Points cut into count groups of about equal size, at the longer side
proc split_count {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  lassign [point_span $points] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$count / 2}]
  set cut [expr {max(1, round([llength $sorted] * double($first) / $count))}]
  return [concat [split_count [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_count [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Centre of a group's box, or the sink nearest to it where the centre lies over a macro
proc point_centre {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  if {![lindex $::blocked [grid_cell_raw $x $y]]} {
    return [list $x $y]
  }
  set best {}
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $point 1] [lindex $point 2]]
    }
  }
  return [lrange $best 1 2]
}

proc grid_cell_raw {x y} {
  set i [expr {min($::grid_x - 1, max(0, int(($x - $::core_x0) / $::grid)))}]
  set j [expr {min($::grid_y - 1, max(0, int(($y - $::core_y0) / $::grid)))}]
  return [expr {$i + $j * $::grid_x}]
}

proc local_cell {name master point input} {
  set inst [odb::dbInst_create $::block $master $name]
  place_cell $inst {*}$point PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

proc local_tree {head output} {
  set net [[$head findITerm $output] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set points {}
  set clusters {}
  foreach point [sink_points $sinks] {
    if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
      lappend clusters [list $point]
    } else {
      lappend points $point
    }
  }
  if {$points ne {}} {
    foreach group [split_count $points [expr {int(ceil([llength $points] / double($::leaf_size)))}]] {
      lappend clusters {*}[split_points $group $::leaf_span $::leaf_size]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set name clk_core_local_[incr ::local_serial]
  lassign [$head getLocation] x y
  set root_net [local_cell ${name}_root $::root_master [list [to_um $x] [to_um $y]] $net]
  set index 0
  foreach cluster $clusters {
    set size [expr {[llength $cluster] > $::leaf_light || [llength $cluster] == 1 ? 16 : 8}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
    set leaf_net [local_cell ${name}_$index $master [point_centre $cluster] $root_net]
    foreach point $cluster {
      [lindex $point 0] connect $leaf_net
    }
    incr index
  }
  puts $::local_report [format "%-60s %4d %3d" [$head getName] [llength $sinks] [llength $clusters]]
}

dict for {region iterms} $region_heads {
  foreach iterm $iterms {
    set head [$iterm getInst]
    local_tree $head [expr {[is_gate $head] ? "GCLK" : "X"}]
  }
}
close $local_report
