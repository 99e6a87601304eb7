// One carrier lane, from the symbol link to the mixer output. The datapath and the read port of
// the predistortion table run on a clock that the lane enable gates, while the symbol handshake
// and port 0 of both tables stay on the free clock. The gate stays open for one edge after the
// enable falls, and throughout reset, and clear zeroes every datapath register at that edge, so
// an enabled lane always starts from zero. The group gates of the datapath and the table wrappers
// sit on the free clock with the lane gate's enable in their own, so every register passes one gate.

module carrier_lane #(
  parameter int LANE = 0
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lane_en,
  input  logic               core_stop,
  input  logic [31:0]        step,
  input  logic [31:0]        phase,
  input  logic [31:0]        fcw,
  input  logic [2:0]         sym_bits_m1,
  input  logic [191:0]       coef,
  input  logic               sym_valid,
  input  logic [15:0]        sym_data,
  output logic               sym_ready,
  output logic               underrun,
  input  logic               table_req,
  input  logic               table_we,
  input  logic [8:0]         table_addr,
  input  logic [31:0]        table_wdata,
  output logic [31:0]        table_rdata,
  input  logic               nco_req,
  input  logic               nco_we,
  input  logic [7:0]         nco_addr,
  input  logic [31:0]        nco_wdata,
  output logic [31:0]        nco_rdata,
  output logic signed [17:0] mix_i,
  output logic signed [17:0] mix_q
);

  // Clock gate and clear
  logic lane_en_delayed;
  logic lane_clock_en;
  logic clk_lane;
  logic clear;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_en_delayed <= 1'b1;
    end else begin
      lane_en_delayed <= lane_en;
    end
  end

  // Lane gate enable
  // The layout clones the lane gate onto this net, and the group gates take it, never lane_en
  // alone, since the gate must stay open through reset and for the clearing edge.
  assign lane_clock_en = lane_en | lane_en_delayed;

  clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    (lane_clock_en),
    .scan_en   (scan_en),
    .gated_clk (clk_lane)
  );

  assign clear = !lane_en;

  // Schedule
  logic        sym_req;
  logic        filt_start;
  logic        filt_odd;
  logic        farrow_shift;
  logic [15:0] farrow_mu;

  resample_ctrl u_resample (
    .clk_lane     (clk_lane),
    .clear        (clear),
    .step         (step),
    .phase        (phase),
    .sym_req      (sym_req),
    .filt_start   (filt_start),
    .filt_odd     (filt_odd),
    .farrow_shift (farrow_shift),
    .farrow_mu    (farrow_mu)
  );

  // Symbol input and table
  logic        read_req;
  logic [8:0]  read_addr;
  logic [31:0] read_data;
  logic [15:0] point_i;
  logic [15:0] point_q;

  lane_input u_input (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_en     (lane_en),
    .core_stop   (core_stop),
    .sym_req     (sym_req),
    .sym_bits_m1 (sym_bits_m1),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_ready   (sym_ready),
    .underrun    (underrun),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .point_i     (point_i),
    .point_q     (point_q)
  );

  pd_table u_table (
    .clk_core      (clk_core),
    .clk_lane      (clk_lane),
    .lane_clock_en (lane_clock_en),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .table_req     (table_req),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  // Filter and interpolator
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [15:0] f_i;
  logic [15:0] f_q;

  rrc_filter u_filter (
    .clk_core      (clk_core),
    .clk_lane      (clk_lane),
    .lane_clock_en (lane_clock_en),
    .scan_en       (scan_en),
    .clear         (clear),
    .coef          (coef),
    .start         (filt_start),
    .odd           (filt_odd),
    .point_i       (point_i),
    .point_q       (point_q),
    .y_i           (y_i),
    .y_q           (y_q)
  );

  farrow_interp u_farrow (
    .clk_core      (clk_core),
    .clk_lane      (clk_lane),
    .lane_clock_en (lane_clock_en),
    .scan_en       (scan_en),
    .clear         (clear),
    .shift         (farrow_shift),
    .y_i           (y_i),
    .y_q           (y_q),
    .mu            (farrow_mu),
    .f_i           (f_i),
    .f_q           (f_q)
  );

  // Oscillator and mixer
  logic [15:0] cos;
  logic [15:0] sin;

  nco u_nco (
    .clk_core      (clk_core),
    .clk_lane      (clk_lane),
    .lane_clock_en (lane_clock_en),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .fcw           (fcw),
    .table_req     (nco_req),
    .table_we      (nco_we),
    .table_addr    (nco_addr),
    .table_wdata   (nco_wdata),
    .table_rdata   (nco_rdata),
    .cos           (cos),
    .sin           (sin)
  );

  mixer u_mixer (
    .clk_lane (clk_lane),
    .clear    (clear),
    .f_i      (f_i),
    .f_q      (f_q),
    .cos      (cos),
    .sin      (sin),
    .mix_i    (mix_i),
    .mix_q    (mix_q)
  );

endmodule
