# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set chain_count_by_clock [dict create clk_core 6 clk_apb 1 clk_err 1]
set first_chain_by_clock [dict create clk_core 0 clk_apb 6 clk_err 7]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set clock [clock_port $clock_pin]
  if {![dict exists $chain_count_by_clock $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no scan chain"
  }
  lassign [centre $inst] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Serpentine over bands of a half strip, bottom to top or top to bottom
proc serpentine {flops upward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $area / [llength $flops])))}]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {([lindex $flop 2] - [lindex $ys 0]) / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain runs up its west half and back down its east half, so both ends lie south near the pins.
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order [concat \
    [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $flops $half end] 0]]
  set falling {}
  set rising {}
  foreach flop $order {
    if {[[lindex $flop 0] findITerm CLK_N] ne "NULL"} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat $falling $rising]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage0* [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return [lmap flop $order {lindex $flop 0}]
}

# Core flops split into strips of equal count from west to east
set chains [dict create]
dict for {clock flops} $domains {
  set count [dict get $chain_count_by_clock $clock]
  set first [dict get $first_chain_by_clock $clock]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$total * $part / $count}]
    set to [expr {$total * ($part + 1) / $count - 1}]
    dict set chains [expr {$first + $part}] [list $clock [chain_order [lrange $flops $from $to]]]
  }
}
if {[dict size $chains] != 8} {
  error "found [dict size $chains] scan chains, not 8"
}

# Cells left without a load once a port is taken off its net
proc remove_dangling {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

# Stitch scan_in[i], every SCD in order, and the last Q to scan_out[i]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain clock position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set position 0
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $flop]
    puts $listing "$chain $clock $position [$flop getName]"
    incr position
  }
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  remove_dangling $tied
  puts [format "scan chain %d: %s, %d flops" $chain $clock [llength $order]]
}
close $listing
