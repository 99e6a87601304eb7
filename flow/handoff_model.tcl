# Liberty model of the routed block at one corner

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# Constraints without a driver on the clock ports
# write_timing_model counts the clock port's driving cell into every arc, so the model would carry
# the buffer that the chip puts ahead of the pin twice. Every other line of the mode's SDC stays.
set file [open $::env(MODEL_SDC)]
set text [read $file]
close $file
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]} $text]
set clock_ports [lmap {line port} $clock_ports { set port }]
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  puts "handoff-model: FAIL: [llength $clock_ports] clock ports, but $dropped driving cells on them in $::env(MODEL_SDC)"
  exit 1
}
set file [open $::env(CLOCK_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file
read_sdc $::env(CLOCK_SDC)

set corner $::env(CORNER)
set written $::env(WRITTEN_FILE)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $written

# Output tables
# The writer takes an output's loads from its driver cell's table, from the pin's own wire up, and
# thins them: at ss dac_valid kept 17.7, 96.0 and 274.7 fF, so the stand-in top's 37.7 fF read the
# straight line across the first step. Even at its own loads, its late group read up to 13 ps above
# this session's latest arrival at ss and its early group up to 4 ps below the earliest. Every output
# table is therefore timed again here at the pin's own load plus each outside load below, and at each
# load of the driver cell's tables, where its delay bends (dac_data[1] read 6.6 ps off a straight line
# across its driver's 4.4 fF).
source [file join [file dirname [info script]] handoff_liberty.tcl]
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set tables [liberty_output_tables $lines]
if {[llength $tables] == 0} {
  puts "handoff-model: FAIL: no output tables in $written"
  exit 1
}

set outside_loads {0 0.005 0.010 0.015 0.020 0.025 0.030 0.040 0.050 0.060 0.080}
set written_loads {}
set slews {}
foreach table $tables {
  if {[dict get $table edge] eq ""} {
    puts "handoff-model: FAIL: [dict get $table pin] has an arc from [dict get $table related] that no clock edge starts"
    exit 1
  }
  if {[dict get $table variables] ni {{input_net_transition total_output_net_capacitance} total_output_net_capacitance}} {
    puts "handoff-model: FAIL: [dict get $table pin] has a [dict get $table kind] table on [dict get $table variables]"
    exit 1
  }
  foreach load [dict get $table loads] {
    dict set written_loads [dict get $table pin] $load 1
  }
  foreach slew [dict get $table slews] {
    dict set slews $slew 1
  }
}

# Loads of each output
set drivers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$bterm getName] [[[$iterm getInst] getMaster] getName]
    }
  }
}
set cell_loads {}
foreach cell [lsort -unique [dict values $drivers]] {
  dict set cell_loads $cell [liberty_cell_loads $::env(CORNER_LIBS) $cell]
}
set pin_loads {}
dict for {pin pin_written} $written_loads {
  set own [tcl::mathfunc::min {*}[dict keys $pin_written]]
  set loads [lmap load $outside_loads { format %.7g [expr {$own + $load}] }]
  set bends [dict keys $pin_written]
  if {[dict exists $drivers $pin]} {
    lappend bends {*}[dict get $cell_loads [dict get $drivers $pin]]
  }
  # A point within 0.1 fF of one already taken would only split a step.
  foreach load $bends {
    if {$load > $own && [tcl::mathfunc::min {*}[lmap point $loads { expr {abs($point - $load)} }]] >= 1e-4} {
      lappend loads [format %.7g $load]
    }
  }
  dict set pin_loads $pin [lsort -real $loads]
}
set slews [lsort -real [dict keys $slews]]

