# Routed and planned lengths of the clk_core trunk, H-tree and branches, sourced by clock_route.tcl

proc tree_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Planned length of a tree net
# A branch net is its share of the branch's route round the macros, since clock_tree.tcl spaces a
# branch's stages evenly along that route. Every other net runs straight, from its driver to the
# farthest load.
proc planned_length {net branches} {
  set name [$net getName]
  if {[regexp {^clk_core_tree_tap_(.+)_[0-9]+$} $name -> region] && [dict exists $branches $region]} {
    set stages [llength [lsearch -all -regexp $::tree_net_names "^clk_core_tree_tap_${region}_\[0-9\]+\$"]]
    return [expr {[dict get $branches $region] / $stages}]
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre [$iterm getBBox]]
    } else {
      lappend loads [pin_centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [pin_centre [$bterm getBBox]]
  }
  set length 0
  foreach load $loads {
    set length [expr {max($length, abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1]))}]
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Report of every tree net
# Lengths run along the wire's centre line, as report_wire_length counts them. After the tree is
# fixed, each net's wire is also compared shape by shape with the wire it had when routed alone.
proc report_tree_routes {heading} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  set branches {}
  set file [open $::env(RESULTS_DIR)/4_clock_tree.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^branch +(\S+) +([0-9.]+) um} $line -> region length]} {
      dict set branches $region $length
    }
  }
  close $file
  if {[dict size $branches] == 0} {
    error "4_clock_tree.rpt lists no branch"
  }

  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set rows {}
  set used {}
  foreach name $::tree_net_names {
    set net [$block findNet $name]
    set lengths {}
    set vias 0
    set shapes [tree_wire_shapes $net]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "via"} {
        incr vias
        continue
      }
      set along [expr {abs(($x1 - $x0) - ($y1 - $y0)) / $dbu}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $along}]
      dict set used $layer 1
    }
    if {[$net getWire] eq "NULL"} {
      set status "no wire"
    } elseif {![info exists ::tree_wires]} {
      set status [string tolower [$net getWireType]]
    } elseif {[dict get $::tree_wires $name] eq $shapes} {
      set status kept
    } else {
      set status changed
    }
    lappend rows [list $name [planned_length $net $branches] $lengths $vias $status]
  }

  set shown {}
  foreach layer $layers {
    if {[dict exists $used $layer]} {
      lappend shown $layer
    }
  }
  set text [format "\n== clk_core tree routes, %s\n%-38s %8s %8s %6s" $heading net planned routed ratio]
  foreach layer $shown {
    append text [format " %7s" $layer]
  }
  append text [format " %5s  %s" vias wire]
  set total_planned 0.0
  set total_routed 0.0
  set kept 0
  foreach row $rows {
    lassign $row name planned lengths vias status
    set routed [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set total_planned [expr {$total_planned + $planned}]
    set total_routed [expr {$total_routed + $routed}]
    if {$status eq "kept"} {
      incr kept
    }
    set ratio -
    if {$planned > 1.0} {
      set ratio [format %.2f [expr {$routed / $planned}]]
    }
    append text [format "\n%-38s %8.1f %8.1f %6s" $name $planned $routed $ratio]
    foreach layer $shown {
      append text [format " %7.1f" [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    append text [format " %5d  %s" $vias $status]
  }
  append text [format "\n%-38s %8.1f %8.1f %6.2f" total $total_planned $total_routed [expr {$total_routed / $total_planned}]]
  if {[info exists ::tree_wires]} {
    append text [format "\ntree nets kept as routed alone: %d of %d" $kept [llength $rows]]
  }
  append_report $::env(RESULTS_DIR)/5_clock_route.rpt $text
}
