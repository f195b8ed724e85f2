{
  "top": "mdf_tile",
  "files": [
    "rtl/mdf_sync.sv",
    "rtl/mdf_reset_sync.sv",
    "rtl/mdf_clock_gate.sv",
    "rtl/mdf_crossbar.sv",
    "rtl/mdf_filter.sv",
    "rtl/mdf_equalizer.sv",
    "rtl/mdf_port_counters.sv",
    "rtl/mdf_tile_regs.sv",
    "rtl/mdf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mdf_tb",
    "files": [
      "rtl/mdf_header_parser.sv",
      "rtl/mdf_spine_stage.sv",
      "rtl/mdf_ahb_slave.sv",
      "rtl/mdf_reg_bridge.sv",
      "rtl/mdf_reg_hub.sv",
      "rtl/mdf_top.sv",
      "model/mdf_model.sv",
      "tb/mdf_tb.sv"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter,enable_new_lane",
      "+test=runts,read_clear_same_edge,lane_sweep",
      "+test=bit_slip,read_clear_refused",
      "+test=reconfig",
      "+test=registers,read_clear",
      "+test=core_reset,read_clear_core_reset",
      "+test=core_reset,read_clear_core_reset +stop_clock=1",
      "+test=fabric_reset,read_clear_fabric_reset",
      "+test=lost_end,read_clear_back_to_back",
      "+test=bridge_race,fabric_core_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdf_tile/config.mk",
    "sdc": ["constraints/mdf_tile.flow.sdc", "constraints/mdf_tile.ports.sdc"]
  },
  "goal": {"figure": "ir_drop_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
