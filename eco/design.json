{
  "top": "cps_top",
  "files": [
    "build/cps_eco/src/rtl/cps_pkg.sv",
    "build/cps_eco/src/rtl/cps_reset_sync.sv",
    "build/cps_eco/src/rtl/cps_clock_gate.sv",
    "build/cps_eco/src/rtl/cps_clock_control.sv",
    "build/cps_eco/src/rtl/cps_fifo_ram.sv",
    "build/cps_eco/src/rtl/cps_beam_ram.sv",
    "build/cps_eco/src/rtl/cps_table_ram.sv",
    "build/cps_eco/src/rtl/cps_ingress.sv",
    "build/cps_eco/src/rtl/cps_parser.sv",
    "build/cps_eco/src/rtl/cps_config.sv",
    "build/cps_eco/src/rtl/cps_beam_map.sv",
    "build/cps_eco/src/rtl/cps_symbol_timer.sv",
    "build/cps_eco/src/rtl/cps_lane.sv",
    "build/cps_eco/src/rtl/cps_builder.sv",
    "build/cps_eco/src/rtl/cps_egress.sv",
    "build/cps_eco/src/rtl/cps_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cps_tb",
    "files": ["build/cps_eco/src/tb/cps_model.sv", "build/cps_eco/src/tb/cps_tb.sv"],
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
      "+test=admission",
      "+test=busy_tick",
      "+test=window_write",
      "+test=skipped_tick",
      "+test=rewrite,high_section",
      "+test=drops",
      "+test=full_carrier"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/cps_eco/src/tb/cps_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cps_func.sdc"]},
  "goal": {"figure": "overlap_throughput_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
