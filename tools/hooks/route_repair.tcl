# Timing repair of the routed top

# Read the constraints again, so that port budgets count from the mean clock
# arrival of the routed tree, as sign-off takes it, rather than from the
# register that stood at the mean after the tree was built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).sdc

# Repair setup and hold on extracted parasitics and route the changes, round
# by round; a round that makes timing worse is undone. Hold repair pads only
# the ends that miss: with padding, 20 ends that missed by 8 ps at most took
# 1,968 buffers. Sign-off read scan paths up to 5.4 ps worse for hold than
# this repair's extraction, and an input port path 11 ps worse for setup,
# since it measures port delays from another register near the mean clock
# arrival: keep 6 ps of hold and 10 ps of setup in hand.
repair_routed_timing -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -setup_margin 10 -hold_margin 6 -hold_args [list -hold_missed_only]
report_worst_slack -max
report_worst_slack -min
report_tns
