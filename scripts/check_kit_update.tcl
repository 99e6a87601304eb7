# Timing, limits and banned cells of a routed layout with the kit update's met1 to met3 capacitance
#
# One mode, one corner and one way to the parasitics (estimate or extract) a session. A miss that
# signoff/pending lists under kit_update.CHECK.MODE.CORNER.METHOD, or kit_update.banned, is printed as
# listed and does not fail.

set failures {}
set listed {}

proc fail_now {message} {
  puts "check-kit-update: FAIL: $message"
  exit 1
}

foreach name {KIT_DB MODE MODE_SDC CORNER METHOD CAP_SCALE SLOW_LIB_FILES FAST_LIB_FILES RC_FILE RCX_MAX_RULES RCX_MIN_RULES PENDING WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set method $::env(METHOD)
set scale $::env(CAP_SCALE)
if {$method ni {estimate extract}} {
  fail_now "METHOD is $method, not estimate or extract"
}
if {![string is double -strict $scale]} {
  fail_now "CAP_SCALE is $scale, not a number"
}

# The slow corner takes the maximum rules and the fast one the minimum, as the routing stage does.
if {[string match ss_* $corner]} {
  set corner_libs $::env(SLOW_LIB_FILES)
  set rules $::env(RCX_MAX_RULES)
} elseif {[string match ff_* $corner]} {
  set corner_libs $::env(FAST_LIB_FILES)
  set rules $::env(RCX_MIN_RULES)
} else {
  fail_now "corner $corner is neither ss nor ff"
}
set inputs [concat $::env(KIT_DB) $::env(MODE_SDC) $corner_libs $::env(PENDING)]
if {$method eq "estimate"} {
  lappend inputs $::env(RC_FILE)
} else {
  lappend inputs $rules
}
foreach path $inputs {
  if {![file readable $path]} {
    fail_now "no file $path"
  }
}
file mkdir $::env(WORK_DIR)

# Pending rows of this check
set pending_keys {}
set file [open $::env(PENDING)]
foreach line [split [read $file] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match kit_update.* $key] && [string first : $key] < 0} {
    lappend pending_keys $key
  }
}
close $file

proc judge {ok check item text} {
  set verdict PASS
  if {!$ok} {
    set key [expr {$check eq "banned" ? "kit_update.banned" : "kit_update.$check.$::mode.$::corner.$::method"}]
    set row ""
    foreach pattern $::pending_keys {
      if {[string match $pattern $key]} {
        set row $pattern
      }
    }
    if {$row ne ""} {
      set verdict "MISS, pending as $row"
      lappend ::listed $key
    } else {
      set verdict FAIL
      lappend ::failures $key
    }
  }
  puts [format "%-12s %-28s %s: %s" $check $item $text $verdict]
}

# Layout and views
read_db $::env(KIT_DB)
foreach lib $corner_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scaled_layers {met1 met2 met3}

# Parasitics with the scaled capacitance
set spef $::env(WORK_DIR)/$mode.$corner.$method.spef
if {$method eq "estimate"} {
  source $::env(RC_FILE)
  set file [open $::env(RC_FILE)]
  set rc_text [read $file]
  close $file
  foreach layer $scaled_layers {
    if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-capacitance\\s+(\\S+)\\s+-resistance\\s+(\\S+)\\s*$" \
        $rc_text -> capacitance resistance]} {
      fail_now "no set_layer_rc line for $layer in $::env(RC_FILE)"
    }
    set_layer_rc -layer $layer -capacitance [expr {$capacitance * $scale}] -resistance $resistance
  }
  if {[catch {estimate_parasitics -global_routing -spef_file $spef} message]} {
    fail_now "estimate stopped: $message"
  }
  set source "estimated from the global routes, setRC capacitance x$scale on [join $scaled_layers {, }]"
} else {
  # The rules number the routing layers from li1, and the copy was scaled on metals 2 to 4.
  set level 2
  foreach layer $scaled_layers {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] != $level} {
      fail_now "$layer is not routing layer $level of the technology, so the scaled rules miss it"
    }
    incr level
  }
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    fail_now "extraction stopped: $message"
  }
  write_spef $spef
  set source "extracted with [file tail $rules] (x$scale on [join $scaled_layers {, }])"
}
if {![file exists $spef] || [file size $spef] == 0} {
  fail_now "no parasitics written to $spef"
}

# Constraints after the parasitics, so that the port budgets take the tree's mean arrival as sign-off does,
# with the variables that a sign-off session gives its SDC
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [expr {[string match ss_* $corner] ? "slow" : "fast"}]
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef
puts "check-kit-update: $::env(KIT_DB), $mode mode at $corner, $source"

# Worst slack over the paths that the arguments select
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Setup and hold
foreach {check delay} {setup max hold min} {
  set worst [worst_path -path_delay $delay]
  if {$worst eq ""} {
    fail_now "no $check paths in $mode mode"
  }
  lassign $worst slack from to
  judge [expr {$slack >= 0}] $check "all paths" [format "%+.3f ns, %s to %s" $slack $from $to]
}

# Port budgets
set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]
foreach {side selection} [list input [list -from $input_ports] output [list -to $output_ports]] {
  foreach {check delay} {setup max hold min} {
    set worst [worst_path {*}$selection -path_delay $delay]
    if {$worst eq ""} {
      fail_now "no $side $check paths in $mode mode"
    }
    lassign $worst slack from to
    judge [expr {$slack >= 0}] ${side}_$check "$side ports" [format "%+.3f ns, %s to %s" $slack $from $to]
  }
}

