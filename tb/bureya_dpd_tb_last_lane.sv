// Testbench of bureya_dpd: the last lane disabled while OUT_EN stays set
`timescale 1ns/1ps

module bureya_dpd_tb_last_lane;
  import bureya_dpd_tb_pkg::*;

  localparam int C = 3;
  localparam int TRIALS = 9;

  logic clk_core;
  logic clk_apb;
  logic clk_err;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rst_err_n = 1'b0;
  logic [C-1:0] sym_valid = '0;
  logic [C-1:0] sym_ready;
  logic [16*C-1:0] sym_data = '0;
  logic [31:0] dac_data;
  logic dac_valid;
  logic err_valid = 1'b0;
  logic err_ready;
  logic [31:0] err_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int last_lane_kept;

  bureya_dpd dut (
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .clk_err(clk_err),
    .rst_err_n(rst_err_n),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_data(err_data),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bureya_dpd_gating_check u_gating_check (
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .clk_err        (clk_err),
    .rst_core_n     (rst_core_n),
    .rst_apb_n      (rst_apb_n),
    .rst_err_n      (rst_err_n),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .last_lane_kept (last_lane_kept)
  );

  `include "bureya_dpd_tb_bfm.svh"

  string test_name;
  int seed;
  real watchdog_ns = 1.0e6;
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("test %s: %0d last-lane disables with OUT_EN kept set, %0d core cycles, %0d mismatches", test_name,
             last_lane_kept, core_edge, mismatch_count);
    if (mismatch_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", mismatch_count, test_name);
    end
    $finish;
  endtask

  // Every lane gives a steady output from table entry 0, as in the forwarding test of the main bench
  task automatic steady_lanes();
    for (int lane = 0; lane < C; lane++) begin
      apb_write(lane_reg(lane, LANE_STEP), STEP_MAX);
      apb_write(lane_reg(lane, LANE_FCW), 32'h0);
      apb_write(lane_reg(lane, LANE_PHASE), 32'h0);
      apb_write(coef_addr(lane, 0), 32'h2000_2000);
      for (int pair = 1; pair < 6; pair++)
        apb_write(coef_addr(lane, pair), 32'h0);
      apb_write(pd_addr(lane, 0), {16'(1200 + 700 * lane), 16'(3000 - 1100 * lane)});
      apb_write(nco_addr(lane, 0), 32'h2000_6ED9);
    end
    fixed_symbol = 16'h0;
    arm_sources(SOURCE_FIXED);
  endtask

  // Lanes off one write at a time, the last one with OUT_EN kept set
  // Each trial leaves a different lane for last and waits one cycle longer, so the disable lands
  // in a different cycle of the symbol period.
  task automatic test_last_lane();
    int last;
    logic [31:0] output_on;
    current_test = "last_lane";
    steady_lanes();
    for (int trial = 0; trial < TRIALS; trial++) begin
      last = trial % C;
      write_ctrl(32'h100 | ((32'h1 << C) - 1));
      core_cycles(80 + trial);
      write_ctrl(32'h100 | (32'h1 << last));
      core_cycles(40 + trial);
      output_on = dac_data;
      if (output_on === 32'h0)
        fail($sformatf("trial %0d: dac_data is zero with lane %0d on, so its disable shows nothing", trial, last));
      write_ctrl(32'h100);
      core_cycles(40);
      if (dac_valid !== 1'b1)
        fail($sformatf("trial %0d: dac_valid %b with OUT_EN kept set", trial, dac_valid));
    end

    // The next enable closes the last window
    write_ctrl(32'h101);
    core_cycles(20);
    write_ctrl(32'h0);
    core_cycles(12);
    if (last_lane_kept != TRIALS)
      fail($sformatf("%0d last-lane disables with OUT_EN set were checked, %0d made", last_lane_kept, TRIALS));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "last_lane";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 9.0909;
    void'($urandom(seed));
    core_phase_ns = real'($urandom_range(1000)) / 1000.0 * core_period_ns;
    apb_phase_ns = real'($urandom_range(1000)) / 1000.0 * apb_period_ns;
    err_phase_ns = real'($urandom_range(1000)) / 1000.0 * err_period_ns;
    arm_sources(SOURCE_IDLE);
    $display("test %s, seed %0d, clk_core %0.4f ns", test_name, seed, core_period_ns);
    current_test = test_name;
    clocks_ready = 1;

    #(2.0 * apb_period_ns);
    reset_all();
    apb_check(REG_ID, ID_BASE + C, "ID and carrier count");

    case (test_name)
      "last_lane": test_last_lane();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

endmodule
