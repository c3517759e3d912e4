{
  "top": "anycast_resolver",
  "files": [
    "rtl/common/resolver_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/header_ram.sv",
    "rtl/common/member_bank.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/carry_save_adder.sv",
    "rtl/lane/carry_save_tree.sv",
    "rtl/lane/lane_index.sv",
    "rtl/lane/member_select.sv",
    "rtl/lane/pick_multiplier.sv",
    "rtl/lane/range_match.sv",
    "rtl/lane/range_resolve.sv",
    "rtl/lane/range_table.sv",
    "rtl/lane/resolve_tree.sv",
    "rtl/lane/table_ops.sv",
    "rtl/lane/resolver_lane.sv",
    "rtl/top/request_stage.sv",
    "rtl/top/srgb_table.sv",
    "rtl/top/srgb_lookup.sv",
    "rtl/top/result_stage.sv",
    "rtl/top/register_port.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/update_broadcast.sv",
    "rtl/top/sensor_interface.sv",
    "rtl/top/anycast_resolver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "reg_clk",
      "period_ns": 1.334,
      "target_ns": 1.334
    },
    {
      "port": "sensor_ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anycast_resolver_tb",
    "files": [
      "views/thermal_sensor/thermal_sensor_stimulus.sv",
      "tb/anycast_resolver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=table_writes",
      "+test=directed",
      "+test=resets",
      "+test=random_start +seed=7",
      "+test=readback",
      "+test=sensor",
      "+test=register_map",
      "+test=range_order",
      "+test=range_fields",
      "+test=range_bounds",
      "+test=hysteresis"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/resolver_model.py",
  "macros": [
    "resolver_lane",
    "fakeram7_256x32",
    "fakeram_256x64",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/anycast_resolver/config.mk",
    "sdc": [
      "constraints/anycast_resolver.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
