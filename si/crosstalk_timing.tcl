# Crosstalk timing of a routed level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "crosstalk_timing: FAIL $text"
  exit 1
}

proc note {text} {
  puts "crosstalk_timing: $text"
}

set level [setting XT_LEVEL tile]
set mode [setting XT_MODE func]
set corner [setting XT_CORNER SS]
set cell_libs [setting XT_LIBS ""]
set sram_lib [setting XT_SRAM_LIB ""]
set tile_view [setting XT_TILE_VIEW ""]
set tile_netlist [setting XT_TILE_V build/ime_tile/final/ime_tile.v]
set tile_spef [setting XT_TILE_SPEF build/crosstalk/spef/ime_tile.spef]
set top_netlist [setting XT_TOP_V build/ime_eco/final/ime.v]
set top_spef [setting XT_TOP_SPEF build/crosstalk/spef/ime.spef]
set tile_def [setting XT_TILE_DEF build/ime_tile/final/ime_tile.def]
set top_def [setting XT_TOP_DEF build/ime_eco/final/ime.def]
set lefs [setting XT_LEFS ""]
set hooks [setting XT_HOOKS tools/hooks/crosstalk.tcl]
set python [setting XT_PYTHON python3]
set path_count [setting XT_PATHS 40]
set out [file join [setting XT_OUT build/crosstalk] $level ${mode}_$corner]
set roles {SS slow TT typical FF fast}

# Check the inputs
if {$level ni {tile top flat}} {
  fail "level $level is none of tile, top and flat"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {![dict exists $roles $corner]} {
  fail "corner $corner is none of SS, TT and FF"
}
if {![llength $cell_libs]} {
  fail "XT_LIBS names no cell library for the $corner corner"
}
set inputs [list {*}$cell_libs $sram_lib $hooks si/clock_coupling.py]
switch $level {
  tile {
    set design ime_tile
    set sdc constraints/ime_tile.sdc
    lappend inputs $tile_def $tile_spef {*}$lefs
  }
  top {
    set design ime
    set sdc constraints/ime.sdc
    lappend inputs $top_def $top_spef $tile_view {*}$lefs
  }
  flat {
    set design ime
    set sdc constraints/ime.sdc
    lappend inputs $top_netlist $top_spef $tile_netlist $tile_spef
  }
}
lappend inputs $sdc
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing file '$file'"
  }
}
source $hooks
file mkdir $out
note "$level ($design), mode $mode, corner $corner, reports in $out"

# Read the libraries and the netlists
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $sram_lib
if {$level eq "top"} {
  read_liberty $tile_view
}
# Read a hardened level from its DEF, so that the registers come in the
# layout's order as in sign-off, and the flat block from its netlists.
if {$level eq "flat"} {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  utl::teeStringBegin
  set linked [link_design -no_black_boxes $design]
  set messages [utl::teeStringEnd]
  if {$linked != 1} {
    fail "link of $design: [join [split [string trim $messages] \n] {; }]"
  }
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def [expr {$level eq "tile" ? $tile_def : $top_def}]
}
set tiles {}
if {$level eq "flat"} {
  set tiles [lsort -dictionary [lmap instance [get_cells * -filter "ref_name == ime_tile"] { get_full_name $instance }]]
  if {[llength $tiles] != 8} {
    fail "expected 8 instances of ime_tile, found [llength $tiles]"
  }
}

# Read one set of parasitics: the extraction, or the late and early files
# that a view of the crosstalk made of it
proc read_parasitics {view} {
  global level spefs tiles out
  foreach part [expr {$level eq "flat" ? {top tile} : [dict keys $spefs]}] {
    set spef [lindex [dict get $spefs $part] 0]
    set instances [expr {$level eq "flat" && $part eq "tile" ? $tiles : [list ""]}]
    foreach instance $instances {
      set path [expr {$instance eq "" ? {} : [list -path $instance]}]
      if {$view eq "extracted"} {
        read_spef -keep_capacitive_coupling {*}$path $spef
        continue
      }
      if {$view eq "clock"} {
        set prefix $out/$part
      } else {
        set prefix $out/${part}[expr {$instance eq "" ? "" : "_$instance"}]_$view
      }
      read_spef -keep_capacitive_coupling -max {*}$path ${prefix}_late.spef
      read_spef -keep_capacitive_coupling -min {*}$path ${prefix}_early.spef
    }
  }
}

