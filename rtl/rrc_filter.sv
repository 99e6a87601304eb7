// Polyphase root-raised-cosine filter of one lane, for I and Q alike. An even start shifts the new
// point into the 12-symbol delay line, an odd start reuses it, and each start forms one sample
// from the 12 taps and the coefficients of its phase. Three multipliers per component work
// through the taps in four groups on consecutive cycles while an accumulator adds each group, so a
// sample is out 7 cycles after its start and the next start may come 4 cycles after this one.

module rrc_filter (
  input  logic         clk_lane,
  input  logic         clear,
  input  logic [191:0] coef,
  input  logic         start,
  input  logic         odd,
  input  logic [15:0]  point_i,
  input  logic [15:0]  point_q,
  output logic [15:0]  y_i,
  output logic [15:0]  y_q
);

  localparam int TAPS = 12;
  localparam int MULTIPLIERS = 3;
  localparam int ACC_WIDTH = 35;
  localparam logic signed [ACC_WIDTH-1:0] ROUNDING = ACC_WIDTH'(1) <<< 14;

  // Coefficient h[2 * tap + phase] as an index into c[0..11]
  function automatic int coef_index(input int tap, input logic phase);
    int h_index;
    h_index = 2 * tap + int'(phase);
    if (h_index < TAPS) begin
      return h_index;
    end
    return 2 * TAPS - 1 - h_index;
  endfunction

  logic signed [15:0] coef_word [TAPS];
  logic signed [15:0] point [2];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      coef_word[i] = coef[16 * i +: 16];
    end
    point[0] = point_i;
    point[1] = point_q;
  end

  // Sample sequence
  // stage[i] is high in cycle start + 1 + i.
  logic [5:0] stage;
  logic       odd_held;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      stage <= '0;
      odd_held <= 1'b0;
    end else begin
      stage <= {stage[4:0], start};
      if (start) begin
        odd_held <= odd;
      end
    end
  end

  logic       load;
  logic [1:0] group;
  logic       phase;

  always_comb begin
    load = start | stage[0] | stage[1] | stage[2];
    group = 2'd0;
    if (stage[0]) begin
      group = 2'd1;
    end
    if (stage[1]) begin
      group = 2'd2;
    end
    if (stage[2]) begin
      group = 2'd3;
    end
    phase = start ? odd : odd_held;
  end

  // Delay line
  // Group 0 is loaded in the start cycle, before an even start has shifted the line, so its data
  // come from the line's next value rather than from the registers.
  logic signed [15:0] taps [2][TAPS];
  logic signed [15:0] line_next [2][TAPS];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        line_next[c][k] = taps[c][k];
      end
      if (start && !odd) begin
        line_next[c][0] = point[c];
        for (int k = 1; k < TAPS; k++) begin
          line_next[c][k] = taps[c][k-1];
        end
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (clear) begin
          taps[c][k] <= '0;
        end else begin
          taps[c][k] <= line_next[c][k];
        end
      end
    end
  end

  // Multiplier operands
  // Multiplier m takes tap 4 m + group, and the coefficient of that tap and phase.
  logic signed [15:0] data_operand [2][MULTIPLIERS];
  logic signed [15:0] coef_operand [MULTIPLIERS];

  always_ff @(posedge clk_lane) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (clear) begin
        coef_operand[m] <= '0;
      end else if (load) begin
        coef_operand[m] <= coef_word[coef_index(4 * m + int'(group), phase)];
      end
      for (int c = 0; c < 2; c++) begin
        if (clear) begin
          data_operand[c][m] <= '0;
        end else if (load) begin
          data_operand[c][m] <= line_next[c][4 * m + int'(group)];
        end
      end
    end
  end

  // Partial products
  // The coefficient is split into bytes, the low byte unsigned, and the partial products are
  // added in the accumulator stage.
  logic signed [23:0] product_low [2][MULTIPLIERS];
  logic signed [23:0] product_high [2][MULTIPLIERS];

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (clear) begin
          product_low[c][m] <= '0;
          product_high[c][m] <= '0;
        end else begin
          product_low[c][m] <= data_operand[c][m] * $signed({1'b0, coef_operand[m][7:0]});
          product_high[c][m] <= data_operand[c][m] * $signed(coef_operand[m][15:8]);
        end
      end
    end
  end

  // Accumulator
  // The first group starts from the rounding constant, so the output stage only shifts and clips.
  logic signed [ACC_WIDTH-1:0] acc [2];
  logic signed [ACC_WIDTH-1:0] acc_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      acc_next[c] = stage[1] ? ROUNDING : acc[c];
      for (int m = 0; m < MULTIPLIERS; m++) begin
        acc_next[c] = acc_next[c] + (ACC_WIDTH'(product_high[c][m]) <<< 8) + ACC_WIDTH'(product_low[c][m]);
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        acc[c] <= '0;
      end else if (stage[1] | stage[2] | stage[3] | stage[4]) begin
        acc[c] <= acc_next[c];
      end
    end
  end

  // Saturation and output
  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-16:0] value);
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
      y_i <= '0;
      y_q <= '0;
    end else if (stage[5]) begin
      y_i <= saturate(acc[0][ACC_WIDTH-1:15]);
      y_q <= saturate(acc[1][ACC_WIDTH-1:15]);
    end
  end

endmodule
