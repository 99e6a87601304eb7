// Control and status registers in clk_core, and the APB windows onto the lane tables.
// An access from apb_bridge is decoded in the cycle of acc_valid. A write to CTRL, STATUS or
// FORMAT is performed at the next edge. Every other register word has a clock gate of its own,
// opened by a write strobe that the decode registers at that edge, so its write is performed one
// edge later, at the edge where a read takes its word. A register read registers its word select at that edge and the
// word at the edge after, so that decode and mux get a cycle each, and either access is answered
// in the cycle after that second edge. A table access is handed to lms_update and answered in
// the cycle after lms_update returns it. Unmapped addresses are answered with an error, change
// nothing and read 0.
module csr_block #(
  parameter int NUM_CARRIERS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // access from the bridge
  input  logic                        acc_valid,
  input  logic                        acc_write,
  input  logic [15:0]                 acc_addr,
  input  logic [31:0]                 acc_wdata,
  output logic                        acc_done,
  output logic                        acc_err,
  output logic [31:0]                 acc_rdata,

  // table window
  output logic                        tab_req,
  output logic                        tab_we,
  output logic                        tab_nco,
  output logic [2:0]                  tab_lane,
  output logic [8:0]                  tab_addr,
  output logic [31:0]                 tab_wdata,
  input  logic                        tab_done,
  input  logic [31:0]                 tab_rdata,

  // events
  input  logic [NUM_CARRIERS-1:0]     underrun,
  input  logic                        queue_full,
  input  logic [8:0]                  queue_level,
  input  logic                        rec_dropped,
  input  logic                        rec_applied,

  // configuration
  output logic [NUM_CARRIERS-1:0]     lane_en,
  output logic                        out_en,
  output logic [15:0]                 gain,
  output logic [15:0]                 mu,
  output logic [32*NUM_CARRIERS-1:0]  step,
  output logic [32*NUM_CARRIERS-1:0]  fcw,
  output logic [32*NUM_CARRIERS-1:0]  phase,
  output logic [3*NUM_CARRIERS-1:0]   sym_bits_m1,
  output logic [192*NUM_CARRIERS-1:0] coef
);

  localparam int C = NUM_CARRIERS;
  localparam logic [31:0] ID_VALUE = 32'h4244_0100 + 32'(C);
  localparam logic [31:0] STEP_MAX = 32'h4000_0000;

  // register offsets
  localparam logic [2:0] REG_ID          = 3'd0;
  localparam logic [2:0] REG_CTRL        = 3'd1;
  localparam logic [2:0] REG_STATUS      = 3'd2;
  localparam logic [2:0] REG_GAIN        = 3'd3;
  localparam logic [2:0] REG_MU          = 3'd4;
  localparam logic [2:0] REG_DROPPED     = 3'd5;
  localparam logic [2:0] REG_APPLIED     = 3'd6;
  localparam logic [2:0] REG_QUEUE_LEVEL = 3'd7;
  localparam logic [3:0] LANE_STEP       = 4'd0;
  localparam logic [3:0] LANE_FCW        = 4'd1;
  localparam logic [3:0] LANE_FORMAT     = 4'd2;
  localparam logic [3:0] LANE_PHASE      = 4'd3;
  localparam logic [3:0] LANE_UNDERRUNS  = 4'd4;
  localparam logic [3:0] LANE_COEF0      = 4'd8;
  localparam int         LANE_WORDS      = 11;

  logic [C-1:0]  underrun_flag;
  logic          queue_full_flag;
  logic [15:0]   dropped_count;
  logic [15:0]   applied_count;
  logic [31:0]   step_reg      [C];
  logic [31:0]   fcw_reg       [C];
  logic [31:0]   phase_reg     [C];
  logic [2:0]    format_reg    [C];
  logic [15:0]   underrun_count[C];
  logic [31:0]   coef_reg      [C][6];

  logic          global_hit;
  logic [2:0]    global_offset;
  logic [9:0]    lane_block;
  logic          lane_hit;
  logic [2:0]    lane_index;
  logic [3:0]    lane_offset;
  logic          lane_mapped;
  logic [4:0]    pd_block;
  logic          pd_hit;
  logic [5:0]    nco_block;
  logic          nco_hit;
  logic          table_hit;
  logic          reg_hit;
  logic          reg_write;
  logic [31:0]   step_write;
  logic          reg_pending;
  logic [7:0]    read_global;
  logic [C-1:0]  read_lane;
  logic [LANE_WORDS-1:0] read_word;
  logic [31:0]   global_word [8];
  logic [31:0]   lane_word   [C][LANE_WORDS];
  logic [31:0]   read_value;

  // address decode
  assign global_hit    = acc_addr[15:5] == '0;
  assign global_offset = acc_addr[4:2];
  assign lane_block    = acc_addr[15:6] - 10'd4;
  assign lane_hit      = acc_addr[15:6] >= 10'd4 && lane_block < 10'(C);
  assign lane_index    = lane_block[2:0];
  assign lane_offset   = acc_addr[5:2];
  assign lane_mapped   = lane_offset <= LANE_UNDERRUNS
                      || (lane_offset >= LANE_COEF0 && lane_offset < LANE_COEF0 + 4'd6);
  assign pd_block      = acc_addr[15:11] - 5'd2;
  assign pd_hit        = acc_addr[15:11] >= 5'd2 && pd_block < 5'(C);
  assign nco_block     = acc_addr[15:10] - 6'd16;
  assign nco_hit       = acc_addr[15:10] >= 6'd16 && nco_block < 6'(C);
  assign table_hit     = pd_hit || nco_hit;
  assign reg_hit       = global_hit || (lane_hit && lane_mapped);
  assign reg_write     = acc_valid && acc_write && reg_hit;

  assign step_write = acc_wdata > STEP_MAX ? STEP_MAX : acc_wdata;

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en         <= '0;
      out_en          <= 1'b0;
      underrun_flag   <= '0;
      queue_full_flag <= 1'b0;
    end else begin
      if (reg_write && global_hit && global_offset == REG_CTRL) begin
        lane_en <= acc_wdata[C-1:0];
        out_en  <= acc_wdata[8];
      end
      if (reg_write && global_hit && global_offset == REG_STATUS) begin
        underrun_flag   <= (underrun_flag & ~acc_wdata[C-1:0]) | underrun;
        queue_full_flag <= (queue_full_flag && !acc_wdata[8]) || queue_full;
      end else begin
        underrun_flag   <= underrun_flag | underrun;
        queue_full_flag <= queue_full_flag || queue_full;
      end
    end
  end

  // write strobes of the gated words
  logic gain_write;
  logic mu_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_write <= 1'b0;
      mu_write   <= 1'b0;
    end else begin
      gain_write <= reg_write && global_hit && global_offset == REG_GAIN;
      mu_write   <= reg_write && global_hit && global_offset == REG_MU;
    end
  end

  logic clk_gain;
  logic clk_mu;
  logic clk_dropped;
  logic clk_applied;

  clock_gate u_gate_gain (
    .clk       (clk),
    .enable    (gain_write),
    .scan_en   (scan_en),
    .gated_clk (clk_gain)
  );

  clock_gate u_gate_mu (
    .clk       (clk),
    .enable    (mu_write),
    .scan_en   (scan_en),
    .gated_clk (clk_mu)
  );

  clock_gate u_gate_dropped (
    .clk       (clk),
    .enable    (rec_dropped),
    .scan_en   (scan_en),
    .gated_clk (clk_dropped)
  );

  clock_gate u_gate_applied (
    .clk       (clk),
    .enable    (rec_applied),
    .scan_en   (scan_en),
    .gated_clk (clk_applied)
  );

  always_ff @(posedge clk_gain or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 16'h1000;
    end else begin
      gain <= acc_wdata[15:0];
    end
  end

  always_ff @(posedge clk_mu or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
    end else begin
      mu <= acc_wdata[15:0];
    end
  end

  always_ff @(posedge clk_dropped or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge clk_applied or negedge rst_n) begin
    if (!rst_n) begin
      applied_count <= '0;
    end else begin
      applied_count <= applied_count + 16'd1;
    end
  end

  // lane registers
  for (genvar l = 0; l < C; l++) begin : g_lane_reg
    logic       lane_write;
    logic       step_strobe;
    logic       fcw_strobe;
    logic       phase_strobe;
    logic [5:0] coef_strobe;
    logic       clk_step;
    logic       clk_fcw;
    logic       clk_phase;
    logic       clk_underruns;

    assign lane_write = reg_write && lane_hit && lane_index == 3'(l);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        format_reg[l]  <= 3'd7;
        step_strobe    <= 1'b0;
        fcw_strobe     <= 1'b0;
        phase_strobe   <= 1'b0;
        coef_strobe    <= '0;
      end else begin
        if (lane_write && lane_offset == LANE_FORMAT) begin
          format_reg[l] <= acc_wdata[2:0];
        end
        step_strobe  <= lane_write && lane_offset == LANE_STEP;
        fcw_strobe   <= lane_write && lane_offset == LANE_FCW;
        phase_strobe <= lane_write && lane_offset == LANE_PHASE;
        for (int i = 0; i < 6; i++) begin
          coef_strobe[i] <= lane_write && lane_offset == LANE_COEF0 + 4'(i);
        end
      end
    end

    clock_gate u_gate_step (
      .clk       (clk),
      .enable    (step_strobe),
      .scan_en   (scan_en),
      .gated_clk (clk_step)
    );

    clock_gate u_gate_fcw (
      .clk       (clk),
      .enable    (fcw_strobe),
      .scan_en   (scan_en),
      .gated_clk (clk_fcw)
    );

    clock_gate u_gate_phase (
      .clk       (clk),
      .enable    (phase_strobe),
      .scan_en   (scan_en),
      .gated_clk (clk_phase)
    );

    clock_gate u_gate_underruns (
      .clk       (clk),
      .enable    (underrun[l]),
      .scan_en   (scan_en),
      .gated_clk (clk_underruns)
    );

    always_ff @(posedge clk_step or negedge rst_n) begin
      if (!rst_n) begin
        step_reg[l] <= STEP_MAX;
      end else begin
        step_reg[l] <= step_write;
      end
    end

    always_ff @(posedge clk_fcw or negedge rst_n) begin
      if (!rst_n) begin
        fcw_reg[l] <= '0;
      end else begin
        fcw_reg[l] <= acc_wdata;
      end
    end

    always_ff @(posedge clk_phase or negedge rst_n) begin
      if (!rst_n) begin
        phase_reg[l] <= '0;
      end else begin
        phase_reg[l] <= acc_wdata;
      end
    end

    always_ff @(posedge clk_underruns or negedge rst_n) begin
      if (!rst_n) begin
        underrun_count[l] <= '0;
      end else begin
        underrun_count[l] <= underrun_count[l] + 16'd1;
      end
    end

    for (genvar i = 0; i < 6; i++) begin : g_coef
      logic clk_coef;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (coef_strobe[i]),
        .scan_en   (scan_en),
        .gated_clk (clk_coef)
      );

      always_ff @(posedge clk_coef or negedge rst_n) begin
        if (!rst_n) begin
          coef_reg[l][i] <= '0;
        end else begin
          coef_reg[l][i] <= acc_wdata;
        end
      end

      assign coef[192*l + 32*i +: 32] = coef_reg[l][i];
    end

    assign step[32*l +: 32]       = step_reg[l];
    assign fcw[32*l +: 32]        = fcw_reg[l];
    assign phase[32*l +: 32]      = phase_reg[l];
    assign sym_bits_m1[3*l +: 3]  = format_reg[l];
  end

  // Lane word j is at offset j up to UNDERRUNS, then COEF0 onwards.
  function automatic logic [3:0] word_offset(input int j);
    if (j <= int'(LANE_UNDERRUNS)) begin
      return 4'(j);
    end
    return LANE_COEF0 + 4'(j - int'(LANE_UNDERRUNS) - 1);
  endfunction

  // read select
  // The decoded selection is registered, so the word mux of the next cycle starts from one-hot
  // selects. A write selects nothing and reads 0.
  logic clk_select;

  clock_gate u_gate_select (
    .clk       (clk),
    .enable    (acc_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_select)
  );

  always_ff @(posedge clk_select) begin
    for (int i = 0; i < 8; i++) begin
      read_global[i] <= !acc_write && global_hit && global_offset == 3'(i);
    end
    for (int l = 0; l < C; l++) begin
      read_lane[l] <= !acc_write && lane_hit && lane_mapped && lane_index == 3'(l);
    end
    for (int j = 0; j < LANE_WORDS; j++) begin
      read_word[j] <= lane_offset == word_offset(j);
    end
  end

  // read mux
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      global_word[i] = '0;
    end
    global_word[REG_ID]               = ID_VALUE;
    global_word[REG_CTRL][C-1:0]      = lane_en;
    global_word[REG_CTRL][8]          = out_en;
    global_word[REG_STATUS][C-1:0]    = underrun_flag;
    global_word[REG_STATUS][8]        = queue_full_flag;
    global_word[REG_GAIN][15:0]       = gain;
    global_word[REG_MU][15:0]         = mu;
    global_word[REG_DROPPED][15:0]    = dropped_count;
    global_word[REG_APPLIED][15:0]    = applied_count;
    global_word[REG_QUEUE_LEVEL][8:0] = queue_level;

    for (int l = 0; l < C; l++) begin
      for (int j = 0; j < LANE_WORDS; j++) begin
        lane_word[l][j] = '0;
      end
      lane_word[l][LANE_STEP]            = step_reg[l];
      lane_word[l][LANE_FCW]             = fcw_reg[l];
      lane_word[l][LANE_FORMAT][2:0]     = format_reg[l];
      lane_word[l][LANE_PHASE]           = phase_reg[l];
      lane_word[l][LANE_UNDERRUNS][15:0] = underrun_count[l];
      for (int i = 0; i < 6; i++) begin
        lane_word[l][int'(LANE_UNDERRUNS)+1+i] = coef_reg[l][i];
      end
    end
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < 8; i++) begin
      read_value = read_value | ({32{read_global[i]}} & global_word[i]);
    end
    for (int l = 0; l < C; l++) begin
      for (int j = 0; j < LANE_WORDS; j++) begin
        read_value = read_value | ({32{read_lane[l] & read_word[j]}} & lane_word[l][j]);
      end
    end
  end

  // answer and table requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done    <= 1'b0;
      tab_req     <= 1'b0;
      reg_pending <= 1'b0;
    end else begin
      acc_done    <= 1'b0;
      reg_pending <= acc_valid && !table_hit;
      if (acc_valid && table_hit) begin
        tab_req <= 1'b1;
      end else if (reg_pending) begin
        acc_done <= 1'b1;
      end else if (tab_req && tab_done) begin
        tab_req  <= 1'b0;
        acc_done <= 1'b1;
      end
    end
  end

  logic clk_answer;
  logic clk_table;

  clock_gate u_gate_answer (
    .clk       (clk),
    .enable    (reg_pending || (tab_req && tab_done)),
    .scan_en   (scan_en),
    .gated_clk (clk_answer)
  );

  clock_gate u_gate_table (
    .clk       (clk),
    .enable    (acc_valid && table_hit),
    .scan_en   (scan_en),
    .gated_clk (clk_table)
  );

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_err <= !reg_hit && !table_hit;
    end
  end

  always_ff @(posedge clk_answer) begin
    if (reg_pending) begin
      acc_rdata <= read_value;
    end else begin
      acc_rdata <= tab_we ? '0 : tab_rdata;
    end
  end

  always_ff @(posedge clk_table) begin
    tab_we    <= acc_write;
    tab_nco   <= nco_hit;
    tab_lane  <= nco_hit ? nco_block[2:0] : pd_block[2:0];
    tab_addr  <= nco_hit ? {1'b0, acc_addr[9:2]} : acc_addr[10:2];
    tab_wdata <= acc_wdata;
  end

endmodule
