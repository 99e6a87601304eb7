# Bureya-DPD scan shift mode

# Clocks
# The tester drives the three clock ports from one timing set at 25 MHz, so they are timed together.
# Chains never mix clocks, so while scan_en is high no path runs from one clock to another.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
create_clock -name clk_err -period 40.0 [get_ports clk_err]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_apb clk_err}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_apb clk_err}]

# Test pins
# Held high in shift, so every flop takes its scan input, clock gates are open and the chip selects stay inactive.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high through every scan pattern, so each reset comes from its own pin and is held inactive there.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset pin high through shift, so they are held here too. Through the test-mode bypass each pin
# reaches every register it clears and some output ports, and none of those paths switches while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n rst_err_n}]

source [file join [file dirname [info script]] interfaces.sdc]

# Scan pins, south edge
foreach {bits clock} {{0 1 2 3 4 5} clk_core 6 clk_apb 7 clk_err} {
    set outside [at_mean_arrival $clock]
    foreach bit $bits {
        set_input_delay {*}$outside -max 8.0 [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$outside -max 8.0 [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$bit\]"]
    }
}

# Crossings
# The functional crossings stay in the netlist while the chains shift, but no scan data use them, since
# every chain keeps to one clock. The tester runs the three clocks from one timing set, so the timer
# would pair their edges as if they were one clock. Each crossing keeps the one-period bound of the
# functional mode and loses only its hold check, as there.
foreach {from to} {clk_core clk_apb clk_apb clk_core clk_core clk_err clk_err clk_core} {
    # Bound to one core period, as in functional mode.
    set_max_delay 9.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # The clocks are unrelated in use, so there is no hold relation. The bound above stays.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
