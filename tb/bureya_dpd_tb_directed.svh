// Directed tests of registers, tables, the adaptation engine and lane enable

  // Reset values of every register
  task automatic check_reset_values(input string what);
    apb_check(REG_ID, ID_BASE + C, {what, ": ID"});
    apb_check(REG_CTRL, 32'h0, {what, ": CTRL"});
    apb_check(REG_STATUS, 32'h0, {what, ": STATUS"});
    apb_check(REG_GAIN, GAIN_RESET, {what, ": GAIN"});
    apb_check(REG_MU, 32'h0, {what, ": MU"});
    apb_check(REG_REC_DROPPED, 32'h0, {what, ": REC_DROPPED"});
    apb_check(REG_REC_APPLIED, 32'h0, {what, ": REC_APPLIED"});
    apb_check(REG_QUEUE_LEVEL, 32'h0, {what, ": QUEUE_LEVEL"});
    for (int lane = 0; lane < C; lane++) begin
      apb_check(lane_reg(lane, LANE_STEP), STEP_MAX, $sformatf("%s: STEP %0d", what, lane));
      apb_check(lane_reg(lane, LANE_FCW), 32'h0, $sformatf("%s: FCW %0d", what, lane));
      apb_check(lane_reg(lane, LANE_FORMAT), FORMAT_RESET, $sformatf("%s: FORMAT %0d", what, lane));
      apb_check(lane_reg(lane, LANE_PHASE), 32'h0, $sformatf("%s: PHASE %0d", what, lane));
      apb_check(lane_reg(lane, LANE_UNDERRUNS), 32'h0, $sformatf("%s: UNDERRUNS %0d", what, lane));
      for (int pair = 0; pair < 6; pair++)
        apb_check(coef_addr(lane, pair), 32'h0, $sformatf("%s: COEF%0d %0d", what, pair, lane));
    end
  endtask

  // Short check of the registers that a core reset must clear
  task automatic check_core_reset_values(input string what);
    apb_check(REG_CTRL, 32'h0, {what, ": CTRL"});
    apb_check(REG_GAIN, GAIN_RESET, {what, ": GAIN"});
    apb_check(REG_MU, 32'h0, {what, ": MU"});
    apb_check(REG_REC_APPLIED, 32'h0, {what, ": REC_APPLIED"});
    apb_check(REG_QUEUE_LEVEL, 32'h0, {what, ": QUEUE_LEVEL"});
    apb_check(lane_reg(C - 1, LANE_STEP), STEP_MAX, {what, ": STEP"});
    apb_check(lane_reg(0, LANE_FORMAT), FORMAT_RESET, {what, ": FORMAT"});
  endtask

  // Both tables of every lane while all lanes are disabled
  task automatic test_disabled_tables();
    int entries [10];
    logic [31:0] value;
    current_test = "disabled_tables";
    entries[0] = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++)
      entries[bit_index + 1] = 1 << bit_index;
    for (int lane = 0; lane < C; lane++) begin
      foreach (entries[i]) begin
        apb_write(pd_addr(lane, entries[i]), {4'(lane), 4'hA, 8'(i), ~16'(entries[i] * 97)});
        if (entries[i] < 256)
          apb_write(nco_addr(lane, entries[i]), {4'(lane), 4'h5, 8'(i), 16'(entries[i] * 131)});
      end
    end
    for (int lane = 0; lane < C; lane++) begin
      foreach (entries[i]) begin
        apb_check(pd_addr(lane, entries[i]), {4'(lane), 4'hA, 8'(i), ~16'(entries[i] * 97)},
                  $sformatf("PD table %0d entry %0d", lane, entries[i]));
        if (entries[i] < 256)
          apb_check(nco_addr(lane, entries[i]), {4'(lane), 4'h5, 8'(i), 16'(entries[i] * 131)},
                    $sformatf("NCO table %0d entry %0d", lane, entries[i]));
      end
    end

    // Write then read at once, on the last entry of each table
    for (int lane = 0; lane < C; lane++) begin
      value = $urandom;
      apb_write(pd_addr(lane, 511), value);
      apb_check(pd_addr(lane, 511), value, $sformatf("PD table %0d entry 511", lane));
      apb_write(nco_addr(lane, 255), ~value);
      apb_check(nco_addr(lane, 255), ~value, $sformatf("NCO table %0d entry 255", lane));
    end
  endtask

  // Masks, read-only registers, the step limit and unmapped addresses
  task automatic test_register_rules();
    logic [15:0] unmapped [$];
    logic [15:0] guarded [$];
    logic [31:0] guarded_value [$];
    logic [15:0] lane_offsets [5];
    logic [31:0] value;
    logic [31:0] all_lanes;
    current_test = "register_rules";
    lane_offsets = '{LANE_STEP, LANE_FCW, LANE_FORMAT, LANE_PHASE, LANE_UNDERRUNS};
    all_lanes = (32'h1 << C) - 1;

    apb_write(REG_GAIN, 32'hFFFF_FFFF);
    apb_check(REG_GAIN, 32'h0000_FFFF, "GAIN reserved bits");
    apb_write(REG_MU, 32'hFFFF_FFFF);
    apb_check(REG_MU, 32'h0000_FFFF, "MU reserved bits");
    apb_write(lane_reg(1, LANE_FORMAT), 32'hFFFF_FFFF);
    apb_check(lane_reg(1, LANE_FORMAT), 32'h7, "FORMAT reserved bits");
    apb_write(lane_reg(2, LANE_PHASE), 32'hDEAD_BEEF);
    apb_check(lane_reg(2, LANE_PHASE), 32'hDEAD_BEEF, "PHASE");
    apb_write(lane_reg(C - 1, LANE_FCW), 32'h8765_4321);
    apb_check(lane_reg(C - 1, LANE_FCW), 32'h8765_4321, "FCW");
    apb_write(coef_addr(0, 5), 32'h8001_7FFF);
    apb_check(coef_addr(0, 5), 32'h8001_7FFF, "COEF5");

    // Read-only registers ignore writes without error
    apb_write(REG_ID, 32'h0);
    apb_check(REG_ID, ID_BASE + C, "ID after a write");
    apb_write(REG_REC_APPLIED, 32'hFFFF);
    apb_check(REG_REC_APPLIED, 32'h0, "REC_APPLIED after a write");
    apb_write(REG_QUEUE_LEVEL, 32'hFF);
    apb_check(REG_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after a write");
    apb_write(lane_reg(0, LANE_UNDERRUNS), 32'h1234);
    apb_check(lane_reg(0, LANE_UNDERRUNS), 32'h0, "UNDERRUNS after a write");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_STATUS, 32'h0, "STATUS after writing ones");

    // Byte address bits 1:0 are ignored
    apb_check(16'h0003, ID_BASE + C, "ID at byte address 3");
    apb_write(REG_GAIN + 16'h2, 32'h0000_1234);
    apb_check(REG_GAIN, 32'h0000_1234, "GAIN written at byte address 0x0E");

    // Step limit
    apb_write(lane_reg(0, LANE_STEP), 32'h4000_0001);
    apb_check(lane_reg(0, LANE_STEP), STEP_MAX, "STEP after 0x40000001");
    apb_write(lane_reg(0, LANE_STEP), 32'hFFFF_FFFF);
    apb_check(lane_reg(0, LANE_STEP), STEP_MAX, "STEP after 0xFFFFFFFF");
    apb_write(lane_reg(1, LANE_STEP), 32'h8000_0000);
    apb_check(lane_reg(1, LANE_STEP), STEP_MAX, "STEP after 0x80000000");
    apb_write(lane_reg(2, LANE_STEP), 32'h3FFF_FFFF);
    apb_check(lane_reg(2, LANE_STEP), 32'h3FFF_FFFF, "STEP after 0x3FFFFFFF");
    apb_write(lane_reg(C - 1, LANE_STEP), 32'h0);
    apb_check(lane_reg(C - 1, LANE_STEP), 32'h0, "STEP after 0");

    // CTRL keeps its own bits only
    write_ctrl(32'hFFFF_FFFF);
    apb_check(REG_CTRL, all_lanes | 32'h100, "CTRL after writing ones");
    write_ctrl(32'h0);
    core_cycles(12);

    // Mapped lane addresses that an aliased decode of lane C would hit
    for (int lane = 0; lane < C; lane++) begin
      foreach (lane_offsets[i])
        guarded.push_back(lane_reg(lane, lane_offsets[i]));
      for (int pair = 0; pair < 6; pair++)
        guarded.push_back(coef_addr(lane, pair));
      guarded.push_back(pd_addr(lane, 0));
      guarded.push_back(pd_addr(lane, 511));
      guarded.push_back(nco_addr(lane, 0));
      guarded.push_back(nco_addr(lane, 255));
    end
    foreach (guarded[i]) begin
      apb_read(guarded[i], value);
      guarded_value.push_back(value);
    end

    // Unmapped addresses answer PSLVERR and read 0
    unmapped = '{16'h0020, 16'h0024, 16'h003C, 16'h00FC, 16'h0114, 16'h0118, 16'h011C,
                 16'h0138, 16'h013C, 16'h0FFC, 16'h3FFC, 16'h7FFC, 16'h8000, 16'hFFFC};
    foreach (lane_offsets[i])
      unmapped.push_back(lane_reg(C, lane_offsets[i]));
    for (int pair = 0; pair < 6; pair++)
      unmapped.push_back(coef_addr(C, pair));
    unmapped.push_back(lane_reg(C, 16'h3C));
    unmapped.push_back(pd_addr(C, 0));
    unmapped.push_back(pd_addr(C, 1));
    unmapped.push_back(pd_addr(C, 511));
    unmapped.push_back(pd_addr(C + 1, 0));
    unmapped.push_back(nco_addr(C, 0));
    unmapped.push_back(nco_addr(C, 1));
    unmapped.push_back(nco_addr(C, 255));
    unmapped.push_back(nco_addr(C + 1, 0));
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_check(REG_GAIN, 32'h0000_1234, "GAIN after unmapped writes");
    apb_check(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    apb_check(lane_reg(C - 1, LANE_FCW), 32'h8765_4321, "FCW after unmapped writes");
    foreach (guarded[i])
      apb_check(guarded[i], guarded_value[i], "lane register or table entry after unmapped writes");
  endtask

  // Underrun count and the sticky status bits
  task automatic test_underrun_status();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] expected_status;
    int lowest;
    current_test = "underrun_status";
    stop_case();
    expected_status = 0;
    for (int lane = 0; lane < C; lane++) begin
      apb_read(lane_reg(lane, LANE_UNDERRUNS), count);
      if (count !== 32'(16'(underruns_seen[lane])))
        fail($sformatf("UNDERRUNS %0d reads %0d, %0d requests without a symbol were seen", lane, count,
                       underruns_seen[lane]));
      if (underruns_seen[lane] > 0)
        expected_status[lane] = 1'b1;
    end
    apb_read(REG_STATUS, status);
    if (status[C-1:0] !== expected_status[C-1:0])
      fail($sformatf("STATUS.UNDERRUN %b, expected %b", status[C-1:0], expected_status[C-1:0]));
    if (expected_status == 0) begin
      fail("no underrun was seen, so the sticky bits stay untested");
      return;
    end

    // Clear one bit, then nothing, then all
    lowest = 0;
    while (!expected_status[lowest])
      lowest++;
    apb_write(REG_STATUS, 32'h1 << lowest);
    expected_status[lowest] = 1'b0;
    apb_check(REG_STATUS, expected_status, "STATUS after clearing one bit");
    apb_write(REG_STATUS, 32'h0);
    apb_check(REG_STATUS, expected_status, "STATUS after writing 0");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_STATUS, 32'h0, "STATUS after writing ones");

    // The bit sets again on a new underrun and stays after it
    arm_sources(SOURCE_IDLE);
    source_mode[2] = SOURCE_RANDOM;
    write_ctrl(32'h1);
    core_cycles(40);
    write_ctrl(32'h4);
    core_cycles(40);
    write_ctrl(32'h0);
    core_cycles(12);
    apb_read(REG_STATUS, status);
    if ((status & ((32'h1 << C) - 1)) !== 32'h1)
      fail($sformatf("STATUS.UNDERRUN %b after underruns on lane 0 alone", status[C-1:0]));
    apb_check(lane_reg(0, LANE_UNDERRUNS), 32'(16'(underruns_seen[0])), "UNDERRUNS 0 after new underruns");
    apb_check(lane_reg(2, LANE_UNDERRUNS), 32'(16'(underruns_seen[2])), "UNDERRUNS 2 with symbols offered");
  endtask

  task automatic set_entry(input int lane, input int entry, input logic [31:0] value);
    apb_write(pd_addr(lane, entry), value);
  endtask

  function automatic logic [31:0] random_record(input int lane, input int entry);
    int error_q;
    int error_i;
    error_q = $urandom_range(1023) - 512;
    error_i = $urandom_range(1023) - 512;
    return make_record(lane, entry, error_q, error_i);
  endfunction

  // Records for one address back to back
  task automatic test_same_address_records();
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    logic [31:0] expected;
    logic [31:0] record;
    logic [15:0] mu;
    current_test = "same_address_records";
    mu = 16'h0040;
    apb_write(REG_MU, 32'(mu));
    arm_sources(SOURCE_IDLE);
    write_ctrl(32'h1);
    expected = 32'h1234_F00D;
    set_entry(0, 77, expected);
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    for (int i = 0; i < 24; i++) begin
      record = random_record(0, 77);
      expected = lms_apply(expected, record, mu);
      send_record(record);
    end
    wait_records_sent(400, current_test);
    wait_records_done(applied_base, dropped_base, 24, current_test);
    apb_check(REG_REC_APPLIED, 32'(16'(applied_base + 24)), "REC_APPLIED after 24 records");
    apb_check(pd_addr(0, 77), expected, "entry after 24 records in a row");
  endtask

  // APB table access against an LMS update of the same entry
  task automatic test_apb_against_lms();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] record;
    logic [31:0] data;
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    logic [15:0] mu;
    int accepted_before;
    int apb_first;
    int lms_first;
    current_test = "apb_against_lms";
    mu = 16'h0100;
    apb_write(REG_MU, 32'(mu));
    write_ctrl(32'h1);
    apb_first = 0;
    lms_first = 0;
    for (int trial = 0; trial < 32; trial++) begin
      old_value = $urandom & 32'h3FFF_3FFF;
      new_value = $urandom & 32'h3FFF_3FFF;
      record = random_record(0, 200);
      set_entry(0, 200, old_value);
      apb_read(REG_REC_APPLIED, applied_base);
      apb_read(REG_REC_DROPPED, dropped_base);
      accepted_before = err_accepted.size();
      // From the record 150 ns after the APB access to 60 ns before it
      fork
        begin
          if (trial < 25)
            #(150.0 - real'(trial) * 6.0);
          send_record(record);
        end
        begin
          if (trial >= 25)
            #(real'(trial - 25) * 6.0);
          if (trial % 2 == 0)
            apb_write(pd_addr(0, 200), new_value);
          else
            apb_read(pd_addr(0, 200), data);
        end
      join
      wait_records_sent(100, current_test);
      wait_records_done(applied_base, dropped_base, 1, current_test);
      if (trial % 2 == 0) begin
        apb_read(pd_addr(0, 200), data);
        if (data === lms_apply(new_value, record, mu))
          apb_first++;
        else if (data === new_value)
          lms_first++;
        else
          fail($sformatf("trial %0d: entry %h after an APB write %h and a record %h on %h", trial, data,
                         new_value, record, old_value));
      end else begin
        if (data !== old_value && data !== lms_apply(old_value, record, mu))
          fail($sformatf("trial %0d: APB read %h beside a record, old %h, new %h", trial, data,
                         old_value, lms_apply(old_value, record, mu)));
        apb_check(pd_addr(0, 200), lms_apply(old_value, record, mu), "entry after a record");
      end
    end
    note($sformatf("APB write first %0d times, LMS update first %0d times", apb_first, lms_first));
  endtask

  // Error stalls at full rate while every pin is high and the core is up
  int err_stall_edges = 0;

  always @(posedge clk_err)
    if (err_valid === 1'b1 && err_ready === 1'b0 && rst_err_n && rst_core_n && err_after_core4 > 4 &&
        err_since_err_rise > 4)
      err_stall_edges++;

  // Sends records to four entries of a lane at full rate; returns the expected entries after
  // the first applied records
  logic [31:0] burst_records [$];

  task automatic send_burst(input int lane, input int count, input int first_entry);
    burst_records.delete();
    for (int i = 0; i < count; i++) begin
      burst_records.push_back(random_record(lane, first_entry + i % 4));
      send_record(burst_records[i]);
    end
  endtask

  task automatic check_burst(input int lane, input int first_entry, input logic [31:0] start_value,
                             input int applied, input logic [15:0] mu, input string what);
    logic [31:0] expected [4];
    for (int i = 0; i < 4; i++)
      expected[i] = start_value + i;
    for (int i = 0; i < applied; i++)
      expected[i % 4] = lms_apply(expected[i % 4], burst_records[i], mu);
    for (int i = 0; i < 4; i++)
      apb_check(pd_addr(lane, first_entry + i), expected[i], $sformatf("%s: entry %0d", what, first_entry + i));
  endtask

  // Queue full with the lane enabled, then a lane disabled while its records wait
  task automatic test_queue_full();
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    logic [31:0] applied;
    logic [31:0] dropped;
    logic [31:0] status;
    logic [31:0] level;
    logic [15:0] mu;
    int stalls_before;
    int peak;
    current_test = "queue_full";
    mu = 16'h0010;
    apb_write(REG_MU, 32'(mu));
    write_ctrl(32'h2);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++)
      set_entry(1, 300 + i, 32'h0100_0100 + i);
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    stalls_before = err_stall_edges;
    send_burst(1, 700, 300);
    peak = 0;
    while (err_pending.size() > 0) begin
      apb_read(REG_QUEUE_LEVEL, level);
      if (int'(level) > peak)
        peak = int'(level);
      if (level > QUEUE_DEPTH)
        fail($sformatf("QUEUE_LEVEL %0d", level));
    end
    wait_records_done(applied_base, dropped_base, 700, current_test);
    apb_check(REG_REC_APPLIED, 32'(16'(applied_base + 700)), "REC_APPLIED after the burst");
    apb_check(REG_REC_DROPPED, dropped_base, "REC_DROPPED after the burst");
    check_burst(1, 300, 32'h0100_0100, 700, mu, "queue full");
    note($sformatf("queue level peak %0d, %0d clk_err cycles with err_ready low", peak,
                   err_stall_edges - stalls_before));
    apb_read(REG_STATUS, status);
    if (err_stall_edges == stalls_before)
      fail("the queue never filled, so err_ready never fell for it");
    else if (!status[QUEUE_FULL_BIT])
      fail("STATUS.QUEUE_FULL not set after err_ready fell for a full queue");
    apb_write(REG_STATUS, 32'h1 << QUEUE_FULL_BIT);
    apb_read(REG_STATUS, status);
    if (status[QUEUE_FULL_BIT])
      fail("STATUS.QUEUE_FULL not cleared by writing one");

    // Disable the lane while its records wait
    current_test = "disable_with_records";
    for (int i = 0; i < 4; i++)
      set_entry(1, 400 + i, 32'h0200_0200 + i);
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    stalls_before = err_stall_edges;
    send_burst(1, 600, 400);
    while (err_stall_edges == stalls_before && err_pending.size() > 0)
      err_cycles(1);
    write_ctrl(32'h0);
    wait_records_sent(4000, current_test);
    wait_records_done(applied_base, dropped_base, 600, current_test);
    apb_read(REG_REC_APPLIED, applied);
    apb_read(REG_REC_DROPPED, dropped);
    applied = 32'(16'(applied - applied_base));
    dropped = 32'(16'(dropped - dropped_base));
    note($sformatf("%0d records applied, %0d dropped after the disable", applied, dropped));
    if (dropped == 0)
      fail("no record waited when the lane was disabled");
    check_burst(1, 400, 32'h0200_0200, int'(applied), mu, "disable with records");
  endtask

  // Records for carriers C and above and for disabled lanes
  task automatic test_dropped_records();
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    current_test = "dropped_records";
    write_ctrl(32'h1);
    set_entry(2, 5, 32'h0000_0055);
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    for (int carrier = C; carrier < 8; carrier++)
      send_record(random_record(carrier, 5));
    for (int i = 0; i < 4; i++)
      send_record(random_record(2, 5));
    wait_records_sent(200, current_test);
    wait_records_done(applied_base, dropped_base, 8 - C + 4, current_test);
    apb_check(REG_REC_DROPPED, 32'(16'(dropped_base + 8 - C + 4)), "REC_DROPPED");
    apb_check(REG_REC_APPLIED, applied_base, "REC_APPLIED with every record dropped");
    apb_check(pd_addr(2, 5), 32'h0000_0055, "entry of a disabled lane after records");
    write_ctrl(32'h0);
  endtask

  // Request cycles of one lane between two edges
  task automatic ready_cycles(input int lane, input longint from_cycle, input longint to_cycle,
                              output longint cycles [$]);
    cycles.delete();
    for (longint cycle = from_cycle; cycle < to_cycle; cycle++)
      if (ready_trace[cycle % TRACE][lane] === 1'b1)
        cycles.push_back(cycle);
  endtask

  // Step limit on a running lane, then the rate of a legal step
  task automatic check_rate(input int lane, input int cycles_count, input int expected_sum,
                            input int symbols, input string what);
    longint cycles [$];
    longint from_cycle;
    from_cycle = core_edge;
    core_cycles(cycles_count);
    ready_cycles(lane, from_cycle, core_edge - 1, cycles);
    if (cycles.size() < symbols + 2) begin
      fail($sformatf("%s: %0d requests in %0d cycles", what, cycles.size(), cycles_count));
      return;
    end
    for (int i = 0; i + symbols < cycles.size(); i++)
      if (cycles[i + symbols] - cycles[i] != expected_sum)
        fail($sformatf("%s: %0d symbols took %0d cycles, expected %0d", what, symbols,
                       cycles[i + symbols] - cycles[i], expected_sum));
  endtask

  task automatic test_step_limit();
    current_test = "step_limit";
    arm_sources(SOURCE_RANDOM);
    apb_write(lane_reg(2, LANE_STEP), 32'h3000_0000);
    write_ctrl(32'h104);
    core_cycles(20);
    check_rate(2, 200, 32, 3, "step 0x30000000");
    apb_write(lane_reg(2, LANE_STEP), 32'hFFFF_FFFF);
    apb_check(lane_reg(2, LANE_STEP), STEP_MAX, "running STEP after 0xFFFFFFFF");
    check_rate(2, 200, 8, 1, "step written 0xFFFFFFFF");
    apb_write(lane_reg(2, LANE_STEP), 32'h4000_0001);
    apb_check(lane_reg(2, LANE_STEP), STEP_MAX, "running STEP after 0x40000001");
    check_rate(2, 200, 8, 1, "step written 0x40000001");
    apb_write(lane_reg(2, LANE_STEP), 32'h3000_0000);
    apb_check(lane_reg(2, LANE_STEP), 32'h3000_0000, "running STEP restored");
    core_cycles(8);
    check_rate(2, 200, 32, 3, "step 0x30000000 restored");
    stop_case();
  endtask

  // Lane disabled at the edge that ends its sym_ready cycle
  task automatic test_disable_in_ready();
    longint enabled_edge;
    longint disable_edge;
    longint cycles [$];
    logic [31:0] underruns_before;
    logic [31:0] underruns_after;
    int expected;
    int hits;
    current_test = "disable_in_ready";
    hits = 0;
    apb_write(lane_reg(0, LANE_STEP), STEP_MAX);
    apb_write(lane_reg(1, LANE_STEP), STEP_MAX);
    for (int trial = 0; trial < 24; trial++) begin
      arm_sources(SOURCE_IDLE);
      source_mode[1] = SOURCE_RANDOM;
      apb_read(lane_reg(0, LANE_UNDERRUNS), underruns_before);
      enabled_edge = core_edge;
      write_ctrl(32'h103);
      core_cycles(24 + trial % 8);
      #(real'(trial) * core_period_ns * 0.37);
      write_ctrl(32'h0);
      core_cycles(12);

      // The disable edge is four cycles before dac_valid falls
      disable_edge = -1;
      for (longint cycle = enabled_edge + 8; cycle < core_edge; cycle++)
        if (dac_valid_trace[(cycle - 1) % TRACE] === 1'b1 && dac_valid_trace[cycle % TRACE] === 1'b0) begin
          disable_edge = cycle - 4;
          break;
        end
      if (disable_edge < 0) begin
        fail($sformatf("trial %0d: dac_valid never fell after the disable", trial));
        continue;
      end
      ready_cycles(0, enabled_edge, core_edge - 1, cycles);
      expected = 0;
      foreach (cycles[i]) begin
        if (cycles[i] <= disable_edge - 2)
          expected++;
        else if (cycles[i] == disable_edge - 1)
          hits++;
        else
          fail($sformatf("trial %0d: lane 0 asked for a symbol in cycle %0d, disabled at edge %0d", trial,
                         cycles[i], disable_edge));
      end
      ready_cycles(1, disable_edge, core_edge - 1, cycles);
      if (cycles.size() != 0)
        fail($sformatf("trial %0d: lane 1 asked for a symbol after its disable", trial));
      apb_read(lane_reg(0, LANE_UNDERRUNS), underruns_after);
      if (16'(underruns_after - underruns_before) != 16'(expected))
        fail($sformatf("trial %0d: UNDERRUNS rose by %0d, %0d requests ended before the disable edge", trial,
                       16'(underruns_after - underruns_before), expected));
    end
    note($sformatf("%0d of 24 disables landed at the end of a sym_ready cycle", hits));
    if (hits == 0)
      fail("no disable landed at the end of a sym_ready cycle");
  endtask

  // Every lane disabled at each cycle of the symbol period, then one lane from a fresh start
  // At STEP 0x4000_0000 a lane wraps every 4 cycles and asks for a symbol at every second wrap, so
  // a disable edge 1 to 3 or 8 cycles after a request stops it after an odd number of wraps, and
  // one 4 to 7 cycles after it after an even number.
  task automatic test_disable_offsets();
    string fresh_case [3];
    longint enabled_edge;
    longint disable_edge;
    longint cycles [$];
    int lane;
    int waited;
    int delay;
    int write_delay;
    int offset;
    int odd_stops [C];
    int even_stops [C];
    fresh_case = '{"latency_n", "latency_q", "latency_d"};
    for (int l = 0; l < C; l++) begin
      odd_stops[l] = 0;
      even_stops[l] = 0;
    end
    write_delay = 1;
    for (int trial = 0; trial < 16; trial++) begin
      current_test = "disable_offsets";
      lane = (trial % 2 == 0) ? C - 1 : (trial / 2) % 2;
      for (int l = 0; l < C; l++)
        apb_write(lane_reg(l, LANE_STEP), STEP_MAX);
      arm_sources(SOURCE_RANDOM);
      enabled_edge = core_edge;
      write_ctrl(32'h100 | ((32'h1 << C) - 1));
      core_cycles(20);

      // Disable aimed at offset trial / 2 + 1, from the write's delay in the trials before
      waited = 0;
      while (ready_trace[(core_edge - 1) % TRACE][lane] !== 1'b1 && waited < 16) begin
        core_cycles(1);
        waited++;
      end
      delay = (trial / 2 + 1 - write_delay + 16) % 8;
      core_cycles(delay);
      write_ctrl(32'h0);
      core_cycles(12);

      // The disable edge is four cycles before dac_valid falls
      disable_edge = -1;
      for (longint cycle = enabled_edge + 8; cycle < core_edge; cycle++)
        if (dac_valid_trace[(cycle - 1) % TRACE] === 1'b1 && dac_valid_trace[cycle % TRACE] === 1'b0) begin
          disable_edge = cycle - 4;
          break;
        end
      ready_cycles(lane, enabled_edge, disable_edge, cycles);
      if (disable_edge < 0 || cycles.size() == 0) begin
        fail($sformatf("trial %0d: no request of lane %0d before the disable", trial, lane));
        continue;
      end
      offset = int'(disable_edge - cycles[cycles.size() - 1]);
      write_delay = (offset - delay + 16) % 8;
      if (offset < 1 || offset > 8)
        fail($sformatf("trial %0d: lane %0d disabled %0d cycles after its last request", trial, lane, offset));
      else if (offset <= 3 || offset == 8)
        odd_stops[lane]++;
      else
        even_stops[lane]++;

      current_test = $sformatf("disable_offsets lane %0d offset %0d", lane, offset);
      run_case(fresh_case[lane], DISTURB_NONE);
      stop_case();
    end
    current_test = "disable_offsets";
    for (int l = 0; l < C; l++)
      note($sformatf("lane %0d stopped after odd wrap counts %0d times, even %0d times", l, odd_stops[l],
                     even_stops[l]));
    if (odd_stops[C-1] == 0 || even_stops[C-1] == 0)
      fail($sformatf("lane %0d was not stopped after both odd and even wrap counts", C - 1));
  endtask

  // A running lane disabled, reconfigured and enabled again starts from zero
  task automatic test_reenable();
    current_test = "reenable";
    load_case("underrun");
    write_case_setup();
    start_case("underrun");
    wait_core_edge(case_e0 + 402);
    case_outputs = 400;
    compare_output("underrun (first 400 cycles)", 1'b0);
    write_ctrl(32'h0);
    arm_sources(SOURCE_IDLE);
    core_cycles(10);
    run_case("latency_q", DISTURB_NONE);
    stop_case();
    run_case("latency_q", DISTURB_NONE);
    stop_case();
    run_case("latency_d", DISTURB_NONE);
    stop_case();

    // Lanes 0 and 2 stopped in full flow
    load_case("extreme");
    write_case_setup();
    start_case("extreme");
    wait_core_edge(case_e0 + 402);
    case_outputs = 400;
    compare_output("extreme (first 400 cycles)", 1'b0);
    write_ctrl(32'h0);
    arm_sources(SOURCE_IDLE);
    core_cycles(10);
    run_case("latency_n", DISTURB_NONE);
    stop_case();
    run_case("latency_d", DISTURB_NONE);
    stop_case();
  endtask

  // Output of the last cycles against one value
  task automatic check_steady(input logic [31:0] expected, input int cycles, input string what);
    longint from_cycle;
    int errors;
    from_cycle = core_edge;
    core_cycles(cycles);
    errors = 0;
    for (longint cycle = from_cycle; cycle < core_edge - 1; cycle++)
      if (dac_trace[cycle % TRACE] !== expected) begin
        errors++;
        if (errors <= 2)
          fail($sformatf("%s: dac_data %h in cycle %0d, expected %h", what, dac_trace[cycle % TRACE], cycle,
                         expected));
      end
  endtask

  function automatic logic [31:0] random_pair(input int limit);
    return {16'($urandom_range(2 * limit) - limit), 16'($urandom_range(2 * limit) - limit)};
  endfunction

  // One lane reads one entry of each table all the time while APB and LMS write them
  task automatic test_table_forwarding();
    logic [31:0] point;
    logic [31:0] oscillator;
    logic [31:0] next_oscillator;
    logic [31:0] old_output;
    logic [31:0] new_output;
    logic [31:0] record;
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    logic [15:0] mu;
    longint start_edge;
    bit switched;
    current_test = "table_forwarding";
    stop_case();
    apb_write(REG_GAIN, GAIN_RESET);
    apb_write(lane_reg(0, LANE_STEP), STEP_MAX);
    apb_write(lane_reg(0, LANE_FCW), 32'h0);
    apb_write(lane_reg(0, LANE_FORMAT), FORMAT_RESET);
    apb_write(lane_reg(0, LANE_PHASE), 32'h0);
    apb_write(coef_addr(0, 0), 32'h2000_2000);
    for (int pair = 1; pair < 6; pair++)
      apb_write(coef_addr(0, pair), 32'h0);
    point = random_pair(12000);
    oscillator = random_pair(30000);
    apb_write(pd_addr(0, 0), point);
    apb_write(nco_addr(0, 0), oscillator);
    fixed_symbol = 16'h0;
    arm_sources(SOURCE_IDLE);
    source_mode[0] = SOURCE_FIXED;
    write_ctrl(32'h101);
    core_cycles(200);
    check_steady(steady_output(point, oscillator), 40, "steady output");

    // Oscillator entry rewritten while the lane reads it in every cycle
    for (int trial = 0; trial < 12; trial++) begin
      next_oscillator = random_pair(30000);
      old_output = steady_output(point, oscillator);
      new_output = steady_output(point, next_oscillator);
      start_edge = core_edge;
      apb_write(nco_addr(0, 0), next_oscillator);
      core_cycles(12);
      switched = 0;
      for (longint cycle = start_edge; cycle < core_edge - 1; cycle++) begin
        if (dac_trace[cycle % TRACE] === new_output)
          switched = 1;
        else if (dac_trace[cycle % TRACE] !== old_output || switched)
          fail($sformatf("trial %0d: dac_data %h in cycle %0d while oscillator entry 0 changes, old %h new %h",
                         trial, dac_trace[cycle % TRACE], cycle, old_output, new_output));
      end
      if (!switched)
        fail($sformatf("trial %0d: output never took the new oscillator entry", trial));
      oscillator = next_oscillator;
    end

    // Point rewritten over APB
    for (int trial = 0; trial < 4; trial++) begin
      point = random_pair(12000);
      apb_write(pd_addr(0, 0), point);
      core_cycles(150);
      check_steady(steady_output(point, oscillator), 16, "output after a point write");
    end

    // LMS updates of the entry in every symbol slot
    mu = 16'h0008;
    apb_write(REG_MU, 32'(mu));
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    for (int i = 0; i < 240; i++) begin
      record = random_record(0, 0);
      point = lms_apply(point, record, mu);
      send_record(record);
    end
    wait_records_sent(2000, current_test);
    wait_records_done(applied_base, dropped_base, 240, current_test);
    apb_check(pd_addr(0, 0), point, "entry after 240 updates while the lane reads it");
    core_cycles(150);
    check_steady(steady_output(point, oscillator), 16, "output after the updates");
    stop_case();
  endtask
