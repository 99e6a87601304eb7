# Bad input for the kit update check: an SRAM address driver moved away from its pin, and a banned cell

read_db $::env(KIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin [$block findITerm $::env(FAULT_PIN)]
if {$pin eq "NULL"} {
  puts "kit-update-faults: no pin $::env(FAULT_PIN) in $::env(KIT_DB)"
  exit 1
}
set driver [[[$pin getNet] getFirstOutput] getInst]

# Edits are routed together at the end
global_route -start_incremental

# First plain buffer in the design becomes a dlygate4sd1_1, whose pins have the same names
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd1_1]
set swapped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2" && ![$inst isDoNotTouch]} {
    set swapped $inst
    break
  }
}
if {$swapped eq ""} {
  puts "kit-update-faults: no buf_2 to swap"
  exit 1
}
$swapped swapMaster $delay_cell
puts "kit-update-faults: [$swapped getName] sky130_fd_sc_hd__buf_2 becomes sky130_fd_sc_hd__dlygate4sd1_1"

# Driver 60 um further out along the line from the pin through its centre
lassign [$pin getAvgXY] ok pin_x pin_y
set box [$driver getBBox]
set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $pin_x}]
set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $pin_y}]
set length [expr {hypot($dx, $dy)}]
set shift [expr {60.0 * $dbu / $length}]
$driver setDoNotTouch 0
$driver setPlacementStatus PLACED
lassign [$driver getLocation] x y
$driver setLocation [expr {round($x + $dx * $shift)}] [expr {round($y + $dy * $shift)}]
detailed_placement
global_route -end_incremental
detailed_route
set box [$driver getBBox]
set moved [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
puts [format "kit-update-faults: %s now %.1f um from %s" [$driver getName] $moved $::env(FAULT_PIN)]
if {$moved < 50.0} {
  puts "kit-update-faults: the driver did not move far enough"
  exit 1
}

write_db $::env(FAULT_DB)