set spefs {}
switch $level {
  tile { dict set spefs tile [list $tile_spef {}] }
  top { dict set spefs top [list $top_spef {}] }
  flat {
    dict set spefs top [list $top_spef {}]
    dict set spefs tile [list $tile_spef {}]
  }
}

# Read the constraints of the mode as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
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
# Take the port budgets as sign-off applied them
# The constraints' helper picks the register nearest the mean clock arrival
# as the budgets' reference. In the layout tool it leaves the tiles' registers
# out of the mean and so picks another register at the top, so the port
# delays of sign-off's own constraints replace those of the session.
set port_delays [setting XT_PORT_DELAYS ""]
if {$port_delays ne ""} {
  if {![file isfile $port_delays]} {
    fail "missing file '$port_delays'"
  }
  set handle [open $port_delays]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^(set_(input|output)_delay) ([-0-9.e]+) (.*)$} $line -> command kind value rest]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock] || ![regexp {\[get_ports \{([^\}]*)\}\]$} $rest -> port]} {
      fail "unread line of $port_delays: $line"
    }
    set fall [expr {[string match "*-clock_fall*" $rest] ? "-clock_fall" : ""}]
    dict set removed [list $kind $clock $fall $port] 1
    lappend lines "$command [expr {$value * [setting XT_PORT_DELAY_SCALE 1000]}] $rest"
  }
  close $handle
  if {![llength $lines]} {
    fail "no port delay in $port_delays"
  }
  dict for {key unused} $removed {
    lassign $key kind clock fall port
    unset_${kind}_delay -clock [get_clocks $clock] {*}$fall [get_ports $port]
  }
  foreach line $lines {
    eval $line
  }
  note "[llength $lines] port delays of sign-off from $port_delays"
}

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
write_sdc -no_timestamp -digits 6 $out/effective.sdc
note "constraints $sdc read in mode $mode"

# Find the clock nets
# Walk back from every clock pin of a register, clock gate or macro through
# buffers, inverters and gates to the clock ports.
set clock_nets {}
set visited {}
set front [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"]
while {[llength $front]} {
  set next {}
  foreach pin $front {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    lappend clock_nets $name
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property [get_lib_cells -of_objects $cell] is_sequential] && ![string match ICG* [get_property $cell ref_name]]} continue
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input is_clock] || [llength [get_property $input clocks]]} {
          lappend next $input
        }
      }
    }
  }
  set front $next
}
if {![llength $clock_nets]} {
  fail "no clock net found"
}
note "[llength $clock_nets] clock nets"

# Write the clock nets of each parasitics file
proc write_names {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}
set top_clock_nets {}
set tile_clock_nets {}
foreach name $clock_nets {
  set inside ""
  foreach instance $tiles {
    if {[string first "$instance/" $name] == 0} {
      set inside $instance
      break
    }
  }
  if {$inside eq ""} {
    lappend top_clock_nets $name
  } else {
    dict set tile_clock_nets [string range $name [string length "$inside/"] end] 1
  }
}
switch $level {
  tile { dict set spefs tile [list $tile_spef $top_clock_nets] }
  top { dict set spefs top [list $top_spef $top_clock_nets] }
  flat {
    dict set spefs top [list $top_spef $top_clock_nets]
    dict set spefs tile [list $tile_spef [dict keys $tile_clock_nets]]
  }
}

# Switch the clock nets' couplings for the late and early sides
# The timer leaves propagated clock nets out of its crosstalk terms. A clock
# switches every cycle, so each neighbour's window meets it: its couplings
# count twice on the late side and not at all on the early side.
dict for {part entry} $spefs {
  lassign $entry spef names
  write_names $out/clock_nets_$part.txt $names
  foreach {side factor} {late 2 early 0} {
    set target $out/${part}_$side.spef
    if {[catch {exec $python si/clock_coupling.py $spef --nets $out/clock_nets_$part.txt \
        --factor $factor --out $target 2>@1} message]} {
      fail "clock couplings of $spef: $message"
    }
    note [string trim $message]
  }
}

