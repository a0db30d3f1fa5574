# Repair of a routed level against its window view of crosstalk

# SI_REPAIR_FROM and SI_REPAIR_TO name the start and the result in the
# results folder, so that a second round can start from the first's result
proc repair_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set repair_from [repair_setting SI_REPAIR_FROM 2_route.odb]
set repair_to [repair_setting SI_REPAIR_TO 3_repair.odb]
set repair_prefix [repair_setting SI_REPAIR_PREFIX si_]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $repair_from 0_base.sdc
source $::env(PROJECT_ROOT)/flow/eco/fill.tcl
source $::env(SI_HOOKS)
set block [ord::get_db_block]

proc note {text} {
  puts "si repair: $text"
}

# Read the window view's parasitics of each corner
# The couplings are grounded at twice their value late and at none early
# where switching windows meet, so the timer sees the crosstalk as the
# project's analysis does.
crosstalk_terms 0

# With SI_QUIET_BUDGETS, take the port budgets as the analysis does: sign-off's
# own (the effective constraints that the analysis's runs at SS and FF
# wrote), each set back by the window view's move of its reference
# register's clock
if {[info exists ::env(SI_QUIET_BUDGETS)] && $::env(SI_QUIET_BUDGETS)} {
  source $::env(PROJECT_ROOT)/si/fix_budgets.tcl
  write_sdc -no_timestamp -digits 6 $::env(RESULTS_DIR)/si_repair_budgets.sdc
  if {[shift_budgets $::env(RESULTS_DIR)/si_repair_budgets.sdc $::env(SI_WINDOW_SLOW)/effective.sdc \
      $::env(SI_WINDOW_FAST)/effective.sdc $::env(SI_WINDOW_SLOW)/clock_arrivals.tsv \
      $::env(SI_WINDOW_FAST)/clock_arrivals.tsv [repair_setting SI_INPUT_SETUP_EXTRA 0]] == 0} {
    puts "si repair: FAIL no port budget counts from a reference register"
    exit 1
  }
}
foreach {corner folder} [list slow $::env(SI_WINDOW_SLOW) fast $::env(SI_WINDOW_FAST)] {
  read_spef -corner $corner -max $folder/$::env(SI_WINDOW_PREFIX)_window_late.spef
  read_spef -corner $corner -min $folder/$::env(SI_WINDOW_PREFIX)_window_early.spef
}
report_worst_slack -max
report_worst_slack -min

# Lock every start cell and clear the fillers around the failing ends
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set failing {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} { dict set failing [$inst getName] $inst }
    }
  }
}
set fillers [take_fillers $block [dict values $failing]]
note "[dict size $failing] cells at failing ends, [llength $fillers] fillers taken around them"

# Repair hold, then setup, with the start cells kept in place and unsized
set start_cells [lmap name [dict keys $start_status] { get_cells $name }]
set_dont_touch $start_cells
set terms {}
foreach net [$block getNets] {
  dict set terms [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
# The hold repair leaves a setup margin at each end it pads, where
# SI_HOLD_SETUP_MARGIN is given, for the windows that the repair's own new
# wires move
set hold_options {}
if {[info exists ::env(SI_HOLD_SETUP_MARGIN)] && $::env(SI_HOLD_SETUP_MARGIN) ne ""} {
  lappend hold_options -setup_margin $::env(SI_HOLD_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(SI_HOLD_MARGIN) -skip_pin_swap {*}$hold_options
repair_timing -setup -setup_margin $::env(SI_SETUP_MARGIN) -skip_pin_swap
# With SI_REPAIR_DESIGN, mend the slew and load limits that the new cells
# break (a hold buffer left to drive a long wire), the start cells untouched
if {[repair_setting SI_REPAIR_DESIGN 0]} {
  repair_design
}
detailed_placement
report_worst_slack -max
report_worst_slack -min
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend added $inst
  }
}
note "[llength $added] cells added"

# Name the new cells apart, so that the frozen check can except them
foreach inst $added {
  $inst rename $repair_prefix[$inst getName]
}

unset_dont_touch $start_cells

# Route the new and changed nets
set kept_nets {}
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $terms $name] && [dict get $terms $name] eq [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
    lappend kept_nets $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
note "$changed new or changed nets to route"
set_dont_touch $kept_nets
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/si_repair_congestion.rpt -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/si_repair_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
unset_dont_touch $kept_nets

# Put the cells and fillers back
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
note "fillers under the new cells: [restore_fillers $block $added $fillers]"
check_placement
orfs_write_db $::env(RESULTS_DIR)/$repair_to
