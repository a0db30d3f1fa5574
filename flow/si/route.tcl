# Signal-integrity ECO of a routed level

# SI_ROUTE_FROM and SI_ROUTE_TO name the start and the result in the results
# folder, so that a later round of wires and thresholds can follow a repair
set route_from 0_base.odb
set route_to 2_route.odb
if {[info exists ::env(SI_ROUTE_FROM)] && $::env(SI_ROUTE_FROM) ne ""} {
  set route_from $::env(SI_ROUTE_FROM)
}
if {[info exists ::env(SI_ROUTE_TO)] && $::env(SI_ROUTE_TO) ne ""} {
  set route_to $::env(SI_ROUTE_TO)
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $route_from 0_base.sdc
source $::env(SI_FIXES)
set block [ord::get_db_block]
set db [ord::get_db]

proc note {text} {
  puts "si eco: $text"
}

proc fail {text} {
  puts "si eco: FAIL $text"
  exit 1
}

# Swap weak drivers of late victims to a faster threshold
# The three thresholds of a cell share one layout, so no cell moves and no
# wire changes.
set swapped 0
set kept 0
foreach {name master_name} $si_swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "cannot swap $name to $master_name"
  }
  # The release 1.2 ECO left every start cell marked untouched; a threshold
  # swap keeps the cell's footprint and pins, so the mark is lifted for it
  set untouched [$inst isDoNotTouch]
  if {$untouched} {
    $inst setDoNotTouch 0
    incr kept
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    fail "$master_name is wider than the master of $name"
  }
  $inst swapMaster $master
  if {$untouched} {
    $inst setDoNotTouch 1
  }
  incr swapped
}
note "$swapped drivers swapped, $kept of them marked untouched"

# Give the victims twice the spacing and take their wires away
# A later round finds the rule in the database already
if {[$block findNonDefaultRule si_spacing] eq "NULL"} {
  create_ndr -name si_spacing -spacing *2
}
set spaced {}
foreach name $si_spaced_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  assign_ndr -ndr si_spacing -net $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set spaced $name 1
}
note "[dict size $spaced] nets to route with twice the spacing"

# Keep every cell and every other net
set cells {}
set start_status {}
foreach inst [$block getInsts] {
  lappend cells $inst
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $spaced [$net getName]]} {
    lappend kept_nets $net
  }
}
set_dont_touch $cells
set_dont_touch $kept_nets

# Route the victims
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/si_congestion.rpt -verbose
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/si_route_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# Put the cells back as they were
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
unset_dont_touch $cells
unset_dont_touch $kept_nets
check_placement
orfs_write_db $::env(RESULTS_DIR)/$route_to
