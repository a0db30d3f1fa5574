# Flat timing across the hierarchy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}

proc note {text} {
  puts "flat_timing: $text"
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top [setting FLAT_TOP ime]
set tile [setting FLAT_TILE ime_tile]
set top_netlist [setting FLAT_TOP_V build/ime/final/ime.v]
set top_spef [setting FLAT_TOP_SPEF build/ime/final/ime.spef]
set tile_netlist [setting FLAT_TILE_V build/ime_tile/final/ime_tile.v]
set tile_spef [setting FLAT_TILE_SPEF build/ime_tile/final/ime_tile.spef]
set sdc [setting FLAT_SDC constraints/ime.sdc]
set sram_lib [setting FLAT_SRAM_LIB [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM/fakeram7_256x256.lib]
set cell_libs [setting FLAT_LIBS ""]
set paths [setting FLAT_PATHS 5]
set out [file join [setting FLAT_OUT build/netlist_checks/flat] ${mode}_$corner]

# Check the inputs
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
if {![llength $cell_libs]} {
  fail "FLAT_LIBS names no cell library for the $corner corner"
}
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc $sram_lib {*}$cell_libs] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir $out
note "$top with $tile, mode $mode, $corner corner, reports in $out"
note "top $top_netlist, $top_spef"
note "tile $tile_netlist, $tile_spef"

# Read the cell libraries
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $sram_lib

# Link the top over the tile's netlist
read_verilog $tile_netlist
read_verilog $top_netlist
utl::teeStringBegin
set linked [link_design -no_black_boxes $top]
set messages [utl::teeStringEnd]
if {$linked != 1} {
  fail "link of $top: [join [split [string trim $messages] \n] {; }]"
}
set tiles [get_cells * -filter "ref_name == $tile"]
if {![llength $tiles]} {
  fail "$top has no instance of $tile"
}
set tile_names [lsort -dictionary [lmap instance $tiles { get_full_name $instance }]]
note "linked $top with [llength $tiles] instances of $tile: $tile_names"

# Read the parasitics: the top's, then the tile's into every instance
# ASAP7 has one set of extraction rules, so the same SPEF serves the slow
# corner with maximum RC and the fast corner with minimum RC.
utl::teeStringBegin
set status [catch {
  read_spef $top_spef
  foreach instance $tile_names {
    read_spef -path $instance $tile_spef
  }
} message]
set messages [utl::teeStringEnd]
if {$status} {
  fail "parasitics: [lindex [split [string trim "$messages\n$message"] \n] 0]"
}
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
  fail "parasitics: $line"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set messages [utl::redirectStringEnd]
set open_drivers 0
set loaded_drivers {}
foreach line [split $messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr open_drivers
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend loaded_drivers "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded_drivers $name
  }
}
if {[llength $loaded_drivers]} {
  fail "[llength $loaded_drivers] drivers with loads have no parasitics, such as [lrange $loaded_drivers 0 4]"
}
note "parasitics on every loaded net; $open_drivers drivers without parasitics drive nothing"

# Read the constraints of the mode
# The SDC's port budgets count from the mean arrival at the registers, which
# here are the tiles' registers as well as the top's.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$status} {
  fail "$sdc: [lindex [split [string trim "$messages\n$message"] \n] 0]"
}
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
  fail "$sdc: $line"
}
set_propagated_clock [all_clocks]
note "constraints $sdc read in mode $mode"

# Apply 5% OCV, and 10% on the macros that have a typical view only
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells -quiet */fakeram7_256x256]
if {![llength $macro_cells]} {
  fail "no fakeram7_256x256 in $sram_lib"
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_256x256"]
note "[llength $macros] macros with a typical view only: paths through them are estimates"

# Collect the tile boundary pins
set tile_inputs {}
set tile_outputs {}
foreach instance $tiles {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}
note "[llength $tile_inputs] tile input pins and [llength $tile_outputs] tile output pins, clocks left out"

# Label a path: start, end, slack, and whether a macro makes it an estimate
proc label {end} {
  set points [get_property $end points]
  set estimate ""
  foreach point $points {
    # Ask the point itself, because get_property refused path points in the
    # flat session
    if {[catch {$point pin} pin]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $cell ref_name] eq "fakeram7_256x256"} {
      set estimate " (estimate: typical-only macro)"
      break
    }
  }
  format "%.2f ps  %s -> %s%s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $estimate
}

