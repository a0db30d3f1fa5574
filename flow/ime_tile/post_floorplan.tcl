# Tile after the floorplan: scan flops and the aims of repair

source $::env(PROJECT_ROOT)/flow/scan_swap.tcl
source $::env(PROJECT_ROOT)/tools/hooks/repair_aim.tcl