# Time every view of the crosstalk
# quiet: no crosstalk, as sign-off times it
# fixed: no crosstalk, with the port budgets fixed at their quiet values
# first, window: couplings count twice late and not at all early where the
# neighbours' switching windows meet, clock nets' always; the window view
# takes the windows from the first's arrivals
# tool: the timer's own crosstalk terms on data nets, with the clock nets'
# couplings switched as in the window view
proc make_window_parasitics {} {
  global level spefs tiles out python clock_nets
  set period ""
  foreach clock [all_clocks] {
    if {$period eq "" || [get_property $clock period] < $period} {
      set period [get_property $clock period]
    }
  }
  set clock_set {}
  foreach name $clock_nets {
    dict set clock_set $name 1
  }

  # Write each net's window: the earliest and latest arrival at its driver
  set handles {}
  set parts [expr {$level eq "flat" ? [list top {*}$tiles] : [list [lindex [dict keys $spefs] 0]]}]
  foreach part $parts {
    set handle [open $out/windows_$part.tsv w]
    puts $handle "net\tkind\tearly_ps\tlate_ps\tslew_ps"
    dict set handles $part $handle
  }
  set slew_handle [open $out/nets.tsv w]
  puts $slew_handle "net\trise_slew_ps\tfall_slew_ps"
  set drivers [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]]
  set written 0
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || [catch {get_full_name $net} name]} continue
    set part [lindex $parts 0]
    set local $name
    if {$level eq "flat"} {
      set head [lindex [split $name /] 0]
      if {$head in $tiles} {
        set part $head
        set local [string range $name [string length $head/] end]
      }
    }
    set early {}
    set late {}
    foreach edge {rise fall} {
      if {![catch {get_property $driver arrival_min_$edge} value] && [string is double -strict $value] && abs($value) < 1e20} {
        lappend early $value
      }
      if {![catch {get_property $driver arrival_max_$edge} value] && [string is double -strict $value] && abs($value) < 1e20} {
        lappend late $value
      }
    }
    set kind [expr {[dict exists $clock_set $name] ? "clock" : "data"}]
    if {![llength $early] || ![llength $late]} {
      puts [dict get $handles $part] "$local\tquiet\t0\t0\t0"
      incr written
      continue
    }
    set slew 0.0
    set slews {}
    foreach edge {rise fall} {
      if {![catch {get_property $driver slew_max_$edge} value] && [string is double -strict $value]} {
        lappend slews [format %.3f $value]
        if {$value > $slew} { set slew $value }
      } else {
        lappend slews nan
      }
    }
    puts $slew_handle [join [list $name {*}$slews] \t]
    puts [dict get $handles $part] [format "%s\t%s\t%.3f\t%.3f\t%.3f" $local $kind \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $slew]
    incr written
  }
  dict for {part handle} $handles {
    close $handle
  }
  close $slew_handle
  note "switching windows of $written nets, clock period [format %.1f $period] ps"

  # Switch the couplings by the windows
  foreach part $parts {
    set spef [lindex [dict get $spefs [expr {$part in $tiles ? "tile" : $part}]] 0]
    set prefix $out/[expr {$part in $tiles ? "tile_$part" : $part}]_window
    if {[catch {exec $python si/window_coupling.py $spef --windows $out/windows_$part.tsv --period $period \
        --factor [setting XT_LATE_FACTOR 2] --early-factor [setting XT_EARLY_FACTOR 0] {*}[setting XT_WINDOW_OPTIONS ""] \
        --late ${prefix}_late.spef --early ${prefix}_early.spef 2>@1} message]} {
      fail "window couplings of $part: $message"
    }
    note [string trim $message]
  }
}

source si/fix_budgets.tcl

set runs {
  quiet {extracted 0}
  fixed {extracted 0}
  window {window 0}
  tool {clock 1}
}

