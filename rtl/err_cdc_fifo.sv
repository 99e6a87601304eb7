// Eight-entry asynchronous FIFO for error records from clk_err to clk_core.
// The pointers cross in Gray code, and an entry is read only after the write pointer that
// covers it has been seen, so the data crossing needs no synchronizer. The write pointer passes
// two flops more than rst_err_n does on its way to err_up: after a clk_err reset the core blocks
// and clears its read pointer before the cleared write pointer can reach it, so an emptied FIFO
// never looks full of old records. While the core is down the write side holds its pointer at zero.
module err_cdc_fifo (
  // clk_err
  input  logic        clk_err,
  input  logic        err_rst_n,
  input  logic        scan_en,
  input  logic        core_up_err,
  input  logic        err_valid,
  output logic        err_ready,
  input  logic [31:0] err_data,

  // clk_core
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_stop,
  input  logic        err_up,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_take
);

  logic [7:0][31:0] entry;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_gray_next;
  logic [3:0]  rd_gray_seen;
  logic        ready_q;
  logic        push;

  logic [3:0]  wr_gray_sync;
  logic [3:0]  wr_gray_delay;
  logic [3:0]  wr_gray_seen;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;

  // write side
  assign err_ready    = ready_q && core_up_err;
  assign push         = err_valid && err_ready;
  assign wr_bin_next  = wr_bin + 4'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge clk_err or negedge err_rst_n) begin
    if (!err_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      ready_q <= 1'b0;
    end else if (!core_up_err) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      ready_q <= rd_gray_seen != 4'b1100;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      ready_q <= wr_gray_next != {~rd_gray_seen[3:2], rd_gray_seen[1:0]};
    end
  end

  // Each entry is a register of its own behind its own gate, so that no tool reads the entries as
  // one memory with eight write clocks.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic clk_entry;

    clock_gate u_gate (
      .clk       (clk_err),
      .enable    (push && wr_bin[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    logic [31:0] word;

    always_ff @(posedge clk_entry) begin
      word <= err_data;
    end

    assign entry[i] = word;
  end

  sync_cell #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk (clk_err),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  // write pointer into clk_core
  sync_cell #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  always_ff @(posedge clk_core) begin
    wr_gray_delay <= wr_gray_sync;
    wr_gray_seen  <= wr_gray_delay;
  end

  // read side
  assign rd_valid    = rd_gray != wr_gray_seen && err_up && !core_stop;
  assign rd_data     = entry[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!err_up) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
