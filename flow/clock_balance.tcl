# Clock balance of clk_core on the extracted routes, sourced by the routing stage
#
# The clock tree stage balances the heads on the placement estimate. The routes shift each tap and
# head by their own amount, up to 0.15 ns. First a leaf net whose sinks lie 0.15 ns or more before
# the latest register of their head gets a clkbuf_16 ahead of them. Then each head steps along its
# ladder again, toward the median of the heads, or an SRAM clock pin's head toward its SRAM's capture
# registers. Each round is measured on the installed extraction and on the kit update's (12% more
# capacitance on met1 to met3), a head moves by the mean of its two offsets, and both spreads are
# logged. Each round routes the touched nets again and extracts, and rounds repeat until one changes
# nothing, so the last round has measured the tree that the later stages keep. Hold at ff is read
# after each round.

source [file join [file dirname [info script]] clock_heads.tcl]
set balance_log {}
set balance_settled 1

# Latest register behind each head at ss on the update's extraction, against its own target
proc update_lateness {} {
  set spef $::env(RESULTS_DIR)/5_route.update.ss_100C_1v60.spef
  extract_parasitics -ext_model_file $::env(RCX_UPDATE_RULES)
  write_spef $spef
  read_spef -corner ss_100C_1v60 $spef
  set spread [clock_spread]
  set target [median_target]
  set sram [sram_targets]
  lassign [head_arrivals] arrivals inputs
  set late [dict create]
  dict for {name arrival} $arrivals {
    dict set late $name [expr {$arrival - ([dict exists $sram $name] ? [dict get $sram $name] : $target)}]
  }
  read_spef -corner ss_100C_1v60 $::env(RESULTS_DIR)/5_route.ss_100C_1v60.spef
  return [list $late {*}$spread]
}

proc worst_hold {} {
  foreach scene [sta::scenes] {
    if {[string match ff_* [$scene name]]} {
      return [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
  }
}

unset_timing_derate
set target [floor_target]
lassign [clock_spread clk_apb] earliest apb_target
lassign [clock_spread clk_err] earliest err_target
foreach {phase command} {leaves {balance_leaves heads 0.15} trims {tune_trims $target $late}
    clk_apb {balance_leaves $apb_target 0.15 clk_apb} clk_err {balance_leaves $err_target 0.15 clk_err}} {
  for {set round 1} {$round <= 10} {incr round} {
    unset_timing_derate
    lassign [clock_spread [expr {$phase in {clk_apb clk_err} ? $phase : "clk_core"}]] earliest latest
    lassign [update_lateness] late update_earliest update_latest
    if {$phase eq "trims" && $round == 1} {
      set target [median_target]
    }
    set head_new_cells {}
    global_route -start_incremental
    lassign [eval $command] changes touched
    lappend balance_log [format "%s round %d: sinks %.3f to %.3f ns, spread %.3f (update %.3f), %d changed" \
      $phase $round $earliest $latest [expr {$latest - $earliest}] [expr {$update_latest - $update_earliest}] $changes]

    if {$changes == 0} {
      global_route -end_incremental
      break
    }

    # Only the new and resized cells move while they are made legal
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $head_new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -masters $npc_edge_cells -left 1 -right 1
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst $head_new_cells {
      lappend touched {*}[head_nets $inst]
    }
    foreach name [lsort -unique $touched] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    extract_corners $::env(RESULTS_DIR)/5_route
    lappend balance_log [format "  worst hold at ff %.3f ns" [worst_hold]]
  }
  if {$changes > 0} {
    set balance_settled 0
  }
}
lassign [clock_spread] earliest latest
lassign [update_lateness] late update_earliest update_latest
lappend balance_log [format "after the balance: sinks %.3f to %.3f ns, spread %.3f (update %.3f to %.3f, %.3f)" \
  $earliest $latest [expr {$latest - $earliest}] $update_earliest $update_latest [expr {$update_latest - $update_earliest}]]
if {!$balance_settled} {
  lappend balance_log "not settled: the last round changed heads that no round measured"
}

read_routed_constraints $::env(SDC_FILE)
