// Predistortion table of one lane, read by the lane on port 1

module pd_table (
  input  logic        clk_core,
  input  logic        clk_lane,
  input  logic        lane_clock_en,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_req,
  input  logic        table_we,
  input  logic [8:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  input  logic        read_req,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  sram_512x32 u_sram (
    .clk0     (clk_core),
    .clk1     (clk_lane),
    .clk1_en  (lane_clock_en),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .p0_req   (table_req),
    .p0_we    (table_we),
    .p0_addr  (table_addr),
    .p0_wdata (table_wdata),
    .p0_rdata (table_rdata),
    .p1_req   (read_req),
    .p1_addr  (read_addr),
    .p1_rdata (read_data)
  );

endmodule
