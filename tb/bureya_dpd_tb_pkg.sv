// Register map and reference arithmetic for the bureya_dpd testbench
package bureya_dpd_tb_pkg;

  // Block registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_GAIN = 16'h000C;
  localparam logic [15:0] REG_MU = 16'h0010;
  localparam logic [15:0] REG_REC_DROPPED = 16'h0014;
  localparam logic [15:0] REG_REC_APPLIED = 16'h0018;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h001C;

  // Lane register offsets
  localparam logic [15:0] LANE_STEP = 16'h0000;
  localparam logic [15:0] LANE_FCW = 16'h0004;
  localparam logic [15:0] LANE_FORMAT = 16'h0008;
  localparam logic [15:0] LANE_PHASE = 16'h000C;
  localparam logic [15:0] LANE_UNDERRUNS = 16'h0010;
  localparam logic [15:0] LANE_COEF = 16'h0020;

  localparam logic [31:0] ID_BASE = 32'h4244_0100;
  localparam logic [31:0] STEP_MAX = 32'h4000_0000;
  localparam logic [31:0] GAIN_RESET = 32'h0000_1000;
  localparam logic [31:0] FORMAT_RESET = 32'h0000_0007;
  localparam int OUT_EN_BIT = 8;
  localparam int QUEUE_FULL_BIT = 8;
  localparam int QUEUE_DEPTH = 256;
  localparam int FIFO_DEPTH = 8;

  // Case buffers
  localparam int MAX_SETUP = 4096;
  localparam int MAX_SYMBOLS = 16384;
  localparam int MAX_OUTPUT = 16384;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_READBACK = 2048;

  // Timing limits of the interface
  localparam int APB_TIMEOUT_CYCLES = 40;
  localparam int LATENCY_LIMIT = 32;
  localparam int LATENCY_EXPECTED = 26;

  function automatic logic [15:0] lane_reg(input int lane, input logic [15:0] offset);
    return 16'h0100 + 16'(lane * 16'h40) + offset;
  endfunction

  function automatic logic [15:0] pd_addr(input int lane, input int entry);
    return 16'h1000 + 16'(lane * 16'h800) + 16'(entry * 4);
  endfunction

  function automatic logic [15:0] nco_addr(input int lane, input int entry);
    return 16'h4000 + 16'(lane * 16'h400) + 16'(entry * 4);
  endfunction

  function automatic logic [15:0] coef_addr(input int lane, input int pair);
    return lane_reg(lane, LANE_COEF + 16'(pair * 4));
  endfunction

  function automatic logic [31:0] make_record(input int carrier, input int entry, input int error_q,
                                              input int error_i);
    logic [31:0] record;
    record[31:29] = 3'(carrier);
    record[28:20] = 9'(entry);
    record[19:10] = 10'(error_q);
    record[9:0] = 10'(error_i);
    return record;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // LMS step on one 16-bit half
  function automatic logic [15:0] lms_half(input logic [15:0] old, input logic [9:0] error,
                                           input logic [15:0] mu);
    longint e;
    longint delta;
    e = longint'($signed(error));
    delta = (e * longint'(mu) + 128) >>> 8;
    return 16'(sat16(longint'($signed(old)) - delta));
  endfunction

  function automatic logic [31:0] lms_apply(input logic [31:0] old, input logic [31:0] record,
                                            input logic [15:0] mu);
    return {lms_half(old[31:16], record[19:10], mu), lms_half(old[15:0], record[9:0], mu)};
  endfunction

  // Steady output of one lane with every symbol on one table entry
  // With c[0] = c[1] = 0x2000 and the other coefficients 0, both filter phases sum to 0x4000, so
  // the window holds one value, the interpolator gives 0.75 of it at any mu, and an oscillator at
  // phase 0 uses table entry 0 as it stands. GAIN is 0x1000.
  function automatic logic [31:0] steady_output(input logic [31:0] point, input logic [31:0] nco_entry);
    longint filtered_i;
    longint filtered_q;
    longint cosine;
    longint sine;
    longint mixed_i;
    longint mixed_q;
    filtered_i = sat16((6 * ((longint'($signed(point[15:0])) + 1) >>> 1) + 4) >>> 3);
    filtered_q = sat16((6 * ((longint'($signed(point[31:16])) + 1) >>> 1) + 4) >>> 3);
    cosine = longint'($signed(nco_entry[15:0]));
    sine = longint'($signed(nco_entry[31:16]));
    mixed_i = (filtered_i * cosine - filtered_q * sine + 16384) >>> 15;
    mixed_q = (filtered_i * sine + filtered_q * cosine + 16384) >>> 15;
    return {16'(sat16(mixed_q)), 16'(sat16(mixed_i))};
  endfunction

endpackage
