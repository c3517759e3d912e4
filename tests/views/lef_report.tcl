# LEF report for the views test

read_lef $::env(QA_TECH_LEF)
read_lef $::env(QA_LEF)

set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set master [$db findMaster $::env(QA_MASTER)]
if {$master eq "NULL"} {
  puts "error: no master $::env(QA_MASTER)"
  exit 1
}

# print the size, pins and obstructions in um
puts "master [$master getName] [$master getType] [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]"
foreach term [$master getMTerms] {
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      puts "shape [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "obs [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
puts "end"