# SRAM address and mask pins, each against the limit of its own view
set address_pins {}
set address_names [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  if {[regexp {^(addr|wmask)[0-9]} [get_property $pin lib_pin_name]]} {
    lappend address_pins $pin
    dict set address_names [get_full_name $pin] 1
  }
}
if {[llength $address_pins] == 0} {
  fail_now "no SRAM address or mask pins"
}
set address_worst ""
set address_over 0
foreach pin $address_pins {
  set name [get_full_name $pin]
  with_output_to_variable text {report_check_types -max_slew -verbose -digits 5 -net [get_nets -of_objects $pin]}
  if {![regexp -line {^Pin (\S+) [\^v]$} $text -> reported]
      || ![regexp -line {^max slew\s+([-0-9.]+)$} $text -> limit]
      || ![regexp -line {^slew\s+([-0-9.]+)$} $text -> slew]} {
    fail_now "unparsed slew report for the net of $name:\n$text"
  }
  if {$reported ne $name} {
    fail_now "the worst slew check on the net of $name is at $reported, so the pin's own limit is unread"
  }
  set slack [expr {$limit - $slew}]
  if {$slack < 0} {
    incr address_over
  }
  if {$address_worst eq "" || $slack < [lindex $address_worst 0]} {
    set address_worst [list $slack $name $slew $limit]
  }
}
lassign $address_worst slack name slew limit
judge [expr {$address_over == 0}] address_slew "[llength $address_pins] SRAM pins" \
  [format "%d over, worst %s %.5f ns (limit %.3f)" $address_over $name $slew $limit]

# Whether a pin's net joins an antenna buffer. The router adds these after global routing, so the nets
# into them keep the guides of the whole unsplit net, and an estimate prices them at several times
# their routed wire. Extraction judges them in its own session.
proc on_antenna_buffer_net {name} {
  if {[catch {get_nets -of_objects [get_pins $name]} net] || [llength $net] != 1} {
    return 0
  }
  foreach pin [get_pins -of_objects $net] {
    if {[string match antbuf* [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}

# Slew and capacitance at every other pin
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
set section ""
set counts [dict create slew 0 capacitance 0]
set worst [dict create slew "" capacitance ""]
set stale {}
set rows 0
foreach line [split $text "\n"] {
  if {$line eq "max slew"} {
    set section slew
  } elseif {$line eq "max capacitance"} {
    set section capacitance
  } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    incr rows
    if {$section eq ""} {
      fail_now "violation outside a section of the limit report: $line"
    }
    if {$section eq "slew" && [dict exists $address_names $pin]} {
      continue
    }
    if {$method eq "estimate" && [on_antenna_buffer_net $pin]} {
      lappend stale $pin
      continue
    }
    dict incr counts $section
    if {[dict get $worst $section] eq "" || $slack < [lindex [dict get $worst $section] 0]} {
      dict set worst $section [list $slack $pin $value $limit]
    }
  }
}
if {$rows != [regexp -all {\(VIOLATED\)} $text]} {
  fail_now "unparsed rows in the slew and capacitance report"
}
if {[llength $stale] > 0} {
  puts [format "%-12s %-28s %d slew or capacitance misses on nets into antenna buffers, left to extraction: %s" \
    stale "estimate only" [llength $stale] [join [lrange $stale 0 3] {, }]]
}
foreach section {slew capacitance} {
  set text "none over"
  if {[dict get $counts $section] > 0} {
    lassign [dict get $worst $section] slack pin value limit
    set text [format "%d over, worst %s %.4f (limit %.4f)" [dict get $counts $section] $pin $value $limit]
  }
  judge [expr {[dict get $counts $section] == 0}] $section "other pins" $text
}

# Cells that the update bans, every drive. Those that synthesis chose stay until the update's ECO
# replaces them, and are counted. One that the layout added or resized fails, since every repair step
# keeps them out. The non-inverting 2111 cells are counted beside them and do not fail the check.
set banned_pattern {^sky130_fd_sc_hd__(mux4|a2111oi|o2111ai|dlygate4sd1)_[0-9]+$}
if {![file readable $::env(SYNTH_NETLIST)]} {
  fail_now "no synthesized netlist $::env(SYNTH_NETLIST)"
}
set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\($} $line -> master name]
      && [regexp $banned_pattern $master]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist
set banned [dict create]
set added [dict create]
set kin [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $banned_pattern $master]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $synthesized $name] && [dict get $synthesized $name] eq $master} {
      dict incr banned $master
    } else {
      dict incr added $master
    }
  } elseif {[regexp {^sky130_fd_sc_hd__(a2111o|o2111a)_[0-9]+$} $master]} {
    dict incr kin $master
  }
}
proc cell_counts {counts} {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {$total == 0} {
    return none
  }
  return "$total: [join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] {, }]"
}
puts [format "%-12s %-28s %s" counted "banned, from synthesis" [cell_counts $banned]]
judge [expr {[dict size $added] == 0}] banned "cells added by the layout" [cell_counts $added]
puts [format "%-12s %-28s %s" counted "a2111o and o2111a" [cell_counts $kin]]

if {[llength $failures] > 0} {
  puts "check-kit-update: FAIL: [llength $failures] misses in $mode mode at $corner ($method): [join $failures {, }]"
  exit 1
}
puts "check-kit-update: PASS in $mode mode at $corner ($method, [llength $listed] pending)"
