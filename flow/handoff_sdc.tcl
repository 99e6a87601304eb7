# Stand-alone constraints of one mode, resolved on the routed block at one corner

source [file join [file dirname [info script]] handoff_sdc_check.tcl]

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# Constraints behind the tree, with the variables that a sign-off session gives its SDC
# The port budgets then resolve to the register nearest the mean clock arrival, and the SRAM derates
# to this corner's scaling.
set corner $::env(CORNER)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} [string range $corner 0 1]]
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set written $::env(SDC_FILE).written
write_sdc -digits 6 $written

set file [open $written]
set text [read $file]
close $file
set foreign [foreign_sdc_commands $written]
if {[llength $foreign]} {
  puts "handoff-sdc: FAIL: $written holds commands that are no constraints: $foreign"
  exit 1
}
file delete $written
set pin_text $text

# Port budgets as written
set budget_pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set budgets {}
foreach line [split $text "\n"] {
  if {[regexp $budget_pattern $line -> command delay clock side reference port]} {
    lappend budgets [list $line $command $delay $clock $side $reference $port]
  } elseif {[string match *-reference_pin* $line]} {
    puts "handoff-sdc: FAIL: a port budget of unknown form: $line"
    exit 1
  }
}
if {![llength $budgets]} {
  puts "handoff-sdc: FAIL: no port budget counts from a register clock pin"
  exit 1
}

# Clock arrival resolved into each budget
# Timers read a -reference_pin delay in their own ways. This one takes the pin's early arrival as the
# capture clock of an output's setup check and credits the clock path that the launching register
# shares with the pin, while OpenSTA takes the late arrival without credit. So every delay is written
# from the clock's ideal edge instead, moved by exactly as much as the reference pin moves the worst
# slack at its port here. Any timer then reads that slack as this one reads it from the pin.
# The slack at a port stands for one budget only, so a port may have one clock on each side.
set pin_slack {}
foreach budget $budgets {
  lassign $budget line command delay clock side reference port
  if {[dict exists $pin_slack $port $side]} {
    puts "handoff-sdc: FAIL: $port has more than one -$side budget"
    exit 1
  }
  dict set pin_slack $port $side [get_property [get_ports $port] slack_$side]
}
foreach budget $budgets {
  lassign $budget line command delay clock side reference port
  un$command -clock [get_clocks $clock] -$side [get_ports $port]
}
foreach budget $budgets {
  lassign $budget line command delay clock side reference port
  $command $delay -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
}

# A port that no timed path passes takes the pin's own arrival, late where it launches a setup path or
# captures a hold path, else early.
set resolved {}
set arrivals {}
set references {}
foreach budget $budgets {
  lassign $budget line command delay clock side reference port
  set input [expr {$command eq "set_input_delay"}]
  set before [dict get $pin_slack $port $side]
  set after [get_property [get_ports $port] slack_$side]
  if {$before ne "INF" && $after ne "INF"} {
    set shift [expr {$before - $after}]
    set number [expr {$side eq "max" ? $delay - $shift : $delay + $shift}]
  } else {
    set late [expr {$input == ($side eq "max")}]
    set arrival [get_property [get_pins $reference] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set number [expr {$input ? $delay + $arrival : $delay - $arrival}]
  }
  dict set resolved $line [format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
    $command $number $clock $side $port]
  dict lappend arrivals $clock [expr {$input ? $number - $delay : $delay - $number}]
  dict set references $clock $reference
}
set text [join [lmap line [split $text "\n"] { expr {[dict exists $resolved $line] ? [dict get $resolved $line] : $line} }] "\n"]
if {[string match *-reference_pin* $text]} {
  puts "handoff-sdc: FAIL: a port budget still counts from a register clock pin"
  exit 1
}

# SRAM derates of every corner, for a reader who times this mode at another one
source scripts/sram_scale.tcl
set derates [dict create tt_025C_1v80 "-early 0.90 -cell_delay, -late 1.10 -cell_delay"]
dict for {name ratios} $sram_scale {
  if {[string match ss_* $name]} {
    dict set derates $name [format "-early 0.90 -cell_delay, -late %.5f -cell_delay, -late %.4f -cell_check" \
      [expr {1.05 * [dict get $ratios delay max]}] [dict get $ratios setup max]]
  } else {
    dict set derates $name [format "-early %.5f -cell_delay, -late 1.10 -cell_delay" \
      [expr {0.95 * [dict get $ratios delay min]}]]
  }
}

set header [list \
  "# $::env(DESIGN), $::env(MODE) mode: $::env(MODE_SDC) resolved on $::env(HANDOFF_DB)" \
  "# with the propagated clock trees and the parasitics of $corner." \
  "#" \
  "# Port budgets count from the mean clock arrival at the registers, as in sign-off. Each input and" \
  "# output delay below holds the budget and that arrival at $corner, counted from the clock's ideal" \
  "# edge at its port, so the port delays hold at this corner only. The arrival was taken at these" \
  "# register clock pins (ns):"]
dict for {clock reference} $references {
  set pin [get_pins $reference]
  lappend header [format "#   %s at %s: early %.4f, late %.4f, in the port delays %.4f to %.4f" $clock $reference \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [tcl::mathfunc::min {*}[dict get $arrivals $clock]] [tcl::mathfunc::max {*}[dict get $arrivals $clock]]]
}
lappend header \
  "#" \
  "# The SRAM derates below are those of $corner. The SRAMs have a typical view only, which these" \
  "# factors scale by the kit's cell ratios, so every figure that rests on them is an estimate." \
  "# Sign-off gives the SRAMs these derates at each corner:"
dict for {name factors} $derates {
  lappend header "#   $name: $factors"
}
set file [open $::env(SDC_FILE) w]
puts $file [join $header "\n"]
puts -nonewline $file $text
close $file

# Budgets still against the register clock pins, as a bad input of the read-back
set file [open $::env(PIN_SDC_FILE) w]
puts $file "# $::env(DESIGN), $::env(MODE) mode at $corner with the port budgets against register clock pins"
puts -nonewline $file $pin_text
close $file
