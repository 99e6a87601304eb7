# clk_core balance at the taps on the placement estimate, sourced by the clock tree stage

source [file join [file dirname [info script]] clock_heads.tcl]

set trim_log {}
set block [ord::get_db_block]
unset_timing_derate
estimate_parasitics -placement
set target [floor_target]
set settled 1
foreach {phase rounds} {levels 6 trims 16} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [clock_spread] earliest latest
    lassign [expr {$phase eq "levels" ? [balance_heads $target] : [tune_trims $target]}] changes touched
    lappend trim_log [format "%s round %d: sinks %.3f to %.3f ns, %d heads changed" $phase $round $earliest $latest $changes]
    if {$changes == 0} {
      break
    }
  }
  if {$changes > 0 && $phase eq "trims"} {
    set settled 0
  }
}
estimate_parasitics -placement
lassign [clock_spread] earliest latest
lappend trim_log [format "%s: sinks %.3f to %.3f ns" [expr {$settled ? "settled" : "not settled"}] $earliest $latest]

# clk_apb and clk_err: the tree builder leaves their gated branches later than the rest, so early
# leaf nets get a clkbuf_16 ahead of them
foreach clock {clk_apb clk_err} {
  lassign [clock_spread $clock] earliest target
  for {set round 1} {$round <= 6} {incr round} {
    lassign [balance_leaves $target 0.15 $clock] changes touched
    estimate_parasitics -placement
    lassign [clock_spread $clock] earliest latest
    lappend trim_log [format "%s round %d: %d leaf buffers, sinks %.3f to %.3f ns" $clock $round $changes $earliest $latest]
    if {$changes == 0} {
      break
    }
  }
}

# Heads, their levels and trims
lassign [head_arrivals] head_latest head_inputs
set heads [open $::env(RESULTS_DIR)/4_clock_heads.rpt w]
set level_buffers 0
set trims 0
dict for {name arrival} $head_latest {
  set iterm [dict get $head_inputs $name]
  set chain [lmap cell [concat [head_trims [$iterm getInst]] [list [head_root [$iterm getInst]]]] {trim_size $cell}]
  incr trims [expr {[llength $chain] - 1}]
  puts $heads [format "%-70s %7.3f %-32s %s" $name $arrival [[$iterm getNet] getName] [join $chain /]]
}
close $heads
foreach inst [$block getInsts] {
  if {[string match clk_core_tap_* [$inst getName]]} {
    incr level_buffers
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}
lappend trim_log "level buffers at the taps: $level_buffers, trims: $trims"
