# clk_core trunk, H-tree and branches routed alone and fixed, sourced by the routing stage

source [file join [file dirname [info script]] clock_route_report.tcl]

# Tree nets, from the pin's net to the nets into the tap levels
set block [ord::get_db_block]
set tree_net_names {}
foreach net [$block getNets] {
  if {[$net getName] eq "clk_core" || [string match clk_core_tree_* [$net getName]]} {
    lappend tree_net_names [$net getName]
  }
}
set tree_net_names [lsort $tree_net_names]
set tree_nets [lmap name $tree_net_names {$block findNet $name}]
file delete $::env(RESULTS_DIR)/5_clock_route.rpt

# Other nets held out
# Every other signal net is marked special for the two routes below, which both routers pass
# over, and is restored after them. set_nets_to_route would do the same for the global router,
# but its list only grows and every later global route would keep to it.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $tree_nets $net] < 0} {
    $net setSpecial
    lappend held_nets $net
  }
}

# Global and detailed route of the tree
set tree_start [clock milliseconds]
global_route -congestion_iterations 100
set tree_drc $::env(RESULTS_DIR)/5_clock_route_drc.rpt
# The detailed router names every held net as left open, some 90,000 names, so that warning is
# silenced for this call.
suppress_message DRT 9828
detailed_route -output_drc $tree_drc -verbose 0
unsuppress_message DRT 9828
foreach net $held_nets {
  $net clearSpecial
}
set file [open $tree_drc]
set tree_violations [regexp -all -line {^violation type:} [read $file]]
close $file
set unrouted {}
foreach net $tree_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$tree_violations > 0 || [llength $unrouted] > 0} {
  error "clk_core tree routed alone: $tree_violations router violations, unrouted [join $unrouted]"
}

# Tree wires fixed
# The detailed router loads the wires already in the design and moves them to make way, under
# dont_touch too: 17 of the 42 tree nets changed when the 1.2 trial layout was routed after them.
# A net whose wire type is FIXED is routed round and left as it is.
foreach net $tree_nets {
  $net setWireType FIXED
}
report_tree_routes [format "routed alone in %.1f s" [expr {([clock milliseconds] - $tree_start) / 1000.0}]]
set tree_wires {}
foreach net $tree_nets {
  dict set tree_wires [$net getName] [tree_wire_shapes $net]
}
