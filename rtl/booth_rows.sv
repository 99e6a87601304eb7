// Partial-product rows of a signed word times radix-4 Booth digits. Row k + 1 holds the word times
// the magnitude of digit k, inverted for a negative digit and shifted by 2k, with its sign bit
// inverted so that no row needs sign extension. The +1 that completes each negation sits in the
// free low bits of the next row, and the last one alone in row 0. The rows add up to the product
// plus BIAS = 2**DATA_WIDTH (4**DIGITS - 1) / 3, modulo 2**WIDTH, which the user takes off once
// with its other constants.

module booth_rows #(
  parameter int DATA_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 32
) (
  input  logic [DATA_WIDTH-1:0]      data,
  input  logic [DIGITS-1:0]          negative,
  input  logic [DIGITS-1:0]          one,
  input  logic [DIGITS-1:0]          two,
  output logic [DIGITS:0][WIDTH-1:0] rows
);

  logic [DATA_WIDTH:0] data_single;
  logic [DATA_WIDTH:0] data_double;
  logic [DATA_WIDTH:0] selected [DIGITS];

  assign data_single = {data[DATA_WIDTH-1], data};
  assign data_double = {data, 1'b0};

  always_comb begin
    rows[0] = WIDTH'(negative[DIGITS-1]) << (2 * (DIGITS - 1));
    for (int k = 0; k < DIGITS; k++) begin
      selected[k] = ({(DATA_WIDTH+1){one[k]}} & data_single) | ({(DATA_WIDTH+1){two[k]}} & data_double);
      selected[k] = selected[k] ^ {(DATA_WIDTH+1){negative[k]}};
      rows[k+1] = WIDTH'({!selected[k][DATA_WIDTH], selected[k][DATA_WIDTH-1:0]}) << (2 * k);
      if (k > 0) begin
        rows[k+1][2*k-2] = negative[k-1];
      end
    end
  end

endmodule