# Summarize one side (max or min) of a group of paths: worst slack, total
# negative slack and failing endpoints
proc summarize {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack {*}$args]
  set failing {}
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set name [get_full_name [get_property $end endpoint]]
    if {[dict exists $failing $name]} continue
    dict set failing $name $slack
    set total [expr {$total + $slack}]
  }
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {![llength $worst] || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {![llength $worst]} {
    return [list none 0.0 0 "no constrained path"]
  }
  list [get_property $worst slack] $total [dict size $failing] [label $worst]
}

set report [open [file join $out summary.txt] w]
proc record {text} {
  puts $::report $text
  puts "flat_timing: $text"
}
record "flat timing of $top, mode $mode, $corner corner"
record "inputs: $top_netlist $top_spef $tile_netlist $tile_spef $sdc"
set negative 0

# Summarize the whole design
foreach {side check} {max setup min hold} {
  lassign [summarize $side] worst total count label
  if {$worst eq "none"} {
    fail "no constrained $check path"
  }
  record [format "%-5s all paths:           WNS %9.2f ps  TNS %10.2f ps  failing endpoints %d" $check $worst $total $count]
  record "      worst: $label"
  if {$worst < 0} {
    incr negative
  }
}

# Summarize paths between registers, inside the tiles and across the tile boundary
set registers [all_registers -edge_triggered]
set tile_registers {}
foreach register $registers {
  if {[lindex [split [get_full_name $register] /] 0] in $tile_names} {
    lappend tile_registers $register
  }
}
set groups [list \
  "registers" [list -from $registers -to $registers] \
  "tile registers" [list -from $tile_registers -to $tile_registers] \
  "top into tiles" [list -from $registers -through $tile_inputs -to $registers] \
  "tiles out to top" [list -from $registers -through $tile_outputs -to $registers] \
  "ports into tiles" [list -from [all_inputs] -through $tile_inputs] \
  "tiles out to ports" [list -through $tile_outputs -to [all_outputs]]]
foreach {group selection} $groups {
  foreach {side check} {max setup min hold} {
    lassign [summarize $side {*}$selection] worst total count label
    if {$worst ne "none"} {
      set worst [format %.2f $worst]
    }
    record [format "%-5s %-21s WNS %9s ps  TNS %10.2f ps  failing endpoints %d" $check "$group:" $worst $total $count]
    record "      worst: $label"
  }
}

# Report the worst paths in full
foreach {side check} {max setup min hold} {
  set file [file join $out ${check}_paths.rpt]
  report_checks -path_delay $side -group_path_count $paths -sort_by_slack -fields {slew capacitance input_pin} > $file
  report_checks -path_delay $side -group_path_count $paths -sort_by_slack -through $tile_inputs \
    -fields {slew capacitance input_pin} >> $file
  report_checks -path_delay $side -group_path_count $paths -sort_by_slack -through $tile_outputs \
    -fields {slew capacitance input_pin} >> $file
  note "worst $check paths, all and across the tile boundary, in $file"
  set ends [find_timing_paths -path_delay $side -group_path_count $paths -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  foreach pair [lrange $ranked 0 [expr {$paths - 1}]] {
    record "      $check: [label [lindex $pair 1]]"
  }
}

# List unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set text [utl::redirectStringEnd]
set channel [open [file join $out unconstrained.rpt] w]
puts -nonewline $channel $text
close $channel
# An input port that drives nothing is listed too, but holds no path
set unconstrained {}
set unused {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    lappend unused $name
  } else {
    lappend unconstrained $name
  }
}
record "unconstrained endpoints: [llength $unconstrained], and [llength $unused] input ports that drive nothing (list in [file join $out unconstrained.rpt])"
close $report

set problems {}
if {$negative} {
  lappend problems "negative slack"
}
if {[llength $unconstrained]} {
  lappend problems "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
if {[llength $problems]} {
  fail "[join $problems {, }] in mode $mode at the $corner corner"
}
note "PASS mode $mode, $corner corner"
