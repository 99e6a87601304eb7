// Reset sequencing of the core, APB and error-link domains.
// The core pin is synchronized and the internal core reset asserts eight edges after the
// synchronized pin first reads low, so every unit finishes its macro access first; core_stop
// covers those eight edges. The "core is up" flag is cleared by the pin itself and set one edge
// after the internal reset releases, and the APB and error sides sample it. Each far-side reset
// enters clk_core through a plain synchronizer, so it asserts and releases at clk_core edges.
module reset_ctrl (
  input  logic clk_core,
  input  logic clk_apb,
  input  logic clk_err,
  input  logic rst_core_n,
  input  logic rst_apb_n,
  input  logic rst_err_n,
  input  logic test_mode,

  // clk_core
  output logic core_rst_n,
  output logic core_stop,
  output logic apb_up,
  output logic err_up,

  // clk_apb
  output logic apb_rst_n,
  output logic core_up_apb,

  // clk_err
  output logic err_rst_n,
  output logic core_up_err
);

  logic       core_pin;
  logic [7:0] stop_delay;
  logic       core_up;
  logic       apb_pin;
  logic       err_pin;
  logic       core_up_apb_sync;
  logic       core_up_err_sync;

  // core pin
  sync_cell u_core_pin_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_pin)
  );

  // eight-edge delay
  always_ff @(posedge clk_core) begin
    stop_delay[0] <= !core_pin;
    for (int i = 1; i < 8; i++) begin
      stop_delay[i] <= stop_delay[i-1] && !core_pin;
    end
  end

  // The reset asserts with stop_delay[7] and releases with core_pin, each a flop output that
  // changes only at an edge while the other is steady for any pin pulse of the minimum length.
  assign core_rst_n = test_mode ? rst_core_n : (core_pin || !stop_delay[7]);
  assign core_stop  = !core_pin;

  // core is up
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_rst_n;
    end
  end

  // far-side resets seen by the core
  sync_cell u_apb_pin_sync (
    .clk (clk_core),
    .d   (rst_apb_n),
    .q   (apb_pin)
  );

  sync_cell u_err_pin_sync (
    .clk (clk_core),
    .d   (rst_err_n),
    .q   (err_pin)
  );

  assign apb_up = test_mode ? rst_apb_n : apb_pin;
  assign err_up = test_mode ? rst_err_n : err_pin;

  // APB domain
  reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_pin_n (rst_apb_n),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  sync_cell u_core_up_apb_sync (
    .clk (clk_apb),
    .d   (core_up),
    .q   (core_up_apb_sync)
  );

  assign core_up_apb = test_mode ? rst_core_n : core_up_apb_sync;

  // error-link domain
  reset_sync u_err_reset_sync (
    .clk       (clk_err),
    .rst_pin_n (rst_err_n),
    .test_mode (test_mode),
    .rst_n     (err_rst_n)
  );

  sync_cell u_core_up_err_sync (
    .clk (clk_err),
    .d   (core_up),
    .q   (core_up_err_sync)
  );

  assign core_up_err = test_mode ? rst_core_n : core_up_err_sync;

endmodule
