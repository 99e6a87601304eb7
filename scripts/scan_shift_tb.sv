// Scan shift of every chain through a stitched gate netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = 8;
  localparam int STREAM = 256;
  localparam int ORDER_READS = 8;
  localparam real PERIOD = 40.0;

  // Shift length: the longest chain is flushed and then the whole stream comes out of it
  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = (CHAIN_LENGTH[chain] > length) ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + STREAM;

  logic             shift_clk;
  logic [7:0]       scan_in;
  wire  [7:0]       scan_out;
  wire  [2:0]       sym_ready;
  wire  [31:0]      dac_data;
  wire              dac_valid;
  wire              err_ready;
  wire  [31:0]      apb_prdata;
  wire              apb_pready;
  wire              apb_pslverr;

  // The tester drives the three clocks from one timing set, with every reset held high.
  bureya_dpd dut (
    .sym_valid   (3'b000),
    .sym_ready   (sym_ready),
    .sym_data    (48'h0),
    .clk_core    (shift_clk),
    .rst_core_n  (1'b1),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .clk_err     (shift_clk),
    .rst_err_n   (1'b1),
    .err_valid   (1'b0),
    .err_ready   (err_ready),
    .err_data    (32'h0),
    .clk_apb     (shift_clk),
    .rst_apb_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD / 2) shift_clk = !shift_clk;
  end

  // Stream of each chain
  // A header with the chain number, a walking one, a walking zero, an alternating run and then
  // pseudo-random bits. The header differs from chain to chain, so that a crossing between two
  // chains of equal length shows too.
  logic stream [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] header;
      logic [15:0] lfsr;
      header = {4'hA, 1'b0, chain[2:0], 4'h5, ~chain[3:0]};
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        if (bit_index < 16) begin
          stream[chain][bit_index] = header[15 - bit_index];
        end else if (bit_index < 48) begin
          stream[chain][bit_index] = (bit_index == 16);
        end else if (bit_index < 80) begin
          stream[chain][bit_index] = (bit_index != 48);
        end else if (bit_index < 112) begin
          stream[chain][bit_index] = bit_index[0] ^ chain[0];
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][bit_index] = lfsr[0];
        end
      end
    end
  end

  // Shift and compare
  // Inputs change and outputs are read at the falling edges. The read at falling edge k, just
  // before bit k goes in, shows bit k - L of a chain of length L, and X while k < L.
  int errors [CHAINS];
  int early [CHAINS];
  int failed;
  int read_cycle;

  task automatic report(int chain, string message);
    if (errors[chain] < 5) begin
      $display("scan chain %0d: %s", chain, message);
    end
    errors[chain]++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      early[chain] = 0;
    end
    // X until the first falling edge, so the rising edge ahead of it shifts in nothing known
    scan_in = 'x;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic logic seen = scan_out[chain];
        if (cycle < length) begin
          if (!$isunknown(seen) && early[chain] < 1) begin
            report(chain, $sformatf("cycle %0d: scan_out is %b before the chain length %0d", cycle, seen,
                                    length));
            early[chain]++;
          end
        end else if ($isunknown(seen)) begin
          report(chain, $sformatf("cycle %0d: scan_out is %b after the chain length %0d", cycle, seen,
                                  length));
        end else if (seen !== stream[chain][cycle - length]) begin
          report(chain, $sformatf("cycle %0d: scan_out is %b, stream bit %0d is %b", cycle, seen,
                                  cycle - length, stream[chain][cycle - length]));
        end
      end

      // Flop order against the chain list, in the last cycles
      // The flop at position p holds bit cycle - 1 - p. Several reads, so that two flops listed
      // in each other's place show even where they hold equal bits in one of them.
      if (cycle >= CYCLES - ORDER_READS) begin
        read_cycle = cycle;
        order.check();
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan chain %0d: %0d flops, %0d stream bits out intact", chain, CHAIN_LENGTH[chain],
                 CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        $display("scan chain %0d: %0d errors", chain, errors[chain]);
        failed++;
      end
    end
    $display("scan shift: %0d cycles at %0.1f ns", CYCLES, PERIOD);
    if (failed > 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

  task automatic check_flop(int chain, int position, logic seen);
    if (seen !== stream[chain][read_cycle - 1 - position]) begin
      report(chain, $sformatf("cycle %0d: flop at position %0d holds %b, stream bit %0d is %b", read_cycle,
                              position, seen, read_cycle - 1 - position,
                              stream[chain][read_cycle - 1 - position]));
    end
  endtask

  scan_shift_order order ();

endmodule
