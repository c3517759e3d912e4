# Repair under the crosstalk bound, after detailed routing
#
# The specification's crosstalk bound times setup with every data net's coupling doubled and
# hold with it removed. Each round extracts the routed layout with coupling kept (the kit's
# pattern rules, 10 tracks, 0.01 fF, as the project's check does), writes the bound's two SPEF
# variants, times setup on the doubled one and hold on the removed one, and repairs the paths
# that miss: drivers are sized up or buffered where a long wire's coupling costs setup, and
# delay is added where a wire without its coupling is too fast for hold. The changed cells are
# legalized and their nets routed again. Rounds end when both meet their margin.
#
# Environment: BOUND_REPAIR_ROUNDS (0 turns it off), BOUND_SETUP_MARGIN and BOUND_HOLD_MARGIN
# in ps, BOUND_DIR for the round files, BOUND_SPEF_SCRIPT (crosstalk_spef.py), PYTHON_EXE or
# python3, and BOUND_REPAIR_HOOK, the layout tool's own settings for these repairs.

proc bound_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

source [file join [file dirname [info script]] clock_nets.tcl]

# Extract with coupling, write the bound's variants and read them for timing
proc bound_time { round } {
  set dir $::bound_dir
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -cc_model 10 -coupling_threshold 0.01
  write_spef $dir/round$round.spef
  set clocks [write_clock_nets $dir/clock_nets.txt]
  set python [bound_env PYTHON_EXE python3]
  puts [exec $python $::env(BOUND_SPEF_SCRIPT) $dir/round$round.spef $dir/clock_nets.txt $dir --variants d2c1,d0c1]
  read_spef -max $dir/d2c1.spef
  read_spef -min $dir/d0c1.spef
  file delete $dir/round$round.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "bound repair: round %s, %d clock nets, setup %.1f ps with coupling doubled, hold %.1f ps without it" \
    $round $clocks $setup $hold]
  return [list $setup $hold]
}

set rounds [bound_env BOUND_REPAIR_ROUNDS 0]
if { $rounds > 0 } {
  set ::bound_dir [bound_env BOUND_DIR $::env(RESULTS_DIR)/bound_repair]
  file mkdir $::bound_dir
  set setup_margin [bound_env BOUND_SETUP_MARGIN 10]
  set hold_margin [bound_env BOUND_HOLD_MARGIN 5]
  if { [bound_env BOUND_REPAIR_HOOK ""] ne "" } { source $::env(BOUND_REPAIR_HOOK) }
  set route_args [expr { [info exists ::all_args] ? $::all_args : {} }]

  # Keep a round only if it brings both figures nearer their margins, where the layout tool
  # can take a round back (bound_trial_begin and bound_trial_end of its hook)
  set trials [expr { [llength [info procs bound_trial_begin]] && [llength [info procs bound_trial_end]] }]
  lassign [bound_time 0] setup hold
  set score [expr { min($setup - $setup_margin, $hold - $hold_margin) }]
  # A round taken back is tried once more aiming twice as far, since routing the repaired
  # cells costs part of what the repair won
  set aim 1
  for { set round 1 } { $round <= $rounds && $score < 0 } { incr round } {
    if { $trials } { bound_trial_begin }
    if { $setup < $setup_margin } { repair_timing -setup -setup_margin [expr { $aim * $setup_margin }] }
    if { $hold < $hold_margin } { repair_timing -hold -hold_margin [expr { $aim * $hold_margin }] }
    detailed_placement
    check_placement
    detailed_route {*}$route_args

    # Route again where the repaired cells left shorts, which stop the extraction
    if { [catch { bound_time $round } figures] } {
      puts "bound repair: round $round left faults in the route ($figures), routing again"
      detailed_route {*}$route_args
      if { [catch { bound_time $round } figures] } {
        if { !$trials } { error "bound repair: round $round does not route clean: $figures" }
        bound_trial_end undo
        puts [format "bound repair: round %d taken back, its route stayed faulty" $round]
        break
      }
    }
    lassign $figures new_setup new_hold
    set new_score [expr { min($new_setup - $setup_margin, $new_hold - $hold_margin) }]
    if { $trials && $new_score <= $score } {
      bound_trial_end undo
      puts [format "bound repair: round %d taken back, setup %.1f ps and hold %.1f ps stay" $round $setup $hold]
      if { $aim > 1 } { break }
      set aim 2
      continue
    }
    if { $trials } { bound_trial_end keep }
    lassign [list $new_setup $new_hold $new_score] setup hold score
  }
  if { $score >= 0 } { puts "bound repair: both meet their margins" }
  # Later steps time on the layout tool's own extraction again
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts [format "bound repair: ended with setup %.1f ps and hold %.1f ps under the bound" $setup $hold]
}
