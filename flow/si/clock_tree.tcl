# Clock tree of a level whose clock nets were routed again with more
# spacing: evened out again by its own repair, on the quiet timing
#
# Respacing the clock nets after the tree was balanced moves each insertion
# delay by what its wires lose in coupling and gain in detours. The repair
# evens the routed tree out again by the cell tables and the extracted wires
# alone, as sign-off times it; the data cells stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_route.odb 0_base.sdc
source $::env(SI_HOOKS)
set block [ord::get_db_block]

proc note {text} {
  puts "si clock: $text"
}

proc fail {text} {
  puts "si clock: FAIL $text"
  exit 1
}

crosstalk_terms 0
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

# Start cells, their masters and places
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Keep every cell that drives no respaced net as it is: the fix list's
# spaced nets are the clock nets, and their drivers are the tree's cells
source $::env(SI_FIXES)
set spaced {}
foreach name $si_spaced_nets {
  dict set spaced $name 1
}
set clock_cells {}
set data_cells {}
foreach inst [$block getInsts] {
  set in_tree 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $spaced [$net getName]]} {
      set in_tree 1
      break
    }
  }
  if {$in_tree} {
    lappend clock_cells $inst
  } else {
    lappend data_cells $inst
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
note "[llength $clock_cells] cells drive the [dict size $spaced] respaced nets"
# The release 1.2 ECO left every start cell marked untouched: the mark is
# lifted from the tree's cells for the repair, and every cell's mark is put
# back after it
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
foreach inst $data_cells {
  $inst setDoNotTouch 1
}

set route_args [list -output_drc $::env(REPORTS_DIR)/si_clock_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
source $::env(FASTROUTE_TCL)
even_out_clock_tree $::env(SI_CLOCK_JUDGE) $::env(SI_CLOCK_ROUNDS) $route_args [list -ext_model_file $rules]
report_worst_slack -max
report_worst_slack -min

# What the repair changed
set resized 0
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master location status untouched
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $untouched
}
set removed [expr {[dict size $start] + $added - [llength [$block getInsts]]}]
note "cells resized $resized, moved $moved, added $added, removed $removed"
check_placement
orfs_write_db $::env(RESULTS_DIR)/3_clock.odb
