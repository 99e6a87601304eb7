// Radix-4 Booth digits of a two's complement word

module booth_recoder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  // Digit k is -2 b[2k+1] + b[2k] + b[2k-1], with b[-1] = 0.
  logic [WIDTH:0] bits;

  assign bits = {value, 1'b0};

  always_comb begin
    for (int k = 0; k < WIDTH / 2; k++) begin
      negative[k] = bits[2*k+2];
      one[k] = bits[2*k+1] ^ bits[2*k];
      two[k] = (bits[2*k+2] & !bits[2*k+1] & !bits[2*k]) | (!bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    end
  end

endmodule
