# Bureya-DPD layout constraints: the functional mode with the test pins left free

source [file join [file dirname [info script]] func.sdc]

# Test pins
# Freed so that placement and repair also time the shift paths (scan input to D) and the reset bypass.
# Sign-off holds them again in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en reaches flops, clock gates and chip selects of every clock, with the scan pins' share of each period.
set clocks {clk_core clk_apb clk_err}
foreach clock $clocks {
    set share [expr {0.2 * [lindex [get_property [get_clocks $clock] period] 0]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $share -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
    set others [lsearch -all -inline -exact -not $clocks $clock]
    # A register takes scan_en by its own clock's delay only. The clocks are asynchronous here, so the
    # arrival given against one clock says nothing at the registers of the other two.
    set_false_path -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $others]
}

# test_mode is static while the clocks run. It only selects each reset's source, so it is bounded as the resets are.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports test_mode]
# A static pin has no hold relation to any clock. The bound above stays.
set_false_path -hold -from [get_ports test_mode]
