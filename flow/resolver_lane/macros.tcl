# Lane macro row

# Find the header and the member banks by master
set block [ord::get_db_block]
set header {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram7_256x32* $master] } {
    lappend header $inst
  } elseif { [string match fakeram_256x64* $master] } {
    lappend banks $inst
  }
}
if { [llength $header] != 1 || [llength $banks] != 4 } {
  error "lane macros: expected one header and four banks, found [llength $header] and [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# Put the header between the banks it addresses
set row [list [lindex $banks 0] [lindex $banks 1] $header [lindex $banks 2] [lindex $banks 3]]

# Stand the row on the south edge of the core, with a channel west of each macro
# Each macro has its M4 pins along its west edge. The channel holds wires only, because the
# rows stop MACRO_ROWS_HALO_X beside a macro.
set channel 6.0
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr { [$core xMin] / double($dbu) + $channel }]
set y [expr { [$core yMin] / double($dbu) }]
foreach inst $row {
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "lane macros: [$inst getName] at [format %.3f $x] [format %.3f $y] R0"
  set x [expr { $x + $width + $channel }]
}
