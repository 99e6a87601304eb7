// Reset tests: each domain alone in traffic, minimum lengths, sweeps across transfers

  // Zero-error records keep the link busy without changing a table
  bit filler_on = 0;

  initial begin
    forever begin
      wait (filler_on);
      while (filler_on) begin
        if (err_pending.size() < 16)
          send_record(make_record($urandom_range(7), $urandom_range(511), 0, 0));
        @(posedge clk_err);
        #0.01;
      end
    end
  end

  // Table entries whose contents no test changes on purpose
  logic [15:0] kept_address [$];
  logic [31:0] kept_value [$];

  task automatic write_kept_entries();
    logic [31:0] value;
    kept_address.delete();
    kept_value.delete();
    for (int lane = 0; lane < C; lane++) begin
      for (int i = 0; i < 3; i++) begin
        value = $urandom;
        kept_address.push_back(pd_addr(lane, 480 + 11 * i + lane));
        kept_value.push_back(value);
        apb_write(pd_addr(lane, 480 + 11 * i + lane), value);
        value = $urandom;
        kept_address.push_back(nco_addr(lane, 200 + 17 * i + lane));
        kept_value.push_back(value);
        apb_write(nco_addr(lane, 200 + 17 * i + lane), value);
      end
    end
  endtask

  task automatic check_kept_entries(input string what);
    foreach (kept_address[i])
      apb_check(kept_address[i], kept_value[i], {what, ": kept table entry"});
  endtask

  // First transfers after each reset, at the latest cycle the interface allows
  task automatic first_access_after_apb_reset();
    logic [31:0] data;
    bit slverr;
    bit completed;
    while (!rst_apb_n || apb_since_apb_rise < 2) begin
      @(posedge clk_apb);
      #0.01;
    end
    if (apb_since_apb_rise != 2 || apb_busy || apb_reset_class() == 1) begin
      note($sformatf("first access after rst_apb_n skipped: edge %0d busy %b class %0d", apb_since_apb_rise,
                     apb_busy, apb_reset_class()));
      return;
    end
    apb_transfer(1'b0, REG_ID, 32'h0, EXPECT_AUTO, 1'b1, data, slverr, completed);
    if (!completed || slverr || data !== ID_BASE + C)
      fail($sformatf("first access after rst_apb_n: completed %b PSLVERR %b data %h", completed, slverr, data));
  endtask

  task automatic first_access_after_core_reset();
    int accepted_before;
    bit offered;
    accepted_before = err_accepted.size();
    offered = err_pending.size() > 0;
    fork
      begin
        logic [31:0] data;
        bit slverr;
        bit completed;
        while (!(rst_core_n && apb_after_core4 >= 3)) begin
          @(posedge clk_apb);
          #0.01;
        end
        if (apb_after_core4 == 3 && rst_apb_n && apb_since_apb_rise >= 2 && !apb_busy) begin
          apb_transfer(1'b0, REG_ID, 32'h0, EXPECT_AUTO, 1'b1, data, slverr, completed);
          if (!completed || slverr || data !== ID_BASE + C)
            fail($sformatf("first access after rst_core_n: completed %b PSLVERR %b data %h", completed, slverr,
                           data));
        end else begin
          note("first APB access after rst_core_n skipped");
        end
      end
      begin
        while (!(rst_core_n && err_after_core4 >= 4)) begin
          @(posedge clk_err);
          #0.01;
        end
        if (err_after_core4 == 4 && rst_err_n && err_since_err_rise > 4 && offered) begin
          if (err_accepted.size() == accepted_before)
            fail("no record accepted by the fourth clk_err edge after the core came up");
        end else begin
          note($sformatf("first record after rst_core_n skipped: edge %0d, %0d after rst_err_n, offered %b",
                         err_after_core4, err_since_err_rise, offered));
        end
      end
    join
  endtask

  task automatic first_record_after_err_reset();
    int accepted_before;
    bit offered;
    accepted_before = err_accepted.size();
    offered = err_pending.size() > 0;
    while (!rst_err_n || err_since_err_rise < 4) begin
      @(posedge clk_err);
      #0.01;
    end
    if (err_since_err_rise == 4 && offered && rst_core_n && err_after_core4 > 8) begin
      if (err_accepted.size() == accepted_before)
        fail("no record accepted at the fourth clk_err edge after rst_err_n rose");
    end else begin
      note($sformatf("first record after rst_err_n skipped: edge %0d, offered %b, %0d after the core came up",
                     err_since_err_rise, offered, err_after_core4));
    end
  endtask

  // Poll until the queue is empty and the counters stand still
  task automatic wait_records_settled(output logic [31:0] applied, output logic [31:0] dropped);
    logic [31:0] level;
    logic [31:0] last_applied;
    logic [31:0] last_dropped;
    last_applied = 32'hFFFF_FFFF;
    last_dropped = 32'hFFFF_FFFF;
    for (int polls = 0; polls < 300; polls++) begin
      core_cycles(24);
      apb_read(REG_QUEUE_LEVEL, level);
      apb_read(REG_REC_APPLIED, applied);
      apb_read(REG_REC_DROPPED, dropped);
      if (level == 0 && applied == last_applied && dropped == last_dropped)
        return;
      last_applied = applied;
      last_dropped = dropped;
    end
    fail("records never settled");
  endtask

  // Disturbances inside a golden case
  task automatic disturb(input int kind);
    if (kind == DISTURB_APB_RESET)
      disturb_apb_reset();
    else if (kind == DISTURB_ERR_RESET)
      disturb_err_reset();
  endtask

  task automatic disturb_apb_reset();
    logic [31:0] gain;
    bit stop_reads;
    apb_read(REG_GAIN, gain);
    wait_core_edge(case_e0 + case_outputs / 3);
    stop_reads = 0;
    fork
      begin
        logic [31:0] data;
        bit slverr;
        bit completed;
        while (!stop_reads) begin
          apb_transfer(1'b0, REG_GAIN, 32'h0, EXPECT_AUTO, 1'b0, data, slverr, completed);
          if (completed && !slverr && data !== gain)
            fail($sformatf("GAIN read %h beside rst_apb_n, expected %h", data, gain));
        end
      end
      begin
        apb_cycles($urandom_range(2, 9));
        #(real'($urandom_range(1900)) / 100.0);
        stop_reads = 1;
        hold_reset(1, min_reset_ns());
        first_access_after_apb_reset();
      end
    join
    apb_check(REG_CTRL, case_ctrl, "CTRL after rst_apb_n");
    apb_check(REG_GAIN, gain, "GAIN after rst_apb_n");
  endtask

  task automatic disturb_err_reset();
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    logic [31:0] applied;
    logic [31:0] dropped;
    int accepted_base;
    int total;
    int counted;
    int threshold;
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    accepted_base = err_accepted.size();
    for (int i = 0; i < 160; i++)
      send_record(make_record($urandom_range(7), $urandom_range(511), 0, 0));
    threshold = 30 + int'($urandom_range(40));
    while (err_accepted.size() - accepted_base < threshold)
      err_cycles(1);
    #(real'($urandom_range(1500)) / 100.0);
    hold_reset(2, min_reset_ns());
    first_record_after_err_reset();
    wait_records_sent(2000, "records after rst_err_n");
    wait_records_settled(applied, dropped);
    total = err_accepted.size() - accepted_base;
    counted = int'(16'(applied - applied_base)) + int'(16'(dropped - dropped_base));
    note($sformatf("rst_err_n in traffic: %0d records accepted, %0d reached the engine", total, counted));
    if (counted > total || counted < total - FIFO_DEPTH)
      fail($sformatf("%0d records counted after rst_err_n, %0d accepted, at most %0d may be lost", counted,
                     total, FIFO_DEPTH));
  endtask

  // Random traffic on every lane, records and the output
  task automatic start_traffic(input logic [31:0] ctrl);
    for (int lane = 0; lane < C; lane++)
      apb_write(lane_reg(lane, LANE_STEP), 32'h2000_0000 + ($urandom & 32'h3FFF_FFFF));
    arm_sources(SOURCE_RANDOM);
    random_valid_percent = 90;
    filler_on = 1;
    write_ctrl(ctrl);
  endtask

  // Core reset in traffic, with the link at full rate and APB in the cycle PSLVERR must start
  task automatic test_core_reset_traffic(input int iterations);
    current_test = "core_reset_traffic";
    write_kept_entries();
    for (int iteration = 0; iteration < iterations; iteration++) begin
      apb_write(REG_GAIN, 32'h0000_0800);
      apb_write(REG_MU, 32'h0000_0040);
      start_traffic(32'h100 | ((32'h1 << C) - 1));
      core_cycles($urandom_range(60, 300));
      #(real'($urandom_range(2000)) / 100.0);
      fork
        hold_reset(0, min_reset_ns());
        begin
          logic [31:0] data;
          bit slverr;
          bit completed;
          #0.005;
          while (apb_since_core_fall < 3) begin
            @(posedge clk_apb);
            #0.01;
          end
          apb_transfer(1'b0, REG_GAIN, 32'h0, EXPECT_AUTO, 1'b1, data, slverr, completed);
          if (!slverr)
            fail($sformatf("read in the fourth clk_apb cycle after rst_core_n fell: PSLVERR %b", slverr));
          while (!rst_core_n)
            apb_transfer(1'b0, REG_GAIN, 32'h0, EXPECT_AUTO, 1'b0, data, slverr, completed);
        end
      join
      first_access_after_core_reset();
      filler_on = 0;
      arm_sources(SOURCE_IDLE);
      check_core_reset_values($sformatf("after rst_core_n %0d", iteration));
      core_cycles(20);
      if (dac_data !== 32'h0 || dac_valid !== 1'b0)
        fail("output not zero after the core reset");
    end
    check_kept_entries("after core resets in traffic");
  endtask

  // (a) core reset at every cycle around an LMS update
  task automatic test_core_reset_during_lms();
    logic [31:0] old_value;
    logic [31:0] record;
    logic [31:0] data;
    int accepted_before;
    int old_seen;
    int new_seen;
    realtime accepted_at;
    current_test = "core_reset_during_lms";
    old_seen = 0;
    new_seen = 0;
    for (int step = 0; step < 44; step++) begin
      apb_write(REG_MU, 32'h0000_0100);
      arm_sources(SOURCE_RANDOM);
      write_ctrl(32'h1);
      old_value = $urandom & 32'h3FFF_3FFF;
      set_entry(0, 123, old_value);
      record = random_record(0, 123);
      accepted_before = err_accepted.size();
      send_record(record);
      while (err_accepted.size() == accepted_before)
        err_cycles(1);
      accepted_at = err_accept_time[accepted_before];
      if (accepted_at + real'(step) * core_period_ns * 0.5 > $realtime)
        #(accepted_at + real'(step) * core_period_ns * 0.5 - $realtime);
      hold_reset(0, min_reset_ns());
      wait_core_up();
      apb_read(pd_addr(0, 123), data);
      if (data === old_value)
        old_seen++;
      else if (data === lms_apply(old_value, record, 16'h0100))
        new_seen++;
      else
        fail($sformatf("step %0d: entry %h after a core reset, old %h, new %h", step, data, old_value,
                       lms_apply(old_value, record, 16'h0100)));
    end
    arm_sources(SOURCE_IDLE);
    note($sformatf("core reset beside an update: old value %0d times, new value %0d times", old_seen, new_seen));
    if (old_seen == 0 || new_seen == 0)
      fail("the sweep did not straddle the table write");
  endtask

  // (b) error-link reset with the FIFO empty and at every cycle of a transfer
  task automatic test_err_reset_fifo();
    logic [31:0] expected [512];
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    logic [31:0] applied;
    logic [31:0] data;
    logic [31:0] record;
    int accepted_before;
    int used [$];
    int lost;
    realtime accepted_at;
    current_test = "err_reset_fifo";
    apb_write(REG_MU, 32'h0000_0100);
    write_ctrl(32'h1);

    // Old records in every FIFO slot
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    for (int i = 0; i < 10; i++) begin
      expected[300 + i] = $urandom & 32'h3FFF_3FFF;
      set_entry(0, 300 + i, expected[300 + i]);
      used.push_back(300 + i);
    end
    for (int i = 0; i < 10; i++) begin
      record = random_record(0, 300 + i);
      expected[300 + i] = lms_apply(expected[300 + i], record, 16'h0100);
      send_record(record);
    end
    wait_records_sent(200, current_test);
    wait_records_done(applied_base, dropped_base, 10, current_test);

    // Resets with the FIFO empty, a new record after each
    for (int i = 0; i < 8; i++) begin
      apb_read(REG_REC_APPLIED, applied_base);
      err_cycles($urandom_range(1, 5));
      #(real'($urandom_range(1500)) / 100.0);
      hold_reset(2, min_reset_ns());
      err_cycles(8);
      core_cycles(60);
      apb_check(REG_REC_APPLIED, applied_base, $sformatf("REC_APPLIED after rst_err_n with the FIFO empty (%0d)", i));
      expected[320 + i] = $urandom & 32'h3FFF_3FFF;
      set_entry(0, 320 + i, expected[320 + i]);
      used.push_back(320 + i);
      record = random_record(0, 320 + i);
      expected[320 + i] = lms_apply(expected[320 + i], record, 16'h0100);
      apb_read(REG_REC_DROPPED, dropped_base);
      send_record(record);
      wait_records_sent(200, current_test);
      wait_records_done(applied_base, dropped_base, 1, current_test);
    end

    // Resets swept across the transfer of one record
    lost = 0;
    for (int step = 0; step < 36; step++) begin
      expected[340 + step] = $urandom & 32'h3FFF_3FFF;
      set_entry(0, 340 + step, expected[340 + step]);
      used.push_back(340 + step);
      apb_read(REG_REC_APPLIED, applied_base);
      record = random_record(0, 340 + step);
      accepted_before = err_accepted.size();
      send_record(record);
      while (err_accepted.size() == accepted_before)
        err_cycles(1);
      accepted_at = err_accept_time[accepted_before];
      if (accepted_at + real'(step) * core_period_ns / 3.0 > $realtime)
        #(accepted_at + real'(step) * core_period_ns / 3.0 - $realtime);
      hold_reset(2, min_reset_ns());
      err_cycles(8);
      core_cycles(60);
      apb_read(REG_REC_APPLIED, applied);
      apb_read(pd_addr(0, 340 + step), data);
      if (16'(applied - applied_base) == 16'd1 && data === lms_apply(expected[340 + step], record, 16'h0100)) begin
        expected[340 + step] = data;
      end else if (16'(applied - applied_base) == 16'd0 && data === expected[340 + step]) begin
        lost++;
      end else begin
        fail($sformatf("step %0d: REC_APPLIED rose by %0d and the entry holds %h (old %h)", step,
                       16'(applied - applied_base), data, expected[340 + step]));
        expected[340 + step] = data;
      end
    end
    note($sformatf("rst_err_n across a transfer: %0d of 36 records lost", lost));

    // No old record applied anywhere
    foreach (used[i])
      apb_check(pd_addr(0, used[i]), expected[used[i]], $sformatf("entry %0d after the error-link resets", used[i]));
  endtask

  // (c) reset at every cycle of an APB table write, in steps of step_ns from the edge before its
  // setup cycle, and with the bus idle before the write if from_idle is set
  task automatic test_reset_during_table_write(input int which, input real step_ns, input bit from_idle);
    int neighbours [10];
    logic [31:0] neighbour_value [10];
    logic [31:0] current_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int old_seen;
    int new_seen;
    int setups_before;
    bit before_core_saw;
    int early_steps;
    current_test = (which == 0) ? "core_reset_table_write" : "apb_reset_table_write";
    if (from_idle)
      current_test = {current_test, "_from_idle"};
    neighbours[0] = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++)
      neighbours[bit_index + 1] = 511 & ~(1 << bit_index);
    foreach (neighbours[i]) begin
      neighbour_value[i] = $urandom;
      apb_write(pd_addr(C - 1, neighbours[i]), neighbour_value[i]);
    end
    current_value = 32'h5A5A_A5A5;
    apb_write(pd_addr(C - 1, 511), current_value);
    old_seen = 0;
    new_seen = 0;
    early_steps = 0;
    for (int step = 0; step < 48; step++) begin
      new_value = ~current_value;
      setups_before = apb_setup_count;
      before_core_saw = 0;
      if (from_idle)
        apb_cycles(12);
      fork
        begin
          logic [31:0] rdata;
          bit slverr;
          bit completed;
          apb_transfer(1'b1, pd_addr(C - 1, 511), new_value, EXPECT_AUTO, 1'b0, rdata, slverr, completed);
        end
        begin
          @(posedge clk_apb);
          #0.01;
          #(real'(step) * step_ns);

          // The request passes two more clk_core flops than rst_apb_n, so a pin that falls before the
          // second core edge after the setup edge reaches the core first and the write never starts.
          if (which == 1 && apb_setup_count == setups_before + 1 && core_edge - apb_setup_core_edge <= 1) begin
            before_core_saw = 1;
            early_steps++;
          end
          hold_reset(which, min_reset_ns());
        end
      join
      wait_core_up();
      apb_read(pd_addr(C - 1, 511), data);
      if (before_core_saw && data !== current_value)
        fail($sformatf("step %0d: rst_apb_n fell before the core could see the request, and the write happened",
                       step));
      if (data === current_value) begin
        old_seen++;
      end else if (data === new_value) begin
        new_seen++;
        current_value = new_value;
      end else begin
        fail($sformatf("step %0d: entry %h after a reset in the write of %h over %h", step, data, new_value,
                       current_value));
        current_value = data;
      end
    end
    note($sformatf("table write against the reset: old %0d times, new %0d times, %0d of them before the core saw the request",
                   old_seen, new_seen, early_steps));
    if (old_seen == 0 || new_seen == 0)
      fail("the sweep did not straddle the table write");
    if (which == 1 && early_steps == 0)
      fail("no rst_apb_n fell between the setup edge and the second core edge after it");
    foreach (neighbours[i])
      apb_check(pd_addr(C - 1, neighbours[i]), neighbour_value[i], $sformatf("entry %0d beside the written one",
                                                                        neighbours[i]));
  endtask

  // Resets at their minimum length, alone and together, from random traffic
  task automatic test_reset_lengths(input int iterations);
    int order [3];
    bit chosen [3];
    real start_ns [3];
    real last_rise;
    int last;
    bit core_hit;
    current_test = "reset_len";
    write_kept_entries();
    for (int iteration = 0; iteration < iterations; iteration++) begin
      start_traffic(($urandom & ((32'h1 << C) - 1)) | ($urandom & 32'h100) | 32'h1);
      core_cycles($urandom_range(20, 200));
      #(real'($urandom_range(3000)) / 100.0);

      // Alone first, then random sets with random overlap
      for (int which = 0; which < 3; which++) begin
        chosen[which] = (iteration < 3) ? (which == iteration) : ($urandom_range(1) == 1);
        start_ns[which] = (iteration < 3) ? 0.0 : real'($urandom_range(20000)) / 100.0;
      end
      if (!chosen[0] && !chosen[1] && !chosen[2])
        chosen[$urandom_range(2)] = 1;
      last = -1;
      last_rise = -1.0;
      for (int which = 0; which < 3; which++)
        if (chosen[which] && start_ns[which] > last_rise) begin
          last = which;
          last_rise = start_ns[which];
        end
      core_hit = chosen[0];
      note($sformatf("iteration %0d: core %b at %0.2f, apb %b at %0.2f, err %b at %0.2f", iteration, chosen[0],
                     start_ns[0], chosen[1], start_ns[1], chosen[2], start_ns[2]));

      fork
        begin
          fork
            if (chosen[0]) begin
              #(start_ns[0]);
              hold_reset(0, min_reset_ns());
            end
            if (chosen[1]) begin
              #(start_ns[1]);
              hold_reset(1, min_reset_ns());
            end
            if (chosen[2]) begin
              #(start_ns[2]);
              hold_reset(2, min_reset_ns());
            end
          join
          case (last)
            0: first_access_after_core_reset();
            1: first_access_after_apb_reset();
            default: first_record_after_err_reset();
          endcase
        end
        begin
          logic [31:0] data;
          bit slverr;
          bit completed;
          #(real'($urandom_range(10000)) / 100.0);
          apb_transfer(1'b0, REG_ID, 32'h0, EXPECT_AUTO, 1'b0, data, slverr, completed);
          if (completed && !slverr && data !== ID_BASE + C)
            fail($sformatf("ID read %h beside the resets", data));
        end
      join
      wait_core_up();
      filler_on = 0;
      if (core_hit)
        check_core_reset_values($sformatf("reset_len %0d", iteration));
      else
        apb_check(REG_GAIN, 32'h0000_0800, "GAIN kept without a core reset");
      write_ctrl(32'h0);
      arm_sources(SOURCE_IDLE);
      apb_write(REG_GAIN, 32'h0000_0800);
    end
    check_kept_entries("after the minimum-length resets");
  endtask

  // Core clock stopped with rst_core_n released, then started
  task automatic test_clock_stopped();
    current_test = "clock_stopped";
    #(min_reset_ns() + 2.0 * apb_period_ns);
    core_clock_on = 0;
    #(3.0 * core_period_ns);
    rst_apb_n = 1'b1;
    rst_err_n = 1'b1;
    rst_core_n = 1'b1;
    apb_cycles(12);
    apb_expect_error(1'b0, REG_ID, 32'h0);
    apb_expect_error(1'b1, REG_GAIN, 32'h0000_0123);
    for (int i = 0; i < 4; i++)
      send_record(make_record(0, i, 0, 0));
    err_cycles(80);
    if (err_accepted.size() != 0 || err_ready !== 1'b0)
      fail($sformatf("%0d records accepted and err_ready %b with clk_core stopped", err_accepted.size(),
                     err_ready));

    // Start the clock and use every port at the first allowed cycle
    fork
      core_clock_on = 1;
      first_access_after_core_reset();
    join
    check_core_reset_values("after the clock started");
    wait_records_sent(100, current_test);
    core_cycles(20);
    apb_check(REG_REC_DROPPED, 32'h4, "records sent with clk_core stopped, dropped once the core is up");

    // Clock stopped again while the pin is low
    rst_core_n = 1'b0;
    #(min_reset_ns());
    core_clock_on = 0;
    apb_cycles(4);
    apb_expect_error(1'b0, REG_GAIN, 32'h0);
    send_record(make_record(1, 1, 0, 0));
    err_cycles(40);
    core_clock_on = 1;
    core_cycles(20);
    apb_expect_error(1'b0, REG_GAIN, 32'h0);
    rst_core_n = 1'b1;
    first_access_after_core_reset();
    wait_records_sent(200, current_test);
    check_core_reset_values("after the second start");
  endtask

  // Last rising edge of each clock
  realtime core_edge_time = 0.0;
  realtime apb_edge_time = 0.0;
  realtime err_edge_time = 0.0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_apb)
    apb_edge_time = $realtime;

  always @(posedge clk_err)
    err_edge_time = $realtime;

  function automatic bit clear_of_edge(input realtime last, input real period);
    return $realtime - last >= 1.0 && last + period - $realtime >= 1.0;
  endfunction

  // In test mode a reset pin reaches the flops without a synchronizer, so the bench moves it at
  // least 1 ns away from every rising clock edge.
  task automatic wait_clear_of_edges();
    while (!(clear_of_edge(core_edge_time, core_period_ns) && clear_of_edge(apb_edge_time, apb_period_ns) &&
             clear_of_edge(err_edge_time, err_period_ns)))
      #0.1;
  endtask

  // Record taken within two clk_err edges, from a link that offers one
  task automatic expect_record_soon(input string what);
    int accepted_before;
    accepted_before = err_accepted.size();
    if (err_pending.size() == 0)
      fail({what, ": no record offered"});
    err_cycles(2);
    if (err_accepted.size() == accepted_before)
      fail({what, ": no record accepted by the second clk_err edge"});
  endtask

  // Each reset alone in test mode, where it acts at once in every domain
  task automatic test_reset_bypass();
    logic [31:0] data;
    bit slverr;
    bit completed;
    current_test = "test_mode_resets";
    apb_cycles(4);
    test_mode = 1'b1;

    // Core reset in traffic
    apb_write(REG_GAIN, 32'h0000_0900);
    start_traffic(32'h100 | ((32'h1 << C) - 1));
    core_cycles($urandom_range(100, 200));
    if (dac_valid !== 1'b1)
      fail("dac_valid low before the core reset in test mode");
    wait_clear_of_edges();
    rst_core_n = 1'b0;
    #0.01;
    if (dac_data !== 32'h0 || dac_valid !== 1'b0 || sym_ready !== '0 || err_ready !== 1'b0)
      fail($sformatf("at once after rst_core_n fell in test mode: dac_data %h dac_valid %b sym_ready %b err_ready %b",
                     dac_data, dac_valid, sym_ready, err_ready));
    apb_transfer(1'b0, REG_GAIN, 32'h0, EXPECT_ERROR, 1'b1, data, slverr, completed);
    #(min_reset_ns());
    wait_clear_of_edges();
    rst_core_n = 1'b1;
    #0.01;
    fork
      begin
        apb_transfer(1'b0, REG_GAIN, 32'h0, EXPECT_AUTO, 1'b1, data, slverr, completed);
        if (!completed || slverr || data !== GAIN_RESET)
          fail($sformatf("first access after rst_core_n rose in test mode: completed %b PSLVERR %b GAIN %h",
                         completed, slverr, data));
      end
      expect_record_soon("after rst_core_n rose in test mode");
    join
    filler_on = 0;
    arm_sources(SOURCE_IDLE);
    check_core_reset_values("after rst_core_n in test mode");

    // APB reset
    apb_write(REG_GAIN, 32'h0000_0900);
    wait_clear_of_edges();
    rst_apb_n = 1'b0;
    #(min_reset_ns());
    wait_clear_of_edges();
    rst_apb_n = 1'b1;
    #0.01;
    apb_transfer(1'b0, REG_ID, 32'h0, EXPECT_AUTO, 1'b1, data, slverr, completed);
    if (!completed || slverr || data !== ID_BASE + C)
      fail($sformatf("first access after rst_apb_n rose in test mode: completed %b PSLVERR %b data %h", completed,
                     slverr, data));
    apb_check(REG_GAIN, 32'h0000_0900, "GAIN after rst_apb_n in test mode");

    // Error-link reset with the link busy
    filler_on = 1;
    err_cycles(20);
    wait_clear_of_edges();
    rst_err_n = 1'b0;
    #(min_reset_ns());
    wait_clear_of_edges();
    rst_err_n = 1'b1;
    #0.01;
    expect_record_soon("after rst_err_n rose in test mode");
    filler_on = 0;
    apb_check(REG_GAIN, 32'h0000_0900, "GAIN after rst_err_n in test mode");

    // A golden case in test mode, then back to functional mode
    run_case("latency_q", DISTURB_NONE);
    stop_case();
    check_kept_entries("after the resets in test mode");
    apb_cycles(4);
    test_mode = 1'b0;
    apb_check(REG_ID, ID_BASE + C, "ID after leaving test mode");
  endtask

  // Core reset in test mode with clk_core stopped, then records after it
  // In test mode the pin reaches the core's flops directly, so we also reset the core the way a
  // tester may, with no clk_core edge while the pin is low.
  task automatic test_stopped_core_reset();
    logic [31:0] dropped_base;
    logic [31:0] expected [8];
    logic [31:0] record;
    logic [15:0] mu;
    current_test = "test_mode_stopped_reset";
    stop_case();
    apb_cycles(4);
    test_mode = 1'b1;

    // Link reset, then 16 records, so both FIFO pointers stand at zero again. The core's copy of
    // the write pointer has no reset and only clk_core edges flush it, so a reset without edges
    // must find it at zero.
    wait_clear_of_edges();
    rst_err_n = 1'b0;
    #(min_reset_ns());
    wait_clear_of_edges();
    rst_err_n = 1'b1;
    err_cycles(4);
    apb_read(REG_REC_DROPPED, dropped_base);
    for (int i = 0; i < 16; i++)
      send_record(make_record(C + i % (8 - C), i, 1, -1));
    wait_records_sent(400, current_test);
    wait_records_done(32'h0, dropped_base, 16, current_test);
    apb_check(REG_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL before the stopped reset");

    // Clock stopped low, pin pulsed, clock started
    core_clock_on = 0;
    #(2.0 * core_period_ns);
    rst_core_n = 1'b0;
    #(min_reset_ns());
    rst_core_n = 1'b1;
    #(core_period_ns);
    core_clock_on = 1;
    core_cycles(8);
    check_core_reset_values("after a core reset with clk_core stopped");
    apb_check(REG_REC_DROPPED, 32'h0, "after a core reset with clk_core stopped: REC_DROPPED");
    apb_check(REG_STATUS, 32'h0, "after a core reset with clk_core stopped: STATUS");

    // Each new record applied exactly once
    mu = 16'h0100;
    apb_write(REG_MU, 32'(mu));
    write_ctrl(32'h1);
    for (int i = 0; i < 8; i++) begin
      expected[i] = $urandom & 32'h3FFF_3FFF;
      set_entry(0, 260 + i, expected[i]);
    end
    for (int i = 0; i < 8; i++) begin
      record = random_record(0, 260 + i);
      expected[i] = lms_apply(expected[i], record, mu);
      send_record(record);
    end
    wait_records_sent(400, current_test);
    wait_records_done(32'h0, 32'h0, 8, current_test);
    apb_check(REG_REC_APPLIED, 32'h8, "REC_APPLIED after 8 records");
    apb_check(REG_REC_DROPPED, 32'h0, "REC_DROPPED after 8 records");
    apb_check(REG_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after 8 records");
    for (int i = 0; i < 8; i++)
      apb_check(pd_addr(0, 260 + i), expected[i], $sformatf("entry %0d after one record", 260 + i));
    write_ctrl(32'h0);
    core_cycles(12);
    apb_cycles(4);
    test_mode = 1'b0;
  endtask
