# Hand-off netlist, SPEF and SDC of one mode in the timer, with the kit's views

source [file join [file dirname [info script]] handoff_figures.tcl]
source [file join [file dirname [info script]] handoff_sdc_check.tcl]

set_thread_count $::env(THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)

set foreign [foreign_sdc_commands $::env(SDC_FILE)]
if {[llength $foreign]} {
  puts "check-handoff: FAIL: $::env(SDC_FILE) holds commands that are no constraints: $foreign"
  exit 1
}
read_sdc $::env(SDC_FILE)

write_figures $::env(FIGURES_FILE) [dict merge [group_slacks $::env(FIGURES_FILE).report] [port_path_slacks]]
