# Top clock tree, then timing repair

source $::env(PROJECT_ROOT)/flow/ime/macro_clocks.tcl
set_opt_config -area_per_period 20
source $::env(PROJECT_ROOT)/flow/cts_repair.tcl
