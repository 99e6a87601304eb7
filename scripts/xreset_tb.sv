// Four-state reset of the RTL from an all-X start
`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_PERIOD = 9.0909;
  localparam real APB_PERIOD = 20.0;
  localparam real ERR_PERIOD = 16.0;

  // Reset length: 16 clk_core periods, which covers 4 of each other clock
  localparam real RESET_LENGTH = 146.0;

  // The core enters reset 10 to 11 clk_core edges after its pin falls
  localparam int CORE_ENTRY_EDGES = 11;

  localparam int RUN_CORE_CYCLES = 400;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        clk_err = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        rst_err_n;
  logic        test_mode;

  wire  [2:0]  sym_ready;
  wire  [31:0] dac_data;
  wire         dac_valid;
  wire         err_ready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  // Every other input is held inactive
  bureya_dpd dut (
    .sym_valid   (3'b000),
    .sym_ready   (sym_ready),
    .sym_data    (48'h0),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .clk_err     (clk_err),
    .rst_err_n   (rst_err_n),
    .err_valid   (1'b0),
    .err_ready   (err_ready),
    .err_data    (32'h0),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Clocks, first edges apart
  initial begin
    #3.0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    #7.0;
    forever #(APB_PERIOD / 2) clk_apb = !clk_apb;
  end

  initial begin
    #5.0;
    forever #(ERR_PERIOD / 2) clk_err = !clk_err;
  end

  // Outputs under check
  typedef enum int {
    SYM_READY,
    DAC_VALID,
    DAC_DATA,
    SCAN_OUT,
    ERR_READY,
    APB_PREADY,
    APB_PSLVERR,
    OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{"sym_ready", "dac_valid", "dac_data", "scan_out", "err_ready", "apb_pready",
                             "apb_pslverr"};
  int    unknown_cycles [OUTPUTS];
  int    wrong_cycles [OUTPUTS];
  int    checked_cycles [OUTPUTS];
  bit    checking_core;
  bit    checking_apb;
  bit    checking_err;

  // A value must be known, and zero where the interface gives zero with no traffic
  task automatic judge(output_t which, logic [31:0] value, bit zero);
    checked_cycles[which]++;
    if ($isunknown(value)) begin
      if (unknown_cycles[which] < 3) begin
        $display("xreset: %0.1f ns: %s is %h", $realtime, names[which], value);
      end
      unknown_cycles[which]++;
    end else if (zero && value != 0) begin
      if (wrong_cycles[which] < 3) begin
        $display("xreset: %0.1f ns: %s is %h, not 0", $realtime, names[which], value);
      end
      wrong_cycles[which]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking_core) begin
      judge(SYM_READY, 32'(sym_ready), 1'b1);
      judge(DAC_VALID, 32'(dac_valid), 1'b1);
      judge(DAC_DATA, dac_data, 1'b1);
      judge(SCAN_OUT, 32'(scan_out), 1'b0);
    end
  end

  always @(negedge clk_apb) begin
    if (checking_apb) begin
      judge(APB_PREADY, 32'(apb_pready), 1'b1);
      judge(APB_PSLVERR, 32'(apb_pslverr), 1'b1);
    end
  end

  always @(negedge clk_err) begin
    if (checking_err) begin
      judge(ERR_READY, 32'(err_ready), 1'b0);
    end
  end

  // Reset and run
  // The APB and error-link outputs are cleared at once by their own pins, the core's only when
  // the core has entered reset.
  int failed;

  initial begin
    test_mode = $test$plusargs("test_mode");
    rst_core_n = 1'bx;
    rst_apb_n = 1'bx;
    rst_err_n = 1'bx;
    checking_core = 1'b0;
    checking_apb = 1'b0;
    checking_err = 1'b0;

    // A start from X shows at the outputs, else the run would prove nothing
    #0.5;
    if (!$isunknown(dac_valid) || !$isunknown(dac_data)) begin
      $error("xreset: dac_valid %b and dac_data %h before reset, not unknown", dac_valid, dac_data);
    end

    #0.5;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_err_n = 1'b0;
    checking_apb = 1'b1;
    checking_err = 1'b1;

    fork
      begin
        if (!test_mode) begin
          repeat (CORE_ENTRY_EDGES) @(posedge clk_core);
        end
        checking_core = 1'b1;
      end
      #(RESET_LENGTH);
    join

    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    rst_err_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    failed = 0;
    for (int which = 0; which < OUTPUTS; which++) begin
      $display("xreset: %s: %0d cycles checked, %0d unknown, %0d not zero", names[which],
               checked_cycles[which], unknown_cycles[which], wrong_cycles[which]);
      if (checked_cycles[which] == 0 || unknown_cycles[which] > 0 || wrong_cycles[which] > 0) begin
        failed++;
      end
    end
    $display("xreset: test_mode %0d, resets released at %0.1f ns, run ended at %0.1f ns", test_mode,
             RESET_LENGTH + 1.0, $realtime);
    if (failed > 0) begin
      $error("xreset: %0d outputs failed", failed);
    end
    $finish;
  end

endmodule