# Take the windows a second time from a first window view's own arrivals,
# since crosstalk moves the neighbours' edges and widens their windows
if {[setting XT_WINDOW_PASSES 2] > 1} {
  set runs [linsert $runs 4 first {window 0}]
}
set results {}
set clock_arrivals {}
set worst_paths {}
proc ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$args
}
proc pin_name {pin} {
  get_full_name $pin
}
foreach {run setting} $runs {
  lassign $setting view crosstalk
  set started [clock milliseconds]
  utl::teeStringBegin
  set status [catch {
    read_parasitics $view
    crosstalk_terms $crosstalk
  } message]
  set messages [utl::teeStringEnd]
  if {$status} {
    fail "run $run: [lindex [split [string trim "$messages\n$message"] \n] 0]"
  }
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line] && ![string match "*LPN-0147*" $line]} {
      fail "run $run: $line"
    }
  }

  # Gather the slack of every end
  foreach {side check} {max setup min hold} {
    set worst ""
    set worst_register ""
    set worst_output ""
    set total 0.0
    set failing 0
    set slacks {}
    foreach end [ends $side -slack_max 1e30] {
      set slack [get_property $end slack]
      set endpoint [get_property $end endpoint]
      set name [pin_name $endpoint]
      if {[dict exists $slacks $name]} continue
      dict set slacks $name $slack
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {[llength [get_ports -quiet $name]]} {
        if {$worst_output eq "" || $slack < $worst_output} { set worst_output $slack }
      } elseif {$worst_register eq "" || $slack < $worst_register} {
        set worst_register $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      fail "run $run has no constrained $check path"
    }
    dict set results $run $check [list $worst $total $failing $slacks \
      [expr {$worst_register eq "" ? "nan" : $worst_register}] [expr {$worst_output eq "" ? "nan" : $worst_output}]]
    note [format "%-5s %-5s WNS %9.3f ps  TNS %11.3f ps  failing ends %d of %d" $run $check $worst $total $failing [dict size $slacks]]
  }

  # Gather the clock arrival at the registers
  set latest ""
  set earliest ""
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    if {$run in {quiet window}} {
      dict set clock_arrivals [get_full_name $pin] $run [list $late $early]
    }
    if {$latest eq "" || $late > $latest} { set latest $late }
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
  }
  utl::redirectStringBegin
  report_clock_skew -digits 3
  set setup_text [utl::redirectStringEnd]
  utl::redirectStringBegin
  report_clock_skew -hold -digits 3
  set hold_text [utl::redirectStringEnd]
  set setup_skews [lmap {all value} [regexp -all -inline -line {^\s*(-?[0-9.]+) setup skew} $setup_text] { set value }]
  set hold_skews [lmap {all value} [regexp -all -inline -line {^\s*(-?[0-9.]+) hold skew} $hold_text] { set value }]
  if {![llength $setup_skews] || [llength $setup_skews] != [llength $hold_skews]} {
    fail "run $run: cannot read report_clock_skew"
  }
  set setup_skew [tcl::mathfunc::max {*}$setup_skews]
  set hold_skew [tcl::mathfunc::max {*}$hold_skews]
  dict set results $run clock [list $latest $earliest $setup_skew $hold_skew]
  note [format "%-5s clock arrival latest %.3f ps earliest %.3f ps, setup skew %s ps, hold skew %s ps" \
    $run $latest $earliest $setup_skew $hold_skew]

  # Report the worst paths of the run
  report_checks -path_delay max -fields {slew cap} -digits 3 > $out/${run}_setup.rpt
  report_checks -path_delay min -fields {slew cap} -digits 3 > $out/${run}_hold.rpt

  # Keep the nets of every failing path of the crosstalk view
  if {$run eq "window"} {
    set handle [open $out/failing_nets.tsv w]
    puts $handle "check\tend\tslack_ps\tnets"
    foreach {side check} {max setup min hold} {
      foreach end [find_timing_paths -path_delay $side -group_path_count [setting XT_FAILING_PATHS 20000] \
          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set nets {}
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} continue
          set net [get_nets -quiet -of_objects $pin]
          if {[llength $net]} {
            lappend nets [get_full_name $net]
          }
        }
        puts $handle [format "%s\t%s\t%.3f\t%s" $check [pin_name [get_property $end endpoint]] \
          [get_property $end slack] [join $nets " "]]
      }
    }
    close $handle
  }

  # Keep the worst paths of the crosstalk view, point by point
  if {$run eq "window"} {
    foreach {side check} {max setup min hold} {
      foreach end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set points {}
        foreach point [get_property $end points] {
          lappend points [list [pin_name [get_property $point pin]] [get_property $point arrival]]
        }
        lappend worst_paths [list $check [get_property $end slack] $points]
      }
    }
  }
  # Time the named victims' stages, from the driver's latest input to each receiver
  foreach victim [setting XT_VICTIMS ""] {
    set net [get_nets -quiet $victim]
    if {![llength $net]} {
      fail "no victim net $victim"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set inputs [expr {[llength $driver] ? [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] : {}}]
    foreach receiver [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach {side kind} {max late min early} {
        set start ""
        foreach input $inputs {
          if {[get_property $input is_clock]} continue
          foreach edge {rise fall} {
            if {[catch {get_property $input arrival_${side}_$edge} value] || ![string is double -strict $value] || abs($value) > 1e20} continue
            if {$start eq "" || ($side eq "max" ? $value > $start : $value < $start)} { set start $value }
          }
        }
        set end ""
        foreach edge {rise fall} {
          if {[catch {get_property $receiver arrival_${side}_$edge} value] || ![string is double -strict $value] || abs($value) > 1e20} continue
          if {$end eq "" || ($side eq "max" ? $value > $end : $value < $end)} { set end $value }
        }
        if {$start ne "" && $end ne ""} {
          lappend victim_rows [list $run $victim [pin_name $receiver] $kind [expr {$end - $start}]]
        }
      }
    }
  }

  # Make the window view's parasitics from the quiet run's switching windows
  if {$run eq "quiet"} {
    make_window_parasitics
    fix_budgets $out/effective.sdc
  }
  if {$run eq "first"} {
    make_window_parasitics
  }
  note "run $run took [expr {([clock milliseconds] - $started) / 1000.0}] s"
}

