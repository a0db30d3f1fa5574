# Timing repair of the routed top

# Repair setup and hold on extracted parasitics and route the changes, round
# by round; a round that makes timing worse is undone. Hold repair pads only
# the ends that miss: with padding, 20 ends that missed by 8 ps at most took
# 1,968 buffers.
repair_routed_timing -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -hold_args [list -hold_missed_only]
report_worst_slack -max
report_worst_slack -min
report_tns
