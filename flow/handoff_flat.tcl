# Figures of the routed block, flat: ports under the model's constraints and the read-back's port
# delays, antenna areas and supply connections

source [file join [file dirname [info script]] handoff_figures.tcl]

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The model's constraints, less the budgets of the compared ports, which the read-back sets from the
# clock port's edge as the top does
set file [open $::env(CLOCK_SDC)]
set text [read $file]
close $file
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^set_(input|output)_delay .*\[get_ports \{(sym_|dac_)}]
set scratch $::env(FIGURES_FILE).sdc
set file [open $scratch w]
puts $file [join $kept "\n"]
close $file
read_sdc $scratch
read_sdc $::env(PORT_SDC)
file delete $scratch

write_figures $::env(FIGURES_FILE) [port_figures]
write_figures $::env(ANTENNA_FILE) [block_antenna_figures]
write_figures $::env(SUPPLY_FILE) [supply_figures]
