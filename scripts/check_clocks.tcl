# Clock skew, insertion delay and SRAM clock balance of a routed layout at one corner
#
# Arrivals are read without derates, one corner and one extraction a session. EXTRACTION names the
# kit's (installed or update), and the parasitics come from CORNER_SPEF or from an extraction of the
# layout with CORNER_RULES. Targets are derived in the floorplan document (Clock trees). A miss that
# signoff/pending lists under check_clocks:TARGET:ITEM is printed as listed and does not fail the check.
#
# The insertion ceiling is release 1.2's figure on the installed kit, so it is judged at ss on the
# installed extraction only. The update's extraction adds some 0.12 ns there, which is printed.
#
# With INSERTION_FILE set, the ss session writes clk_core's insertion there and the ff session of
# the same extraction reads it back to print the swing between the corners.

set corner $::env(CORNER)
set extraction [expr {[info exists ::env(EXTRACTION)] ? $::env(EXTRACTION) : ""}]
set skew_limit 0.27
set insertion_limit 4.13
set balance_limit 0.15
set divergent_limit 1.86
set failures {}
set listed {}

proc fail_now {message} {
  puts "check-clocks: FAIL: $message"
  exit 1
}

# Pending rows of this check
set pending_keys {}
if {![file readable $::env(PENDING)]} {
  fail_now "no pending list $::env(PENDING)"
}
set file [open $::env(PENDING)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(check_clocks:\S+)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $file

proc judge {ok target item text} {
  set verdict PASS
  if {!$ok} {
    set key ""
    foreach pattern $::pending_keys {
      if {[string match $pattern "check_clocks:$target:$item"]} {
        set key $pattern
      }
    }
    if {$key ne ""} {
      set verdict "MISS, pending as $key"
      lappend ::listed "$target:$item"
    } else {
      set verdict FAIL
      lappend ::failures "$target:$item"
    }
  }
  puts [format "%-9s %-30s %s: %s" $target $item $text $verdict]
}

# Layout, views and parasitics
if {$extraction ni {installed update}} {
  fail_now "EXTRACTION is '$extraction', not installed or update"
}
set has_spef [expr {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""}]
set has_rules [expr {[info exists ::env(CORNER_RULES)] && $::env(CORNER_RULES) ne ""}]
if {$has_spef == $has_rules} {
  fail_now "give exactly one of CORNER_SPEF and CORNER_RULES"
}
set parasitics_name [expr {$has_spef ? "CORNER_SPEF" : "CORNER_RULES"}]
foreach name [list CLOCK_DB SDC_FILE $parasitics_name] {
  if {![file readable $::env($name)]} {
    fail_now "no file $::env($name) ($name)"
  }
}
foreach lib $::env(CORNER_LIBS) {
  if {![file readable $lib]} {
    fail_now "no file $lib (CORNER_LIBS)"
  }
}
read_db $::env(CLOCK_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$has_spef} {
  read_spef $::env(CORNER_SPEF)
  set source "$extraction extraction ([file tail $::env(CORNER_SPEF)])"
} else {
  if {[catch {extract_parasitics -ext_model_file $::env(CORNER_RULES)} message]} {
    fail_now "extraction stopped: $message"
  }

  # Timing reads the extraction only through a SPEF, which goes to a scratch file.
  close [file tempfile spef check_clocks.spef]
  write_spef $spef
  if {[file size $spef] == 0} {
    fail_now "extraction with $::env(CORNER_RULES) wrote no parasitics"
  }
  read_spef $spef
  file delete $spef
  set source "$extraction extraction (extracted with [file tail $::env(CORNER_RULES)])"
}
unset_timing_derate

# Every driver on the clock networks carries extracted parasitics
# Unused SRAM outputs and tie cells have no wire, so the count over the whole design is not zero.
# Antenna repair hangs gates with an open output on some clock nets as loads; those drive nothing.
set clock_drivers {}
set open_outputs 0
foreach pin [get_fanout -from [get_ports {clk_core clk_apb clk_err}] -flat -trace_arcs all] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open_outputs
    continue
  }
  dict set clock_drivers [get_full_name $pin] 1
}
if {[dict size $clock_drivers] == 0} {
  fail_now "no clock network found from the clock ports"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  fail_now "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string map {\\ {}} [lindex [string trim $line] 0]]
  if {[dict exists $clock_drivers $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail_now "[llength $missing] clock drivers have no parasitics from $source: [lrange $missing 0 4]"
}
puts "check-clocks: [dict size $clock_drivers] clock drivers, all with parasitics, and $open_outputs open outputs of clock loads"

# Arrival of the rising clock edge. Inside the tree an inverter's output falls on it, and its rise
# comes half a period later, so the earlier of the two belongs to the rising edge.
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail_now "no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}

# Insertion and skew over every register and SRAM clock pin
puts "check-clocks: $::env(CLOCK_DB) at $corner, $source, arrivals in ns without derates"
foreach clock {clk_core clk_apb clk_err} {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $sinks] == 0} {
    fail_now "$clock reaches no register"
  }
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $sinks {
    set value [arrival $pin]
    if {$value < $low} {
      set low $value
      set low_pin [get_full_name $pin]
    }
    if {$value > $high} {
      set high $value
      set high_pin [get_full_name $pin]
    }
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $sinks]}]
  puts [format "%-9s %-30s %d sinks, insertion %.3f to %.3f, mean %.3f" insertion $clock \
    [llength $sinks] $low $high $mean]
  puts [format "%-9s %-30s earliest %s, latest %s" insertion $clock $low_pin $high_pin]
  judge [expr {$high - $low <= $skew_limit}] skew $clock [format "%.3f (limit %.2f)" [expr {$high - $low}] $skew_limit]
  if {$clock eq "clk_core"} {
    set core_insertion [list $low $high $mean]
    if {[string match ss_* $corner] && $extraction eq "installed"} {
      judge [expr {$high <= $insertion_limit}] insertion $clock [format "latest %.3f (limit %.2f)" $high $insertion_limit]
    }
  }

  # Common trunk: from the port through cells that drive a single load
  set net [get_nets -of_objects [get_ports $clock]]
  set common [get_ports $clock]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    if {[get_property $cell is_sequential] || [string match *sram* [get_property $cell ref_name]]} {
      break
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
      break
    }
    set common $output
    set net [get_nets -of_objects $output]
  }
  set common_arrival [arrival $common]
  if {[string match ss_* $corner]} {
    set divergent [expr {$high - $common_arrival}]
    judge [expr {$divergent <= $divergent_limit}] divergent $clock \
      [format "%.3f after %s at %.3f (limit %.2f)" $divergent [get_full_name $common] $common_arrival $divergent_limit]
  }
}

