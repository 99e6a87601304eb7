# Clock balance of clk_core on the extracted routes, sourced by the routing stage
#
# The clock tree stage balances the heads at their taps on the placement estimate. The routed
# wires shift each head by up to 0.2 ns, so here each head's own pads change on the extracted
# routes, against the latest register of the first round. Then a leaf net whose sinks still lie
# 0.20 ns or more before that target gets a clkbuf_16 ahead of them. Each round routes the touched nets again and extracts, and rounds repeat until one changes
# nothing, so the last round has measured the tree that the later stages keep.

source [file join [file dirname [info script]] clock_heads.tcl]
set balance_log {}
set balance_settled 0

unset_timing_derate
lassign [clock_spread] earliest target
set balance_settled 1
lassign [clock_spread clk_apb] earliest apb_target
lassign [clock_spread clk_err] earliest err_target
foreach {phase command} {pads {balance_pads $target} leaves {balance_leaves $target 0.20}
    clk_apb {balance_leaves $apb_target 0.15 clk_apb} clk_err {balance_leaves $err_target 0.15 clk_err}} {
  for {set round 1} {$round <= 8} {incr round} {
    unset_timing_derate
    lassign [clock_spread [expr {$phase in {clk_apb clk_err} ? $phase : "clk_core"}]] earliest latest
    set head_new_cells {}
    global_route -start_incremental
    lassign [eval $command] changes touched
    lappend balance_log [format "%s round %d: sinks %.3f to %.3f ns, spread %.3f, %d changed" \
      $phase $round $earliest $latest [expr {$latest - $earliest}] $changes]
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
    foreach name $touched {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    extract_corners $::env(RESULTS_DIR)/5_route
  }
  if {$changes > 0} {
    set balance_settled 0
  }
}
lassign [clock_spread] earliest latest
lappend balance_log [format "after the balance: sinks %.3f to %.3f ns, spread %.3f" $earliest $latest [expr {$latest - $earliest}]]
if {!$balance_settled} {
  lappend balance_log "not settled: the last round changed heads that no round measured"
}

read_routed_constraints $::env(SDC_FILE)
