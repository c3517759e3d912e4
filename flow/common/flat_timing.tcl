# Flat timing of the top and its lanes

# Port budgets that count from a reference pin, as the session holds them
proc budget_references {} {
  set channel [file tempfile path budgets.sdc]
  close $channel
  write_sdc -digits 3 $path
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  file delete $path
  set budgets [dict create]
  foreach line [lsearch -all -inline $lines {*-reference_pin*}] {
    if { ![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
      $line -> direction delay clock min_max pin port] } {
      error "budget not understood: $line"
    }
    dict lappend budgets [list $direction $clock $min_max $delay $pin] $port
  }
  return $budgets
}

proc print_budget_references { title budgets } {
  puts "budget references, $title"
  puts [format "  %-6s %-8s %-4s %7s %5s %7s %7s  %s" port clock side delay ports early late "reference pin (port buses)"]
  foreach key [lsort [dict keys $budgets]] {
    lassign $key direction clock min_max delay pin
    set ports [dict get $budgets $key]
    set arrivals {}
    foreach property { arrival_min_rise arrival_max_rise } {
      set arrival [get_property [get_pins $pin] $property]
      lappend arrivals [expr { [string is double -strict $arrival] ? [format %.1f $arrival] : "none" }]
    }
    set buses [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
    puts [format "  %-6s %-8s %-4s %7.1f %5d %7s %7s  %s (%s)" $direction $clock $min_max $delay [llength $ports] \
      {*}$arrivals $pin [join $buses " "]]
  }
  if { ![dict size $budgets] } { puts "  none" }
}

# Reference pins of the top alone, for the flat session
# A session of the top with the lanes' Liberty views resolves the budgets as the hand-off
# constraints do, to the register nearest the mean arrival of the top's own registers.
if { [info exists ::env(FLAT_JOB)] && $::env(FLAT_JOB) eq "reference" } {
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design anycast_resolver
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set budgets [budget_references]
  print_budget_references "top with the lanes' views, $::env(SDC_MODE) $::env(FLAT_CORNER)" $budgets
  set pins [dict create]
  dict for { key ports } $budgets { dict set pins [lindex $key 1] [lindex $key 4] 1 }
  set out [open $::env(FLAT_REFERENCE) w]
  dict for { clock names } $pins {
    if { [dict size $names] != 1 } { error "$clock counts its budgets from [dict size $names] pins" }
    puts $out "reference $clock [lindex [dict keys $names] 0]"
  }
  close $out
  puts "flat timing: reference pins in $::env(FLAT_REFERENCE)"
  exit 0
}

# Start the report
set mode $::env(SDC_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set lanes $::env(FLAT_LANES)
set side [dict get {setup max hold min} $check]
set report [open $::env(FLAT_REPORT) w]
puts "flat timing: $mode $corner $check"
puts $report "flat timing report"
puts $report "run $mode $corner $check"

# Record the inputs and their dates
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_SDC} {
  set path $::env($name)
  set date [clock format [file mtime $path] -format {%Y-%m-%dT%H:%M:%SZ} -gmt 1]
  puts $report "input [string tolower [string range $name 5 end]] $date $path"
}

# Read the libraries and both netlists
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design anycast_resolver

# Stop on any cell that no library gave, since the linker keeps it as an empty box
set unbound [get_cells -hierarchical -quiet -filter "liberty_cell == NULL && is_hierarchical == 0" *]
if { [llength $unbound] } {
  set masters [lsort -unique [lmap cell $unbound { get_property $cell ref_name }]]
  error "[llength $unbound] cells have no library cell: [lrange $masters 0 9]"
}

# Stop if a lane was bound to a Liberty abstract in place of its netlist
foreach lane $lanes {
  set instance [get_cells $lane]
  if { [get_property $instance ref_name] ne "resolver_lane" || ![get_property $instance is_hierarchical] } {
    error "$lane is not the resolver_lane netlist"
  }
  set count [llength [get_cells $lane/*]]
  puts $report "lane $lane cells $count"
}

# Read the parasitics of the top and of every lane
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(FLAT_LANE_SPEF) }

# Read the constraints with the clock tree in place
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
puts "flat timing: design read"

# Count the port budgets from the top's own reference pins
# The constraints take the register nearest the mean arrival over every register that the
# session holds, a lane's register here. Its clock path shares less with the launching
# registers than the top's reference does, so the pessimism removed from a port path differs
# by tens of ps from the top alone and from the hand-off.
set budgets [budget_references]
print_budget_references "as the constraints give them" $budgets
if { [info exists ::env(FLAT_REFERENCE)] } {
  set channel [open $::env(FLAT_REFERENCE)]
  set reference [dict create]
  foreach line [split [read $channel] \n] {
    if { [regexp {^reference (\S+) (\S+)$} $line -> clock pin] } { dict set reference $clock $pin }
  }
  close $channel
  dict for { key ports } $budgets {
    lassign $key direction clock min_max delay pin
    if { ![dict exists $reference $clock] } { error "no reference pin of the top for $clock" }
    set top_pin [dict get $reference $clock]
    if { $top_pin eq $pin } { continue }
    foreach port $ports {
      set_${direction}_delay $delay -clock $clock -$min_max -reference_pin [get_pins $top_pin] [get_ports $port]
    }
  }
  print_budget_references "as timed, from the top's reference pins" [budget_references]
}

# List the drivers without parasitics by level and loads
proc scope {name} {
  set head [lindex [split $name /] 0]
  if { $head in $::lanes } { return $head }
  return top
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
puts $report "section annotation"
set kind unannotated
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count found] } {
    set kind [expr { $found eq "unannotated" ? "unannotated" : "partial" }]
    puts $report "$kind drivers $count"
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads 0
    if { $net ne "" } {
      with_output_to_variable net_report { report_net [get_full_name $net] }
      if { ![regexp -line {^\s*Number of loads: (\d+)} $net_report -> loads] } { set loads unknown }
    }
    puts $report "$kind [scope $name] $name loads $loads"
  }
}
puts $report "end annotation"

# Record the worst slack, TNS and failing endpoints
puts $report "section slack"
puts $report [format "worst_slack %.1f" [worst_slack -$side]]
puts $report [format "tns %.1f" [total_negative_slack -$side]]

# Count an endpoint once, however many path groups it is in
set failing [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  if { $slack < 0 } { dict set failing [get_full_name [get_property $path endpoint]] 1 }
}
puts $report "failing_endpoints [dict size $failing]"
puts $report "end slack"
puts "flat timing: [dict size $failing] failing endpoints"

# List the 20 worst endpoints and the levels their data paths touch
puts $report "section paths"
set paths [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach path [lrange $paths 0 19] {
  # A path crosses a lane boundary when its ends lie at different levels
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set levels [lsort -unique [list [scope $start] [scope $end]]]
  set crossing [expr { [llength $levels] > 1 ? "crossing" : "inside" }]
  puts $report [format "path %d %.1f %s %s %s %s" [incr rank] [get_property $path slack] $crossing [join $levels ,] $start $end]
}
puts $report "end paths"

# Worst path through each interface group of the lanes
puts $report "section interfaces"
foreach { group patterns } {
  requests {req_*}
  winners {winner_*}
  broadcast {update_* slot_window* forced_slot}
  read-back {readback_*}
  scan {scan_* test_mode}
  reset {core_rst_n}
} {
  set pins {}
  foreach lane $lanes {
    foreach pattern $patterns { lappend pins {*}[get_pins -quiet $lane/$pattern] }
  }
  set worst none
  if { [llength $pins] } {
    foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "none" || $slack < $worst } { set worst $slack }
    }
  }
  if { $worst ne "none" } { set worst [format %.1f $worst] }
  puts $report "interface $group pins [llength $pins] worst $worst"
}
puts $report "end interfaces"

# Mean clock arrival of each level, midway between early and late
# The port budgets count from the mean over every register of both levels, so the top's
# registers and the lanes' must share one mean.
proc mean_of { values } {
  if { ![llength $values] } { return 0.0 }
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}
set top_core {}
set top_reg {}
set lane_all {}
foreach lane $lanes { set lane_arrivals($lane) {} }
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" || $late eq "INF" || $early eq "INF" || $late eq "-INF" } { continue }
  set arrival [expr { ($early + $late) / 2.0 }]
  set level [scope [get_full_name $pin]]
  if { $level ne "top" } {
    lappend lane_arrivals($level) $arrival
    lappend lane_all $arrival
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
  if { $clocks eq "core_clk" } {
    lappend top_core $arrival
  } elseif { $clocks eq "reg_clk" } {
    lappend top_reg $arrival
  }
}
puts $report "section clocks"
puts $report [format "mean top core_clk %.1f registers %d" [mean_of $top_core] [llength $top_core]]
puts $report [format "mean top reg_clk %.1f registers %d" [mean_of $top_reg] [llength $top_reg]]
puts $report [format "mean lanes core_clk %.1f registers %d" [mean_of $lane_all] [llength $lane_all]]
foreach lane $lanes {
  set pin [get_pins $lane/core_clk]
  set pin_arrival [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
  set lane_mean [mean_of $lane_arrivals($lane)]
  puts $report [format "lane %s pin %.1f mean %.1f insertion %.1f" $lane $pin_arrival $lane_mean \
    [expr { $lane_mean - $pin_arrival }]]
}
puts $report "end clocks"

# List the endpoints that no clock or exception constrains
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
puts $unconstrained
puts $report "section unconstrained"
# Write an unreadable count where the output is neither empty nor a count, so the judge fails
set count unknown
if { [string trim $unconstrained] eq "" } {
  set count 0
}
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> count
puts $report "unconstrained_endpoints $count"
set endpoints [regexp -all -inline -line {^\s+(\S+)$} $unconstrained]
foreach {line name} $endpoints { puts $report "endpoint $name" }
puts $report "end unconstrained"

# Show the worst paths in full in the log
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

puts $report "end report"
close $report
puts "flat timing: report $::env(FLAT_REPORT)"
