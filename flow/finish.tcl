# Filler cells, supply connections and final timing of bureya_dpd

source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(RC_FILE)
read_routed_constraints $::env(SDC_FILE)

set report $::env(RESULTS_DIR)/6_final.rpt
file delete $report

# Filler cells
# Plain fill only. A decap cell abutting and2_0 or and2_1 breaks the kit's npc.2 spacing, which the
# first sign-off run found at ten places.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1}
check_placement

# Supply connections of every cell, the repair, antenna and filler cells too
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Router check with the fillers in place
set drc_report $::env(RESULTS_DIR)/6_final_drc.rpt
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/6_final_antenna.rpt]

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

append_report $report [format "== final database\nrouter violations %d\nantenna violations %d" \
  $violations $antennas]

# Final timing on the extracted routes. Sign-off extracts its own.
extract_corners $::env(RESULTS_DIR)/6_final
report_corner_timing $report "final, extracted"
report_clock_trees $report
report_macro_clocks $report
report_worst_paths $report 20
