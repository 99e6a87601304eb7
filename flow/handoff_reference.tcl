# Slack of every path group on the routed block under the project's own constraints at one corner

source [file join [file dirname [info script]] handoff_figures.tcl]

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# Own extraction, so that the hand-off SPEF is not its own reference
extract_parasitics -ext_model_file $::env(RULES)
set spef $::env(FIGURES_FILE).spef
write_spef $spef
read_spef $spef
file delete $spef

set corner $::env(CORNER)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} [string range $corner 0 1]]
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_figures $::env(FIGURES_FILE) [dict merge [group_slacks $::env(FIGURES_FILE).report] [port_path_slacks]]
