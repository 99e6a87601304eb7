# Commands of a written SDC that are not plain constraints

set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_driving_cell set_false_path set_fanout_load set_ideal_network
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}

# {line command} of every command outside that list, which a stand-alone SDC must not hold
proc foreign_sdc_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  set command ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} continue
      set first $number
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set word [lindex [regexp -inline {^\s*([^\s\[\]{}]+)} $command] 1]
    if {$word ni $::sdc_commands} {
      lappend found [list $first $word]
    }
    set command ""
  }
  return $found
}
