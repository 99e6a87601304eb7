# Cells that the kit update bans, every drive strength
sky130_fd_sc_hd__mux4_*
sky130_fd_sc_hd__a2111oi_*
sky130_fd_sc_hd__o2111ai_*
sky130_fd_sc_hd__dlygate4sd1_*
