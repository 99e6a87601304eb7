// Reset synchronizer: asserts at once, releases on the second edge
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_stage0;
  logic sync_stage1;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_stage0 <= 1'b0;
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage0 <= 1'b1;
      sync_stage1 <= sync_stage0;
    end
  end

  // tester drives reset directly
  assign rst_n = test_mode ? rst_pin_n : sync_stage1;

endmodule
