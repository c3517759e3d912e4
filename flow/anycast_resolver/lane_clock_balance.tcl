# Lane clocks against the top's registers

# Block and tolerance
set ::lane_block [ord::get_db_block]
set block $::lane_block
set dbu [$block getDbUnitsPerMicron]
set balance_tolerance 3.0

# Aim the top's registers 18 ps before the lanes in the placed estimate
# A lane is judged here by the view's longest path, which lies 8 ps over its mean insertion
# in flat timing, and routing brought the lanes another 10 to 18 ps earlier against the top.
# Aimed 26 ps apart, the lanes' registers still came 7.9 ps after the top's on sign-off's
# extraction (run top-clock-11), and 18 ps brings them a few ps before, where the request
# inputs keep their setup.
set balance_offset 18.0
set balance_scene [expr { [llength [sta::scenes]] > 1 ? "slow" : [[lindex [sta::scenes] 0] name] }]

# Read the lane's insertion table at the slow corner
# The view's longest clock tree path, by the slew at the pin, stands for the lane's mean
# insertion. Flat timing of run top-route-21 read the mean 8 ps under it.
proc read_insertion_table { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set at [string first "max_clock_tree_path" $text]
  if { $at < 0 } { error "lane clock balance: no max_clock_tree_path in $path" }
  if { ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values] } {
    error "lane clock balance: no rise table after max_clock_tree_path in $path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if { ![regexp $pattern $text -> index] } {
    error "lane clock balance: no index of $template in $path"
  }
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc table_value { table slew } {
  lassign $table index values
  set last [expr { [llength $index] - 1 }]
  for { set k 1 } { $k < $last && $slew > [lindex $index $k] } { incr k } {}
  set x0 [lindex $index [expr { $k - 1 }]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr { $k - 1 }]]
  set y1 [lindex $values $k]
  expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }
}

set ::lane_insertion_table [read_insertion_table $::env(LANE_LIB)]

# Clock arrival of a pin at one scene, midway between early and late, in ps
proc rise_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_pins $pin] }
  if { ![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] } {
    error "lane clock balance: no rising core_clk arrival at $pin"
  }
  expr { ($early + $late) / 2.0 }
}

proc lane_arrival { lane scene } {
  set pin [get_pins $lane/core_clk]
  set slew [get_property $pin slew_max_rise]
  expr { [rise_arrival $lane/core_clk $scene] + [table_value $::lane_insertion_table $slew] }
}

# Nets from a clock net up to the port, through the tree's buffers and inverters
proc tree_path { net } {
  set path [list $net]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] } { return $path }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" || ![regexp {^((CK)?INV|BUF)} [[$driver getMaster] getName]] } {
      error "lane clock balance: [$net getName] is not on the free-running tree"
    }
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  error "lane clock balance: no port above [[lindex $path 0] getName]"
}

proc insert_feed_buffer { master feed name x y } {
  set buffer [odb::dbInst_create $::lane_block $master $name]
  set net [odb::dbNet_create $::lane_block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $net
}

# Give each lane pin a strong driver and a plain last hop
# The tree builder gives the nets into blocks its rule of double width and spacing, and with
# that rule and the clock layers alone the router took some hops up to M7 and 42 um back in
# the crowded centre channel. The driver is kept from later repairs, which would size it down
# to the pin's small load.
set strong [dict create \
  inverter [[ord::get_db] findMaster CKINVDCx16_ASAP7_75t_R] \
  buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "resolver_lane" } { lappend lanes [$inst getName] }
}
set lanes [lsort $lanes]
foreach lane $lanes {
  set net [[[$block findInst $lane] findITerm core_clk] getNet]
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { incr loads }
  }
  if { $driver eq "" || $loads != 1 } {
    error "lane clock balance: $lane/core_clk shares its net [$net getName] ($loads loads)"
  }
  set kind [expr { [regexp {^(CK)?INV} [[$driver getMaster] getName]] ? "inverter" : "buffer" }]
  $driver swapMaster [dict get $strong $kind]
  $net setNonDefaultRule NULL
  $net setSigType SIGNAL
  dict set lane_drivers $lane [$driver getName]
}
detailed_placement
estimate_parasitics -placement

