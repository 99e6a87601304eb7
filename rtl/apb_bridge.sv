// APB3 slave in clk_apb with a four-phase request and acknowledge handshake into clk_core.
// The APB side loads the holding registers and raises the request, the core side performs the
// access through csr_block and returns read data and error in its own holding registers with the
// acknowledge. The request crosses through two flops more than the APB reset, so the core sees an
// APB reset before it sees the request fall, completes an access it has taken and takes no new one.
module apb_bridge (
  // APB side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        core_up_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_stop,
  input  logic        scan_en,
  input  logic        apb_up,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_err,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        start;

  logic        request_sync;
  logic        request_delay;
  logic        request_seen;
  logic        ack;
  logic        resp_err;
  logic [31:0] resp_rdata;
  core_state_t core_state;

  // APB side
  logic answer;
  logic clk_read;

  assign start = apb_psel && !apb_pready && !request;
  assign answer = (request && (ack_seen || !core_up_apb)) || (start && !core_up_apb);

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (request && ack_seen) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= resp_err;
      end else if (request && !core_up_apb) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start && !core_up_apb) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start && !ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  clock_gate u_gate_read (
    .clk       (clk_apb),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always_ff @(posedge clk_read or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (request && ack_seen) begin
      apb_prdata <= resp_rdata;
    end else begin
      apb_prdata <= '0;
    end
  end

  // holding registers
  logic clk_hold;

  clock_gate u_gate_hold (
    .clk       (clk_apb),
    .enable    (start && core_up_apb && !ack_seen),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_write <= apb_pwrite;
    hold_addr  <= apb_paddr;
    hold_wdata <= apb_pwdata;
  end

  sync_cell u_ack_sync (
    .clk (clk_apb),
    .d   (ack),
    .q   (ack_seen)
  );

  // request into clk_core
  sync_cell u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk_core) begin
    request_delay <= request_sync;
    request_seen  <= request_delay;
  end

  // core side
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acc_valid  <= 1'b0;
      ack        <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && apb_up && !core_stop) begin
            acc_valid  <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (acc_done && apb_up) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end else if (acc_done) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_seen || !apb_up) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // core holding registers
  logic clk_access;
  logic clk_response;

  clock_gate u_gate_access (
    .clk       (clk_core),
    .enable    (core_state == CORE_IDLE && request_seen && apb_up && !core_stop),
    .scan_en   (scan_en),
    .gated_clk (clk_access)
  );

  clock_gate u_gate_response (
    .clk       (clk_core),
    .enable    (core_state == CORE_BUSY && acc_done),
    .scan_en   (scan_en),
    .gated_clk (clk_response)
  );

  always_ff @(posedge clk_access) begin
    acc_write <= hold_write;
    acc_addr  <= hold_addr;
    acc_wdata <= hold_wdata;
  end

  always_ff @(posedge clk_response) begin
    resp_err   <= acc_err;
    resp_rdata <= acc_rdata;
  end

endmodule
