# Constraints, parasitics and per-corner reports of the stages after placement

# Constraints of a routed stage, read in a session of its own behind the tree
proc read_routed_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Parasitics of the routes, with the kit's maximum rules at the slow corner and minimum at the fast one
proc extract_corners {stem} {
  foreach {corner rules} [list ss_100C_1v60 $::env(RCX_MAX_RULES) ff_n40C_1v95 $::env(RCX_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $stem.$corner.spef
  }
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $stem.$corner.spef
  }
}

# Stage reports
proc append_report {report text} {
  set file [open $report a]
  puts $file $text
  close $file
}

proc report_corner_timing {report title} {
  append_report $report "\n== $title"
  report_design_area >> $report
  report_tns -max -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  foreach scene [sta::scenes] {
    set name [$scene name]
    append_report $report [format "\n%s: worst setup slack %.3f, worst hold slack %.3f" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_checks -path_delay max -scenes $name -format slack_only >> $report
    report_checks -path_delay min -scenes $name -format slack_only >> $report
  }
}

proc report_clock_trees {report} {
  append_report $report "\n== clock trees"
  foreach scene [sta::scenes] {
    report_clock_skew -setup -scenes [$scene name] -digits 3 >> $report
    report_clock_skew -hold -scenes [$scene name] -digits 3 >> $report
    report_clock_latency -scenes [$scene name] -digits 3 >> $report
  }
}

proc report_worst_paths {report count} {
  append_report $report "\n== worst paths"
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Clock arrival at each SRAM clock pin against the mean arrival at the registers
proc report_macro_clocks {report} {
  append_report $report "\n== SRAM clock pins (early:late arrival of the rising edge, ns)"
  foreach scene [sta::scenes] {
    set name [$scene name]
    append_report $report [format "%s: clk_core mean at the registers %.3f" $name [mean_clock_arrival clk_core $name]]
    foreach pin [get_pins -hierarchical *u_macro/clk*] {
      with_output_to_variable text {report_arrival -scene $name $pin}
      regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
      append_report $report [format "  %-50s %s:%s" [get_full_name $pin] $early $late]
    }
  }
}
