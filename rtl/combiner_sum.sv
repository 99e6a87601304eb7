// Sum of the enabled lanes, gain, rounding and saturation into dac_data.
// The mixer outputs of cycle k+23 are masked by the lane enables of that cycle and summed at edge
// k+24, multiplied by GAIN in two stages split on the gain bytes at k+25 and k+26 (the rounding
// constant joins the second), and shifted and saturated into dac_data at k+27. dac_valid is
// OUT_EN delayed by the same four stages.
module combiner_sum #(
  parameter int NUM_CARRIERS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_CARRIERS-1:0]    lane_en,
  input  logic                       out_en,
  input  logic [15:0]                gain,
  input  logic [18*NUM_CARRIERS-1:0] mix_i,
  input  logic [18*NUM_CARRIERS-1:0] mix_q,
  output logic [31:0]                dac_data,
  output logic                       dac_valid
);

  localparam int C = NUM_CARRIERS;

  logic signed [20:0] sum_i_comb;
  logic signed [20:0] sum_q_comb;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic [15:0]        gain_q;
  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [17:0] lane_i;
  logic signed [17:0] lane_q;
  logic signed [29:0] part_i_low;
  logic signed [29:0] part_i_high;
  logic signed [29:0] part_q_low;
  logic signed [29:0] part_q_high;
  logic signed [37:0] product_i;
  logic signed [37:0] product_q;
  logic signed [25:0] scaled_i;
  logic signed [25:0] scaled_q;
  logic [15:0]        out_i;
  logic [15:0]        out_q;
  logic [3:0]         valid_delay;

  // sum of enabled lanes
  always_comb begin
    sum_i_comb = '0;
    sum_q_comb = '0;
    for (int l = 0; l < C; l++) begin
      lane_i = mix_i[18*l +: 18];
      lane_q = mix_q[18*l +: 18];
      if (lane_en[l]) begin
        sum_i_comb = sum_i_comb + 21'(lane_i);
        sum_q_comb = sum_q_comb + 21'(lane_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_i  <= sum_i_comb;
    sum_q  <= sum_q_comb;
    gain_q <= gain;
  end

  // gain multiply, low and high byte
  assign gain_low  = {1'b0, gain_q[7:0]};
  assign gain_high = {1'b0, gain_q[15:8]};

  always_ff @(posedge clk) begin
    part_i_low  <= sum_i * gain_low;
    part_i_high <= sum_i * gain_high;
    part_q_low  <= sum_q * gain_low;
    part_q_high <= sum_q * gain_high;
  end

  always_ff @(posedge clk) begin
    product_i <= (38'(part_i_high) <<< 8) + 38'(part_i_low) + 38'sd2048;
    product_q <= (38'(part_q_high) <<< 8) + 38'(part_q_low) + 38'sd2048;
  end

  // shift and saturate
  assign scaled_i = 26'(product_i >>> 12);
  assign scaled_q = 26'(product_q >>> 12);

  always_comb begin
    out_i = scaled_i[15:0];
    if (scaled_i > 26'sd32767) begin
      out_i = 16'h7FFF;
    end else if (scaled_i < -26'sd32768) begin
      out_i = 16'h8000;
    end
    out_q = scaled_q[15:0];
    if (scaled_q > 26'sd32767) begin
      out_q = 16'h7FFF;
    end else if (scaled_q < -26'sd32768) begin
      out_q = 16'h8000;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data    <= '0;
      valid_delay <= '0;
    end else begin
      dac_data    <= {out_q, out_i};
      valid_delay <= {valid_delay[2:0], out_en};
    end
  end

  assign dac_valid = valid_delay[3];

endmodule
