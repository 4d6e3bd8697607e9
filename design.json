{
  "top": "gloucester_dbf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sample_link_in.sv",
    "rtl/info_link_in.sv",
    "rtl/sample_link_out.sv",
    "rtl/register_port.sv",
    "rtl/unit_control.sv",
    "rtl/fill_path.sv",
    "rtl/htdf_lane.sv",
    "rtl/htdf_engine.sv",
    "rtl/buffer_access.sv",
    "rtl/edge_decision.sv",
    "rtl/luma_edge_filter.sv",
    "rtl/chroma_edge_filter.sv",
    "rtl/transpose_stage.sv",
    "rtl/gloucester_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gloucester_dbf_tb",
    "files": ["tb/gloucester_dbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=addb_random",
      "+test=htdf",
      "+test=addb_narrow_cu",
      "+test=suco",
      "+test=partial",
      "+test=narrow_bigcu",
      "+test=pictures",
      "+test=nonaddb_order",
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=last_errors",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/picture_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/orfs_config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_unit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
