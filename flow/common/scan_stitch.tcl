# Scan chain stitching by location

# Chain count and band height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 1 }]
set band [expr { round(10.0 * $dbu) }]

# Order the scan flops as a snake over horizontal bands of the core
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  set key [expr { $row % 2 ? -$x : $x }]
  lappend flops [list $row $key $inst]
}
if { [llength $flops] < $chains } { error "scan stitch: only [llength $flops] scan flops" }
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Cut the order into SCAN_CHAINS chains of equal length from scan_in[k] to scan_out[k]
# SDFH has only QN, so each chain inverts at every flop.
set total [llength $flops]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set previous [port_net $block "scan_in\[$chain\]"]
  for { set index $first } { $index <= $last } { incr index } {
    set inst [lindex $flops $index 2]
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $block $inst QN]
  }

  # Move scan_out[k] from its tie cell to the chain's last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm eq "NULL" } { error "scan stitch: no port scan_out\[$chain\]" }
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if { [string match TIE* [[$driver getMaster] getName]] } { odb::dbInst_destroy $driver }
      }
      if { [llength [$old getITerms]] == 0 } { odb::dbNet_destroy $old }
    }
  }
  $bterm connect $previous
  puts "scan stitch: chain $chain, [expr { $last - $first + 1 }] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