# Swing of clk_core's insertion from ss to ff
if {[info exists ::env(INSERTION_FILE)] && $::env(INSERTION_FILE) ne ""} {
  if {[string match ss_* $corner]} {
    set file [open $::env(INSERTION_FILE) w]
    puts $file "$corner $core_insertion"
    close $file
  } else {
    if {![file readable $::env(INSERTION_FILE)]} {
      fail_now "no slow-corner insertion in $::env(INSERTION_FILE), so no swing"
    }
    set file [open $::env(INSERTION_FILE)]
    lassign [read $file] slow_corner slow_low slow_high slow_mean
    close $file
    if {![string is double -strict $slow_mean]} {
      fail_now "no slow-corner insertion in $::env(INSERTION_FILE), so no swing"
    }
    lassign $core_insertion low high mean
    puts [format "%-9s %-30s %s to %s: earliest %.3f, latest %.3f, mean %.3f" swing clk_core $slow_corner $corner \
      [expr {$slow_low - $low}] [expr {$slow_high - $high}] [expr {$slow_mean - $mean}]]
  }
}

# SRAM clock pins against their capture registers
foreach macro [get_cells -hierarchical *u_macro] {
  set captures {}
  foreach dout [get_pins -of_objects $macro -filter "direction == output"] {
    foreach endpoint [get_fanout -from $dout -endpoints_only -flat] {
      set cell [get_cells -of_objects $endpoint]
      if {[get_property $cell is_sequential]} {
        lappend captures [get_full_name $cell]
      }
    }
  }
  set captures [lsort -unique $captures]
  set port_pins [get_pins -of_objects $macro -filter "name =~ clk*"]
  if {[llength $captures] == 0} {
    fail_now "[get_full_name $macro] has no capture register"
  }
  set sum 0.0
  foreach capture $captures {
    set sum [expr {$sum + [arrival [get_pins $capture/CLK]]}]
  }
  set mean [expr {$sum / [llength $captures]}]
  foreach pin $port_pins {
    set offset [expr {[arrival $pin] - $mean}]
    judge [expr {abs($offset) <= $balance_limit}] balance [get_full_name $pin] \
      [format "%+.3f against %d captures at %.3f (limit %.2f)" $offset [llength $captures] $mean $balance_limit]
  }
}

if {[llength $failures] > 0} {
  puts "check-clocks: FAIL: [llength $failures] targets missed at $corner, $source: [join $failures {, }]"
  exit 1
}
puts "check-clocks: PASS at $corner, $source ([llength $listed] pending)"
