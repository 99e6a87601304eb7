# Symbol and DAC ports of the read-back, counted from the clock port's edge

# Symbol links
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {sym_valid* sym_data*}]
set_input_delay -clock clk_core -max 3.6 [get_ports {sym_valid* sym_data*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {sym_valid* sym_data*}]

# Composite output
set_load 0.020 [get_ports {dac_data* dac_valid}]
set_output_delay -clock clk_core -max 4.5 [get_ports {dac_data* dac_valid}]
set_output_delay -clock clk_core -min 0.0 [get_ports {dac_data* dac_valid}]
