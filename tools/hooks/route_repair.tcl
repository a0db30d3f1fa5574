# Timing repair of a routed level

# Read the constraints again on extracted wires, so that port budgets count
# from the mean clock arrival of the routed tree, as sign-off takes it,
# rather than from the register that stood at the mean after the tree was
# built or under estimated wires
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).sdc

# Repair setup and hold on extracted parasitics and route the changes, round
# by round; a round that makes timing worse is undone. Hold repair pads only
# the ends that miss: with padding, 20 ends that missed by 8 ps at most took
# 1,968 buffers. Sign-off, one corner a session, reads the input ports' hold
# up to 6 ps worse than this repair, which times both corners together and
# so measures port delays from another register near the mean clock
# arrival: keep 10 ps of hold and 10 ps of setup in hand.
repair_routed_timing -extract_args $rules \
  -setup_margin 10 -hold_margin 10 -hold_args [list -hold_missed_only]
report_worst_slack -max
report_worst_slack -min
report_tns
