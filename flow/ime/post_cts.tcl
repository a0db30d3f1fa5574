# Top clock tree, then timing repair

source $::env(PROJECT_ROOT)/tools/hooks/clock_tree.tcl
source $::env(PROJECT_ROOT)/flow/ime/macro_clocks.tcl
source $::env(PROJECT_ROOT)/flow/cts_repair.tcl
