# ECO routing and repair of the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_edit.odb 1_edit.sdc
source $::env(RESULTS_DIR)/eco_changes.tcl
set block [ord::get_db_block]

# Keep every start cell and every net that the edit left alone
set new_cells [dict create {*}[concat {*}[lmap name $eco_new_cells { list $name 1 }]]]
set changed_nets [dict create {*}[concat {*}[lmap name $eco_nets { list $name 1 }]]]
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lappend kept_cells $inst
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $changed_nets [$net getName]]} { lappend kept_nets $net }
}
set_dont_touch $kept_cells
set_dont_touch $kept_nets

# Lock the start cells too, since dont_touch does not stop the legaliser
# from moving a neighbour aside for a repair buffer
set start_status {}
foreach inst $kept_cells {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
puts "eco route: [llength $kept_cells] cells and [llength $kept_nets] nets kept, [dict size $changed_nets] nets to route"

# Route the nets without wires
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
}
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/2_route.odb

# Repair the new cells on extracted wires, with room made around them
source $::env(PROJECT_ROOT)/flow/eco/fill.tcl
set new_insts [lmap name $eco_new_cells { $block findInst $name }]
set fillers [take_fillers $block $new_insts]
source $::env(ECO_REPAIR_TCL)
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
puts "eco route: [llength $added] cells added in all, fillers under them: [restore_fillers $block $added $fillers]"
check_placement
orfs_write_db $::env(RESULTS_DIR)/3_repair.odb
