{
  "top": "anycast_resolver",
  "files": [
    "build/eco/src/rtl/common/resolver_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/header_ram.sv",
    "build/eco/src/rtl/common/member_bank.sv",
    "build/eco/src/rtl/common/bit_sync.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/lane/carry_save_adder.sv",
    "build/eco/src/rtl/lane/carry_save_tree.sv",
    "build/eco/src/rtl/lane/lane_index.sv",
    "build/eco/src/rtl/lane/member_select.sv",
    "build/eco/src/rtl/lane/pick_multiplier.sv",
    "build/eco/src/rtl/lane/range_match.sv",
    "build/eco/src/rtl/lane/range_resolve.sv",
    "build/eco/src/rtl/lane/range_table.sv",
    "build/eco/src/rtl/lane/resolve_tree.sv",
    "build/eco/src/rtl/lane/table_ops.sv",
    "build/eco/src/rtl/lane/resolver_lane.sv",
    "build/eco/src/rtl/top/request_stage.sv",
    "build/eco/src/rtl/top/srgb_table.sv",
    "build/eco/src/rtl/top/srgb_lookup.sv",
    "build/eco/src/rtl/top/result_stage.sv",
    "build/eco/src/rtl/top/register_port.sv",
    "build/eco/src/rtl/top/core_registers.sv",
    "build/eco/src/rtl/top/update_broadcast.sv",
    "build/eco/src/rtl/top/sensor_interface.sv",
    "build/eco/src/rtl/top/anycast_resolver.sv"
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
      "build/eco/src/views/thermal_sensor/thermal_sensor_stimulus.sv",
      "build/eco/src/tb/anycast_resolver_tb.sv"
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
  "model": "build/eco/src/model/resolver_model.py",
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
      "build/eco/src/constraints/anycast_resolver.sdc"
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
