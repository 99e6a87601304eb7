// Cubic Lagrange interpolator of one lane in Farrow form, one output a cycle for I and Q. The
// window of the last four filter samples gives the basis weights w3 to w0 over two stages, and mu
// then passes through three Horner steps. Each step forms the product and adds the next weight in
// carry-save form, with mu as Booth digits, and the stage after it resolves the carries. Weights
// and mu travel beside the steps until their own step needs them. The window, the weights and their
// delays change only after a window shift, so each stage has a clock gate opened by the shift
// delayed to that stage, or by the lane clear. The gates sit on the free clock and also take the
// lane gate's enable, so their registers pass one gate and see the same edges as behind the lane gate.

module farrow_interp (
  input  logic        clk_core,
  input  logic        clk_lane,
  input  logic        lane_clock_en,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        shift,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic [15:0] mu,
  output logic [15:0] f_i,
  output logic [15:0] f_q
);

  // Widths of the largest values over full-scale windows and every mu. The step terms b, c and d
  // peak at window corners, at 393210, 442362 and 245760 in magnitude, so f never saturates.
  localparam int W3_WIDTH = 19;
  localparam int W2_WIDTH = 20;
  localparam int W1_WIDTH = 20;
  localparam int W0_WIDTH = 19;
  localparam int B_WIDTH = 20;
  localparam int C_WIDTH = 20;
  localparam int D_WIDTH = 19;
  localparam int DIGITS = 9;

  logic signed [15:0] sample [2];

  always_comb begin
    sample[0] = y_i;
    sample[1] = y_q;
  end

  // Shift delayed to each input stage
  logic [6:1] shifted;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      shifted <= '0;
    end else begin
      shifted <= {shifted[5:1], shift};
    end
  end

  logic clk_window;
  logic clk_partial;
  logic clk_weights;
  logic [4:1] clk_delay;

  clock_gate u_gate_window (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shift)),
    .scan_en   (scan_en),
    .gated_clk (clk_window)
  );

  clock_gate u_gate_partial (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shifted[1])),
    .scan_en   (scan_en),
    .gated_clk (clk_partial)
  );

  clock_gate u_gate_weights (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shifted[2])),
    .scan_en   (scan_en),
    .gated_clk (clk_weights)
  );

  clock_gate u_gate_delay1 (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shifted[3])),
    .scan_en   (scan_en),
    .gated_clk (clk_delay[1])
  );

  clock_gate u_gate_delay2 (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shifted[4])),
    .scan_en   (scan_en),
    .gated_clk (clk_delay[2])
  );

  clock_gate u_gate_delay3 (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shifted[5])),
    .scan_en   (scan_en),
    .gated_clk (clk_delay[3])
  );

  clock_gate u_gate_delay4 (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | shifted[6])),
    .scan_en   (scan_en),
    .gated_clk (clk_delay[4])
  );

  // Window
  // window[c][3] is the newest sample x3.
  logic signed [15:0] window [2][4];

  always_ff @(posedge clk_window) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        for (int i = 0; i < 4; i++) begin
          window[c][i] <= '0;
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          window[c][i] <= window[c][i+1];
        end
        window[c][3] <= sample[c];
      end
    end
  end

  // Partial weights
  // w3 = (x3 - x0) + 3 (x1 - x2), w2 = 3 (x0 + x2 - 2 x1), w1 = 2 (3 x2 - x0) - (3 x1 + x3)
  // and w0 = 6 x1, each split so that no stage adds more than three terms.
  logic signed [16:0] w3_outer [2];
  logic signed [16:0] w3_inner [2];
  logic signed [17:0] w2_third [2];
  logic signed [17:0] w1_even [2];
  logic signed [17:0] w1_odd [2];
  logic signed [15:0] center [2];

  always_ff @(posedge clk_partial) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w3_outer[c] <= '0;
        w3_inner[c] <= '0;
        w2_third[c] <= '0;
        w1_even[c] <= '0;
        w1_odd[c] <= '0;
        center[c] <= '0;
      end else begin
        w3_outer[c] <= 17'(window[c][3]) - 17'(window[c][0]);
        w3_inner[c] <= 17'(window[c][1]) - 17'(window[c][2]);
        w2_third[c] <= 18'(window[c][0]) + 18'(window[c][2]) - 2 * 18'(window[c][1]);
        w1_even[c] <= 3 * 18'(window[c][2]) - 18'(window[c][0]);
        w1_odd[c] <= 3 * 18'(window[c][1]) + 18'(window[c][3]);
        center[c] <= window[c][1];
      end
    end
  end

  // Basis weights
  // w0 is even, so w0_half holds w0 / 2.
  logic signed [W3_WIDTH-1:0] w3 [2];
  logic signed [W2_WIDTH-1:0] w2 [2];
  logic signed [W1_WIDTH-1:0] w1 [2];
  logic signed [W0_WIDTH-2:0] w0_half [2];

  always_ff @(posedge clk_weights) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w3[c] <= '0;
        w2[c] <= '0;
        w1[c] <= '0;
        w0_half[c] <= '0;
      end else begin
        w3[c] <= W3_WIDTH'(w3_outer[c]) + 3 * W3_WIDTH'(w3_inner[c]);
        w2[c] <= 3 * W2_WIDTH'(w2_third[c]);
        w1[c] <= 2 * W1_WIDTH'(w1_even[c]) - W1_WIDTH'(w1_odd[c]);
        w0_half[c] <= 3 * (W0_WIDTH-1)'(center[c]);
      end
    end
  end

  // Delayed mu and weights
  logic [15:0]                mu_delay [5];
  // One array a delay stage, since each stage has its own gated clock
  logic signed [W1_WIDTH-1:0] w1_delay1 [2];
  logic signed [W1_WIDTH-1:0] w1_delay2 [2];
  logic signed [W0_WIDTH-2:0] w0_delay1 [2];
  logic signed [W0_WIDTH-2:0] w0_delay2 [2];
  logic signed [W0_WIDTH-2:0] w0_delay3 [2];
  logic signed [W0_WIDTH-2:0] w0_delay4 [2];

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      for (int i = 0; i < 5; i++) begin
        mu_delay[i] <= '0;
      end
    end else begin
      mu_delay[0] <= mu;
      for (int i = 1; i < 5; i++) begin
        mu_delay[i] <= mu_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk_delay[1]) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w1_delay1[c] <= '0;
        w0_delay1[c] <= '0;
      end else begin
        w1_delay1[c] <= w1[c];
        w0_delay1[c] <= w0_half[c];
      end
    end
  end

  always_ff @(posedge clk_delay[2]) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w1_delay2[c] <= '0;
        w0_delay2[c] <= '0;
      end else begin
        w1_delay2[c] <= w1_delay1[c];
        w0_delay2[c] <= w0_delay1[c];
      end
    end
  end

  always_ff @(posedge clk_delay[3]) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w0_delay3[c] <= '0;
      end else begin
        w0_delay3[c] <= w0_delay2[c];
      end
    end
  end

  always_ff @(posedge clk_delay[4]) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w0_delay4[c] <= '0;
      end else begin
        w0_delay4[c] <= w0_delay3[c];
      end
    end
  end

  // Booth digits of mu for each Horner step
  // mu is unsigned, so it is recoded with two zero bits on top. That gives a ninth digit, which is
  // never negative and never two, so only its one select is stored.
  logic [DIGITS-2:0] mu_negative [3];
  logic [DIGITS-1:0] mu_one [3];
  logic [DIGITS-2:0] mu_two [3];

  for (genvar step = 0; step < 3; step++) begin : g_mu_digits
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;

    booth_recoder #(
      .WIDTH (2 * DIGITS)
    ) u_recoder (
      .value    ({2'b00, mu_delay[2*step]}),
      .negative (negative),
      .one      (one),
      .two      (two)
    );

    always_ff @(posedge clk_lane) begin
      if (clear) begin
        mu_negative[step] <= '0;
        mu_one[step] <= '0;
        mu_two[step] <= '0;
      end else begin
        mu_negative[step] <= negative[DIGITS-2:0];
        mu_one[step] <= one;
        mu_two[step] <= two[DIGITS-2:0];
      end
    end
  end

  // Horner steps
  // The first stage of a step registers product plus weight as a sum and a carry row, and takes off
  // the bias of the Booth rows with a constant row. The second adds the two rows and keeps bits 16
  // and up, which is the floor of the product over 2**16 plus the weight. Bits 4 to 0 of a carry
  // row are always zero, so a carry register holds bit 5 and up, with bit 5 at its bit 0.
  localparam logic [B_WIDTH+15:0] FIRST_CONSTANT = -((B_WIDTH+16)'(1) << W3_WIDTH) * ((4 ** DIGITS - 1) / 3);
  localparam logic [C_WIDTH+15:0] SECOND_CONSTANT = -((C_WIDTH+16)'(1) << B_WIDTH) * ((4 ** DIGITS - 1) / 3);
  localparam logic [D_WIDTH+15:0] THIRD_CONSTANT = ((D_WIDTH+16)'(4) << 16) - ((D_WIDTH+16)'(1) << C_WIDTH) * ((4 ** DIGITS - 1) / 3);

  logic [B_WIDTH+15:0]        first_sum [2];
  logic [B_WIDTH+10:0]        first_carry [2];
  logic signed [B_WIDTH-1:0]  b [2];
  logic [C_WIDTH+15:0]        second_sum [2];
  logic [C_WIDTH+10:0]        second_carry [2];
  logic signed [C_WIDTH-1:0]  c_term [2];
  logic [D_WIDTH+15:0]        third_sum [2];
  logic [D_WIDTH+10:0]        third_carry [2];
  logic [D_WIDTH+15:0]        d_sum [2];

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [DIGITS:0][B_WIDTH+15:0]   first_rows;
    logic [DIGITS+2:0][B_WIDTH+15:0] first_all;
    logic [B_WIDTH+15:0]             first_sum_next;
    logic [B_WIDTH+15:1]             first_carry_next;
    logic [DIGITS:0][C_WIDTH+15:0]   second_rows;
    logic [DIGITS+2:0][C_WIDTH+15:0] second_all;
    logic [C_WIDTH+15:0]             second_sum_next;
    logic [C_WIDTH+15:1]             second_carry_next;
    logic [DIGITS:0][D_WIDTH+15:0]   third_rows;
    logic [DIGITS+2:0][D_WIDTH+15:0] third_all;
    logic [D_WIDTH+15:0]             third_sum_next;
    logic [D_WIDTH+15:1]             third_carry_next;
    logic [B_WIDTH+15:0]             b_sum;
    logic [C_WIDTH+15:0]             c_sum;

    // b = w2 + w3 mu / 2**16
    booth_rows #(
      .DATA_WIDTH (W3_WIDTH),
      .DIGITS     (DIGITS),
      .WIDTH      (B_WIDTH + 16)
    ) u_first_rows (
      .data     (w3[c]),
      .negative ({1'b0, mu_negative[0]}),
      .one      (mu_one[0]),
      .two      ({1'b0, mu_two[0]}),
      .rows     (first_rows)
    );

    assign first_all = {FIRST_CONSTANT, (B_WIDTH+16)'(w2[c]) << 16, first_rows};

    carry_save_tree #(
      .ROWS  (DIGITS + 3),
      .WIDTH (B_WIDTH + 16)
    ) u_first_tree (
      .rows  (first_all),
      .sum   (first_sum_next),
      .carry (first_carry_next)
    );

    assign b_sum = first_sum[c] + {first_carry[c], 5'b00000};

    // c = w1 + b mu / 2**16
    booth_rows #(
      .DATA_WIDTH (B_WIDTH),
      .DIGITS     (DIGITS),
      .WIDTH      (C_WIDTH + 16)
    ) u_second_rows (
      .data     (b[c]),
      .negative ({1'b0, mu_negative[1]}),
      .one      (mu_one[1]),
      .two      ({1'b0, mu_two[1]}),
      .rows     (second_rows)
    );

    assign second_all = {SECOND_CONSTANT, (C_WIDTH+16)'(w1_delay2[c]) << 16, second_rows};

    carry_save_tree #(
      .ROWS  (DIGITS + 3),
      .WIDTH (C_WIDTH + 16)
    ) u_second_tree (
      .rows  (second_all),
      .sum   (second_sum_next),
      .carry (second_carry_next)
    );

    assign c_sum = second_sum[c] + {second_carry[c], 5'b00000};

    // d = w0 + c mu / 2**16, with the rounding constant of f
    booth_rows #(
      .DATA_WIDTH (C_WIDTH),
      .DIGITS     (DIGITS),
      .WIDTH      (D_WIDTH + 16)
    ) u_third_rows (
      .data     (c_term[c]),
      .negative ({1'b0, mu_negative[2]}),
      .one      (mu_one[2]),
      .two      ({1'b0, mu_two[2]}),
      .rows     (third_rows)
    );

    assign third_all = {THIRD_CONSTANT, (D_WIDTH+16)'(w0_delay4[c]) << 17, third_rows};

    carry_save_tree #(
      .ROWS  (DIGITS + 3),
      .WIDTH (D_WIDTH + 16)
    ) u_third_tree (
      .rows  (third_all),
      .sum   (third_sum_next),
      .carry (third_carry_next)
    );

    assign d_sum[c] = third_sum[c] + {third_carry[c], 5'b00000};

    always_ff @(posedge clk_lane) begin
      if (clear) begin
        first_sum[c] <= '0;
        first_carry[c] <= '0;
        b[c] <= '0;
        second_sum[c] <= '0;
        second_carry[c] <= '0;
        c_term[c] <= '0;
        third_sum[c] <= '0;
        third_carry[c] <= '0;
      end else begin
        first_sum[c] <= first_sum_next;
        first_carry[c] <= first_carry_next[B_WIDTH+15:5];
        b[c] <= b_sum[B_WIDTH+15:16];
        second_sum[c] <= second_sum_next;
        second_carry[c] <= second_carry_next[C_WIDTH+15:5];
        c_term[c] <= c_sum[C_WIDTH+15:16];
        third_sum[c] <= third_sum_next;
        third_carry[c] <= third_carry_next[D_WIDTH+15:5];
      end
    end
  end

  // Output
  // f = (d + 4) >> 3, and d never leaves its 19 bits, so f is a plain slice.
  always_ff @(posedge clk_lane) begin
    if (clear) begin
      f_i <= '0;
      f_q <= '0;
    end else begin
      f_i <= d_sum[0][D_WIDTH+15:19];
      f_q <= d_sum[1][D_WIDTH+15:19];
    end
  end

endmodule
