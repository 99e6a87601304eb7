# Bureya-DPD combiner: sign-off limits from the specification.
kind = "block"
kit = "sky130hd"

# Planned size: a ceiling at twice the estimate of 88,000 synthesized cells.
cells = 176000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.0909
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_err"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Clocks, scan shift mode: every clock port is driven by the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports, functional mode
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Ports, scan shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

# Every port: the neighbour's driver and load
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput: mean cycles between accepted symbols on the slowest lane, all lanes at full rate
[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

# Latency: cycles from a symbol's acceptance to its first contribution at the output
[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline, fixed at RTL freeze: the 4:3 die at 58% starting utilization, 2424.48 by 1818.36 um
[[goal]]
figure = "die_area_um2"
min = 4408000
max = 4409200
