# Core clock of the stand-in top, straight from its port to the block's pin

create_clock -name clk_core -period 9.0909 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

# Block's own variation
# The model's delay arcs carry no derate, while its setup and hold arcs already hold the block's own
# 5%. The block gets the same -cell_delay derate as the cells around it.
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