# Arrivals and slews without the derate, which the model leaves to the top
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set ports {}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] $port
}
set clocks {}
foreach related [lsort -unique [lmap table $tables { dict get $table related }]] {
  set names [lmap clock [get_property [get_ports $related] clocks] { get_name $clock }]
  if {[llength $names] != 1} {
    puts "handoff-model: FAIL: $related carries [llength $names] clocks"
    exit 1
  }
  dict set clocks $related $names
}
set steps [tcl::mathfunc::max {*}[lmap {pin loads} $pin_loads { llength $loads }]]
set arrivals {}
set transitions {}
foreach slew $slews {
  set_input_transition $slew [get_ports [dict keys $clocks]]
  for {set step 0} {$step < $steps} {incr step} {
    dict for {pin loads} $pin_loads {
      if {$step < [llength $loads]} {
        set_load -pin_load [expr {[lindex $loads $step] - [lindex $loads 0]}] [dict get $ports $pin]
      }
    }
    dict for {pin loads} $pin_loads {
      if {$step >= [llength $loads]} continue
      set port [dict get $ports $pin]
      sta::redirect_string_begin
      report_arrival -digits 6 $port
      set report [sta::redirect_string_end]
      foreach {-> clock edge rise_min rise_max fall_min fall_max} \
        [regexp -all -inline {\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $report] {
        set edge [string map {^ rise v fall} $edge]
        dict set arrivals "$pin $clock $edge $slew $step" [list $rise_min $rise_max $fall_min $fall_max]
      }
      if {$slew == [lindex $slews 0]} {
        dict set transitions "$pin $step" \
          [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} { get_property $port $property }]
      }
    }
  }
}

# Tables written again, the last first so that line numbers hold
foreach table [lreverse $tables] {
  set pin [dict get $table pin]
  set loads [dict get $pin_loads $pin]
  set column [dict get {cell_rise 0 cell_fall 2 rise_transition 0 fall_transition 2} [dict get $table kind]]
  set column [expr {$column + ![dict get $table early]}]
  set indent [lindex [regexp -inline {^\s*} [lindex $lines [dict get $table first]]] 0]
  set text [list "$indent[dict get $table kind]([dict get $table template]) \{"]
  set rows {}
  if {[llength [dict get $table slews]]} {
    lappend text "$indent  index_1(\"[join [dict get $table slews] ,]\");" "$indent  index_2(\"[join $loads ,]\");"
    set clock [dict get $clocks [dict get $table related]]
    foreach slew [dict get $table slews] {
      set row {}
      for {set step 0} {$step < [llength $loads]} {incr step} {
        set key "$pin $clock [dict get $table edge] $slew $step"
        if {![dict exists $arrivals $key]} {
          puts "handoff-model: FAIL: no arrival at $pin from $clock at slew $slew and load [lindex $loads $step]"
          exit 1
        }
        lappend row [format %.5f [lindex [dict get $arrivals $key] $column]]
      }
      lappend rows [join $row ,]
    }
  } else {
    lappend text "$indent  index_1(\"[join $loads ,]\");"
    set row {}
    for {set step 0} {$step < [llength $loads]} {incr step} {
      lappend row [format %.5f [lindex [dict get $transitions "$pin $step"] $column]]
    }
    lappend rows [join $row ,]
  }
  lappend text " values(\"[join $rows "\",\\\n \""]\");" "$indent\}"
  set lines [lreplace $lines [dict get $table first] [dict get $table last] {*}[split [join $text "\n"] "\n"]]
}
set text [join $lines "\n"]

# Note at the top of the file
# write_timing_model leaves the derates out of delay arcs and keeps them in check arcs, as the flat
# comparison of the read-back shows.
set file [open $::env(LIB_FILE) w]
set sram "their typical Liberty scaled by the kit's cell ratios (scripts/sram_scale.tcl)"
if {[string match tt_* $corner]} {
  set sram "their typical Liberty with a 10% derate"
}
puts $file "/* $::env(DESIGN) at $corner, from $::env(HANDOFF_DB) with its extracted parasitics and the"
puts $file "   functional constraints, clock ports undriven. The arcs through the SRAMs rest on"
puts $file "   $sram, so they are estimates. The delay arcs carry no"
puts $file "   derate and the setup and hold arcs the block's own, so the instance needs the chip's"
puts $file "   -cell_delay derate (the block was closed with 5%). The output arcs hold the block's own"
puts $file "   arrivals at the pin's own load plus 0 to 80 fF outside and at the loads of its driver cell. */"
puts -nonewline $file $text
close $file
