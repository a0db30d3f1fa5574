# Timing repair of an ECO's new cells on extracted wires

# Every other cell and net is dont_touch here, so the repair sizes and
# buffers only what the ECO added or rewired
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).sdc
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -extract_args $rules \
  -setup_margin 10 -hold_margin 10 -hold_args [list -hold_missed_only]
report_worst_slack -max
report_worst_slack -min
report_tns
