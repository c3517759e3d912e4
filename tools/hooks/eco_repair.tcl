# ECO repair of laypnr on the routed top

# Keep the top's repair settings
set_signoff_parts -noise_cures 0
set_opt_config -area_per_period 20
set_opt_config -keep_port_buffers 1

# Repair the new logic on extracted parasitics, as after the released top's detailed routing
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
