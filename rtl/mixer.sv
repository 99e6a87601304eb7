// Complex multiply of one lane's interpolator output by its oscillator, rounded to 18 bits. The
// operands are registered beside the multipliers, with the oscillator words as Booth digits. The
// next stage forms each output's two products as sum and carry rows, and the last stage adds the
// rows with the rounding constant.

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
  localparam int DIGITS = 8;
  localparam int PRODUCT_WIDTH = 32;

  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << 14;
  localparam logic [SUM_WIDTH-1:0] BIAS = (SUM_WIDTH'(1) << 16) * ((4 ** DIGITS - 1) / 3);

  // Operands
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [DIGITS-1:0]  cos_negative;
  logic [DIGITS-1:0]  cos_one;
  logic [DIGITS-1:0]  cos_two;
  logic [DIGITS-1:0]  sin_negative;
  logic [DIGITS-1:0]  sin_one;
  logic [DIGITS-1:0]  sin_two;
  logic [DIGITS-1:0]  cos_negative_next;
  logic [DIGITS-1:0]  cos_one_next;
  logic [DIGITS-1:0]  cos_two_next;
  logic [DIGITS-1:0]  sin_negative_next;
  logic [DIGITS-1:0]  sin_one_next;
  logic [DIGITS-1:0]  sin_two_next;

  booth_recoder #(
    .WIDTH (16)
  ) u_cos_recoder (
    .value    (cos),
    .negative (cos_negative_next),
    .one      (cos_one_next),
    .two      (cos_two_next)
  );

  booth_recoder #(
    .WIDTH (16)
  ) u_sin_recoder (
    .value    (sin),
    .negative (sin_negative_next),
    .one      (sin_one_next),
    .two      (sin_two_next)
  );

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      in_i <= '0;
      in_q <= '0;
      cos_negative <= '0;
      cos_one <= '0;
      cos_two <= '0;
      sin_negative <= '0;
      sin_one <= '0;
      sin_two <= '0;
    end else begin
      in_i <= f_i;
      in_q <= f_q;
      cos_negative <= cos_negative_next;
      cos_one <= cos_one_next;
      cos_two <= cos_two_next;
      sin_negative <= sin_negative_next;
      sin_one <= sin_one_next;
      sin_two <= sin_two_next;
    end
  end

  // Products
  // Inverting the sign of every digit negates a product, which gives -fq sin of mix_i. Each
  // product is registered as a sum and a carry row, which add up to the product plus the bias of
  // the Booth rows. Their other bits are always zero. A carry register holds bit 4 of its row and
  // up, with bit 4 at its bit 0.
  logic [DIGITS:0][PRODUCT_WIDTH-1:0] i_cos_rows;
  logic [DIGITS:0][PRODUCT_WIDTH-1:0] q_sin_rows;
  logic [DIGITS:0][PRODUCT_WIDTH-1:0] i_sin_rows;
  logic [DIGITS:0][PRODUCT_WIDTH-1:0] q_cos_rows;

  booth_rows #(
    .DATA_WIDTH (16),
    .DIGITS     (DIGITS),
    .WIDTH      (PRODUCT_WIDTH)
  ) u_i_cos_rows (
    .data     (in_i),
    .negative (cos_negative),
    .one      (cos_one),
    .two      (cos_two),
    .rows     (i_cos_rows)
  );

  booth_rows #(
    .DATA_WIDTH (16),
    .DIGITS     (DIGITS),
    .WIDTH      (PRODUCT_WIDTH)
  ) u_q_sin_rows (
    .data     (in_q),
    .negative (~sin_negative),
    .one      (sin_one),
    .two      (sin_two),
    .rows     (q_sin_rows)
  );

  booth_rows #(
    .DATA_WIDTH (16),
    .DIGITS     (DIGITS),
    .WIDTH      (PRODUCT_WIDTH)
  ) u_i_sin_rows (
    .data     (in_i),
    .negative (sin_negative),
    .one      (sin_one),
    .two      (sin_two),
    .rows     (i_sin_rows)
  );

  booth_rows #(
    .DATA_WIDTH (16),
    .DIGITS     (DIGITS),
    .WIDTH      (PRODUCT_WIDTH)
  ) u_q_cos_rows (
    .data     (in_q),
    .negative (cos_negative),
    .one      (cos_one),
    .two      (cos_two),
    .rows     (q_cos_rows)
  );

  logic [PRODUCT_WIDTH-2:0] i_cos_sum;
  logic [PRODUCT_WIDTH-5:0] i_cos_carry;
  logic [PRODUCT_WIDTH-2:0] q_sin_sum;
  logic [PRODUCT_WIDTH-5:0] q_sin_carry;
  logic [PRODUCT_WIDTH-2:0] i_sin_sum;
  logic [PRODUCT_WIDTH-5:0] i_sin_carry;
  logic [PRODUCT_WIDTH-2:0] q_cos_sum;
  logic [PRODUCT_WIDTH-5:0] q_cos_carry;
  logic [PRODUCT_WIDTH-1:0] i_cos_sum_next;
  logic [PRODUCT_WIDTH-1:1] i_cos_carry_next;
  logic [PRODUCT_WIDTH-1:0] q_sin_sum_next;
  logic [PRODUCT_WIDTH-1:1] q_sin_carry_next;
  logic [PRODUCT_WIDTH-1:0] i_sin_sum_next;
  logic [PRODUCT_WIDTH-1:1] i_sin_carry_next;
  logic [PRODUCT_WIDTH-1:0] q_cos_sum_next;
  logic [PRODUCT_WIDTH-1:1] q_cos_carry_next;

  carry_save_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_i_cos_tree (
    .rows  (i_cos_rows),
    .sum   (i_cos_sum_next),
    .carry (i_cos_carry_next)
  );

  carry_save_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_q_sin_tree (
    .rows  (q_sin_rows),
    .sum   (q_sin_sum_next),
    .carry (q_sin_carry_next)
  );

  carry_save_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_i_sin_tree (
    .rows  (i_sin_rows),
    .sum   (i_sin_sum_next),
    .carry (i_sin_carry_next)
  );

  carry_save_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_q_cos_tree (
    .rows  (q_cos_rows),
    .sum   (q_cos_sum_next),
    .carry (q_cos_carry_next)
  );

  logic products_loaded;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      products_loaded <= 1'b0;
      i_cos_sum <= '0;
      i_cos_carry <= '0;
      q_sin_sum <= '0;
      q_sin_carry <= '0;
      i_sin_sum <= '0;
      i_sin_carry <= '0;
      q_cos_sum <= '0;
      q_cos_carry <= '0;
    end else begin
      products_loaded <= 1'b1;
      i_cos_sum <= i_cos_sum_next[PRODUCT_WIDTH-2:0];
      i_cos_carry <= i_cos_carry_next[PRODUCT_WIDTH-1:4];
      q_sin_sum <= q_sin_sum_next[PRODUCT_WIDTH-2:0];
      q_sin_carry <= q_sin_carry_next[PRODUCT_WIDTH-1:4];
      i_sin_sum <= i_sin_sum_next[PRODUCT_WIDTH-2:0];
      i_sin_carry <= i_sin_carry_next[PRODUCT_WIDTH-1:4];
      q_cos_sum <= q_cos_sum_next[PRODUCT_WIDTH-2:0];
      q_cos_carry <= q_cos_carry_next[PRODUCT_WIDTH-1:4];
    end
  end

  // Sums and rounding
  // Each output takes off the bias of its two products. Right after a clear the product registers
  // hold zero rather than a biased zero, so the bias is taken off only once they hold products.
  logic [SUM_WIDTH-1:0]        sum_constant;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  assign sum_constant = products_loaded ? ROUNDING - 2 * BIAS : ROUNDING;

  always_comb begin
    sum_i = sum_constant + SUM_WIDTH'(i_cos_sum) + SUM_WIDTH'({i_cos_carry, 4'b0000}) + SUM_WIDTH'(q_sin_sum) + SUM_WIDTH'({q_sin_carry, 4'b0000});
    sum_q = sum_constant + SUM_WIDTH'(i_sin_sum) + SUM_WIDTH'({i_sin_carry, 4'b0000}) + SUM_WIDTH'(q_cos_sum) + SUM_WIDTH'({q_cos_carry, 4'b0000});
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
