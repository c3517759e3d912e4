# Functional ECO of the routed top

# Read both corners, the released routed top and the patched constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
puts "eco: [llength [$block getInsts]] instances in the released top"

# Note the released places, so that the moved cells can be counted
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

# Take out the fillers, so that new cells find free sites
remove_fillers
global_route -start_incremental

# Nets whose pins change lose their wires at the end
set touched [dict create]
proc touch { net } {
  if { $net ne "NULL" } { dict set ::touched [$net getName] 1 }
}

# Names of the synthesized netlist as the database keeps them, with escaped brackets
proc db_name { name } {
  regsub -all {\\?([][])} $name {\\\1} escaped
  return $escaped
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst eq "NULL" } { set inst [$::block findInst $name] }
  if { $inst eq "NULL" } { error "eco: no instance $name" }
  return $inst
}

proc find_pin { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "eco: no pin [$inst getName]/$pin" }
  return $iterm
}

# Net of a reference in the cone list: a copied net, a released or new pin, or a port
proc resolve_net { ref } {
  if { [regexp {^eco:(.+)$} $ref -> name] } {
    set net [$::block findNet eco$name]
    if { $net eq "NULL" } { set net [odb::dbNet_create $::block eco$name] }
    return $net
  }
  if { [regexp {^pin:(.+):([^:]+)$} $ref -> inst_name pin] } {
    set iterm [find_pin [find_inst $inst_name] $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin"]
      $iterm connect $net
    }
    return $net
  }
  if { [regexp {^port:(.+)$} $ref -> port] } {
    set bterm [$::block findBTerm $port]
    if { $bterm eq "NULL" } { error "eco: no port $port" }
    set net [$bterm getNet]

    # Take an input past its port buffer, which every port keeps
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } { return [$output getNet] }
        }
      }
    }
    error "eco: no buffer behind port $port"
  }
  error "eco: unread reference $ref"
}

proc connect_pin { iterm net } {
  touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
  touch $net
}

# Read the cone list
set lines {}
set list_file [open $::env(ECO_CONES)]
while { [gets $list_file line] >= 0 } {
  if { $line eq "" || [string match "#*" $line] } { continue }
  lappend lines [split $line "\t"]
}
close $list_file

# Create the new registers as scan flops on their neighbours' gated clock and scan enable
set new_cells {}
set new_registers {}
set created [dict create]
foreach fields $lines {
  lassign $fields kind name master reference
  if { $kind ne "register" } { continue }
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive vt] } { error "eco: no scan twin for $master" }
  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [db_name $name]]
  set peer [find_inst $reference]
  connect_pin [find_pin $flop CLK] [[find_pin $peer CLK] getNet]
  connect_pin [find_pin $flop SE] [[find_pin $peer SE] getNet]
  dict set created $name $flop
  lappend new_cells $flop
  lappend new_registers $flop
}

# Copy the cone cells under new names
foreach fields $lines {
  lassign $fields kind name master
  if { $kind ne "cell" } { continue }
  set cell_master [$db findMaster $master]
  if { $cell_master eq "NULL" } { error "eco: no cell $master" }
  set cell [odb::dbInst_create $block $cell_master eco$name]
  dict set created $name $cell
  lappend new_cells $cell
}
puts "eco: [llength $new_registers] registers and [expr { [llength $new_cells] - [llength $new_registers] }] cone cells created"

# Wire the copies, then move each changed register and gate onto its new cone
foreach fields $lines {
  lassign $fields kind name pin ref
  if { $kind eq "connect" } {
    connect_pin [find_pin [dict get $created $name] $pin] [resolve_net $ref]
  } elseif { $kind eq "endpoint" } {
    connect_pin [find_pin [find_inst $name] $pin] [resolve_net $ref]
  }
}

# Stitch the new registers into the chain of their clock neighbour, ahead of it
set reference [find_inst [lindex [lsearch -inline -index 0 $lines register] 3]]
set chain_in [find_pin $reference SI]
set previous [$chain_in getNet]
foreach flop $new_registers {
  connect_pin [find_pin $flop SI] $previous
  set previous [resolve_net "pin:[$flop getName]:QN"]
}
connect_pin $chain_in $previous
puts "eco: [llength $new_registers] registers stitched ahead of [$reference getName]"

# Sweep the cells that drive nothing, until none is left
set removed {}
set sweep 1
while { $sweep } {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$master isSequential] } { continue }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      incr outputs
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } { incr loads }
      }
    }
    if { $outputs == 0 || $loads > 0 } { continue }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells swept"

# Put each new cell at the centre of the placed pins it meets, nearest first
set unplaced $new_cells
for { set pass 0 } { $pass < 8 && [llength $unplaced] } { incr pass } {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst || ![$peer isPlaced] } { continue }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } { lappend waiting $inst ; continue }
    $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if { [llength $unplaced] } { error "eco: [llength $unplaced] new cells meet no placed pin" }

# Draw each new cell to the centre of all its nets' pins, new cells included, a few times over
# A cell that meets one released pin and new cells else would stay on that pin, far from its
# cone. Nets of more than 16 pins, such as the clock and the scan enable, do not pull.
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 } { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } { continue }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } { continue }
    $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  }
}

# Lock every released cell and keep it from sizing, so that placement and repair move and
# size only the new cells and their own buffers
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } { continue }
  $inst setDoNotTouch 1
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Hold the nets that meet no new cell as well
set held_nets {}
foreach net [$block getNets] {
  set meets_new 0
  foreach iterm [$net getITerms] {
    if { ![dict exists $released [[$iterm getInst] getName]] } { set meets_new 1 ; break }
  }
  if { !$meets_new } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Repair slew and capacitance with a margin, since the legalizer has put some cells far apart
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# Power pins of the new cells
global_connect

# Route again every net whose pins changed or that meets a new cell
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  foreach iterm [$net getITerms] {
    if { ![dict exists $released [[$iterm getInst] getName]] } { touch $net ; break }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 20 -verbose 0

# Repair on extracted parasitics, where the layout tool has a command for it
if { [info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne "" } {
  source $::env(ECO_REPAIR_HOOK)
} else {
  puts "eco: no repair of the layout tool given, the routed layout is kept"
}
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count what changed against the released top
set added 0
set resized 0
set moved 0
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP)} $master] } { continue }
  dict set current $name 1
  if { ![dict exists $released $name] } { incr added ; continue }
  lassign [dict get $released $name] old_master old_location
  if { [$old_master getName] ne $master } { incr resized }
  if { $old_location ne [$inst getLocation] } { incr moved }
}
set gone 0
set removed_file [open $report_dir/removed_cells.txt w]
dict for { name fields } $released {
  if { [regexp {^(FILLER|DECAP)} [[lindex $fields 0] getName]] } { continue }
  if { ![dict exists $current $name] } {
    incr gone
    puts $removed_file "$name\t[[lindex $fields 0] getName]"
  }
}
close $removed_file
set added_file [open $report_dir/added_registers.txt w]
foreach flop $new_registers { puts $added_file [$flop getName] }
close $added_file
puts "eco: cells added $added, removed $gone, resized $resized, moved $moved, nets routed again [dict size $touched]"

# Write the routed database for the finishing stages
write_db $::env(ECO_ODB)
write_sdc $::env(ECO_ODB_SDC)
puts "eco: wrote $::env(ECO_ODB)"
