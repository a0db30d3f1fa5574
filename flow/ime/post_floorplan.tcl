# Top after the floorplan: scan flops and the price of area

source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# Let repairs trade more area for period than the default: the core is mostly
# free room around the tiles and macros, and with the default price the
# repairs of runs top-10 and top-11 stopped with misses because further steps
# cost more area than they gained. The setting is kept in the database.
set_opt_config -area_per_period 20
