# The block's abstract and Liberty model in a stand-in top: floorplan, macro placement and port timing

source [file join [file dirname [info script]] handoff_figures.tcl]
source [file join [file dirname [info script]] handoff_liberty.tcl]

proc fail_now {message} {
  puts "check-handoff: FAIL: $message"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design handoff_top

# Pins of the abstract against the model
set block [ord::get_db_block]
set instance [$block findInst u_block]
if {$instance eq "NULL"} {
  fail_now "the top has no instance u_block"
}
set master [$instance getMaster]
set model [get_lib_cells -quiet */[$master getName]]
if {[llength $model] != 1} {
  fail_now "[llength $model] Liberty cells named [$master getName]"
}
set model_name [get_full_name $model]
set missing {}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  incr signals
  if {[llength [get_lib_pins -quiet $model_name/[$mterm getName]]] == 0} {
    lappend missing [$mterm getName]
  }
}
if {[llength $missing]} {
  fail_now "[llength $missing] of $signals abstract pins are not in $::env(BLOCK_LIB): [lrange $missing 0 9]"
}
puts "check-handoff: abstract $signals signal pins, all in the model; supply pins [lsort $supplies]"
write_figures $::env(ANTENNA_FILE) [abstract_antenna_figures $::env(BLOCK_LEF)]

# Floorplan with a 90 um ring round the block
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 90.0
initialize_floorplan -site unithd -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
make_tracks
place_pins -hor_layers met3 -ver_layers met2
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
check_placement -verbose
set box [$instance getBBox]
puts [format "check-handoff: u_block placed at %.2f %.2f to %.2f %.2f, %s" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$instance getPlacementStatus]]

# Timing through the model
read_sdc $::env(TOP_SDC)
read_sdc $::env(PORT_SDC)
write_figures $::env(FIGURES_FILE) [port_figures]

# Output loads of the top against the model's load index
# A load between two index points reads the straight line between them, so each output table must
# hold points on both sides of the pin's load in the top, at most LOAD_STEP apart.
set file [open $::env(BLOCK_LIB)]
set lines [split [read $file] "\n"]
close $file
set tables [liberty_output_tables $lines]
set top_loads {}
foreach table $tables {
  set name [dict get $table pin]
  if {![dict exists $top_loads $name]} {
    set net [get_nets -of_objects [get_pins u_block/$name]]
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: (\S+)} $report -> load]} {
      fail_now "no load on u_block/$name in the top"
    }
    dict set top_loads $name $load
  }
}
if {[dict size $top_loads] == 0} {
  fail_now "no output tables in $::env(BLOCK_LIB)"
}
# The model gives pin capacitances to 1 aF and its first load point to 0.1 aF.
set rounding 1e-6
set loose {}
set widest 0.0
foreach table $tables {
  set load [dict get $top_loads [dict get $table pin]]
  set below -1.0
  set above 1e9
  foreach point [dict get $table loads] {
    if {$point <= $load + $rounding} {
      set below [expr {max($below, $point)}]
    }
    if {$point >= $load - $rounding} {
      set above [expr {min($above, $point)}]
    }
  }
  set step [expr {$above - $below}]
  if {$step > $::env(LOAD_STEP)} {
    lappend loose [format "%s %s at %.1f fF, index %s fF" [dict get $table pin] [dict get $table kind] [expr {$load * 1000}] \
      [join [lmap point [dict get $table loads] { format %.1f [expr {$point * 1000}] }] " "]]
  } else {
    set widest [expr {max($widest, $step)}]
  }
}
if {[llength $loose]} {
  fail_now "[llength $loose] of [llength $tables] output tables of $::env(BLOCK_LIB) have no index points within\
    [expr {$::env(LOAD_STEP) * 1000}] fF round the top's load, first [lindex $loose 0]"
}
set loads [dict values $top_loads]
puts [format "check-handoff: %d output pins loaded with %.1f to %.1f fF in the top, each on a point of every\
  model table or between points at most %.1f fF apart (widest %.1f fF)" [dict size $top_loads] \
  [expr {[tcl::mathfunc::min {*}$loads] * 1000}] [expr {[tcl::mathfunc::max {*}$loads] * 1000}] \
  [expr {$::env(LOAD_STEP) * 1000}] [expr {$widest * 1000}]]
