# Clock balance of the routed top, one corner

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TIMING_SPEF)
set corner $::env(REPORT_CORNER)
puts "clock report: $corner, [file tail $::env(ODB)]"

# Mean arrival of each clock's registers
set core_mean [mean_clock_arrival core_clk]
set reg_mean [mean_clock_arrival reg_clk]
puts [format "clock report: %s mean arrival core_clk %.1f ps, reg_clk %.1f ps, gap %.1f ps" \
  $corner $core_mean $reg_mean [expr { $core_mean - $reg_mean }]]

# Arrival and slew at each lane's clock pin
foreach pin [get_pins u_lane*/core_clk] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts [format "clock report: %s %s pin %.1f ps, slew %.1f ps" $corner [get_full_name $pin] \
    [expr { ($early + $late) / 2.0 }] [get_property $pin slew_max_rise]]
}

# Hold buffers on the paths between reg_clk and core_clk, each way
proc hold_buffers { from to } {
  set cells [dict create]
  set worst_hold INF
  set worst_setup INF
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst_hold eq "INF" || $slack < $worst_hold } { set worst_hold $slack }
    foreach pin [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $pin pin]]
      if { $cell eq "" } { continue }
      set name [get_full_name $cell]
      if { [string match hold* $name] } { dict set cells $name [get_property $cell ref_name] }
    }
  }
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst_setup [get_property $path slack]
  }
  set area 0.0
  foreach {name master} $cells {
    set area [expr { $area + [[[ord::get_db] findMaster $master] getWidth] * [[[ord::get_db] findMaster $master] getHeight] }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [dict size $cells] [expr { $area / double($dbu * $dbu) }] $worst_setup $worst_hold
}

foreach { from to } { reg_clk core_clk core_clk reg_clk } {
  lassign [hold_buffers $from $to] count area setup hold
  puts [format "clock report: %s %s to %s: %d hold buffers, %.2f um2, worst setup %s ps, worst hold %s ps" \
    $corner $from $to $count $area $setup $hold]
}
