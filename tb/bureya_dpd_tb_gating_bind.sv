// Gate counters and the gating check on the locked testbench, for the project's own gating run
// The sign-off bench rules count every bind as reaching inside the design, so this file stays out
// of the bench's file list and only the gating make targets compile it.

bind sky130_fd_sc_hd__sdlclkp_4 bureya_dpd_gate_counter u_gate_counter (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);

bind clock_gate bureya_dpd_gate_wrapper_mark u_gate_mark ();

bind bureya_dpd_tb bureya_dpd_gating_check u_gating_check (
  .clk_core    (clk_core),
  .clk_apb     (clk_apb),
  .clk_err     (clk_err),
  .rst_core_n  (rst_core_n),
  .rst_apb_n   (rst_apb_n),
  .rst_err_n   (rst_err_n),
  .sym_valid   (sym_valid),
  .sym_ready   (sym_ready),
  .dac_data    (dac_data),
  .dac_valid   (dac_valid),
  .err_valid   (err_valid),
  .err_ready   (err_ready),
  .err_data    (err_data),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pwdata  (apb_pwdata),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr)
);
