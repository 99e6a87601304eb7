# Bad input for the clock check: the routed layout with a slow cell in place of the clock driver of one SRAM

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set pin [$block findITerm {g_lane[1].u_lane.u_table.u_sram.u_macro/clk0}]
if {$pin eq "NULL"} {
  puts "clock-faults: no SRAM clock pin in $::env(CLOCK_DB)"
  exit 1
}
set driver [[[$pin getNet] getFirstOutput] getInst]

# A buffer becomes a delay cell, an inverter the kit's weakest inverter, so that the nets and
# their parasitics stay as they are
if {[[$driver getMaster] findMTerm X] ne "NULL"} {
  set slow_cell sky130_fd_sc_hd__dlygate4sd3_1
} elseif {[[$driver getMaster] findMTerm Y] ne "NULL"} {
  set slow_cell sky130_fd_sc_hd__inv_1
} else {
  puts "clock-faults: [$driver getName] is neither a buffer nor an inverter, so no slow cell fits in its place"
  exit 1
}
puts "clock-faults: [$driver getName] [[$driver getMaster] getName] becomes $slow_cell"
$driver swapMaster [[ord::get_db] findMaster $slow_cell]
write_db $::env(FAULT_DB)
