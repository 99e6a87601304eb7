// Clocks, port monitors and bus models of bureya_dpd_tb

  // Report
  int mismatch_count = 0;
  string current_test = "";

  function automatic void fail(input string text);
    mismatch_count++;
    if (mismatch_count <= 80)
      $display("MISMATCH [%s] t=%0.3f ns: %s", current_test, $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE [%s] t=%0.3f ns: %s", current_test, $realtime, text);
  endfunction

  // Clocks
  real core_period_ns = 9.0909;
  real apb_period_ns = 20.0;
  real err_period_ns = 16.0;
  real core_phase_ns;
  real apb_phase_ns;
  real err_phase_ns;
  bit clocks_ready = 0;
  bit core_clock_on = 1;

  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    #(core_phase_ns);
    forever begin
      if (!core_clock_on)
        wait (core_clock_on);
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    clk_apb = 1'b0;
    wait (clocks_ready);
    #(apb_phase_ns);
    forever begin
      clk_apb = 1'b1;
      #(apb_period_ns / 2.0);
      clk_apb = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  initial begin
    clk_err = 1'b0;
    wait (clocks_ready);
    #(err_phase_ns);
    forever begin
      clk_err = 1'b1;
      #(err_period_ns / 2.0);
      clk_err = 1'b0;
      #(err_period_ns / 2.0);
    end
  end

  function automatic real min_reset_ns();
    real length;
    length = 16.0 * core_period_ns;
    if (4.0 * apb_period_ns > length)
      length = 4.0 * apb_period_ns;
    if (4.0 * err_period_ns > length)
      length = 4.0 * err_period_ns;
    return length + 0.013;
  endfunction

  // Reset pin history
  // The counters give the edges of each clock since a reset pin last moved, which is what the
  // interface's reset timing is written in.
  int core_fall_count = 0;
  int core_rise_count = 0;
  int core_since_fall = 0;
  int core_since_rise = 0;
  int apb_since_core_fall = 0;
  int apb_after_core3 = 0;
  int apb_after_core4 = 0;
  int apb_since_apb_rise = 1000;
  int err_since_core_fall = 0;
  int err_after_core3 = 0;
  int err_after_core4 = 0;
  int err_since_err_rise = 1000;

  always @(negedge rst_core_n) begin
    core_fall_count++;
    core_since_fall = 0;
    apb_since_core_fall = 0;
    err_since_core_fall = 0;
    core_since_rise = 0;
    apb_after_core3 = 0;
    apb_after_core4 = 0;
    err_after_core3 = 0;
    err_after_core4 = 0;
  end

  always @(posedge rst_core_n) begin
    core_rise_count++;
    core_since_rise = 0;
    apb_after_core3 = 0;
    apb_after_core4 = 0;
    err_after_core3 = 0;
    err_after_core4 = 0;
  end

  always @(posedge rst_apb_n or negedge rst_apb_n)
    apb_since_apb_rise = 0;

  always @(posedge rst_err_n or negedge rst_err_n)
    err_since_err_rise = 0;

  // Immediate effects of the far-side resets
  always @(negedge rst_apb_n) begin
    #0.01;
    if (!rst_apb_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr not low at once after rst_apb_n fell");
  end

  always @(negedge rst_err_n) begin
    #0.01;
    if (!rst_err_n && err_ready !== 1'b0)
      fail("err_ready not low at once after rst_err_n fell");
  end

  // Core domain trace
  localparam int TRACE = 1 << 18;
  longint core_edge = 0;
  logic [31:0] dac_trace [TRACE];
  logic dac_valid_trace [TRACE];
  logic [C-1:0] ready_trace [TRACE];

  // Lane and output shadow of the last CTRL write
  logic [31:0] ctrl_shadow = 0;
  bit ctrl_in_flight = 0;
  longint ctrl_settle_edge = 0;

  // Symbol sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_FIXED = 3;
  int source_mode [C];
  int source_index [C];
  int source_length = 0;
  logic [16:0] case_sym [MAX_SYMBOLS];
  longint first_ready_edge [C];
  // Takes are kept in flat queues tagged with the lane, because Verilator mixes up the members of
  // an unpacked array of three queues.
  longint take_edge [$];
  int take_lane [$];
  int take_entry [$];
  int underruns_seen [C] = '{default: 0};
  int random_valid_percent = 100;
  logic [15:0] fixed_symbol = 16'h0;

  function automatic logic [16:0] source_word(input int lane, input int index);
    if (source_mode[lane] == SOURCE_CASE) begin
      if (index < source_length)
        return case_sym[lane * source_length + index];
      return 17'h0;
    end
    if (source_mode[lane] == SOURCE_RANDOM)
      return {($urandom_range(99) < random_valid_percent) ? 1'b1 : 1'b0, 16'($urandom)};
    if (source_mode[lane] == SOURCE_FIXED)
      return {1'b1, fixed_symbol};
    return 17'h0;
  endfunction

  function automatic void arm_sources(input int mode);
    for (int lane = 0; lane < C; lane++) begin
      source_mode[lane] = mode;
      source_index[lane] = 0;
      first_ready_edge[lane] = -1;
    end
    take_edge.delete();
    take_lane.delete();
    take_entry.delete();
  endfunction

  always @(posedge clk_core) begin
    logic [16:0] word;
    longint cycle;
    core_edge = core_edge + 1;
    cycle = core_edge - 1;
    dac_trace[cycle % TRACE] = dac_data;
    dac_valid_trace[cycle % TRACE] = dac_valid;
    ready_trace[cycle % TRACE] = sym_ready;
    if (rst_core_n)
      core_since_rise++;
    else
      core_since_fall++;

    // Symbol link
    for (int lane = 0; lane < C; lane++) begin
      if (sym_ready[lane] === 1'b1) begin
        if (first_ready_edge[lane] < 0)
          first_ready_edge[lane] = cycle;
        if (sym_valid[lane]) begin
          take_edge.push_back(core_edge);
          take_lane.push_back(lane);
          take_entry.push_back(source_index[lane]);
        end else begin
          underruns_seen[lane]++;
        end
        source_index[lane]++;
      end
      word = source_word(lane, source_index[lane]);
      sym_valid[lane] <= word[16];
      sym_data[16*lane +: 16] <= word[15:0];
    end

    // Output and ready while the core is in reset or no lane is enabled
    if (!rst_core_n && core_since_fall >= 4 && sym_ready !== '0)
      fail($sformatf("sym_ready %b seen %0d clk_core edges after rst_core_n fell", sym_ready,
                     core_since_fall));
    if (!rst_core_n && core_since_fall >= 12 && (dac_data !== 32'h0 || dac_valid !== 1'b0))
      fail($sformatf("dac_data %h dac_valid %b while the core is in reset", dac_data, dac_valid));
    if (rst_core_n && !ctrl_in_flight && core_edge > ctrl_settle_edge) begin
      for (int lane = 0; lane < C; lane++)
        if (!ctrl_shadow[lane] && sym_ready[lane] !== 1'b0)
          fail($sformatf("sym_ready of disabled lane %0d is %b", lane, sym_ready[lane]));
      if (ctrl_shadow[C-1:0] == '0 && dac_data !== 32'h0)
        fail($sformatf("dac_data %h with every lane disabled", dac_data));
      if (dac_valid !== ctrl_shadow[OUT_EN_BIT])
        fail($sformatf("dac_valid %b with OUT_EN %b", dac_valid, ctrl_shadow[OUT_EN_BIT]));
    end
  end

  // Counts restart when the pin rises too, because from a random start state sym_ready may pulse in
  // the edges before the core's delayed reset clears the counters.
  always @(posedge rst_core_n) begin
    for (int lane = 0; lane < C; lane++)
      underruns_seen[lane] = 0;
  end

  always @(negedge rst_core_n) begin
    for (int lane = 0; lane < C; lane++)
      underruns_seen[lane] = 0;
    ctrl_shadow = 0;
    ctrl_settle_edge = core_edge + 24;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_core_edge(input longint edge_number);
    while (core_edge < edge_number) begin
      @(posedge clk_core);
      #0.01;
    end
  endtask

  // APB sampling
  // Tasks drive inputs 10 ps after an edge and read what the samplers took at the edge, because a
  // task waiting on an edge resumes, in this simulator, only after that edge's nonblocking updates.
  int apb_edge = 0;
  logic sampled_pready;
  logic sampled_pslverr;
  logic [31:0] sampled_prdata;

  always @(posedge clk_apb) begin
    apb_edge++;
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
    if (rst_apb_n && apb_since_apb_rise < 1000)
      apb_since_apb_rise++;
    if (!rst_core_n)
      apb_since_core_fall++;
    if (rst_core_n && core_since_rise >= 3)
      apb_after_core3++;
    if (rst_core_n && core_since_rise >= 4)
      apb_after_core4++;
    if (!rst_apb_n && apb_edge > 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr high while rst_apb_n is low");
  end

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge clk_apb);
    #0.01;
  endtask

  // APB master
  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_ERROR = 1;
  bit apb_busy = 0;
  int apb_max_waits = 0;
  int apb_setup_count = 0;
  longint apb_setup_core_edge = 0;

  // What the reset timing allows for an access whose setup cycle is sampled now
  // 0 must be served, 1 must end with PSLVERR, 2 either
  function automatic int apb_reset_class();
    if (test_mode)
      return rst_core_n ? 0 : 1;
    if (!rst_core_n)
      return (apb_since_core_fall >= 4) ? 1 : 2;
    if (apb_after_core3 <= 2)
      return 1;
    if (apb_after_core4 >= 4 && apb_since_apb_rise >= 3 && core_clock_on)
      return 0;
    return 2;
  endfunction

  // One process drives the bus, so the transfer code exists once; callers queue requests.
  // An aligned request stands just after the edge that starts its setup cycle.
  bit request_write [$];
  logic [15:0] request_address [$];
  logic [31:0] request_wdata [$];
  int request_expect [$];
  bit request_aligned [$];
  int apb_issued = 0;
  int apb_served = 0;
  logic [31:0] result_rdata [int];
  bit result_slverr [int];
  bit result_completed [int];
  realtime apb_done_time = -1.0;

  initial begin
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    int expect_kind;
    bit aligned;
    int waits;
    int reset_class;
    int fall_count;
    int rise_count;
    int ticket;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    string what;
    forever begin
      wait (apb_issued > apb_served);
      apb_busy = 1;
      write = request_write.pop_front();
      address = request_address.pop_front();
      wdata = request_wdata.pop_front();
      expect_kind = request_expect.pop_front();
      aligned = request_aligned.pop_front();
      rdata = 32'h0;
      slverr = 1'b0;
      completed = 1'b0;
      if ($realtime == apb_done_time)
        aligned = 1'b1;
      while (!rst_apb_n || (!test_mode && apb_since_apb_rise < 2)) begin
        @(posedge clk_apb);
        #0.01;
        aligned = 1'b1;
      end
      if (!aligned) begin
        @(posedge clk_apb);
        #0.01;
      end
      what = $sformatf("%s %h", write ? "write" : "read", address);
      if (write && address == REG_CTRL)
        ctrl_in_flight = 1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(posedge clk_apb);
      #0.01;
      apb_setup_count++;
      apb_setup_core_edge = core_edge;
      reset_class = apb_reset_class();
      fall_count = core_fall_count;
      rise_count = core_rise_count;
      apb_penable = 1'b1;
      waits = 0;
      while (1) begin
        @(posedge clk_apb);
        #0.01;
        waits++;
        if (!rst_apb_n)
          break;
        if (sampled_pready === 1'b1) begin
          completed = 1'b1;
          slverr = sampled_pslverr;
          rdata = sampled_prdata;
          break;
        end
        if (waits > APB_TIMEOUT_CYCLES) begin
          fail($sformatf("APB %s: no pready after %0d clk_apb cycles", what, waits));
          break;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      if (completed && waits > apb_max_waits && reset_class == 0)
        apb_max_waits = waits;
      if (fall_count != core_fall_count && reset_class == 0)
        reset_class = 2;
      if (test_mode && rise_count != core_rise_count && reset_class == 1)
        reset_class = 2;

      if (completed) begin
        if (expect_kind == EXPECT_ERROR && !slverr)
          fail($sformatf("APB %s: PSLVERR expected", what));
        if (expect_kind == EXPECT_AUTO && reset_class == 0 && slverr)
          fail($sformatf("APB %s: PSLVERR while the core is up", what));
        if (reset_class == 1 && !slverr)
          fail($sformatf("APB %s: served while the core is in reset", what));
        if (slverr && !write && rdata !== 32'h0)
          fail($sformatf("APB %s: PSLVERR read returned %h", what, rdata));
      end
      if (write && address == REG_CTRL) begin
        if (completed && !slverr)
          ctrl_shadow = wdata & ((32'h1 << C) - 1 | 32'h100);
        ctrl_in_flight = 0;
        ctrl_settle_edge = core_edge + 8;
      end
      ticket = apb_served + 1;
      result_rdata[ticket] = rdata;
      result_slverr[ticket] = slverr;
      result_completed[ticket] = completed;
      apb_done_time = $realtime;
      apb_busy = 0;
      apb_served++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input int expect_kind, input bit aligned, output logic [31:0] rdata,
                              output bit slverr, output bit completed);
    int ticket;
    request_write.push_back(write);
    request_address.push_back(address);
    request_wdata.push_back(wdata);
    request_expect.push_back(expect_kind);
    request_aligned.push_back(aligned);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_served >= ticket);
    rdata = result_rdata[ticket];
    slverr = result_slverr[ticket];
    completed = result_completed[ticket];
    result_rdata.delete(ticket);
    result_slverr.delete(ticket);
    result_completed.delete(ticket);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, address, data, EXPECT_AUTO, 1'b0, rdata, slverr, completed);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, 32'h0, EXPECT_AUTO, 1'b0, data, slverr, completed);
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(write, address, data, EXPECT_ERROR, 1'b0, rdata, slverr, completed);
    if (!completed)
      fail($sformatf("APB %h: access to an unmapped address did not complete", address));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    apb_write(REG_CTRL, value);
  endtask

  // Error link
  logic [31:0] err_pending [$];
  logic [31:0] err_accepted [$];
  realtime err_accept_time [$];
  bit err_pause = 0;
  int err_edge = 0;

  always @(posedge clk_err) begin
    err_edge++;
    if (rst_err_n && err_since_err_rise < 1000)
      err_since_err_rise++;
    if (!rst_core_n)
      err_since_core_fall++;
    if (rst_core_n && core_since_rise >= 3)
      err_after_core3++;
    if (rst_core_n && core_since_rise >= 4)
      err_after_core4++;

    if (err_valid === 1'b1 && err_ready === 1'b1) begin
      if (!rst_err_n)
        fail("record accepted while rst_err_n is low");
      else if (!test_mode && err_since_err_rise <= 3)
        fail($sformatf("record accepted at clk_err edge %0d after rst_err_n rose", err_since_err_rise));
      if (!rst_core_n && (test_mode || err_since_core_fall >= 4))
        fail($sformatf("record accepted at clk_err edge %0d after rst_core_n fell", err_since_core_fall));
      if (!test_mode && rst_core_n && err_after_core3 <= 2)
        fail("record accepted before the core left reset");
      err_accepted.push_back(err_data);
      err_accept_time.push_back($realtime);
      if (err_pending.size() > 0)
        void'(err_pending.pop_front());
    end
    if (err_pending.size() > 0 && !err_pause) begin
      err_valid <= 1'b1;
      err_data <= err_pending[0];
    end else begin
      err_valid <= 1'b0;
      err_data <= 32'h0;
    end
  end

  task automatic err_cycles(input int count);
    repeat (count) @(posedge clk_err);
    #0.01;
  endtask

  task automatic send_record(input logic [31:0] record);
    err_pending.push_back(record);
  endtask

  // Waits until every pending record is accepted
  task automatic wait_records_sent(input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (err_pending.size() > 0 && cycles < limit_cycles) begin
      @(posedge clk_err);
      #0.01;
      cycles++;
    end
    if (err_pending.size() > 0)
      fail($sformatf("%s: %0d records still not accepted", what, err_pending.size()));
  endtask

  // Waits until REC_APPLIED + REC_DROPPED reaches a total
  task automatic wait_records_done(input int applied_base, input int dropped_base, input int total,
                                   input string what);
    logic [31:0] applied;
    logic [31:0] dropped;
    int polls;
    polls = 0;
    while (1) begin
      apb_read(REG_REC_APPLIED, applied);
      apb_read(REG_REC_DROPPED, dropped);
      if (16'(applied - applied_base + dropped - dropped_base) == 16'(total))
        break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: applied %0d dropped %0d, %0d records expected", what,
                       16'(applied - applied_base), 16'(dropped - dropped_base), total));
        break;
      end
      core_cycles(16);
    end
  endtask

  // Resets
  task automatic hold_reset(input int which, input real length_ns);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_apb_n = 1'b0;
      default: rst_err_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_apb_n = 1'b1;
      default: rst_err_n = 1'b1;
    endcase
  endtask

  // All three pins at their minimum length and the core back up
  task automatic reset_all();
    fork
      hold_reset(0, min_reset_ns());
      hold_reset(1, min_reset_ns());
      hold_reset(2, min_reset_ns());
    join
    wait_core_up();
  endtask

  // Until the latest time at which APB and the error link must serve again
  task automatic wait_core_up();
    while (!(rst_core_n && rst_apb_n && rst_err_n && apb_after_core4 >= 3 && err_after_core4 >= 3 &&
             apb_since_apb_rise >= 2 && err_since_err_rise >= 3)) begin
      @(posedge clk_apb);
      #0.01;
    end
  endtask
