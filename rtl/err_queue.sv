// 256-entry record queue between the FIFO and the LMS engine, in one 256x32 macro.
// Records are written on port 0 and fetched on port 1 into an output register one at a time.
// An entry becomes fetchable one cycle after its write request, so its port-1 read is latched
// after the write and never depends on forwarding. A slot is freed only when the engine takes
// its record, so the level counts every record not yet taken and the FIFO stops draining at 256.
module err_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the FIFO
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_take,

  // to the engine
  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        rec_take,

  output logic [8:0]  level,
  output logic        full
);

  logic        write_req;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [8:0]  write_count;
  logic [8:0]  visible_count;
  logic [8:0]  fetch_count;
  logic        fetch_req;
  logic [7:0]  fetch_addr;
  logic        fetch_wait;
  logic        fetch_ready;
  logic        fetch_start;
  logic [31:0] fetch_data;

  assign full      = level[8];
  assign fifo_take = fifo_valid && !full;

  // write on port 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req <= 1'b0;
    end else begin
      write_req <= fifo_take;
    end
  end

  logic clk_write;
  logic clk_visible;
  logic clk_level;

  clock_gate u_gate_write (
    .clk       (clk),
    .enable    (fifo_take),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  // visible_count changes only in the cycle after a write
  clock_gate u_gate_visible (
    .clk       (clk),
    .enable    (write_req),
    .scan_en   (scan_en),
    .gated_clk (clk_visible)
  );

  // fifo_valid, not fifo_take: full comes from level itself
  clock_gate u_gate_level (
    .clk       (clk),
    .enable    (fifo_valid || rec_take),
    .scan_en   (scan_en),
    .gated_clk (clk_level)
  );

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 9'd1;
    end
  end

  always_ff @(posedge clk_visible or negedge rst_n) begin
    if (!rst_n) begin
      visible_count <= '0;
    end else begin
      visible_count <= write_count;
    end
  end

  always_ff @(posedge clk_level or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + 9'(fifo_take) - 9'(rec_take);
    end
  end

  always_ff @(posedge clk_write) begin
    write_addr <= write_count[7:0];
    write_data <= fifo_data;
  end

  // fetch on port 1
  assign fetch_start = fetch_count != visible_count
                    && !fetch_req && !fetch_wait && !fetch_ready
                    && (!rec_valid || rec_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req   <= 1'b0;
      fetch_wait  <= 1'b0;
      fetch_ready <= 1'b0;
      rec_valid   <= 1'b0;
    end else begin
      fetch_req   <= fetch_start;
      fetch_wait  <= fetch_req;
      fetch_ready <= fetch_wait;
      if (fetch_ready) begin
        rec_valid <= 1'b1;
      end else if (rec_take) begin
        rec_valid <= 1'b0;
      end
    end
  end

  logic clk_fetch;
  logic clk_count;
  logic clk_record;

  clock_gate u_gate_fetch (
    .clk       (clk),
    .enable    (fetch_start),
    .scan_en   (scan_en),
    .gated_clk (clk_fetch)
  );

  // fetch_count steps one edge after fetch_start, whose own enable reads it; fetch_req and
  // fetch_wait hold fetch_start low until then, so fetch_addr and fetch_start see the same count
  clock_gate u_gate_count (
    .clk       (clk),
    .enable    (fetch_req),
    .scan_en   (scan_en),
    .gated_clk (clk_count)
  );

  clock_gate u_gate_record (
    .clk       (clk),
    .enable    (fetch_ready),
    .scan_en   (scan_en),
    .gated_clk (clk_record)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
    end else begin
      fetch_count <= fetch_count + 9'd1;
    end
  end

  always_ff @(posedge clk_fetch) begin
    fetch_addr <= fetch_count[7:0];
  end

  always_ff @(posedge clk_record) begin
    rec_data <= fetch_data;
  end

  sram_256x32 u_sram (
    .clk0      (clk),
    .clk1      (clk),
    .clk1_en   (1'b1),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p0_req    (write_req),
    .p0_we     (1'b1),
    .p0_addr   (write_addr),
    .p0_wdata  (write_data),
    .p0_rdata  (),
    .p1_req    (fetch_req),
    .p1_addr   (fetch_addr),
    .p1_rdata  (fetch_data)
  );

endmodule
