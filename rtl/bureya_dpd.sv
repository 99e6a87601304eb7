// Bureya-DPD four-carrier uplink combiner with adaptive predistortion
module bureya_dpd #(
  parameter int NUM_CARRIERS = 3
) (
  // west
  input  logic [NUM_CARRIERS-1:0]    sym_valid,
  output logic [NUM_CARRIERS-1:0]    sym_ready,
  input  logic [16*NUM_CARRIERS-1:0] sym_data,

  // east
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  output logic [31:0]                dac_data,
  output logic                       dac_valid,

  // north, error link
  input  logic                       clk_err,
  input  logic                       rst_err_n,
  input  logic                       err_valid,
  output logic                       err_ready,
  input  logic [31:0]                err_data,

  // north, APB
  input  logic                       clk_apb,
  input  logic                       rst_apb_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [15:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // south, test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  localparam int C = NUM_CARRIERS;

  // resets
  logic                core_rst_n;
  logic                core_stop;
  logic                apb_up;
  logic                err_up;
  logic                apb_rst_n;
  logic                core_up_apb;
  logic                err_rst_n;
  logic                core_up_err;

  // register access
  logic                acc_valid;
  logic                acc_write;
  logic [15:0]         acc_addr;
  logic [31:0]         acc_wdata;
  logic                acc_done;
  logic                acc_err;
  logic [31:0]         acc_rdata;
  logic                tab_req;
  logic                tab_we;
  logic                tab_nco;
  logic [2:0]          tab_lane;
  logic [8:0]          tab_addr;
  logic [31:0]         tab_wdata;
  logic                tab_done;
  logic [31:0]         tab_rdata;

  // configuration
  logic [C-1:0]        lane_en;
  logic                out_en;
  logic [15:0]         gain;
  logic [15:0]         mu;
  logic [32*C-1:0]     step;
  logic [32*C-1:0]     fcw;
  logic [32*C-1:0]     phase;
  logic [3*C-1:0]      sym_bits_m1;
  logic [192*C-1:0]    coef;

  // records
  logic                fifo_valid;
  logic [31:0]         fifo_data;
  logic                fifo_take;
  logic                rec_valid;
  logic [31:0]         rec_data;
  logic                rec_take;
  logic                rec_dropped;
  logic                rec_applied;
  logic [8:0]          queue_level;
  logic                queue_full;

  // lanes
  logic [C-1:0]        underrun;
  logic [C-1:0]        table_req;
  logic [C-1:0]        nco_req;
  logic                port_we;
  logic [8:0]          port_addr;
  logic [31:0]         port_wdata;
  logic [32*C-1:0]     table_rdata;
  logic [32*C-1:0]     nco_rdata;
  logic [18*C-1:0]     mix_i;
  logic [18*C-1:0]     mix_q;

  // chains are stitched after placement
  assign scan_out = '0;

  reset_ctrl u_reset_ctrl (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .clk_err     (clk_err),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .rst_err_n   (rst_err_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .core_stop   (core_stop),
    .apb_up      (apb_up),
    .err_up      (err_up),
    .apb_rst_n   (apb_rst_n),
    .core_up_apb (core_up_apb),
    .err_rst_n   (err_rst_n),
    .core_up_err (core_up_err)
  );

  apb_bridge u_apb_bridge (
    .clk_apb     (clk_apb),
    .apb_rst_n   (apb_rst_n),
    .core_up_apb (core_up_apb),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .core_stop   (core_stop),
    .scan_en     (scan_en),
    .apb_up      (apb_up),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_err     (acc_err),
    .acc_rdata   (acc_rdata)
  );

  csr_block #(
    .NUM_CARRIERS (C)
  ) u_csr_block (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_err     (acc_err),
    .acc_rdata   (acc_rdata),
    .tab_req     (tab_req),
    .tab_we      (tab_we),
    .tab_nco     (tab_nco),
    .tab_lane    (tab_lane),
    .tab_addr    (tab_addr),
    .tab_wdata   (tab_wdata),
    .tab_done    (tab_done),
    .tab_rdata   (tab_rdata),
    .underrun    (underrun),
    .queue_full  (queue_full),
    .queue_level (queue_level),
    .rec_dropped (rec_dropped),
    .rec_applied (rec_applied),
    .lane_en     (lane_en),
    .out_en      (out_en),
    .gain        (gain),
    .mu          (mu),
    .step        (step),
    .fcw         (fcw),
    .phase       (phase),
    .sym_bits_m1 (sym_bits_m1),
    .coef        (coef)
  );

  err_cdc_fifo u_err_fifo (
    .clk_err     (clk_err),
    .err_rst_n   (err_rst_n),
    .scan_en     (scan_en),
    .core_up_err (core_up_err),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .err_data    (err_data),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .core_stop   (core_stop),
    .err_up      (err_up),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_take     (fifo_take)
  );

  err_queue u_err_queue (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_take  (fifo_take),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_take   (rec_take),
    .level      (queue_level),
    .full       (queue_full)
  );

  lms_update #(
    .NUM_CARRIERS (C)
  ) u_lms_update (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .core_stop   (core_stop),
    .scan_en     (scan_en),
    .lane_en     (lane_en),
    .mu          (mu),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_take    (rec_take),
    .rec_dropped (rec_dropped),
    .rec_applied (rec_applied),
    .tab_req     (tab_req),
    .tab_we      (tab_we),
    .tab_nco     (tab_nco),
    .tab_lane    (tab_lane),
    .tab_addr    (tab_addr),
    .tab_wdata   (tab_wdata),
    .tab_done    (tab_done),
    .tab_rdata   (tab_rdata),
    .table_req   (table_req),
    .nco_req     (nco_req),
    .port_we     (port_we),
    .port_addr   (port_addr),
    .port_wdata  (port_wdata),
    .table_rdata (table_rdata),
    .nco_rdata   (nco_rdata)
  );

  for (genvar l = 0; l < C; l++) begin : g_lane
    carrier_lane #(
      .LANE (l)
    ) u_lane (
      .clk_core    (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .lane_en     (lane_en[l]),
      .core_stop   (core_stop),
      .step        (step[32*l +: 32]),
      .phase       (phase[32*l +: 32]),
      .fcw         (fcw[32*l +: 32]),
      .sym_bits_m1 (sym_bits_m1[3*l +: 3]),
      .coef        (coef[192*l +: 192]),
      .sym_valid   (sym_valid[l]),
      .sym_data    (sym_data[16*l +: 16]),
      .sym_ready   (sym_ready[l]),
      .underrun    (underrun[l]),
      .table_req   (table_req[l]),
      .table_we    (port_we),
      .table_addr  (port_addr),
      .table_wdata (port_wdata),
      .table_rdata (table_rdata[32*l +: 32]),
      .nco_req     (nco_req[l]),
      .nco_we      (port_we),
      .nco_addr    (port_addr[7:0]),
      .nco_wdata   (port_wdata),
      .nco_rdata   (nco_rdata[32*l +: 32]),
      .mix_i       (mix_i[18*l +: 18]),
      .mix_q       (mix_q[18*l +: 18])
    );
  end

  combiner_sum #(
    .NUM_CARRIERS (C)
  ) u_combiner_sum (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .lane_en   (lane_en),
    .out_en    (out_en),
    .gain      (gain),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .dac_data  (dac_data),
    .dac_valid (dac_valid)
  );

endmodule