# Measure the lanes' registers by their views, and the top's
# The port budgets count from the mean arrival over the registers of both levels, so the top's
# registers must meet the lanes'.
proc lanes_mean { lanes scene } {
  set sum 0.0
  foreach lane $lanes { set sum [expr { $sum + [lane_arrival $lane $scene] }] }
  expr { $sum / [llength $lanes] }
}
set lanes_before [lanes_mean $lanes $balance_scene]
set top_before [mean_clock_arrival core_clk $balance_scene]
set need [expr { $lanes_before - $balance_offset - $top_before }]
foreach lane $lanes {
  puts [format "lane clock balance: %s at %.1f ps by its view" $lane [lane_arrival $lane $balance_scene]]
}
puts [format "lane clock balance: lanes %.1f ps, top %.1f ps, top to be delayed by %.1f ps (%s)" \
  $lanes_before $top_before $need $balance_scene]

# Find where the branches without a lane start
set lane_path_nets {}
foreach lane $lanes {
  set driver [$block findInst [dict get $lane_drivers $lane]]
  foreach net [tree_path [[$driver findITerm A] getNet]] { dict set lane_path_nets [$net getName] 1 }
}
set branch_starts {}
foreach name [dict keys $lane_path_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [$inst getName] in [dict values $lane_drivers] } { continue }
    set output [$inst findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $lane_path_nets [[$output getNet] getName]] } { continue }
    lappend branch_starts $iterm
  }
}
puts "lane clock balance: [llength $branch_starts] branches of the tree hold no lane"

# Put a buffer at the start of each, sized by trial for the whole set
# The tree builder balances a lane pin by the view's earliest clock path, 60 ps ahead of the
# lane's registers, and left them 31 ps behind the top's at SS and 13 ps at FF once routed
# (run top-clock-03). Moving the lanes up their branches instead left them 90 ps apart (run
# top-clock-09), since the placed estimate of a long clock wire is poor, while a buffer at a
# branch start is local.
set pad_masters [lmap name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_R }]
set pad_step [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set pads {}
if { $need > $balance_tolerance } {
  set index 0
  foreach iterm $branch_starts {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set pad_net [insert_feed_buffer $pad_step $net "top_clock_delay_$index" $x $y]
    $iterm disconnect
    $iterm connect $pad_net
    lappend pads [$block findInst "top_clock_delay_$index"]
    incr index
  }
  set choice {}
  foreach master $pad_masters {
    foreach pad $pads { $pad swapMaster $master }
    estimate_parasitics -placement
    set shift [expr { [mean_clock_arrival core_clk $balance_scene] - $top_before }]
    puts [format "lane clock balance: %s at the branch starts delays the top by %.1f ps" [$master getName] $shift]
    if { $choice eq "" || abs($shift - $need) < abs([lindex $choice 1] - $need) } { set choice [list $master $shift] }
  }
  foreach pad $pads { $pad swapMaster [lindex $choice 0] }
  detailed_placement
  estimate_parasitics -placement
}
set top_after [mean_clock_arrival core_clk $balance_scene]
puts [format "lane clock balance: %d buffers, top at %.1f ps, lanes at %.1f ps by their views (%+.1f ps against the aim)" \
  [llength $pads] $top_after [lanes_mean $lanes $balance_scene] \
  [expr { [lanes_mean $lanes $balance_scene] - $balance_offset - $top_after }]]

# Keep later repairs off the lane pins' drivers and nets
foreach lane $lanes {
  set driver [$block findInst [dict get $lane_drivers $lane]]
  set_dont_touch [get_cells [$driver getName]]
  set_dont_touch [get_nets [[[$driver findITerm Y] getNet] getName]]
}
