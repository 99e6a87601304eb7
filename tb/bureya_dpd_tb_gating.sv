// Clock gate edge counts and the output after the last lane is disabled
`timescale 1ns/1ps

package bureya_dpd_gating_pkg;

  // Gate registry
  // Every gate cell carries a bound counter that adds itself here at time 0, so the check can
  // read all gates by their instance path without naming any signal inside the design.
  string gate_path [$];
  longint gate_edges [$];
  string wrapper_path [$];
  bit counting = 1'b0;

  function automatic int add_gate(input string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic void add_wrapper(input string path);
    wrapper_path.push_back(path);
  endfunction

endpackage

module bureya_dpd_gate_counter (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  int index = -1;

  initial
    index = bureya_dpd_gating_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (bureya_dpd_gating_pkg::counting && index >= 0)
      bureya_dpd_gating_pkg::gate_edges[index]++;

endmodule

// Marks an RTL run, since a netlist has no clock_gate wrapper left to bind into
module bureya_dpd_gate_wrapper_mark;

  initial
    bureya_dpd_gating_pkg::add_wrapper($sformatf("%m"));

endmodule

module bureya_dpd_gating_check #(
  parameter int C = 3
) (
  input logic clk_core,
  input logic clk_apb,
  input logic clk_err,
  input logic rst_core_n,
  input logic rst_apb_n,
  input logic rst_err_n,
  input logic [C-1:0] sym_valid,
  input logic [C-1:0] sym_ready,
  input logic [31:0] dac_data,
  input logic dac_valid,
  input logic err_valid,
  input logic err_ready,
  input logic [31:0] err_data,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [15:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr,
  output int last_lane_kept
);
  import bureya_dpd_gating_pkg::*;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_GAIN = 16'h000C;
  localparam logic [15:0] ADDRESS_MU = 16'h0010;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0014;
  localparam logic [15:0] ADDRESS_APPLIED = 16'h0018;
  localparam int OUT_EN_BIT = 8;

  // Allowances per lane enable or disable
  // A disable can cut off the loads of the last two symbols in the pipeline, or of five filter
  // samples. The lane clear adds one edge after the disable, and a gate may pass up to two
  // more edges around the enable or the disable.
  localparam int CUT_SYMBOL = 2;
  localparam int CUT_SAMPLE = 5;
  localparam int EXTRA_EDGES = 3;

  // The output is zero from the fourth edge after the CTRL write is performed, and the write is
  // performed at a core edge before the APB answer completes, because the answer crosses back
  // behind it. So at the latest the value registered at the fourth core edge after the completion
  // is zero, which the sampler sees at the fifth.
  localparam int LAST_LANE_EDGES = 4;

  // Counting starts this many core edges after rst_core_n rises
  localparam int START_EDGES = 8;

  string test_name = "";
  bit workload_run = 1'b0;
  bit failed = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    workload_run = (test_name == "workload");
  end

  function automatic void fail_run();
    if (!failed)
      $display("BENCH FAIL");
    failed = 1'b1;
  endfunction

  // Core clock and reset history
  longint core_edges = 0;
  int since_rise = 0;
  logic last_dac_valid = 1'b0;
  longint valid_changes [$];

  // Window of the edge count
  localparam int WINDOW_WAIT = 0;
  localparam int WINDOW_OPEN = 1;
  localparam int WINDOW_DONE = 2;
  int window = WINDOW_WAIT;
  longint window_start = 0;
  longint window_end = 0;

  // Port events in the window
  int requests [C] = '{default: 0};
  int underruns [C] = '{default: 0};
  int pd_accesses [C] = '{default: 0};
  int pd_reads [C] = '{default: 0};
  int nco_accesses [C] = '{default: 0};
  int nco_reads [C] = '{default: 0};
  int pd_writes_running [C] = '{default: 0};
  int nco_writes_running [C] = '{default: 0};
  int lane_writes [C][16] = '{default: '{default: 0}};
  int gain_writes = 0;
  int mu_writes = 0;
  int apb_accesses = 0;
  int table_accesses = 0;
  int table_reads = 0;
  int fifo_entry [8] = '{default: 0};
  int records_since_reset = 0;

  // CTRL writes in the window, each performed at a core edge between its low and high bound
  longint ctrl_low [$];
  longint ctrl_high [$];
  logic [C-1:0] ctrl_lanes [$];
  bit ctrl_out_en_changed [$];
  logic [C-1:0] lanes_shadow = '0;
  bit out_en_shadow = 1'b0;
  logic [C-1:0] lanes_at_start = '0;

  // Records in the window, in the order taken
  // A record's fate is certain when its lane bit did not change between its take and the
  // bench's read of REC_APPLIED and REC_DROPPED that proves it done.
  int record_lane [$];
  bit record_enabled [$];
  bit record_uncertain [$];
  int snoop_applied = 0;
  int snoop_dropped = 0;
  int proven_done = 0;
  logic [C-1:0] ctrl_changing = '0;

  // APB access in progress
  longint setup_edge = 0;
  bit setup_write = 1'b0;
  logic [15:0] setup_address = '0;
  logic [31:0] setup_wdata = '0;
  bit setup_seen = 1'b0;

  // Last lane off
  bit off_open = 1'b0;
  longint off_from = 0;
  longint off_completed = 0;
  bit off_last_lane = 1'b0;
  bit off_out_en_before = 1'b0;
  bit off_out_en_after = 1'b0;
  logic [31:0] off_ctrl = '0;
  int off_checked = 0;
  int off_failures = 0;
  int off_windows = 0;

  initial
    last_lane_kept = 0;

  function automatic bit table_address(input logic [15:0] address, output bit nco, output int lane);
    if (address >= 16'h1000 && address < 16'h1000 + 16'(C * 16'h800)) begin
      nco = 1'b0;
      lane = int'((address - 16'h1000) >> 11);
      return 1'b1;
    end
    if (address >= 16'h4000 && address < 16'h4000 + 16'(C * 16'h400)) begin
      nco = 1'b1;
      lane = int'((address - 16'h4000) >> 10);
      return 1'b1;
    end
    nco = 1'b0;
    lane = -1;
    return 1'b0;
  endfunction

  // Core clock
  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    if (rst_core_n)
      since_rise++;
    else
      since_rise = 0;

    if (dac_valid !== last_dac_valid)
      valid_changes.push_back(core_edges - 1 - 4);
    last_dac_valid = dac_valid;

    if (window == WINDOW_OPEN) begin
      for (int lane = 0; lane < C; lane++)
        if (sym_ready[lane] === 1'b1) begin
          requests[lane]++;
          if (sym_valid[lane] !== 1'b1)
            underruns[lane]++;
        end
    end

    // Output while every lane is off
    if (off_open && core_edges >= off_from) begin
      off_checked++;
      if (dac_data !== 32'h0) begin
        off_failures++;
        if (off_failures <= 4)
          $display("LAST LANE FAIL t=%0.3f ns: dac_data %h registered %0d core edges after the CTRL write of %h completed, zero required from edge %0d",
                   $realtime, dac_data, core_edges - 1 - off_completed, off_ctrl, LAST_LANE_EDGES);
        fail_run();
      end
    end
  end

  // Window start, between edges so that no gate edge of the start cycle is counted halfway
  always @(negedge clk_core) begin
    if (workload_run && window == WINDOW_WAIT && rst_core_n && rst_apb_n && rst_err_n &&
        since_rise >= START_EDGES && !apb_psel) begin
      window = WINDOW_OPEN;
      window_start = core_edges;
      lanes_at_start = lanes_shadow;
      counting = 1'b1;
    end
  end

  // Window end at the first reset
  always @(negedge rst_core_n or negedge rst_apb_n or negedge rst_err_n) begin
    if (window == WINDOW_OPEN) begin
      counting = 1'b0;
      window = WINDOW_DONE;
      window_end = core_edges;
      check_gates();
    end
    if (!rst_core_n) begin
      close_off_window();
      lanes_shadow = '0;
      out_en_shadow = 1'b0;
      snoop_applied = 0;
      snoop_dropped = 0;
      proven_done = 0;
    end
  end

  // Error link
  always @(posedge clk_err) begin
    if (!rst_err_n || !rst_core_n)
      records_since_reset = 0;
    if (err_valid === 1'b1 && err_ready === 1'b1) begin
      if (window == WINDOW_OPEN) begin
        fifo_entry[records_since_reset % 8]++;
        if (err_data[31:29] >= 3'(C)) begin
          record_lane.push_back(-1);
          record_enabled.push_back(1'b0);
          record_uncertain.push_back(1'b0);
        end else begin
          record_lane.push_back(int'(err_data[31:29]));
          record_enabled.push_back(lanes_shadow[err_data[31:29]]);
          record_uncertain.push_back(ctrl_changing[err_data[31:29]]);
        end
      end
      records_since_reset++;
    end
  end

  // APB
  always @(posedge clk_apb) begin
    bit nco;
    int lane;
    logic [15:0] word;
    if (!rst_apb_n) begin
      setup_seen = 1'b0;
      ctrl_changing = '0;
    end else if (apb_psel && !apb_penable) begin
      setup_seen = 1'b1;
      setup_edge = core_edges;
      setup_write = apb_pwrite;
      setup_address = {apb_paddr[15:2], 2'b00};
      setup_wdata = apb_pwdata;
      if (setup_write && setup_address == ADDRESS_CTRL)
        ctrl_setup();
    end else if (apb_psel && apb_penable && apb_pready && setup_seen) begin
      setup_seen = 1'b0;
      word = setup_address;
      if (window == WINDOW_OPEN) begin
        apb_accesses++;
        if (!apb_pslverr) begin
          if (table_address(word, nco, lane)) begin
            table_accesses++;
            if (nco)
              nco_accesses[lane]++;
            else
              pd_accesses[lane]++;
            if (setup_write && lanes_shadow[lane] && nco)
              nco_writes_running[lane]++;
            if (setup_write && lanes_shadow[lane] && !nco)
              pd_writes_running[lane]++;
            if (!setup_write) begin
              table_reads++;
              if (nco)
                nco_reads[lane]++;
              else
                pd_reads[lane]++;
            end
          end else if (setup_write) begin
            if (word == ADDRESS_GAIN)
              gain_writes++;
            if (word == ADDRESS_MU)
              mu_writes++;
            if (word >= 16'h0100 && word < 16'h0100 + 16'(C * 16'h40))
              lane_writes[(word - 16'h0100) >> 6][((word - 16'h0100) & 16'h3F) >> 2]++;
          end
        end
      end
      if (!apb_pslverr && !setup_write) begin
        if (word == ADDRESS_APPLIED)
          snoop_applied = int'(apb_prdata[15:0]);
        if (word == ADDRESS_DROPPED)
          snoop_dropped = int'(apb_prdata[15:0]);
        if (snoop_applied + snoop_dropped > proven_done)
          proven_done = snoop_applied + snoop_dropped;
        if (word == ADDRESS_ID && apb_prdata[7:0] != 8'(C)) begin
          $display("GATE FAIL: ID reports %0d carriers, the gating check is built for %0d", apb_prdata[7:0], C);
          fail_run();
        end
      end
      if (setup_write && word == ADDRESS_CTRL) begin
        ctrl_changing = '0;
        if (!apb_pslverr)
          ctrl_completed();
      end
    end
  end

  // A CTRL write that changes a lane bit makes the fate of that lane's records open until they
  // are proven done, and a write that enables a lane ends the zero-output window at once.
  task automatic ctrl_setup();
    logic [C-1:0] changed;
    changed = setup_wdata[C-1:0] ^ lanes_shadow;
    ctrl_changing = changed;
    foreach (record_lane[k])
      if (k >= proven_done && record_lane[k] >= 0 && changed[record_lane[k]])
        record_uncertain[k] = 1'b1;
    if (setup_wdata[C-1:0] != '0)
      close_off_window();
  endtask

  task automatic ctrl_completed();
    logic [C-1:0] lanes;
    bit out_en;
    lanes = setup_wdata[C-1:0];
    out_en = setup_wdata[OUT_EN_BIT];
    if (window == WINDOW_OPEN) begin
      ctrl_low.push_back(setup_edge + 1);
      ctrl_high.push_back(core_edges);
      ctrl_lanes.push_back(lanes);
      ctrl_out_en_changed.push_back(out_en != out_en_shadow);
    end
    if (lanes == '0 && !off_open) begin
      off_open = 1'b1;
      off_completed = core_edges;
      off_from = core_edges + 1 + LAST_LANE_EDGES;
      off_last_lane = (lanes_shadow != '0);
      off_out_en_before = out_en_shadow;
      off_out_en_after = out_en;
      off_ctrl = setup_wdata;
      off_checked = 0;
    end
    lanes_shadow = lanes;
    out_en_shadow = out_en;
  endtask

  task automatic close_off_window();
    if (off_open && off_last_lane) begin
      off_windows++;
      if (off_out_en_after && off_checked > 0)
        last_lane_kept++;
      $display("last lane off at t=%0.3f ns: OUT_EN %b before and %b after, dac_data zero at %0d core edges from edge %0d after the write",
               $realtime, off_out_en_before, off_out_en_after, off_checked, LAST_LANE_EDGES);
    end
    off_open = 1'b0;
  endtask

  // Expected gate edges
  string row_path [$];
  string row_group [$];
  longint row_low [$];
  longint row_high [$];

  function automatic void expect_gate(input string path, input string group, input longint low, input longint high);
    row_path.push_back(path);
    row_group.push_back(group);
    row_low.push_back(low < 0 ? 0 : low);
    row_high.push_back(high);
  endfunction

  function automatic string lane_gate(input int lane, input string path);
    return $sformatf("g_lane[%0d].u_lane.%s", lane, path);
  endfunction

  function automatic string lane_register(input int lane, input string path);
    return $sformatf("u_csr_block.g_lane_reg[%0d].%s", lane, path);
  endfunction

  // Gate table
  // One row a gate, by its instance path below dut, with the bounds of its edge count in the
  // window from the port events. Lane words: STEP 0, FCW 1, PHASE 3, COEFi 8 + i.
  task automatic gate_table(input longint cycles_low [C], input longint cycles_high [C], input int enables [C],
                            input int disables [C], input int applied_low [C], input int applied_high [C],
                            input int dropped_low, input int dropped_high, input int records, input int done);
    int r;
    int taken;
    int transitions;
    int cut;
    int applied_all_low;
    int applied_all_high;
    applied_all_low = 0;
    applied_all_high = 0;
    for (int l = 0; l < C; l++) begin
      applied_all_low += applied_low[l];
      applied_all_high += applied_high[l];
    end

    for (int l = 0; l < C; l++) begin
      r = requests[l];
      taken = requests[l] - underruns[l];
      transitions = EXTRA_EDGES * (enables[l] + disables[l]);
      cut = disables[l];
      expect_gate(lane_gate(l, "u_clock_gate"), "lane", cycles_low[l] + disables[l], cycles_high[l] + disables[l] + transitions);
      expect_gate(lane_gate(l, "u_filter.u_gate_line"), "filter delay line", r - CUT_SYMBOL * cut, r + transitions);
      expect_gate(lane_gate(l, "u_filter.u_gate_output"), "filter output", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_window"), "Farrow window", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_partial"), "Farrow partial sums", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_weights"), "Farrow weights", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_delay1"), "Farrow delay 1", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_delay2"), "Farrow delay 2", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_delay3"), "Farrow delay 3", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_farrow.u_gate_delay4"), "Farrow delay 4", 2 * r - CUT_SAMPLE * cut, 2 * r + transitions);
      expect_gate(lane_gate(l, "u_input.u_gate_address"), "table address", r - CUT_SYMBOL * cut, r + transitions);
      expect_gate(lane_gate(l, "u_input.u_gate_point"), "point register", 2 * taken - 2 * CUT_SYMBOL * cut, 2 * taken + transitions);
      expect_gate(lane_gate(l, "u_table.u_sram.g_read_gate.u_gate_read"), "table read capture", taken - CUT_SYMBOL * cut, taken + transitions);
      expect_gate(lane_gate(l, "u_table.u_sram.u_gate_request"), "table port-0 request", pd_accesses[l] + 2 * applied_low[l], pd_accesses[l] + 2 * applied_high[l]);
      expect_gate(lane_gate(l, "u_table.u_sram.u_gate_answer"), "table port-0 read", pd_reads[l] + applied_low[l], pd_reads[l] + applied_high[l]);
      expect_gate(lane_gate(l, "u_table.u_sram.u_gate_forward"), "table write forwarding", pd_writes_running[l] + applied_low[l], pd_writes_running[l] + applied_high[l]);
      expect_gate(lane_gate(l, "u_nco.u_sram.u_gate_request"), "oscillator port-0 request", nco_accesses[l], nco_accesses[l]);
      expect_gate(lane_gate(l, "u_nco.u_sram.u_gate_answer"), "oscillator port-0 read", nco_reads[l], nco_reads[l]);
      expect_gate(lane_gate(l, "u_nco.u_sram.u_gate_forward"), "oscillator write forwarding", nco_writes_running[l], nco_writes_running[l]);
      expect_gate(lane_register(l, "u_gate_step"), "STEP", lane_writes[l][0], lane_writes[l][0]);
      expect_gate(lane_register(l, "u_gate_fcw"), "FCW", lane_writes[l][1], lane_writes[l][1]);
      expect_gate(lane_register(l, "u_gate_phase"), "PHASE", lane_writes[l][3], lane_writes[l][3]);
      for (int i = 0; i < 6; i++)
        expect_gate(lane_register(l, $sformatf("g_coef[%0d].u_gate", i)), $sformatf("COEF%0d", i), lane_writes[l][8 + i], lane_writes[l][8 + i]);
      expect_gate(lane_register(l, "u_gate_underruns"), "UNDERRUNS", underruns[l] - cut, underruns[l]);
    end

    expect_gate("u_csr_block.u_gate_gain", "GAIN", gain_writes, gain_writes);
    expect_gate("u_csr_block.u_gate_mu", "MU", mu_writes, mu_writes);
    expect_gate("u_csr_block.u_gate_dropped", "REC_DROPPED", dropped_low, dropped_high);
    expect_gate("u_csr_block.u_gate_applied", "REC_APPLIED", applied_all_low, applied_all_high);
    expect_gate("u_csr_block.u_gate_table", "table window", table_accesses, table_accesses);
    expect_gate("u_csr_block.u_gate_select", "register select", apb_accesses, apb_accesses);
    expect_gate("u_csr_block.u_gate_answer", "register answer", apb_accesses, apb_accesses);

    expect_gate("u_apb_bridge.u_gate_hold", "APB hold (clk_apb)", apb_accesses, apb_accesses);
    expect_gate("u_apb_bridge.u_gate_access", "APB access", apb_accesses, apb_accesses);
    expect_gate("u_apb_bridge.u_gate_response", "APB response", apb_accesses, apb_accesses);
    expect_gate("u_apb_bridge.u_gate_read", "APB read data (clk_apb)", apb_accesses, apb_accesses);

    for (int i = 0; i < 8; i++)
      expect_gate($sformatf("u_err_fifo.g_entry[%0d].u_gate", i), "FIFO entry (clk_err)", fifo_entry[i], fifo_entry[i]);

    expect_gate("u_err_queue.u_gate_write", "queue write", done, records);
    expect_gate("u_err_queue.u_gate_visible", "queue visible count", done, records);
    expect_gate("u_err_queue.u_gate_level", "queue level", done, 2 * records);
    expect_gate("u_err_queue.u_gate_fetch", "queue fetch", done, records);
    expect_gate("u_err_queue.u_gate_count", "queue fetch count", done, records);
    expect_gate("u_err_queue.u_gate_record", "queue record", done, records);
    expect_gate("u_err_queue.u_sram.u_gate_request", "queue port-0 request", done, records);
    expect_gate("u_err_queue.u_sram.u_gate_answer", "queue port-0 read", 0, 0);
    expect_gate("u_err_queue.u_sram.u_gate_forward", "queue write forwarding", done, records);
    expect_gate("u_err_queue.u_sram.g_read_gate.u_gate_read", "queue read capture", done, records);

    expect_gate("u_lms_update.u_gate_port", "LMS port 0 address", table_accesses + applied_all_low, table_accesses + applied_all_high);
    expect_gate("u_lms_update.u_gate_wdata", "LMS port 0 data", table_accesses + applied_all_low, table_accesses + applied_all_high);
    expect_gate("u_lms_update.u_gate_record", "LMS record", applied_all_low, applied_all_high);
    expect_gate("u_lms_update.u_gate_read", "LMS read", 5 * table_reads + 5 * applied_all_low, 5 * table_reads + 5 * applied_all_high);
    expect_gate("u_lms_update.u_gate_answer", "LMS answer", table_reads, table_reads);
    expect_gate("u_lms_update.u_gate_old", "LMS old entry", applied_all_low, applied_all_high);
    expect_gate("u_lms_update.u_gate_product", "LMS product", applied_all_low, applied_all_high);
    expect_gate("u_lms_update.u_gate_scaled", "LMS scaled step", applied_all_low, applied_all_high);
  endtask

  // Lane enabled cycles from the CTRL writes, with each write's perform edge narrowed by the
  // dac_valid change four edges after it where OUT_EN changed
  task automatic lane_cycles(output longint cycles_low [C], output longint cycles_high [C], output int enables [C],
                             output int disables [C]);
    longint on_low [C];
    longint on_high [C];
    logic [C-1:0] lanes;
    logic [C-1:0] next;
    longint low;
    longint high;
    lanes = lanes_at_start;
    for (int l = 0; l < C; l++) begin
      cycles_low[l] = 0;
      cycles_high[l] = 0;
      enables[l] = 0;
      disables[l] = 0;
      on_low[l] = window_start;
      on_high[l] = window_start;
    end
    foreach (ctrl_lanes[w]) begin
      low = ctrl_low[w];
      high = ctrl_high[w];
      if (ctrl_out_en_changed[w])
        foreach (valid_changes[v])
          if (valid_changes[v] >= low && valid_changes[v] <= high) begin
            low = valid_changes[v];
            high = valid_changes[v];
          end
      next = ctrl_lanes[w];
      for (int l = 0; l < C; l++) begin
        if (!lanes[l] && next[l]) begin
          enables[l]++;
          on_low[l] = low;
          on_high[l] = high;
        end
        if (lanes[l] && !next[l]) begin
          disables[l]++;
          cycles_low[l] += low - on_high[l];
          cycles_high[l] += high - on_low[l];
        end
      end
      lanes = next;
    end
    for (int l = 0; l < C; l++)
      if (lanes[l]) begin
        cycles_low[l] += window_end - on_high[l];
        cycles_high[l] += window_end - on_low[l];
      end
  endtask

  // Gate path below dut, from the counter's own path
  function automatic string gate_name(input string path);
    string clean;
    string tail;
    int start;
    clean = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        clean = {clean, "."};
      else if (path[i] != "\\" && path[i] != " ")
        clean = {clean, path.substr(i, i)};
    tail = ".u_gate_counter";
    if (clean.len() > tail.len() && clean.substr(clean.len() - tail.len(), clean.len() - 1) == tail)
      clean = clean.substr(0, clean.len() - tail.len() - 1);
    tail = ".u_cell";
    if (clean.len() > tail.len() && clean.substr(clean.len() - tail.len(), clean.len() - 1) == tail)
      clean = clean.substr(0, clean.len() - tail.len() - 1);
    start = 0;
    for (int i = 0; i + 4 <= clean.len(); i++)
      if (clean.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    return clean.substr(start, clean.len() - 1);
  endfunction

  function automatic bit tail_matches(input string name, input string row);
    if (name == row)
      return 1'b1;
    if (name.len() <= row.len())
      return 1'b0;
    return name.substr(name.len() - row.len() - 1, name.len() - 1) == {".", row};
  endfunction

  task automatic check_gates();
    longint cycles_low [C];
    longint cycles_high [C];
    int enables [C];
    int disables [C];
    int applied_low [C];
    int applied_high [C];
    int dropped_low;
    int dropped_high;
    int records;
    int done;
    int lane;
    bit pending;
    bit rtl_run;
    int row_gate [$];
    int matched [$];
    int failures;
    int checked;
    int unlisted;
    int missing;
    longint window_cycles;
    longint fifo_sum;
    string name;
    string kind;

    // Records
    records = record_lane.size();
    done = (proven_done < records) ? proven_done : records;
    dropped_low = 0;
    dropped_high = 0;
    for (int l = 0; l < C; l++) begin
      applied_low[l] = 0;
      applied_high[l] = 0;
    end
    foreach (record_lane[k]) begin
      lane = record_lane[k];
      pending = (k >= done);
      if (lane < 0) begin
        dropped_high++;
        if (!pending)
          dropped_low++;
      end else if (record_uncertain[k]) begin
        applied_high[lane]++;
        dropped_high++;
      end else if (record_enabled[k]) begin
        applied_high[lane]++;
        if (!pending)
          applied_low[lane]++;
      end else begin
        dropped_high++;
        if (!pending)
          dropped_low++;
      end
    end

    lane_cycles(cycles_low, cycles_high, enables, disables);
    gate_table(cycles_low, cycles_high, enables, disables, applied_low, applied_high, dropped_low, dropped_high,
               records, done);

    // Gates against rows
    rtl_run = (wrapper_path.size() > 0);
    window_cycles = window_end - window_start;
    failures = 0;
    checked = 0;
    unlisted = 0;
    missing = 0;
    foreach (row_path[r])
      row_gate.push_back(-1);
    foreach (gate_path[g]) begin
      name = gate_name(gate_path[g]);
      matched.delete();
      foreach (row_path[r])
        if (tail_matches(name, row_path[r]))
          matched.push_back(r);
      if (matched.size() == 1 && row_gate[matched[0]] < 0) begin
        row_gate[matched[0]] = g;
      end else if (matched.size() > 1 || (matched.size() == 1 && row_gate[matched[0]] >= 0)) begin
        if (rtl_run) begin
          $display("GATE FAIL %s: matches a row that another gate matches too, %0d edges", name, gate_edges[g]);
          failures++;
        end else begin
          $display("gate %s: edge check not applied, its name matches a row that another netlist gate matches too", name);
        end
      end else if (rtl_run) begin
        $display("GATE FAIL %s: in the design but not in the gate table, %0d edges", name, gate_edges[g]);
        failures++;
        unlisted++;
      end else begin
        $display("gate %s: edge check not applied, no row of the gate table matches this netlist gate (added or renamed by synthesis), %0d edges",
                 name, gate_edges[g]);
        unlisted++;
      end
    end

    foreach (row_path[r]) begin
      if (row_gate[r] < 0) begin
        missing++;
        if (rtl_run) begin
          $display("GATE FAIL %s (%s): listed but not in the design, expected %0d edges, slack %0d", row_path[r],
                   row_group[r], row_low[r], row_high[r] - row_low[r]);
          failures++;
        end else begin
          $display("gate %s (%s): edge check not applied, no gate of this netlist ends in that path", row_path[r],
                   row_group[r]);
        end
        continue;
      end
      checked++;
      if (gate_edges[row_gate[r]] < row_low[r] || gate_edges[row_gate[r]] > row_high[r]) begin
        failures++;
        $display("GATE FAIL %s (%s): %0d edges, expected %0d, slack %0d, %0.4f per core cycle", row_path[r], row_group[r],
                 gate_edges[row_gate[r]], row_low[r], row_high[r] - row_low[r],
                 real'(gate_edges[row_gate[r]]) / real'(window_cycles));
      end else begin
        $display("gate %s (%s): %0d edges, expected %0d, slack %0d, %0.4f per core cycle", row_path[r], row_group[r],
                 gate_edges[row_gate[r]], row_low[r], row_high[r] - row_low[r],
                 real'(gate_edges[row_gate[r]]) / real'(window_cycles));
      end
    end

    // FIFO entries together
    fifo_sum = 0;
    for (int i = 0; i < 8; i++)
      foreach (row_path[r])
        if (row_path[r] == $sformatf("u_err_fifo.g_entry[%0d].u_gate", i) && row_gate[r] >= 0)
          fifo_sum += gate_edges[row_gate[r]];
    if (fifo_sum != records) begin
      $display("GATE FAIL u_err_fifo.g_entry[0..7].u_gate: %0d edges in all, %0d records taken", fifo_sum, records);
      failures++;
    end else begin
      $display("gate u_err_fifo.g_entry[0..7].u_gate: %0d edges in all, %0d records taken", fifo_sum, records);
    end

    kind = "netlist";
    if (rtl_run)
      kind = "RTL";
    $display("gating: %s run, window of %0d core cycles from edge %0d, %0d records (%0d proven done), %0d APB accesses",
             kind, window_cycles, window_start, records, done, apb_accesses);
    for (int l = 0; l < C; l++)
      $display("gating: lane %0d enabled %0d to %0d cycles, %0d enables, %0d disables, %0d requests, %0d underruns",
               l, cycles_low[l], cycles_high[l], enables[l], disables[l], requests[l], underruns[l]);
    $display("gating: %0d gates in the design, %0d rows, %0d checked, %0d failed, %0d unlisted, %0d rows not found",
             gate_path.size(), row_path.size(), checked, failures, unlisted, missing);
    if (failures > 0)
      fail_run();
  endtask

  // A workload run that never reached its second reset has checked nothing
  final begin
    if (workload_run && window != WINDOW_DONE) begin
      $display("GATE FAIL: the workload run ended before the edge count window closed, so no gate was checked");
      $display("BENCH FAIL");
    end
  end

endmodule
