# Bureya-DPD sign-off settings that both kits share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports in shift keep their functional budgets, which the 40 ns period easily covers.
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan pins in functional mode keep the share of their chain clock's period that they have in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 20.0]

# SRAMs, with the layout's run-time LEF copies whose input pins carry a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are words, so the two low bits of the byte address select nothing"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes each access in its setup cycle and ends it with PREADY, so PENABLE adds nothing"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains, which drive scan_out that the RTL ties low"

# Last lane disabled with OUT_EN kept set, which no run of the locked bench does: dac_data must read
# zero from the fourth edge after, so the sum tree, gain stage and output register keep a free clock
[[extra_bench]]
top = "bureya_dpd_tb_last_lane"
files = ["tb/bureya_dpd_tb_pkg.sv", "tb/bureya_dpd_tb_gating.sv", "tb/bureya_dpd_tb_last_lane.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=last_lane"]

# Crossings between clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.ack", "u_err_fifo.wr_gray", "u_err_fifo.rd_gray", "u_reset_ctrl.core_up"]
reason = "handshake levels, Gray-coded FIFO pointers and the core-up flag, each into its own sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
reason = "APB request held stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.resp_err", "u_apb_bridge.resp_rdata"]
reason = "core response held stable while the synchronized acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_err_fifo.g_entry[*].word"]
reason = "FIFO words read only once the synchronized write pointer shows them"

# Resets in functional mode
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_ctrl.core_up"]
reason = "the pin clears the core-up flag at once, and clk_apb and clk_err read the flag only through sync_cell"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_apb_n", "rst_err_n"]
reason = "each reset pin reaches only its own synchronizer chains, in every domain that it resets"

# Outline, fixed at RTL freeze: a 4:3 die at 58% utilization of the scan-inserted netlist with taps
[[goal]]
figure = "die_width_um"
min = 2424.48
max = 2424.48

[[goal]]
figure = "die_height_um"
min = 1818.36
max = 1818.36
