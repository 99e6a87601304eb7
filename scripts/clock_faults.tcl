# Bad input for the clock check: the routed layout with a delay cell in place of the clock driver of one SRAM

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set pin [$block findITerm {g_lane[1].u_lane.u_table.u_sram.u_macro/clk0}]
if {$pin eq "NULL"} {
  puts "clock-faults: no SRAM clock pin in $::env(CLOCK_DB)"
  exit 1
}
set driver [[[$pin getNet] getFirstOutput] getInst]
if {[[$driver getMaster] findMTerm X] eq "NULL"} {
  puts "clock-faults: [$driver getName] is no buffer, so no delay cell fits in its place"
  exit 1
}
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
puts "clock-faults: [$driver getName] [[$driver getMaster] getName] becomes $delay_cell"
$driver swapMaster [[ord::get_db] findMaster $delay_cell]
write_db $::env(FAULT_DB)
