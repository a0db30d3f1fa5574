# Stage delay of named nets in the quiet and the late window view, for the
# ngspice cross-check of victims that lie on no reported path (clock nets)
#
# For each net: the latest arrival at its driver's input and at each of its
# receivers, rising and falling, once with the extraction and once with the
# window view's late parasitics. The stage is the receivers' latest arrival
# less the driver input's, and its change is the crosstalk of the stage.

proc fail {text} {
  puts "stage_delay: FAIL $text"
  exit 1
}

foreach name {SD_LIBS SD_LEFS SD_DEF SD_SDC SD_QUIET_SPEF SD_WINDOW_SPEF SD_NETS SD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(SD_LIBS) {*}$::env(SD_LEFS) $::env(SD_DEF) $::env(SD_SDC) $::env(SD_QUIET_SPEF) \
  $::env(SD_WINDOW_SPEF)] {
  if {![file isfile $file]} {
    fail "missing file '$file'"
  }
}
source tools/hooks/crosstalk.tcl
foreach lib $::env(SD_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SD_LEFS) {
  read_lef $lef
}
read_def $::env(SD_DEF)
read_sdc $::env(SD_SDC)
set_propagated_clock [all_clocks]
crosstalk_terms 0

# Driver input and receivers of each net
set stages {}
foreach name $::env(SD_NETS) {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    fail "no net $name"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "net $name has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  # A clock cell's clock input, else its inputs; inverters turn the edge
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
  if {![llength $inputs]} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
  }
  set inverting [string match -nocase "*INV*" [get_property $cell ref_name]]
  set receivers [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $receivers]} {
    fail "net $name has no receiver"
  }
  dict set stages $name [list $inputs $receivers $inverting]
}

proc latest {pins edge} {
  set worst -1e30
  foreach pin $pins {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  if {$worst == -1e30} {
    return ""
  }
  return $worst
}

set result {}
foreach view {quiet window} {
  read_spef [expr {$view eq "quiet" ? $::env(SD_QUIET_SPEF) : $::env(SD_WINDOW_SPEF)}]
  foreach name [dict keys $stages] {
    lassign [dict get $stages $name] inputs receivers inverting
    foreach edge {rise fall} {
      set start [latest $inputs [expr {$inverting ? ($edge eq "rise" ? "fall" : "rise") : $edge}]]
      set to [latest $receivers $edge]
      if {$to eq "" || $start eq ""} {
        fail "no arrival at net $name, $edge"
      }
      dict set result $name $edge $view [expr {$to - $start}]
    }
  }
}

set out [open $::env(SD_OUT) w]
puts $out "net\tedge\tquiet_ps\twindow_ps\tchange_ps"
foreach name [dict keys $result] {
  foreach edge {rise fall} {
    set quiet [dict get $result $name $edge quiet]
    set window [dict get $result $name $edge window]
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f" $name $edge $quiet $window [expr {$window - $quiet}]]
    puts [format "stage_delay: %s %s: quiet %.3f ps, window %.3f ps, change %+.3f ps" $name $edge $quiet $window \
      [expr {$window - $quiet}]]
  }
}
close $out
