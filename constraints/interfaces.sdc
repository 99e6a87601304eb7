# Port budgets, resets and derates of every mode, read after its clocks and case analysis

source /opt/signoff/sdc.tcl

# Neighbour's driver and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Symbol links, west edge
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.6 [get_ports {sym_valid* sym_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_valid* sym_data*}]
set_output_delay {*}$outside -max 3.6 [get_ports sym_ready*]
set_output_delay {*}$outside -min 0.0 [get_ports sym_ready*]

# Composite output, east edge
set_output_delay {*}$outside -max 4.5 [get_ports {dac_data* dac_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dac_data* dac_valid}]

# Error link, north edge
set outside [at_mean_arrival clk_err]
set_input_delay {*}$outside -max 7.2 [get_ports {err_valid err_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {err_valid err_data*}]
set_output_delay {*}$outside -max 7.2 [get_ports err_ready]
set_output_delay {*}$outside -min 0.0 [get_ports err_ready]

# APB, north edge
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 8.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Resets
# The reset pins are asynchronous and carry no input delay. Each is bounded to one core period into its synchronizers.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n rst_err_n}]
# An asynchronous pin has no hold relation to any clock. The bound above stays.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n rst_err_n}]

# rst_apb_n and rst_err_n also reach output ports (the APB response, err_ready) through register clears. The
# timer does not follow clear arcs, so those paths are not timed, and a bound on them would match nothing.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# They have a typical view only, so they get twice the derate of the cells. In a sign-off session, which
# loads one corner, the slow corner scales their delays and setup checks and the fast corner their delays
# by the kit's own corner ratios (scripts/sram_scale.tcl, generated from its Liberty), with the cells'
# 5% on top. The other side keeps the 10%, which is the pessimistic side there. The macros' hold
# values are negative, so sign-off reads any early derate on them as one that helps, and the hold
# checks stay unscaled here. The SRAM timing check scales them.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE in {slow fast}} {
    source [file join [file dirname [info script]] .. scripts sram_scale.tcl]
    set ratios [dict get $sram_scale $::SIGNOFF_CORNER]
    if {$::SIGNOFF_ROLE eq "slow"} {
        set_timing_derate -late [expr {1.05 * [dict get $ratios delay max]}] -cell_delay $sram_cells
        set_timing_derate -late [dict get $ratios setup max] -cell_check $sram_cells
    } else {
        set_timing_derate -early [expr {0.95 * [dict get $ratios delay min]}] -cell_delay $sram_cells
    }
}
