# Static drop of the top grid from the bumps

foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# Take the lanes and the sensor at their planned power
# The lane's own power is not known before its layout, so LANE_POWER_W stands in for it.
foreach inst [get_cells u_lane*] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $::env(LANE_POWER_W)
}
set_pdnsim_inst_power -inst u_sensor -power 0.0005

# Solve each net from its bumps
set vdd 0.63
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/bumps_$net.vsrc \
    -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}

# Report the worst drop at the sensor's supply pins
foreach net {VDD VSS} {
  set worst 0
  set file [open $::env(OUT_DIR)/$net.voltage.csv]
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] < 6 || [lindex $fields 0] ne "u_sensor" } { continue }
    set volts [lindex $fields end]
    set drop [expr { $net eq "VDD" ? $vdd - $volts : $volts }]
    if { $drop > $worst } { set worst $drop }
  }
  close $file
  puts [format "sensor %s drop %.2f mV, %.2f%% of %.2f V" $net [expr { $worst * 1000 }] [expr { 100 * $worst / $vdd }] $vdd]
}
