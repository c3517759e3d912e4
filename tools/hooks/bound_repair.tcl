# laypnr's settings for the repair under the crosstalk bound

# Trade area for speed in these rounds
# At laypnr's default price the lane's repair took back every change on the doubled coupling
# (1 % of the period was worth 2.2 % of area there); the top already has this price.
set_opt_config -area_per_period 20

# Take a round of the repair back, wires and all, when it made the bound's figures worse
proc bound_trial_begin {} {
  begin_trial
}

proc bound_trial_end { action } {
  if { $action eq "undo" } {
    end_trial -undo
  } else {
    end_trial -keep
  }
}
