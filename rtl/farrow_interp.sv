// Cubic Lagrange interpolator of one lane in Farrow form, one output a cycle for I and Q. The
// window of the last four filter samples gives the basis weights w3 to w0, and mu then passes
// through three Horner steps, each a multiply over two register stages. Weights and mu travel
// beside the steps until their own step needs them.

module farrow_interp (
  input  logic        clk_lane,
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

  logic signed [15:0] sample [2];

  always_comb begin
    sample[0] = y_i;
    sample[1] = y_q;
  end

  // Window
  // window[c][3] is the newest sample x3.
  logic signed [15:0] window [2][4];

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        for (int i = 0; i < 4; i++) begin
          window[c][i] <= '0;
        end
      end else if (shift) begin
        for (int i = 0; i < 3; i++) begin
          window[c][i] <= window[c][i+1];
        end
        window[c][3] <= sample[c];
      end
    end
  end

  // Basis weights
  logic signed [W3_WIDTH-1:0] w3 [2];
  logic signed [W2_WIDTH-1:0] w2 [2];
  logic signed [W1_WIDTH-1:0] w1 [2];
  logic signed [W0_WIDTH-1:0] w0 [2];

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w3[c] <= '0;
        w2[c] <= '0;
        w1[c] <= '0;
        w0[c] <= '0;
      end else begin
        w3[c] <= W3_WIDTH'(window[c][3]) - W3_WIDTH'(window[c][0]) + 3 * (W3_WIDTH'(window[c][1]) - W3_WIDTH'(window[c][2]));
        w2[c] <= 3 * (W2_WIDTH'(window[c][0]) + W2_WIDTH'(window[c][2])) - 6 * W2_WIDTH'(window[c][1]);
        w1[c] <= 6 * W1_WIDTH'(window[c][2]) - 2 * W1_WIDTH'(window[c][0]) - 3 * W1_WIDTH'(window[c][1]) - W1_WIDTH'(window[c][3]);
        w0[c] <= 6 * W0_WIDTH'(window[c][1]);
      end
    end
  end

  // Delayed mu and weights
  logic [15:0]                mu_delay [5];
  logic signed [W2_WIDTH-1:0] w2_delay [2];
  logic signed [W1_WIDTH-1:0] w1_delay [2][3];
  logic signed [W0_WIDTH-1:0] w0_delay [2][5];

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

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        w2_delay[c] <= '0;
        for (int i = 0; i < 3; i++) begin
          w1_delay[c][i] <= '0;
        end
        for (int i = 0; i < 5; i++) begin
          w0_delay[c][i] <= '0;
        end
      end else begin
        w2_delay[c] <= w2[c];
        w1_delay[c][0] <= w1[c];
        w1_delay[c][1] <= w1_delay[c][0];
        w1_delay[c][2] <= w1_delay[c][1];
        w0_delay[c][0] <= w0[c];
        for (int i = 1; i < 5; i++) begin
          w0_delay[c][i] <= w0_delay[c][i-1];
        end
      end
    end
  end

  // Horner steps
  // Each product is split on the bytes of mu, both unsigned. The second stage adds the two halves
  // and the next weight in one sum and keeps bits 16 and up, which is the floor of the product
  // over 2**16 plus the weight.
  logic signed [W3_WIDTH+7:0] first_low [2];
  logic signed [W3_WIDTH+7:0] first_high [2];
  logic signed [B_WIDTH-1:0]  b [2];
  logic signed [B_WIDTH+7:0]  second_low [2];
  logic signed [B_WIDTH+7:0]  second_high [2];
  logic signed [C_WIDTH-1:0]  c_term [2];
  logic signed [C_WIDTH+7:0]  third_low [2];
  logic signed [C_WIDTH+7:0]  third_high [2];
  logic signed [D_WIDTH-1:0]  d_rounded [2];

  logic signed [B_WIDTH+15:0] b_sum [2];
  logic signed [C_WIDTH+15:0] c_sum [2];
  logic signed [D_WIDTH+15:0] d_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      b_sum[c] = ((B_WIDTH+16)'(first_high[c]) <<< 8) + (B_WIDTH+16)'(first_low[c]) + ((B_WIDTH+16)'(w2_delay[c]) <<< 16);
      c_sum[c] = ((C_WIDTH+16)'(second_high[c]) <<< 8) + (C_WIDTH+16)'(second_low[c]) + ((C_WIDTH+16)'(w1_delay[c][2]) <<< 16);
      d_sum[c] = ((D_WIDTH+16)'(third_high[c]) <<< 8) + (D_WIDTH+16)'(third_low[c]) + ((D_WIDTH+16)'(w0_delay[c][4]) <<< 16) + ((D_WIDTH+16)'(4) <<< 16);
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        first_low[c] <= '0;
        first_high[c] <= '0;
        b[c] <= '0;
        second_low[c] <= '0;
        second_high[c] <= '0;
        c_term[c] <= '0;
        third_low[c] <= '0;
        third_high[c] <= '0;
        d_rounded[c] <= '0;
      end else begin
        first_low[c] <= w3[c] * $signed({1'b0, mu_delay[0][7:0]});
        first_high[c] <= w3[c] * $signed({1'b0, mu_delay[0][15:8]});
        b[c] <= b_sum[c][B_WIDTH+15:16];
        second_low[c] <= b[c] * $signed({1'b0, mu_delay[2][7:0]});
        second_high[c] <= b[c] * $signed({1'b0, mu_delay[2][15:8]});
        c_term[c] <= c_sum[c][C_WIDTH+15:16];
        third_low[c] <= c_term[c] * $signed({1'b0, mu_delay[4][7:0]});
        third_high[c] <= c_term[c] * $signed({1'b0, mu_delay[4][15:8]});
        d_rounded[c] <= d_sum[c][D_WIDTH+15:16];
      end
    end
  end

  // Saturation and output
  function automatic logic [15:0] saturate(input logic signed [D_WIDTH-4:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      f_i <= '0;
      f_q <= '0;
    end else begin
      f_i <= saturate(d_rounded[0][D_WIDTH-1:3]);
      f_q <= saturate(d_rounded[1][D_WIDTH-1:3]);
    end
  end

endmodule
