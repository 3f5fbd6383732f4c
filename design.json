{
  "top": "tegu_bin",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/prim_in.sv",
    "rtl/edge_setup.sv",
    "rtl/cov_walk.sv",
    "rtl/tile_xbar.sv",
    "rtl/bin_bank.sv",
    "rtl/axi_write_port.sv",
    "rtl/list_writer.sv",
    "rtl/mode_unit.sv",
    "rtl/frame_ctrl.sv",
    "rtl/core_status.sv",
    "rtl/reg_file.sv",
    "rtl/tegu_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": true},
    {"port": "m_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "tegu_bin_tb",
    "files": [
      "tb/tegu_bin_tb_pkg.sv",
      "tb/tegu_bin_tb_tests.sv",
      "tb/axi_memory.sv",
      "tb/prim_driver.sv",
      "tb/raster_model.sv",
      "tb/reg_master.sv",
      "tb/tegu_bin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crossings +seed=2",
      "+test=thresholds +seed=3",
      "+test=chunks +seed=4",
      "+test=tokens +seed=5",
      "+test=backpressure +seed=6",
      "+test=errors +seed=7",
      "+test=registers +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_all +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/tegu_bin.func.sdc"]},
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