# Time the same paths without crosstalk
read_parasitics extracted
crosstalk_terms 0
set stage_rows {}
set path_rows {}
foreach entry $worst_paths {
  lassign $entry check slack points
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set pins [lmap point $points { lindex $point 0 }]
  set through {}
  foreach name [lrange $pins 1 end-1] {
    lappend through -through [get_pins $name]
  }
  set from [lindex $pins 0]
  set to [lindex $pins end]
  set from_object [get_pins -quiet $from]
  if {![llength $from_object]} { set from_object [get_ports $from] }
  set to_object [get_pins -quiet $to]
  if {![llength $to_object]} { set to_object [get_ports $to] }
  set quiet [lindex [find_timing_paths -path_delay $side -from $from_object {*}$through -to $to_object] 0]
  if {$quiet eq ""} {
    fail "the $check path to $to is not found without crosstalk"
  }
  set quiet_arrivals {}
  foreach point [get_property $quiet points] {
    dict set quiet_arrivals [pin_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $quiet_arrivals $from]} {
    fail "the $check path to $to does not start at $from without crosstalk"
  }
  lappend path_rows [list $check $from $to [get_property $quiet slack] $slack \
    [expr {[lindex $points 0 1] - [dict get $quiet_arrivals $from]}]]

  # Charge each stage's change to the net that it drives
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin [lindex $points $index 0]
    set previous [lindex $points [expr {$index - 1}] 0]
    if {![dict exists $quiet_arrivals $pin] || ![dict exists $quiet_arrivals $previous]} continue
    set change [expr {([lindex $points $index 1] - [lindex $points [expr {$index - 1}] 1]) \
      - ([dict get $quiet_arrivals $pin] - [dict get $quiet_arrivals $previous])}]
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports $pin] }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} continue
    lappend stage_rows [list $check [get_full_name $net] $change $to]
  }
}

