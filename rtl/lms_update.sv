// LMS engine and owner of port 0 of every lane table.
// Port 0 serves one operation at a time, an APB table access or an LMS read-modify-write, so
// each update is atomic and updates apply in record order. In an idle cycle a waiting APB
// access goes first; otherwise the engine takes the next record, drops it when its carrier is
// C or more or its lane is disabled, and else reads the entry, computes
// new = sat16(old - ((e * MU + 128) >> 8)) for I and Q while the read is in flight, and writes it
// back six cycles after the read. The read data of the selected table pass one register before
// they are used, because the tables stand up to 2 mm away across the die. The working registers
// have clock gates that open only in the cycles where they load.
module lms_update #(
  parameter int NUM_CARRIERS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_stop,
  input  logic                       scan_en,
  input  logic [NUM_CARRIERS-1:0]    lane_en,
  input  logic [15:0]                mu,

  // records from the queue
  input  logic                       rec_valid,
  input  logic [31:0]                rec_data,
  output logic                       rec_take,
  output logic                       rec_dropped,
  output logic                       rec_applied,

  // APB table window
  input  logic                       tab_req,
  input  logic                       tab_we,
  input  logic                       tab_nco,
  input  logic [2:0]                 tab_lane,
  input  logic [8:0]                 tab_addr,
  input  logic [31:0]                tab_wdata,
  output logic                       tab_done,
  output logic [31:0]                tab_rdata,

  // port 0 of the lane tables
  output logic [NUM_CARRIERS-1:0]    table_req,
  output logic [NUM_CARRIERS-1:0]    nco_req,
  output logic                       port_we,
  output logic [8:0]                 port_addr,
  output logic [31:0]                port_wdata,
  input  logic [32*NUM_CARRIERS-1:0] table_rdata,
  input  logic [32*NUM_CARRIERS-1:0] nco_rdata
);

  localparam int C = NUM_CARRIERS;

  typedef enum logic [2:0] {
    IDLE,
    APB_READ,
    LMS_READ,
    LMS_WRITE,
    FINISH
  } state_t;

  state_t             state;
  logic [2:0]         wait_count;
  logic [2*C-1:0]     read_select;
  logic [31:0]        select_rdata;
  logic [31:0]        read_data;

  logic [2:0]         rec_carrier;
  logic               rec_lane_on;
  logic               apb_start;
  logic               lms_take;
  logic               lms_start;

  logic signed [9:0]  err_i;
  logic signed [9:0]  err_q;
  logic [15:0]        step_mu;
  logic signed [8:0]  mu_low;
  logic signed [8:0]  mu_high;
  logic signed [18:0] prod_i_low;
  logic signed [18:0] prod_i_high;
  logic signed [18:0] prod_q_low;
  logic signed [18:0] prod_q_high;
  logic signed [26:0] scaled_i;
  logic signed [26:0] scaled_q;
  logic signed [18:0] delta_i;
  logic signed [18:0] delta_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic signed [19:0] diff_i;
  logic signed [19:0] diff_q;
  logic [15:0]        new_i;
  logic [15:0]        new_q;

  // record decode
  assign rec_carrier = rec_data[31:29];

  always_comb begin
    rec_lane_on = 1'b0;
    for (int l = 0; l < C; l++) begin
      if (rec_carrier == 3'(l)) begin
        rec_lane_on = lane_en[l];
      end
    end
  end

  // arbitration, APB wins a tie
  assign apb_start = state == IDLE && tab_req;
  assign lms_take  = state == IDLE && !tab_req && rec_valid && !core_stop;
  assign lms_start = lms_take && rec_lane_on;
  assign rec_take  = lms_take;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      table_req   <= '0;
      nco_req     <= '0;
      tab_done    <= 1'b0;
      rec_dropped <= 1'b0;
      rec_applied <= 1'b0;
    end else begin
      table_req   <= '0;
      nco_req     <= '0;
      tab_done    <= 1'b0;
      rec_dropped <= 1'b0;
      rec_applied <= 1'b0;
      wait_count  <= wait_count + 3'd1;
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (apb_start) begin
            for (int l = 0; l < C; l++) begin
              table_req[l] <= !tab_nco && tab_lane == 3'(l);
              nco_req[l]   <= tab_nco && tab_lane == 3'(l);
            end
            tab_done <= tab_we;
            state    <= tab_we ? FINISH : APB_READ;
          end else if (lms_start) begin
            for (int l = 0; l < C; l++) begin
              table_req[l] <= rec_carrier == 3'(l);
            end
            state <= LMS_READ;
          end else if (lms_take) begin
            rec_dropped <= 1'b1;
          end
        end
        APB_READ: begin
          if (wait_count == 3'd4) begin
            tab_done <= 1'b1;
            state    <= FINISH;
          end
        end
        LMS_READ: begin
          if (wait_count == 3'd4) begin
            state <= LMS_WRITE;
          end
        end
        LMS_WRITE: begin
          table_req <= read_select[C-1:0];
          rec_applied <= 1'b1;
          state       <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // port 0 address and data
  // read_select holds one bit a table, the predistortion tables first, then the oscillator tables.
  logic clk_port;
  logic clk_wdata;
  logic clk_record;

  clock_gate u_gate_port (
    .clk       (clk),
    .enable    (apb_start | lms_start),
    .scan_en   (scan_en),
    .gated_clk (clk_port)
  );

  clock_gate u_gate_wdata (
    .clk       (clk),
    .enable    (apb_start | state == LMS_WRITE),
    .scan_en   (scan_en),
    .gated_clk (clk_wdata)
  );

  clock_gate u_gate_record (
    .clk       (clk),
    .enable    (lms_start),
    .scan_en   (scan_en),
    .gated_clk (clk_record)
  );

  always_ff @(posedge clk) begin
    if (apb_start) begin
      port_we <= tab_we;
    end else if (lms_start) begin
      port_we <= 1'b0;
    end else if (state == LMS_WRITE) begin
      port_we <= 1'b1;
    end
  end

  always_ff @(posedge clk_port) begin
    if (apb_start) begin
      port_addr <= tab_addr;
      for (int l = 0; l < C; l++) begin
        read_select[l]   <= !tab_nco && tab_lane == 3'(l);
        read_select[C+l] <= tab_nco && tab_lane == 3'(l);
      end
    end else begin
      port_addr <= rec_data[28:20];
      for (int l = 0; l < C; l++) begin
        read_select[l]   <= rec_carrier == 3'(l);
        read_select[C+l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_wdata) begin
    if (apb_start) begin
      port_wdata <= tab_wdata;
    end else begin
      port_wdata <= {new_q, new_i};
    end
  end

  always_ff @(posedge clk_record) begin
    err_i   <= rec_data[9:0];
    err_q   <= rec_data[19:10];
    step_mu <= mu;
  end

  // read data of the selected table, registered before use
  logic clk_read;
  logic clk_answer;
  logic clk_old;

  always_comb begin
    select_rdata = '0;
    for (int l = 0; l < C; l++) begin
      select_rdata = select_rdata | ({32{read_select[l]}} & table_rdata[32*l +: 32]);
      select_rdata = select_rdata | ({32{read_select[C+l]}} & nco_rdata[32*l +: 32]);
    end
  end

  clock_gate u_gate_read (
    .clk       (clk),
    .enable    (state == APB_READ || state == LMS_READ),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  clock_gate u_gate_answer (
    .clk       (clk),
    .enable    (state == APB_READ && wait_count == 3'd4),
    .scan_en   (scan_en),
    .gated_clk (clk_answer)
  );

  clock_gate u_gate_old (
    .clk       (clk),
    .enable    (state == LMS_READ && wait_count == 3'd4),
    .scan_en   (scan_en),
    .gated_clk (clk_old)
  );

  always_ff @(posedge clk_read) begin
    read_data <= select_rdata;
  end

  always_ff @(posedge clk_answer) begin
    tab_rdata <= read_data;
  end

  always_ff @(posedge clk_old) begin
    old_i <= read_data[15:0];
    old_q <= read_data[31:16];
  end

  // step size, two stages while the read is in flight
  logic clk_product;
  logic clk_scaled;

  assign mu_low  = {1'b0, step_mu[7:0]};
  assign mu_high = {1'b0, step_mu[15:8]};

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (state == LMS_READ && wait_count == 3'd0),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (state == LMS_READ && wait_count == 3'd1),
    .scan_en   (scan_en),
    .gated_clk (clk_scaled)
  );

  always_ff @(posedge clk_product) begin
    prod_i_low  <= err_i * mu_low;
    prod_i_high <= err_i * mu_high;
    prod_q_low  <= err_q * mu_low;
    prod_q_high <= err_q * mu_high;
  end

  always_ff @(posedge clk_scaled) begin
    scaled_i <= (27'(prod_i_high) <<< 8) + 27'(prod_i_low) + 27'sd128;
    scaled_q <= (27'(prod_q_high) <<< 8) + 27'(prod_q_low) + 27'sd128;
  end

  assign delta_i = 19'(scaled_i >>> 8);
  assign delta_q = 19'(scaled_q >>> 8);

  // subtract and saturate
  assign diff_i = 20'(old_i) - 20'(delta_i);
  assign diff_q = 20'(old_q) - 20'(delta_q);

  always_comb begin
    new_i = diff_i[15:0];
    if (diff_i > 20'sd32767) begin
      new_i = 16'h7FFF;
    end else if (diff_i < -20'sd32768) begin
      new_i = 16'h8000;
    end
    new_q = diff_q[15:0];
    if (diff_q > 20'sd32767) begin
      new_q = 16'h7FFF;
    end else if (diff_q < -20'sd32768) begin
      new_q = 16'h8000;
    end
  end

endmodule
