// Top-level testbench of bureya_dpd
`timescale 1ns/1ps

module bureya_dpd_tb;
  import bureya_dpd_tb_pkg::*;

  localparam int C = 3;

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

  `include "bureya_dpd_tb_bfm.svh"
  `include "bureya_dpd_tb_golden.svh"
  `include "bureya_dpd_tb_directed.svh"
  `include "bureya_dpd_tb_resets.svh"

  string test_name;
  int seed;
  real watchdog_ns = 3.0e6;
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("test %s: max APB wait %0d clk_apb cycles, %0d core cycles, %0d mismatches", test_name,
             apb_max_waits, core_edge, mismatch_count);
    if (mismatch_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", mismatch_count, test_name);
    end
    $finish;
  endtask

  // Golden runs
  task automatic run_workload();
    run_case("workload", DISTURB_NONE);
    cycles_per_symbol = slowest_symbol_interval();
    stop_case();
    reset_all();
    run_case("latency_q", DISTURB_NONE);
    stop_case();
    run_case("latency_d", DISTURB_NONE);
    stop_case();
    run_case("latency_n", DISTURB_NONE);
    stop_case();
    report_figures();
  endtask

  task automatic report_figures();
    int worst;
    $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
    if (cycles_per_symbol <= 0.0 || cycles_per_symbol > 8.0)
      fail($sformatf("%0.3f cycles per symbol on the slowest lane, at most 8.0 allowed", cycles_per_symbol));
    worst = -1;
    foreach (latency_results[i])
      if (latency_results[i] > worst)
        worst = latency_results[i];
    $display("FIGURE latency_cycles %0d", worst);
    if (latency_results.size() < 3)
      fail($sformatf("%0d latency measurements, at least three expected", latency_results.size()));
    foreach (latency_results[i])
      if (latency_results[i] != latency_results[0])
        fail("latency differs between steps");
    if (worst < 0 || worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, at most %0d allowed", worst, LATENCY_LIMIT));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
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

    if (test_name != "clock_stopped") begin
      #(2.0 * apb_period_ns);
      reset_all();
      apb_check(REG_ID, ID_BASE + C, "ID and carrier count");
    end

    case (test_name)
      "workload": run_workload();
      "latency": begin
        run_case("latency_q", DISTURB_NONE);
        stop_case();
        run_case("latency_d", DISTURB_NONE);
        stop_case();
        run_case("latency_n", DISTURB_NONE);
        stop_case();
        test_step_limit();
        run_case("latency_d", DISTURB_NONE);
        stop_case();
      end
      "underrun": begin
        run_case("underrun", DISTURB_NONE);
        test_underrun_status();
      end
      "mixed": begin
        run_case("mixed", DISTURB_NONE);
        stop_case();
        reset_all();
        run_case("extreme", DISTURB_NONE);
        stop_case();
      end
      "lms": begin
        run_case("lms_order", DISTURB_NONE);
        stop_case();
        test_same_address_records();
        test_apb_against_lms();
        test_dropped_records();
        test_queue_full();
        test_table_forwarding();
      end
      "tables": begin
        check_reset_values("after reset");
        test_disabled_tables();
        test_register_rules();
      end
      "reenable": begin
        test_reenable();
        test_disable_in_ready();
        test_disable_offsets();
      end
      "resets": begin
        current_test = "apb_reset_in_traffic";
        run_case("underrun", DISTURB_APB_RESET);
        stop_case();
        reset_all();
        current_test = "err_reset_in_traffic";
        run_case("extreme", DISTURB_ERR_RESET);
        stop_case();
        test_core_reset_traffic(4);
        test_reset_bypass();
      end
      "reset_sweep": begin
        test_core_reset_during_lms();
        test_err_reset_fifo();
        test_reset_during_table_write(1, 6.1, 0);
        test_reset_during_table_write(0, 6.1, 0);
        test_reset_during_table_write(1, 2.0, 1);
      end
      "reset_len": begin
        test_reset_lengths(10);
        current_test = "after_reset_len";
        run_case("latency_n", DISTURB_NONE);
        stop_case();
      end
      "clock_stopped": begin
        test_clock_stopped();
        test_stopped_core_reset();
        current_test = "after_clock_stopped";
        run_case("latency_n", DISTURB_NONE);
        stop_case();
      end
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
