rtl/common/resolver_pkg.sv
rtl/common/clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
models/fakeram7_256x32.sv
models/fakeram_256x64.sv
rtl/common/header_ram.sv
rtl/common/member_bank.sv
rtl/lane/carry_save_adder.sv
rtl/lane/carry_save_tree.sv
rtl/lane/pick_multiplier.sv
rtl/lane/resolve_tree.sv
rtl/lane/range_table.sv
rtl/lane/range_match.sv
rtl/lane/range_resolve.sv
rtl/lane/lane_index.sv
rtl/lane/member_select.sv
rtl/lane/table_ops.sv
rtl/lane/resolver_lane.sv
