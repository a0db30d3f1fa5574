# Timing repair of the routed top

set_opt_config -area_per_period 20

# Repair setup and hold on extracted parasitics and route the changes, round
# by round; a round that makes timing worse is undone
repair_routed_timing -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
report_tns
