# Bureya-DPD functional mode

# Clocks
create_clock -name clk_core -period 9.0909 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]

create_clock -name clk_err -period 16.0 [get_ports clk_err]
set_clock_uncertainty -setup 0.48 [get_clocks clk_err]
set_clock_uncertainty -hold 0.05 [get_clocks clk_err]

# Test pins
# Held low in functional mode, so every flop takes its functional input and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Held low in functional mode, so each reset comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# Scan pins
# Nothing uses them in this mode. They keep the share of their chain clock's period that they have in shift (20%).
foreach {bits clock} {{0 1 2 3 4 5} clk_core 6 clk_apb 7 clk_err} {
    set share [expr {0.2 * [lindex [get_property [get_clocks $clock] period] 0]}]
    set outside [at_mean_arrival $clock]
    foreach bit $bits {
        set_input_delay {*}$outside -max $share [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$outside -max $share [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
    }
}

# Crossings between clk_core and clk_apb
# The acknowledge and the core-up flag enter clk_apb through sync_cell, and the read data are held
# while the acknowledge is up. Bound to one core period.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The request enters clk_core through sync_cell, and address and data are held while it is up.
# Bound to one core period.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Crossings between clk_core and clk_err
# The FIFO read pointer (Gray) and the core-up flag enter clk_err through sync_cell.
# Bound to one core period.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_err]
# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_err]
# The FIFO write pointer (Gray) enters clk_core through sync_cell, and the FIFO words are read only
# once that pointer shows them. Bound to one core period.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_err] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation. The bound above stays.
set_false_path -hold -from [get_clocks clk_err] -to [get_clocks clk_core]
