// Golden cases of the reference model, run against the composite output

  logic [31:0] case_meta [16];
  logic [47:0] case_setup [MAX_SETUP];
  logic [31:0] case_dac [MAX_OUTPUT];
  logic [31:0] case_records [MAX_RECORDS];
  logic [47:0] case_readback [MAX_READBACK];
  int case_writes;
  logic [31:0] case_ctrl;
  int case_outputs;
  int case_reference;
  int case_t0;
  int case_record_count;
  int case_readbacks;
  int case_latency;
  int case_isolated_lane;
  int case_isolated_index;
  longint case_e0;

  // Results for the figures
  int latency_results [$];
  real cycles_per_symbol = 0.0;

  // Disturbances applied while a case runs
  localparam int DISTURB_NONE = 0;
  localparam int DISTURB_APB_RESET = 1;
  localparam int DISTURB_ERR_RESET = 2;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      case_meta[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "meta.hex"}, case_meta);
    for (int i = 0; i <= 10; i++)
      if (case_meta[i] === 32'hDEAD_BEEF)
        fail($sformatf("case %s: meta.hex has no word %0d", name, i));
    case_writes = int'(case_meta[0]);
    case_ctrl = case_meta[1];
    case_outputs = int'(case_meta[2]);
    case_reference = int'(case_meta[3]);
    case_t0 = int'(case_meta[4]);
    source_length = int'(case_meta[5]);
    case_record_count = int'(case_meta[6]);
    case_readbacks = int'(case_meta[7]);
    case_latency = int'(case_meta[8]);
    case_isolated_lane = (case_meta[9] == 32'hFFFF_FFFF) ? -1 : int'(case_meta[9]);
    case_isolated_index = (case_meta[10] == 32'hFFFF_FFFF) ? -1 : int'(case_meta[10]);
    if (case_writes > MAX_SETUP || case_outputs > MAX_OUTPUT || C * source_length > MAX_SYMBOLS ||
        case_record_count > MAX_RECORDS || case_readbacks > MAX_READBACK || case_reference >= C) begin
      fail($sformatf("case %s: sizes in meta.hex beyond the testbench buffers", name));
      case_writes = 0;
      case_outputs = 0;
      source_length = 0;
      case_record_count = 0;
      case_readbacks = 0;
      case_reference = 0;
    end
    if (case_writes > 0)
      $readmemh({folder, "setup.hex"}, case_setup, 0, case_writes - 1);
    if (source_length > 0)
      $readmemh({folder, "sym.hex"}, case_sym, 0, C * source_length - 1);
    if (case_outputs > 0)
      $readmemh({folder, "dac.hex"}, case_dac, 0, case_outputs - 1);
    if (case_record_count > 0)
      $readmemh({folder, "records.hex"}, case_records, 0, case_record_count - 1);
    if (case_readbacks > 0)
      $readmemh({folder, "readback.hex"}, case_readback, 0, case_readbacks - 1);
  endtask

  task automatic write_case_setup();
    for (int i = 0; i < case_writes; i++)
      apb_write(case_setup[i][47:32], case_setup[i][31:0]);
  endtask

  // Starts a loaded case with its CTRL write and finds its enabling edge E0
  task automatic start_case(input string name);
    longint start_edge;
    longint end_edge;
    int waited;
    arm_sources(SOURCE_CASE);
    core_cycles(2);
    start_edge = core_edge;
    write_ctrl(case_ctrl);
    end_edge = core_edge;
    for (int i = 0; i < case_record_count; i++)
      send_record(case_records[i]);

    waited = 0;
    while (first_ready_edge[case_reference] < 0 && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (first_ready_edge[case_reference] < 0) begin
      fail($sformatf("case %s: no sym_ready on reference lane %0d", name, case_reference));
      case_e0 = end_edge;
    end else begin
      case_e0 = first_ready_edge[case_reference] - case_t0;
    end
    if (case_e0 <= start_edge || case_e0 >= end_edge)
      fail($sformatf("case %s: E0 %0d outside the CTRL write (edges %0d to %0d)", name, case_e0,
                     start_edge, end_edge));
  endtask

  // Output of cycles E0 to E0 + N - 1 against dac.hex
  task automatic compare_output(input string name, input bit prior_out_en);
    int errors;
    longint index;
    logic expected_valid;
    errors = 0;
    for (int cycle = 0; cycle < case_outputs; cycle++) begin
      index = (case_e0 + cycle) % TRACE;
      expected_valid = (cycle < 4) ? prior_out_en : case_ctrl[OUT_EN_BIT];
      if (dac_trace[index] !== case_dac[cycle] || dac_valid_trace[index] !== expected_valid) begin
        errors++;
        if (errors <= 8)
          fail($sformatf("case %s cycle %0d: dac_data %h dac_valid %b, expected %h %b", name, cycle,
                         dac_trace[index], dac_valid_trace[index], case_dac[cycle], expected_valid));
      end
    end
    if (errors > 8)
      fail($sformatf("case %s: %0d output cycles differ in all", name, errors));
    note($sformatf("case %s: %0d output cycles compared, %0d differ", name, case_outputs, errors));
  endtask

  // From the edge that takes the isolated symbol to the first non-zero dac_data
  task automatic measure_latency(input string name);
    longint taken;
    longint index;
    int latency;
    if (case_isolated_lane < 0)
      return;
    taken = -1;
    foreach (take_entry[i])
      if (take_lane[i] == case_isolated_lane && take_entry[i] == case_isolated_index)
        taken = take_edge[i];
    if (taken < 0) begin
      fail($sformatf("case %s: isolated symbol %0d of lane %0d never taken", name, case_isolated_index,
                     case_isolated_lane));
      return;
    end
    for (longint edge_number = case_e0; edge_number <= taken; edge_number++)
      if (dac_trace[edge_number % TRACE] !== 32'h0) begin
        fail($sformatf("case %s: output not zero before the isolated symbol", name));
        return;
      end
    latency = -1;
    for (longint edge_number = taken; edge_number < case_e0 + case_outputs; edge_number++) begin
      index = edge_number % TRACE;
      if (dac_trace[index] !== 32'h0) begin
        latency = int'(edge_number - taken);
        break;
      end
    end
    if (latency < 0) begin
      fail($sformatf("case %s: the isolated symbol never reached dac_data", name));
      return;
    end
    latency_results.push_back(latency);
    note($sformatf("case %s: latency %0d cycles", name, latency));
    if (latency != LATENCY_EXPECTED || latency != case_latency)
      fail($sformatf("case %s: latency %0d, the specification gives %0d and the model %0d", name,
                     latency, LATENCY_EXPECTED, case_latency));
  endtask

  // Mean cycles between taken symbols of the slowest lane
  function automatic real slowest_symbol_interval();
    real slowest;
    real mean;
    int count;
    longint first;
    longint last;
    slowest = 0.0;
    for (int lane = 0; lane < C; lane++) begin
      count = 0;
      foreach (take_lane[i])
        if (take_lane[i] == lane) begin
          if (count == 0)
            first = take_edge[i];
          last = take_edge[i];
          count++;
        end
      if (count < 2)
        continue;
      mean = real'(last - first) / real'(count - 1);
      if (mean > slowest)
        slowest = mean;
    end
    return slowest;
  endfunction

  task automatic check_readback(input string name);
    logic [31:0] data;
    for (int i = 0; i < case_readbacks; i++) begin
      apb_read(case_readback[i][47:32], data);
      if (data !== case_readback[i][31:0])
        fail($sformatf("case %s readback %0d: %h at %h, expected %h", name, i, data,
                       case_readback[i][47:32], case_readback[i][31:0]));
    end
  endtask

  // One golden case from a state in which every lane has been disabled for at least 8 cycles.
  // Cases run in one process, so their code exists once; callers queue them.
  string case_queue [$];
  int disturbance_queue [$];
  int cases_issued = 0;
  int cases_done = 0;

  task automatic run_case(input string name, input int disturbance);
    int ticket;
    case_queue.push_back(name);
    disturbance_queue.push_back(disturbance);
    cases_issued++;
    ticket = cases_issued;
    wait (cases_done >= ticket);
  endtask

  initial begin
    forever begin
      wait (cases_issued > cases_done);
      run_case_body(case_queue.pop_front(), disturbance_queue.pop_front());
      cases_done++;
    end
  end

  task automatic run_case_body(input string name, input int disturbance);
    logic [31:0] applied_base;
    logic [31:0] dropped_base;
    bit prior_out_en;
    load_case(name);
    note($sformatf("case %s: %0d writes, CTRL %h, %0d cycles, %0d records", name, case_writes, case_ctrl,
                   case_outputs, case_record_count));
    if (ctrl_shadow[C-1:0] != '0) begin
      write_ctrl(32'h0);
      core_cycles(12);
    end
    prior_out_en = ctrl_shadow[OUT_EN_BIT];
    apb_read(REG_REC_APPLIED, applied_base);
    apb_read(REG_REC_DROPPED, dropped_base);
    write_case_setup();
    start_case(name);

    fork
      wait_core_edge(case_e0 + case_outputs + 2);
      disturb(disturbance);
    join

    compare_output(name, prior_out_en);
    measure_latency(name);
    if (case_record_count > 0) begin
      wait_records_sent(4000, {"case ", name});
      wait_records_done(applied_base, dropped_base, case_record_count, {"case ", name});
    end
    check_readback(name);
  endtask

  task automatic stop_case();
    write_ctrl(32'h0);
    arm_sources(SOURCE_IDLE);
    core_cycles(12);
  endtask
