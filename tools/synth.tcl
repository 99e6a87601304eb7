# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Libraries
# The slow corner comes first and sets the units. The SRAMs have a typical view only and come last.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Wire model from the layers
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Cells kept out
# Scan flops are left to the layout's scan swap, and inferred latches would break the structure rules.
set dont_use {
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
# DONT_USE_FILE names a list of further patterns, one a line, such as a kit update's banned cells.
if {[info exists ::env(DONT_USE_FILE)] && $::env(DONT_USE_FILE) ne ""} {
    set list [open $::env(DONT_USE_FILE)]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend dont_use $line }
    }
    close $list
}
set_dont_use $dont_use

# Register handling
# Registers keep their names and polarity, and constant or equal ones stay, so that the RTL comparison
# pairs every flop.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# Clock gating
# Every planned gate stands in the RTL. Inference stays on for any other group of 8 bits or more
# that shares a load enable, and in release 1.1 it finds none that it can gate: the groups left with
# an enable load in nearly every cycle of a running lane (SEQ-011 counts them as late enables).
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 -format end > $out_dir/timing.txt
report_checks -path_count 3 >> $out_dir/timing.txt

# Cell count against the plan
# logic_cells leaves out buffers and ties, as the size check counts them.
set synth_cells 0
set logic_cells 0
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] "\n"] {
    if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} continue
    incr synth_cells $count
    if {![regexp {__(buf|bufbuf|clkbuf|conb)_} $cell]} { incr logic_cells $count }
}
close $usage
set summary [open $out_dir/summary.txt w]
puts $summary "synth_cells $synth_cells"
puts $summary "logic_cells $logic_cells"
puts $summary [format "planned 88000: %.2f of it" [expr {$logic_cells / 88000.0}]]
puts $summary [format "sign-off reach 150000: %.2f of it" [expr {$logic_cells / 150000.0}]]
set results [open $out_dir/results.txt]
foreach line [split [read $results] "\n"] {
    if {[regexp {^(registers|area) } $line]} { puts $summary $line }
    if {[regexp {^(worst slack|total negative slack) (.*)$} $line -> name value]} {
        puts $summary "$name with wide nets unbuffered $value"
    }
}
close $results
set estimate [open $out_dir/estimate.txt]
set worst ""
foreach line [split [read $estimate] "\n"] {
    if {[regexp {slack (-?[0-9.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
}
close $estimate
puts $summary "estimated worst slack after layout $worst"
close $summary