# Write the named victims' stage delays
if {[info exists victim_rows]} {
  set handle [open $out/victims.tsv w]
  puts $handle "view\tnet\treceiver\tside\tstage_ps"
  foreach row $victim_rows {
    puts $handle [format "%s\t%s\t%s\t%s\t%.3f" {*}$row]
  }
  close $handle
}

# Write the summary
set handle [open $out/summary.tsv w]
puts $handle "run\tcheck\tworst_ps\ttotal_negative_ps\tfailing_ends\tends\tworst_register_ps\tworst_output_ps"
foreach run [dict keys $results] {
  foreach check {setup hold} {
    lassign [dict get $results $run $check] worst total failing slacks register output
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%d\t%d\t%s\t%s" $run $check $worst $total $failing [dict size $slacks] \
      $register $output]
  }
}
close $handle

# Clock arrival at each register, quiet and in the window view, from which
# the repair against the window view keeps the port budgets at their quiet
# values (flow/si/repair.tcl)
set handle [open $out/clock_arrivals.tsv w]
puts $handle "pin\tquiet_late_ps\tquiet_early_ps\twindow_late_ps\twindow_early_ps"
dict for {pin runs} $clock_arrivals {
  if {[dict exists $runs quiet] && [dict exists $runs window]} {
    puts $handle [join [list $pin {*}[dict get $runs quiet] {*}[dict get $runs window]] \t]
  }
}
close $handle

set handle [open $out/clock.tsv w]
puts $handle "run\tlatest_arrival_ps\tearliest_arrival_ps\tsetup_skew_ps\thold_skew_ps"
foreach run [dict keys $results] {
  puts $handle [join [list $run {*}[dict get $results $run clock]] \t]
}
close $handle

# Write every end whose slack crosstalk takes below its quiet value
set handle [open $out/ends.tsv w]
puts $handle "check\tend\tquiet_ps\twindow_ps\ttool_ps"
foreach check {setup hold} {
  set quiet [lindex [dict get $results quiet $check] 3]
  set window [lindex [dict get $results window $check] 3]
  set tool [lindex [dict get $results tool $check] 3]
  foreach end [lsort -unique [concat [dict keys $window] [dict keys $tool]]] {
    set worst {}
    foreach view [list $window $tool] {
      if {[dict exists $view $end]} { lappend worst [dict get $view $end] }
    }
    set worst [tcl::mathfunc::min {*}$worst]
    if {$worst >= 0 && (![dict exists $quiet $end] || [dict get $quiet $end] - $worst < 1.0)} continue
    set row [list $check $end]
    foreach view [list $quiet $window $tool] {
      lappend row [expr {[dict exists $view $end] ? [format %.3f [dict get $view $end]] : "nan"}]
    }
    puts $handle [join $row \t]
  }
}
close $handle

set handle [open $out/paths.tsv w]
puts $handle "check\tstart\tend\tquiet_ps\twindow_ps\tlaunch_clock_change_ps"
foreach row $path_rows {
  lassign $row check from to quiet both launch
  puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $check $from $to $quiet $both $launch]
}
close $handle

set handle [open $out/stages.tsv w]
puts $handle "check\tnet\tchange_ps\tend"
foreach row $stage_rows {
  lassign $row check net change to
  puts $handle [format "%s\t%s\t%.3f\t%s" $check $net $change $to]
}
close $handle

# Report the couplings of the nets that lose most
set losses {}
foreach row $stage_rows {
  lassign $row check net change
  set loss [expr {$check eq "setup" ? $change : -$change}]
  if {![dict exists $losses $net] || [dict get $losses $net] < $loss} {
    dict set losses $net $loss
  }
}
set ranked [lsort -stride 2 -index 1 -real -decreasing $losses]
set victims [lrange [dict keys $ranked] 0 29]
if {[llength $victims]} {
  utl::redirectStringBegin
  crosstalk_couplings [get_nets $victims]
  set text [utl::redirectStringEnd]
  set handle [open $out/couplings.txt w]
  puts $handle $text
  close $handle
}
note "wrote summary.tsv, clock.tsv, clock_arrivals.tsv, ends.tsv, paths.tsv, stages.tsv and couplings.txt"
note "PASS run complete"
