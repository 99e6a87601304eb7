// Wrapper of a 512x32 macro with a read-write port 0 and a read port 1, both off while scan_en is
// high. A port-0 request is registered beside the macro, latched by it at the next edge, and its
// read data are registered one edge later. Port 1 takes the caller's registered request. When a
// port-0 write of the same address is latched at the same edge, we return the written word,
// because the macro's own read is undefined then. The request, forwarding and read capture registers
// have clock gates that open only when they load, and READ_GATE leaves the port-1 capture on the
// caller's clock where it reads every cycle. clk1 is clk0 behind a gate opened by clk1_en (tied
// high where clk1 is clk0 itself). Port 1's gates sit on clk0 and take clk1_en as well, so their
// registers pass one gate.

module sram_512x32 #(
  parameter bit READ_GATE = 1'b1
) (
  input  logic        clk0,
  input  logic        clk1,
  input  logic        clk1_en,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p0_req,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_req,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  localparam int AW = 9;

  // Port 0 request registers
  logic          req0;
  logic          we0;
  logic [AW-1:0] addr0;
  logic [31:0]   wdata0;

  always_ff @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) begin
      req0 <= 1'b0;
    end else begin
      req0 <= p0_req;
    end
  end

  logic clk_request;

  clock_gate u_gate_request (
    .clk       (clk0),
    .enable    (p0_req),
    .scan_en   (scan_en),
    .gated_clk (clk_request)
  );

  always_ff @(posedge clk_request) begin
    we0 <= p0_we;
    addr0 <= p0_addr;
    wdata0 <= p0_wdata;
  end

  // Macro pins
  logic          csb0;
  logic          web0;
  logic          csb1;
  logic [AW-1:0] addr0_pin;
  logic [AW-1:0] addr1_pin;
  logic [31:0]   dout0;
  logic [31:0]   dout1;

  assign csb0 = !req0 | scan_en;
  assign web0 = !we0;
  assign csb1 = !p1_req | scan_en;

  // Address drivers
  // Each address pin is driven by a clkinv_16 beside it, fed by a second clkinv_16 and a buf_8, to
  // meet the macro's 0.04 ns slew limit at the slow corner. The macro measures slew from 10% to 90%
  // and the cells from 20% to 80%, so the driver's own figure reads 4/3 larger at the pin.
  logic [AW-1:0] addr0_buf;
  logic [AW-1:0] addr0_inv;
  logic [AW-1:0] addr1_buf;
  logic [AW-1:0] addr1_inv;

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_addr0_buf [AW-1:0] (
    .A (addr0),
    .X (addr0_buf)
  );

  (* keep *)
  sky130_fd_sc_hd__clkinv_16 u_addr0_pre [AW-1:0] (
    .A (addr0_buf),
    .Y (addr0_inv)
  );

  (* keep *)
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv [AW-1:0] (
    .A (addr0_inv),
    .Y (addr0_pin)
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_addr1_buf [AW-1:0] (
    .A (p1_addr),
    .X (addr1_buf)
  );

  (* keep *)
  sky130_fd_sc_hd__clkinv_16 u_addr1_pre [AW-1:0] (
    .A (addr1_buf),
    .Y (addr1_inv)
  );

  (* keep *)
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv [AW-1:0] (
    .A (addr1_inv),
    .Y (addr1_pin)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'b1111),
    .addr0  (addr0_pin),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

  // Port 0 read capture
  logic read0;

  always_ff @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) begin
      read0 <= 1'b0;
    end else begin
      read0 <= req0 & !we0 & !scan_en;
    end
  end

  logic clk_answer;

  clock_gate u_gate_answer (
    .clk       (clk0),
    .enable    (read0),
    .scan_en   (scan_en),
    .gated_clk (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    p0_rdata <= dout0;
  end

  // Port 1 forwarding
  logic        read1;
  logic        forward;
  logic [31:0] forward_data;

  always_ff @(posedge clk1 or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
    end else begin
      read1 <= p1_req & !scan_en;
    end
  end

  logic clk_forward;

  clock_gate u_gate_forward (
    .clk       (clk0),
    .enable    (clk1_en & req0 & we0),
    .scan_en   (scan_en),
    .gated_clk (clk_forward)
  );

  always_ff @(posedge clk1) begin
    forward <= req0 & we0 & (addr0 == p1_addr);
  end

  always_ff @(posedge clk_forward) begin
    forward_data <= wdata0;
  end

  // Port 1 read capture
  if (READ_GATE) begin : g_read_gate
    logic clk_read;

    clock_gate u_gate_read (
      .clk       (clk0),
      .enable    (clk1_en & read1),
      .scan_en   (scan_en),
      .gated_clk (clk_read)
    );

    always_ff @(posedge clk_read) begin
      p1_rdata <= forward ? forward_data : dout1;
    end
  end else begin : g_read_free
    always_ff @(posedge clk1) begin
      if (read1) begin
        p1_rdata <= forward ? forward_data : dout1;
      end
    end
  end

endmodule
