// Two-flop synchronizer for levels and Gray-coded buses
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage0;
  logic [WIDTH-1:0] sync_stage1;

  always_ff @(posedge clk) begin
    sync_stage0 <= d;
    sync_stage1 <= sync_stage0;
  end

  assign q = sync_stage1;

endmodule
