// Oscillator of one lane. The phase accumulator starts from zero at the enable and adds FCW every
// cycle, and the top ten bits of each phase travel down a delay line to the quarter-wave table on
// port 1 of a 256x32 macro. The quadrant then swaps and negates the table's cosine and sine, so
// the output for phase phi[k] is registered in cycle k + 20, beside the interpolator's sample k.

module nco (
  input  logic        clk_core,
  input  logic        clk_lane,
  input  logic        lane_clock_en,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [31:0] fcw,
  input  logic        table_req,
  input  logic        table_we,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic [15:0] cos,
  output logic [15:0] sin
);

  // Phase phi[k] is in phi in cycle k and in angle[i] in cycle k + i.
  localparam int READ_STAGE = 17;

  // Phase accumulator
  logic [31:0] phi;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      phi <= '0;
    end else begin
      phi <= phi + fcw;
    end
  end

  // Delay to the table read
  logic [9:0]             angle [1:READ_STAGE];
  logic [READ_STAGE-2:0]  live;
  logic                   read_req;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      for (int i = 1; i <= READ_STAGE; i++) begin
        angle[i] <= '0;
      end
      live <= '0;
    end else begin
      angle[1] <= phi[31:22];
      for (int i = 2; i <= READ_STAGE; i++) begin
        angle[i] <= angle[i-1];
      end
      live <= {live[READ_STAGE-3:0], 1'b1};
    end
  end

  // The read request drives the port-1 chip select, so it also has the core reset.
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else begin
      read_req <= live[READ_STAGE-2] & !clear;
    end
  end

  // Quarter-wave table
  logic [31:0] table_word;

  sram_256x32 #(
    .READ_GATE (1'b0)
  ) u_sram (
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
    .p1_addr  (angle[READ_STAGE][7:0]),
    .p1_rdata (table_word)
  );

  // Quadrant beside the read
  logic [1:0] quadrant_latched;
  logic [1:0] quadrant;
  logic       live_latched;
  logic       live_word;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      quadrant_latched <= '0;
      quadrant <= '0;
      live_latched <= 1'b0;
      live_word <= 1'b0;
    end else begin
      quadrant_latched <= angle[READ_STAGE][9:8];
      quadrant <= quadrant_latched;
      live_latched <= read_req;
      live_word <= live_latched;
    end
  end

  // Folding
  logic [15:0] cos_pick;
  logic [15:0] sin_pick;
  logic        cos_negate;
  logic        sin_negate;

  function automatic logic [15:0] negate_saturated(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  assign cos_pick = quadrant[0] ? table_word[31:16] : table_word[15:0];
  assign sin_pick = quadrant[0] ? table_word[15:0] : table_word[31:16];
  assign cos_negate = quadrant[1] ^ quadrant[0];
  assign sin_negate = quadrant[1];

  always_ff @(posedge clk_lane) begin
    if (clear | !live_word) begin
      cos <= '0;
      sin <= '0;
    end else begin
      cos <= cos_negate ? negate_saturated(cos_pick) : cos_pick;
      sin <= sin_negate ? negate_saturated(sin_pick) : sin_pick;
    end
  end

endmodule
