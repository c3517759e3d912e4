# Scan flop swap

# Every DFFHQN of the block becomes a scan flop
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } { error "scan swap: no net scan_en" }

# Replace each DFFHQN by the SDFH of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive vt] } { continue }
  set name [$inst getName]
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if { $twin eq "NULL" } { error "scan swap: no scan twin for $master" }

  # Note the nets, then rebuild the flop under the same name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus $status
  dict for { pin net } $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped"
