// Lead phase and schedule of one lane. The lead phase is PHASE in the first cycle after the
// enable and then adds STEP every cycle, and each carry out of that sum is a wrap, which asks
// for one filter sample and, when its number is even, for a symbol. Delayed copies of the wraps
// and of the phase start the filter and drive the interpolator's window shift and mu.

module resample_ctrl (
  input  logic        clk_lane,
  input  logic        clear,
  input  logic [31:0] step,
  input  logic [31:0] phase,
  output logic        sym_req,
  output logic        filt_start,
  output logic        filt_odd,
  output logic        farrow_shift,
  output logic [15:0] farrow_mu
);

  localparam int START_DELAY = 4;
  localparam int SHIFT_DELAY = 11;
  localparam int MU_DELAY = 12;

  // Lead phase
  logic        running;
  logic [31:0] lead;
  logic [31:0] lead_now;
  logic [32:0] lead_sum;
  logic        carry;

  assign lead_now = running ? lead : phase;
  assign lead_sum = {1'b0, lead_now} + {1'b0, step};
  assign carry = lead_sum[32];

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      running <= 1'b0;
      lead <= '0;
    end else begin
      running <= 1'b1;
      lead <= lead_sum[31:0];
    end
  end

  // Wrap numbering
  logic wrap;
  logic wrap_odd;
  logic next_odd;

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      wrap <= 1'b0;
      wrap_odd <= 1'b0;
      next_odd <= 1'b0;
      sym_req <= 1'b0;
    end else begin
      wrap <= carry;
      wrap_odd <= next_odd;
      next_odd <= next_odd ^ carry;
      sym_req <= carry & !next_odd;
    end
  end

  // Filter and interpolator timing
  logic [SHIFT_DELAY-1:0] wrap_delay;
  logic [START_DELAY-1:0] odd_delay;
  logic [15:0]            mu_delay [1:MU_DELAY];

  always_ff @(posedge clk_lane) begin
    if (clear) begin
      wrap_delay <= '0;
      odd_delay <= '0;
      for (int i = 1; i <= MU_DELAY; i++) begin
        mu_delay[i] <= '0;
      end
    end else begin
      wrap_delay <= {wrap_delay[SHIFT_DELAY-2:0], wrap};
      odd_delay <= {odd_delay[START_DELAY-2:0], wrap_odd};
      mu_delay[1] <= lead_now[31:16];
      for (int i = 2; i <= MU_DELAY; i++) begin
        mu_delay[i] <= mu_delay[i-1];
      end
    end
  end

  assign filt_start = wrap_delay[START_DELAY-1];
  assign filt_odd = odd_delay[START_DELAY-1];
  assign farrow_shift = wrap_delay[SHIFT_DELAY-1];
  assign farrow_mu = mu_delay[MU_DELAY];

endmodule
