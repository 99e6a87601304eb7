# Bureya-DPD layout constraints: the functional mode with scan_en left free

source [file join [file dirname [info script]] func.sdc]

# Test pins
# scan_en is freed so that placement and repair also time the shift paths (scan input to D). Sign-off holds it
# in each mode. test_mode stays low as in func.sdc, because shift holds every reset pin, so no sign-off mode
# times the reset bypass, and its paths from test_mode and the reset pins would only steer repair.
unset_case_analysis [get_ports scan_en]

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
