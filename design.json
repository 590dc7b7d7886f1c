{
  "top": "cps_top",
  "files": [
    "rtl/cps_pkg.sv",
    "rtl/cps_reset_sync.sv",
    "rtl/cps_clock_gate.sv",
    "rtl/cps_clock_control.sv",
    "rtl/cps_fifo_ram.sv",
    "rtl/cps_beam_ram.sv",
    "rtl/cps_table_ram.sv",
    "rtl/cps_ingress.sv",
    "rtl/cps_parser.sv",
    "rtl/cps_config.sv",
    "rtl/cps_beam_map.sv",
    "rtl/cps_symbol_timer.sv",
    "rtl/cps_lane.sv",
    "rtl/cps_builder.sv",
    "rtl/cps_egress.sv",
    "rtl/cps_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cps_tb",
    "files": ["tb/cps_model.sv", "tb/cps_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset,reset_pulse",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=admission",
      "+test=busy_tick",
      "+test=window_write",
      "+test=skipped_tick",
      "+test=rewrite,high_section",
      "+test=drops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cps_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cps_func.sdc"]},
  "goal": {"figure": "overlap_throughput_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
