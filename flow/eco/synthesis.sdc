# ECO synthesis margin, read after the patched top constraints

# Build the register domain's logic for less than its period
# The copied cones are placed in the gaps that the released layout leaves, up to 50 um apart,
# and the alarm's new compare starts at the gated configuration clock, which comes about 90 ps
# after the alarm's own. Built for the full period, the compare came out 358 ps short at SS
# after the first trial of the ECO stage.
set_clock_uncertainty -setup 500 [get_clocks reg_clk]
