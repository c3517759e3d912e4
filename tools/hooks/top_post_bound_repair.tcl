# Top repair of laypnr after the rounds under the crosstalk bound

# Repair slew and capacitance with 10% in hand, and setup and hold, on extracted parasitics
# Sign-off read 12 pins up to 0.327 ns of slew against its limit of 0.32 ns once the rounds had
# routed their last changes.
repair_routed_timing -setup_margin 5 -hold_margin 5 -design_args "-slew_margin 10 -cap_margin 10" \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
