// Symbol handshake, table address and point register of one lane

module lane_input (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_en,
  input  logic        core_stop,
  input  logic        sym_req,
  input  logic [2:0]  sym_bits_m1,
  input  logic        sym_valid,
  input  logic [15:0] sym_data,
  output logic        sym_ready,
  output logic        underrun,
  output logic        read_req,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data,
  output logic [15:0] point_i,
  output logic [15:0] point_q
);

  assign sym_ready = sym_req & lane_en & !core_stop;

  // Table address
  logic [7:0]  rings;
  logic [8:0]  rings_shifted;
  logic [8:0]  index_mask;
  logic [8:0]  address;

  assign rings = {sym_data[11:8], sym_data[15:12]};
  assign rings_shifted = {rings, 1'b0} << sym_bits_m1;
  assign index_mask = ~(9'h1fe << sym_bits_m1);
  assign address = rings_shifted | ({1'b0, sym_data[7:0]} & index_mask);

  logic clk_address;

  clock_gate u_gate_address (
    .clk       (clk_core),
    .enable    (sym_ready),
    .scan_en   (scan_en),
    .gated_clk (clk_address)
  );

  always_ff @(posedge clk_address) begin
    read_addr <= address;
  end

  // Read in flight
  logic empty;
  logic fetch_latched;
  logic fetch_captured;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      empty <= 1'b0;
      fetch_latched <= 1'b0;
      fetch_captured <= 1'b0;
    end else begin
      read_req <= sym_ready & sym_valid;
      empty <= sym_ready & !sym_valid;
      fetch_latched <= read_req & lane_en;
      fetch_captured <= fetch_latched & lane_en;
    end
  end

  // A symbol taken at the edge that disables the lane is dropped without an underrun.
  assign underrun = empty & lane_en;

  // Point register
  // The register holds a point for one cycle and zero otherwise. Its gate opens on a capture and
  // on the cycle after, and stays open through reset, so that it starts from zero.
  logic capture;
  logic point_live;
  logic clk_point;

  assign capture = fetch_captured & lane_en;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      point_live <= 1'b1;
    end else begin
      point_live <= capture;
    end
  end

  clock_gate u_gate_point (
    .clk       (clk_core),
    .enable    (capture | point_live),
    .scan_en   (scan_en),
    .gated_clk (clk_point)
  );

  always_ff @(posedge clk_point) begin
    if (capture) begin
      point_i <= read_data[15:0];
      point_q <= read_data[31:16];
    end else begin
      point_i <= '0;
      point_q <= '0;
    end
  end

endmodule
