# Netlist with supplies, linked on the kit's LEF views as an LVS deck would take it

source [file join [file dirname [info script]] handoff_figures.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SUPPLY_NETLIST_FILE)
link_design $::env(DESIGN)

write_figures $::env(FIGURES_FILE) [supply_figures]
