# SRAM paths of a routed layout at one corner, with the macros' typical timing scaled to it
#
# The SRAMs have a typical Liberty only. Here their delays and checks are scaled by the ratio of the
# kit's own cells at this corner to tt_025C_1v80, as scripts/sram_scale.py writes it: clock to Q of
# dfxtp and sdfxtp 1, 2 and 4, buf and inv 1 to 16, and setup and hold of those flops. Each factor
# takes the pessimistic end of its range. Late delays take the largest ratio and early ones the
# smallest, each with the cells' own 5% OCV. Setup takes the largest ratio, because the macros' setup
# values are positive, and hold the smallest, because their hold values are negative. These factors
# replace the SDC's 10% on the SRAM lib cells. Setup is judged at ss and hold at ff, and every slack
# is an estimate. A miss that signoff/pending lists under sram_scaled_timing, or under
# sram_scaled_timing/CORNER/INSTANCE/GROUP with any field left out or given as *, is printed as
# listed and does not fail the check.

set corner $::env(CORNER)
set failures {}
set listed {}

proc fail_now {message} {
  puts "check-sram-timing: FAIL: $message"
  exit 1
}

switch -glob $corner {
  ss_* {
    set check setup
    set path_delay max
  }
  ff_* {
    set check hold
    set path_delay min
  }
  default {
    fail_now "no check is judged at $corner"
  }
}

foreach name {TIMING_DB CORNER_SPEF SDC_FILE SCALE_FILE PENDING} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail_now "no file for $name[expr {[info exists ::env($name)] ? " at $::env($name)" : ""}]"
  }
}

# Scale factors of this corner
if {[catch {source $::env(SCALE_FILE)} message]} {
  fail_now "can't read $::env(SCALE_FILE): $message"
}

proc ratio {label end} {
  if {![info exists ::sram_scale] || ![dict exists $::sram_scale $::corner $label $end]} {
    fail_now "$::env(SCALE_FILE) gives no $label $end ratio at $::corner"
  }
  set value [dict get $::sram_scale $::corner $label $end]
  if {![string is double -strict $value] || $value <= 0} {
    fail_now "$::env(SCALE_FILE) gives '$value' as the $label $end ratio at $::corner"
  }
  return $value
}

set late_delay [expr {[ratio delay max] * 1.05}]
set early_delay [expr {[ratio delay min] * 0.95}]
set setup_check [ratio setup max]
set hold_check [ratio hold min]

# Pending rows of this check
set pending_keys {}
set file [open $::env(PENDING)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(sram_scaled_timing(/\S*)?)(\s|$)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $file

proc pending_key {instance group} {
  foreach key $::pending_keys {
    set match 1
    foreach field [lrange [split $key /] 1 end] value [list $::corner $instance $group] {
      if {$field ne "" && $field ne "*" && $field ne $value} {
        set match 0
      }
    }
    if {$match} {
      return $key
    }
  }
  return ""
}

# Layout, views and parasitics
read_db $::env(TIMING_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] == 0} {
  fail_now "no SRAM in $::env(TIMING_DB)"
}
set lib_cells {}
foreach macro $macros {
  set lib_cell [get_lib_cells */[get_property $macro ref_name]]
  if {[llength $lib_cell] != 1} {
    fail_now "no single Liberty cell for [get_property $macro ref_name]"
  }
  lappend lib_cells $lib_cell
}

# Scaled SRAM derates
# A lib cell's derate takes the place of the global one, so the cells' 5% is multiplied in above.
set_timing_derate -early $early_delay -cell_delay $lib_cells
set_timing_derate -late $late_delay -cell_delay $lib_cells
set_timing_derate -early $hold_check -cell_check $lib_cells
set_timing_derate -late $setup_check -cell_check $lib_cells
puts [format "check-sram-timing: %s at %s, %d SRAMs, factors from %s" $::env(TIMING_DB) $corner \
  [llength $macros] $::env(SCALE_FILE)]
puts [format "check-sram-timing: SRAM delay early %.3f late %.3f, setup %.3f, hold %.3f (estimates)" \
  $early_delay $late_delay $setup_check $hold_check]

# Drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  fail_now "no parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string map {\\ {}} [lindex [string trim $line] 0]]
  if {$name ne ""} {
    dict set unannotated $name 1
  }
}

proc unannotated_pins {path} {
  set found {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $::unannotated $name]} {
      lappend found $name
    }
  }
  return $found
}

# Every SRAM clock pin on a net with parasitics
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match clk* [get_property $pin lib_pin_name]]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        fail_now "clock driver [get_full_name $driver] of [get_full_name $pin] has no parasitics"
      }
    }
  }
}

proc judge {instance group text slack} {
  set verdict PASS
  if {$slack < 0} {
    set key [pending_key $instance $group]
    if {$key ne ""} {
      set verdict "MISS, pending as $key"
      lappend ::listed "$instance:$group"
    } else {
      set verdict FAIL
      lappend ::failures "$instance:$group"
    }
  }
  puts [format "%-5s %-40s %-6s %s: %s" $::check $instance $group $text $verdict]
}

# Read data out of each SRAM, and address, data, mask, chip select and write enable into it
set groups {dout0 dout1 addr0 addr1 din0 wmask0 csb0 csb1 web0}
set report_lines {}
foreach macro $macros {
  set instance [get_full_name $macro]
  foreach group $groups {
    set pins {}
    foreach pin [get_pins -of_objects $macro] {
      if {[regexp "^${group}(\\\[|\$)" [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      fail_now "$instance has no $group pins"
    }

    set worst ""
    set timed 0
    set tied 0
    set unloaded 0
    set untimed {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        set loads {}
        if {$net ne ""} {
          set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads] == 0} {
          incr unloaded
          continue
        }
        set paths [find_timing_paths -through $pin -path_delay $path_delay]
      } else {
        if {$net eq ""} {
          fail_now "$name is not connected"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match *__conb_1 [get_property [get_cells -of_objects $drivers] ref_name]]} {
          incr tied
          continue
        }
        set paths [find_timing_paths -to $pin -path_delay $path_delay]
      }
      if {[llength $paths] == 0} {
        lappend untimed $name
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        fail_now "no slack for $name"
      }
      set missing [unannotated_pins $path]
      if {[llength $missing] > 0} {
        fail_now "path to $name runs through [join $missing {, }], which have no parasitics"
      }
      incr timed
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path $pin]
      }
    }

    if {[llength $untimed] > 0} {
      puts [format "%-5s %-40s %-6s %d pins without a timed path (%s): FAIL" $check $instance $group \
        [llength $untimed] [lindex $untimed 0]]
      lappend failures "$instance:$group"
      continue
    }
    if {$timed == 0} {
      if {$tied == [llength $pins]} {
        judge $instance $group "[llength $pins] pins tied by conb_1, not timed" 0
      } elseif {$unloaded == [llength $pins]} {
        judge $instance $group "[llength $pins] pins without a load, not timed" 0
      } else {
        puts [format "%-5s %-40s %-6s %d tied and %d unloaded of %d pins: FAIL" $check $instance $group \
          $tied $unloaded [llength $pins]]
        lappend failures "$instance:$group"
      }
      continue
    }
    lassign $worst slack path pin
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set text [format "%d timed, worst %+.3f ns (estimate) from %s to %s" $timed $slack $start $end]
    if {$tied + $unloaded > 0} {
      append text [format ", %d tied and %d unloaded" $tied $unloaded]
    }
    judge $instance $group $text $slack
    lappend report_lines [list $instance $group $pin [get_property $path endpoint]]
  }
}

# Worst path of each group, for the log
foreach line $report_lines {
  lassign $line instance group pin endpoint
  puts "\nWorst $check path of $instance $group"
  report_checks -through $pin -to $endpoint -path_delay $path_delay -format full_clock_expanded -digits 3
}

if {[llength $failures] > 0} {
  puts "check-sram-timing: FAIL: [llength $failures] groups miss $check at $corner: [join $failures {, }]"
  exit 1
}
puts "check-sram-timing: PASS at $corner ([llength $listed] pending), slack estimated on scaled typical SRAM timing"
