# Timing view and abstract of a hardened level

# Load one corner only, because a session with several gives every view the
# slow corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the level's own constraints without their drivers, after the tree
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Keep the port's source latency out of the arcs
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
