// Polyphase root-raised-cosine filter of one lane, for I and Q alike. An even start shifts the new
// point into the 12-symbol delay line, an odd start reuses it, and each start forms one sample
// from the 12 taps and the coefficients of its phase. Three multipliers per component work
// through the taps in four groups on consecutive cycles while an accumulator adds each group, so a
// sample is out 7 cycles after its start and the next start may come 4 cycles after this one.
// Products and accumulator stay in carry-save form, and only the output stage resolves the carries.
// The delay line and the output register have clock gates of their own, opened by an even start or
// the last accumulation and by the lane clear. Both gates sit on the free clock and also take the
// lane gate's enable, so their registers pass one gate and see the same edges as behind the lane gate.

module rrc_filter (
  input  logic         clk_core,
  input  logic         clk_lane,
  input  logic         lane_clock_en,
  input  logic         scan_en,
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
  localparam int DIGITS = 8;
  localparam int PRODUCT_WIDTH = 32;
  localparam logic [ACC_WIDTH-1:0] BIAS = (ACC_WIDTH'(1) << 16) * ((4 ** DIGITS - 1) / 3);

  // The accumulator starts from the rounding constant less the bias of the 12 products of a sample.
  localparam logic [ACC_WIDTH-1:0] START = (ACC_WIDTH'(1) << 14) - TAPS * BIAS;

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

  logic clk_line;

  clock_gate u_gate_line (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | (start & !odd))),
    .scan_en   (scan_en),
    .gated_clk (clk_line)
  );

  always_ff @(posedge clk_line) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        for (int k = 0; k < TAPS; k++) begin
          taps[c][k] <= '0;
        end
      end else begin
        taps[c][0] <= point[c];
        for (int k = 1; k < TAPS; k++) begin
          taps[c][k] <= taps[c][k-1];
        end
      end
    end
  end

  // Multiplier operands
  // Multiplier m takes tap 4 m + group, and the coefficient of that tap and phase. The coefficient
  // is registered as Booth digits, so the product stage starts from the digit selects.
  logic signed [15:0] data_operand [2][MULTIPLIERS];
  logic [DIGITS-1:0]  coef_negative [MULTIPLIERS];
  logic [DIGITS-1:0]  coef_one [MULTIPLIERS];
  logic [DIGITS-1:0]  coef_two [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_operand
    logic [15:0]       coef_selected;
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;

    assign coef_selected = coef_word[coef_index(4 * m + int'(group), phase)];

    booth_recoder #(
      .WIDTH (16)
    ) u_recoder (
      .value    (coef_selected),
      .negative (negative),
      .one      (one),
      .two      (two)
    );

    always_ff @(posedge clk_lane) begin
      if (clear) begin
        coef_negative[m] <= '0;
        coef_one[m] <= '0;
        coef_two[m] <= '0;
      end else if (load) begin
        coef_negative[m] <= negative;
        coef_one[m] <= one;
        coef_two[m] <= two;
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      for (int c = 0; c < 2; c++) begin
        if (clear) begin
          data_operand[c][m] <= '0;
        end else if (load) begin
          data_operand[c][m] <= line_next[c][4 * m + int'(group)];
        end
      end
    end
  end

  // Products
  // Each product is registered as a sum and a carry row, which add up to the product plus BIAS.
  // Their other bits are always zero. A carry register holds bit 4 of its row and up, with bit 4
  // at its bit 0.
  logic [PRODUCT_WIDTH-2:0] product_sum [2][MULTIPLIERS];
  logic [PRODUCT_WIDTH-5:0] product_carry [2][MULTIPLIERS];

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_product
      logic [DIGITS:0][PRODUCT_WIDTH-1:0] rows;
      logic [PRODUCT_WIDTH-1:0]           sum;
      logic [PRODUCT_WIDTH-1:1]           carry;

      booth_rows #(
        .DATA_WIDTH (16),
        .DIGITS     (DIGITS),
        .WIDTH      (PRODUCT_WIDTH)
      ) u_rows (
        .data     (data_operand[c][m]),
        .negative (coef_negative[m]),
        .one      (coef_one[m]),
        .two      (coef_two[m]),
        .rows     (rows)
      );

      carry_save_tree #(
        .ROWS  (DIGITS + 1),
        .WIDTH (PRODUCT_WIDTH)
      ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
      );

      always_ff @(posedge clk_lane) begin
        if (clear) begin
          product_sum[c][m] <= '0;
          product_carry[c][m] <= '0;
        end else begin
          product_sum[c][m] <= sum[PRODUCT_WIDTH-2:0];
          product_carry[c][m] <= carry[PRODUCT_WIDTH-1:4];
        end
      end
    end
  end

  // Accumulator
  // The output stage only adds the two rows, shifts and clips. Bits 1 and 0 of the carry row are
  // always zero, so acc_carry holds bit 2 and up, with bit 2 at its bit 0.
  logic [ACC_WIDTH-1:0] acc_sum [2];
  logic [ACC_WIDTH-3:0] acc_carry [2];

  for (genvar c = 0; c < 2; c++) begin : g_accumulator
    logic [2*MULTIPLIERS+1:0][ACC_WIDTH-1:0] rows;
    logic [ACC_WIDTH-1:0]                    sum;
    logic [ACC_WIDTH-1:1]                    carry;

    always_comb begin
      rows[0] = stage[1] ? START : acc_sum[c];
      rows[1] = stage[1] ? '0 : {acc_carry[c], 2'b00};
      for (int m = 0; m < MULTIPLIERS; m++) begin
        rows[2*m+2] = ACC_WIDTH'(product_sum[c][m]);
        rows[2*m+3] = ACC_WIDTH'({product_carry[c][m], 4'b0000});
      end
    end

    carry_save_tree #(
      .ROWS  (2 * MULTIPLIERS + 2),
      .WIDTH (ACC_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk_lane) begin
      if (clear) begin
        acc_sum[c] <= '0;
        acc_carry[c] <= '0;
      end else if (stage[1] | stage[2] | stage[3] | stage[4]) begin
        acc_sum[c] <= sum;
        acc_carry[c] <= carry[ACC_WIDTH-1:2];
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

  logic signed [ACC_WIDTH-1:0] total [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = acc_sum[c] + {acc_carry[c], 2'b00};
    end
  end

  logic clk_output;

  clock_gate u_gate_output (
    .clk       (clk_core),
    .enable    (lane_clock_en & (clear | stage[5])),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (clear) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= saturate(total[0][ACC_WIDTH-1:15]);
      y_q <= saturate(total[1][ACC_WIDTH-1:15]);
    end
  end

endmodule
