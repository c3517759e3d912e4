# Top repair of laypnr after detailed routing

# Repair the last misses on extracted parasitics
# The global-route estimate of run top-route-19 had 7.5 ps in hand, yet extraction of the
# routed layout read one reg_clk to core_clk path, padded with hold buffers, 27 ps short
# (sign-off 3.6 ps short). laypnr times the routed layout on extracted wires, repairs setup
# and hold, routes its changes and keeps a round only if it gains.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
