# Abstract and netlists of the routed block

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# Abstract
# Pins, obstructions on every layer the block uses, and the ends of the met5 straps on the west and
# east edges as the VDD and VSS pins. OpenROAD's abstract of a hardened block has no antenna figures,
# but this writer takes them from each pin's routed net (metal and cut area on the pin's side, gate
# area of its loads, diffusion area of its driver and diodes). The read-back holds the gate and
# diffusion areas to the routed database. Pins that reach no gate (apb_paddr[1:0], apb_penable) have none.
write_abstract_lef $::env(LEF_FILE)

# Netlists
# Fill and tap cells have no Liberty and no function, so the netlist for timing and simulation leaves
# them out. The one with supplies keeps every cell, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sky130_fd_sc_hd__(fill_[0-9]+|tapvpwrvgnd_1)$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST_FILE)
