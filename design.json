{
  "top": "bureya_dpd",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/reset_ctrl.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/err_cdc_fifo.sv",
    "rtl/err_queue.sv",
    "rtl/lms_update.sv",
    "rtl/lane_input.sv",
    "rtl/pd_table.sv",
    "rtl/resample_ctrl.sv",
    "rtl/booth_recoder.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/rrc_filter.sv",
    "rtl/farrow_interp.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/carrier_lane.sv",
    "rtl/combiner_sum.sv",
    "rtl/bureya_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.0909, "target_ns": 9.0909},
    {"port": "clk_apb", "period_ns": 20, "target_ns": 20},
    {"port": "clk_err", "period_ns": 16, "target_ns": 16}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": false},
    {"port": "rst_err_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bureya_dpd_tb",
    "files": ["tb/bureya_dpd_tb_pkg.sv", "tb/bureya_dpd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=underrun",
      "+test=mixed",
      "+test=lms",
      "+test=tables",
      "+test=reenable",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_len +seed=1",
      "+test=reset_len +seed=2",
      "+test=clock_stopped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bureya_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/stages.mk", "sdc": ["constraints/layout.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
