// Complex multiply of one lane's interpolator output by its oscillator, rounded to 18 bits. The
// operands are registered beside the multipliers, the four products are formed as byte-split
// partial products in the next stage, and the last stage adds the partial products of each
// output with the rounding constant in one sum.

module mixer (
  input  logic               clk_lane,
  input  logic               clear,
  input  logic        [15:0] f_i,
  input  logic        [15:0] f_q,
  input  logic        [15:0] cos,
  input  logic        [15:0] sin,
  output logic signed [17:0] mix_i,
  output logic signed [17:0] mix_q
);

  localparam int SUM_WIDTH = 33;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< 14;

  // Operands
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [15:0] osc_cos;
  logic signed [15:0] osc_sin;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      in_i <= '0;
      in_q <= '0;
      osc_cos <= '0;
      osc_sin <= '0;
    end else begin
      in_i <= f_i;
      in_q <= f_q;
      osc_cos <= cos;
      osc_sin <= sin;
    end
  end

  // Partial products
  // The oscillator words are split into bytes, the low byte unsigned.
  logic signed [23:0] i_cos_low;
  logic signed [23:0] i_cos_high;
  logic signed [23:0] q_sin_low;
  logic signed [23:0] q_sin_high;
  logic signed [23:0] i_sin_low;
  logic signed [23:0] i_sin_high;
  logic signed [23:0] q_cos_low;
  logic signed [23:0] q_cos_high;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      i_cos_low <= '0;
      i_cos_high <= '0;
      q_sin_low <= '0;
      q_sin_high <= '0;
      i_sin_low <= '0;
      i_sin_high <= '0;
      q_cos_low <= '0;
      q_cos_high <= '0;
    end else begin
      i_cos_low <= in_i * $signed({1'b0, osc_cos[7:0]});
      i_cos_high <= in_i * $signed(osc_cos[15:8]);
      q_sin_low <= in_q * $signed({1'b0, osc_sin[7:0]});
      q_sin_high <= in_q * $signed(osc_sin[15:8]);
      i_sin_low <= in_i * $signed({1'b0, osc_sin[7:0]});
      i_sin_high <= in_i * $signed(osc_sin[15:8]);
      q_cos_low <= in_q * $signed({1'b0, osc_cos[7:0]});
      q_cos_high <= in_q * $signed(osc_cos[15:8]);
    end
  end

  // Sums and rounding
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = ROUNDING + (SUM_WIDTH'(i_cos_high) <<< 8) + SUM_WIDTH'(i_cos_low) - (SUM_WIDTH'(q_sin_high) <<< 8) - SUM_WIDTH'(q_sin_low);
    sum_q = ROUNDING + (SUM_WIDTH'(i_sin_high) <<< 8) + SUM_WIDTH'(i_sin_low) + (SUM_WIDTH'(q_cos_high) <<< 8) + SUM_WIDTH'(q_cos_low);
  end

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_i <= 18'(sum_i >>> 15);
      mix_q <= 18'(sum_q >>> 15);
    end
  end

endmodule
