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
if {![string match *-reference_pin* $text]} {
  puts "handoff-sdc: FAIL: no port budget in $written counts from a register clock pin"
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
  "# Port budgets count from the register clock pin nearest each clock's mean arrival, as in sign-off." \
  "# The SRAM derates below are those of $corner. The SRAMs have a typical view only, which these" \
  "# factors scale by the kit's cell ratios, so every figure that rests on them is an estimate." \
  "# Sign-off gives the SRAMs these derates at each corner:"]
dict for {name factors} $derates {
  lappend header "#   $name: $factors"
}
set file [open $::env(SDC_FILE) w]
puts $file [join $header "\n"]
puts -nonewline $file $text
close $file
file delete $written
