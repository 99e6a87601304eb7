# Cells kept out of every repair step
# The kit update bans every drive of mux4, a2111oi, o2111ai and dlygate4sd1, so repair never adds them
# and the update's ECO only has to replace what synthesis chose.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__a2111oi_* sky130_fd_sc_hd__o2111ai_* sky130_fd_sc_hd__dlygate4sd1_*
}
