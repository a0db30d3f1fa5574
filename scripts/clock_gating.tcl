# Clock-gating share of the flops, flat over both levels

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "clock_gating: FAIL $text"
  exit 1
}

set top [setting GATING_TOP ime]
set tile [setting GATING_TILE ime_tile]
set top_netlist [setting GATING_TOP_V build/ime/final/ime.v]
set tile_netlist [setting GATING_TILE_V build/ime_tile/final/ime_tile.v]
set sram_lib [setting GATING_SRAM_LIB [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM/fakeram7_256x256.lib]
set cell_libs [setting GATING_LIBS ""]
set limit [setting GATING_LIMIT 92.0]
set out [setting GATING_OUT build/netlist_checks/clock_gating]

# Read and link both levels
if {![llength $cell_libs]} {
  fail "GATING_LIBS names no cell library"
}
foreach file [list $top_netlist $tile_netlist $sram_lib {*}$cell_libs] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir $out
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_verilog $tile_netlist
read_verilog $top_netlist
utl::teeStringBegin
set linked [link_design -no_black_boxes $top]
set messages [utl::teeStringEnd]
if {$linked != 1} {
  fail "link of $top: [join [split [string trim $messages] \n] {; }]"
}
set tiles [lsort -dictionary [lmap instance [get_cells * -filter "ref_name == $tile"] { get_full_name $instance }]]
if {![llength $tiles]} {
  fail "$top has no instance of $tile"
}
puts "clock_gating: $top from $top_netlist with [llength $tiles] instances of $tile from $tile_netlist"

# Trace a clock pin back to its port
# Returns {port gates} with the clock gates passed, or {"" reason} where the
# trace ends at anything but a buffer, an inverter, a clock gate or a port.
proc trace {pin} {
  global traced
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return [list "" "[get_full_name $pin] is unconnected"]
  }
  set key [get_full_name $net]
  if {[info exists traced($key)]} {
    return $traced($key)
  }
  set drivers {}
  set ports {}
  foreach candidate [get_fanin -to $net -pin_levels 1] {
    if {[get_property $candidate is_port]} {
      if {[get_property $candidate direction] eq "input"} {
        lappend ports [get_full_name $candidate]
      }
    } elseif {[get_property $candidate direction] eq "output"} {
      lappend drivers $candidate
    }
  }
  if {[llength $ports] == 1 && ![llength $drivers]} {
    set result [list [lindex $ports 0] {}]
  } elseif {[llength $drivers] != 1 || [llength $ports]} {
    set result [list "" "net $key has [llength $drivers] drivers and [llength $ports] ports"]
  } else {
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    set inputs {}
    foreach edge [get_timing_edges -to $driver] {
      set from [get_property $edge from_pin]
      dict set inputs [get_full_name $from] $from
    }
    set inputs [dict values $inputs]
    set gate [get_property $lib_cell is_clock_gate]
    if {!($gate || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set result [list "" "[get_full_name $cell] ([get_property $cell ref_name]) on the clock of net $key"]
    } elseif {[llength $inputs] != 1} {
      set result [list "" "[get_full_name $cell] has [llength $inputs] inputs with arcs to its output"]
    } else {
      lassign [trace [lindex $inputs 0]] port gates
      if {$port ne "" && $gate} {
        lappend gates [get_full_name $cell]
      }
      set result [list $port $gates]
    }
  }
  set traced($key) $result
  return $result
}

# Find the tile instance that holds an instance, empty for the top
proc level {name} {
  global tiles
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $tiles} {
    return $head
  }
  return ""
}

# Trace every flop
set counts [dict create]
foreach key {top,all top,gated top,own tile,all tile,gated tile,own} {
  dict set counts $key 0
}
set ports {}
set gates {}
set errors {}
set ungated {}
set macros {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_clock_gate]} continue
  set name [get_full_name $cell]
  if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
    lassign [trace $clock_pin] port passed
    dict set macros $name [llength $passed]
    continue
  }
  set home [level $name]
  set group [expr {$home eq "" ? "top" : "tile"}]
  lassign [trace $clock_pin] port passed
  if {$port eq ""} {
    lappend errors "$name: $passed"
    continue
  }
  dict incr counts $group,all
  dict incr ports $port
  if {[llength $passed]} {
    dict incr counts $group,gated
  }
  set own 0
  foreach gate $passed {
    dict set gates $gate 1
    if {[level $gate] eq $home} {
      set own 1
    }
  }
  if {$own} {
    dict incr counts $group,own
  } else {
    lappend ungated "$name $port [expr {[llength $passed] ? "behind [lindex $passed end] only" : "ungated"}]"
  }
}
if {[llength $errors]} {
  fail "[llength $errors] flops whose clock could not be traced, such as [lrange $errors 0 2]"
}
set total [expr {[dict get $counts top,all] + [dict get $counts tile,all]}]
if {!$total} {
  fail "no flops found"
}
set gated_macros [llength [lmap {name count} $macros { if {$count} { set name } else continue }]]
puts "clock_gating: [dict size $macros] macros left out of the count, $gated_macros of them behind clock gates"
puts "clock_gating: traced $total flops to the ports [join [lmap {port number} $ports { string cat "$port ($number)" }] {, }] through [dict size $gates] clock gates"

# Report the shares
proc percent {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}
set report [open [file join $out summary.txt] w]
proc record {text} {
  puts $::report $text
  puts "clock_gating: $text"
}
set flat_gated [expr {[dict get $counts top,gated] + [dict get $counts tile,gated]}]
set flat_own [expr {[dict get $counts top,own] + [dict get $counts tile,own]}]
record [format "%-28s %8s %8s %8s %10s %8s" "" flops gated share "own level" share]
foreach {label group} [list "top" top "tile, [llength $tiles] instances" tile] {
  set all [dict get $counts $group,all]
  set gated [dict get $counts $group,gated]
  set own [dict get $counts $group,own]
  record [format "%-28s %8d %8d %7.2f%% %10d %7.2f%%" $label $all $gated [percent $gated $all] $own [percent $own $all]]
}
set flat_share [percent $flat_gated $total]
record [format "%-28s %8d %8d %7.2f%% %10d %7.2f%%" "flat" $total $flat_gated $flat_share $flat_own [percent $flat_own $total]]

# List the flops without a gate of their own level
set channel [open [file join $out ungated.txt] w]
puts $channel [join $ungated \n]
close $channel
record "[llength $ungated] flops have no clock gate in their own level (list in [file join $out ungated.txt])"
foreach line [lrange $ungated 0 4] {
  record "  $line"
}
close $report

if {$flat_share < $limit} {
  fail [format "%.2f%% of the flops are behind clock gates, under the specification's %s%%" $flat_share $limit]
}
puts [format "clock_gating: PASS, %.2f%% of the flops behind clock gates (limit %s%%)" $flat_share $limit]
