# Net dump for the noise bound

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "noise_nets: FAIL $text"
  exit 1
}

proc note {text} {
  puts "noise_nets: $text"
}

set level [setting NOISE_LEVEL ime_tile]
if {$level ni {ime_tile ime}} {
  fail "level $level is neither ime_tile nor ime"
}
set mode [setting NOISE_MODE func]
set corner [setting NOISE_CORNER SS]
set netlist [setting NOISE_NETLIST [dict get {ime_tile build/ime_tile/final/ime_tile.v ime build/ime_eco/final/ime.v} $level]]
set spef [setting NOISE_SPEF build/crosstalk/spef/$level.spef]
set sdc [setting NOISE_SDC constraints/$level.sdc]
set libs [setting NOISE_LIBS ""]
set dump [setting NOISE_DUMP build/noise/$level/$corner/nets.dump]
set clock_gates [setting NOISE_CLOCK_GATES ICG*]

# Check the inputs
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {![llength $libs]} {
  fail "NOISE_LIBS names no Liberty file"
}
foreach file [list $netlist $spef $sdc {*}$libs] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
file mkdir [file dirname $dump]
note "$level, mode $mode, corner $corner, dump in $dump"

# Read the libraries and the netlist
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
utl::teeStringBegin
set linked [link_design $level]
set messages [utl::teeStringEnd]
if {$linked != 1} {
  fail "link of $level: [join [split [string trim $messages] \n] {; }]"
}

# Read the parasitics
utl::teeStringBegin
set status [catch {read_spef $spef} message]
set messages [utl::teeStringEnd]
if {$status} {
  fail "parasitics: [lindex [split [string trim "$messages\n$message"] \n] 0]"
}
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
  fail "parasitics: $line"
}
note "parasitics from $spef"

# Read the constraints of the mode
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

# Take the port drivers from the timer's own constraints
# The driving cell has no getter, so the constraints are written out and the
# set_driving_cell lines read back.
set written [file rootname $dump].sdc
write_sdc -no_timestamp $written
set port_driver {}
set source [open $written]
foreach line [split [read $source] \n] {
  if {[regexp {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\{?([^\s\}]+)\}?.*\[get_ports\s+\{([^\}]+)\}\]} $line -> cell pin ports]
      || [regexp {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\{?([^\s\}]+)\}?.*\[get_ports\s+([^\s\{\}]+)\]$} $line -> cell pin ports]} {
    foreach port $ports {
      dict set port_driver $port [list $cell $pin]
    }
  }
}
close $source
note "[dict size $port_driver] input ports with a driving cell"

# Collect the pins of each receiver class
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins $pin 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins $pin 1
}
set sinks [all_registers -clock_pins]
note "[llength $sinks] register clock pins, [dict size $data_pins] register data pins, [dict size $async_pins] asynchronous pins"

# Sort a library cell into buffer, macro, clock gate or other, once a cell
proc kind {cell} {
  global kinds clock_gates
  if {[dict exists $kinds $cell]} {
    return [dict get $kinds $cell]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  set kind other
  if {![llength $lib_cell]} {
    set kind none
  } elseif {[string match $clock_gates $cell]} {
    set kind gate
  } elseif {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
    set kind macro
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind buffer
  }
  dict set kinds $cell $kind
  return $kind
}
set kinds {}

# Classify one receiver pin
# A pin on the clock network or on a clock gate counts as clock, a scan
# enable pin as scan_en wherever it sits, so that the tiles' scan_en pins at
# the top fall into the scan_en tree.
proc class {pin cell name on_clock_net} {
  global async_pins data_pins
  set kind [kind $cell]
  if {$kind eq "gate"} {
    return [expr {$name eq "SE" ? "scan_en" : "clock"}]
  }
  if {$on_clock_net && [llength [get_property $pin clocks]]} {
    return clock
  }
  if {[dict exists $async_pins $pin]} {
    return reset
  }
  if {$name in {SE scan_en} && ([dict exists $data_pins $pin] || $kind eq "macro")} {
    return scan_en
  }
  if {[dict exists $data_pins $pin] || $kind eq "macro"} {
    return data
  }
  if {$kind eq "buffer"} {
    return buffer
  }
  return logic
}

# Write the header, clocks and clock pin arrivals
set channel [open $dump w]
puts $channel "# noise_nets dump: times in the timer's unit (ps), slews min and max, arrivals earliest and latest"
puts $channel [join [list level $level $mode $corner $spef] \t]
foreach clock [all_clocks] {
  puts $channel [join [list clock [get_full_name $clock] [get_property $clock period]] \t]
}
set arrivals {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall}
set slews {slew_min_rise slew_max_rise slew_min_fall slew_max_fall}
foreach pin $sinks {
  set line [list sink [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  foreach property $arrivals {
    lappend line [get_property $pin $property]
  }
  puts $channel [join $line \t]
}

# Write one line a net: driver, its slews and window, then the receivers
set count 0
set undriven 0
set macro_sinks 0
foreach net [get_nets -hierarchical *] {
  set drivers {}
  set receivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [list $pin [get_full_name $pin] $cell]
    } else {
      lappend receivers [list $pin [get_full_name $pin] $cell [get_property $pin lib_pin_name]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set cell -
      if {[dict exists $port_driver $name]} {
        set cell [join [dict get $port_driver $name] /]
      }
      lappend drivers [list $port $name $cell]
    } else {
      lappend receivers [list $port $name - port]
    }
  }

  set line [list net [get_full_name $net]]
  if {[llength $drivers] == 1} {
    lassign [lindex $drivers 0] pin name cell
    lappend line $name $cell
    foreach property [concat $slews $arrivals] {
      lappend line [get_property $pin $property]
    }
    set on_clock_net [expr {[llength [get_property $pin clocks]] > 0}]
  } else {
    # Leave the driver fields empty where a net has no driver or several, so
    # that the bound refuses it if it is coupled
    lappend line [join [lmap driver $drivers { lindex $driver 1 }] ,] - - - - - - - - -
    set on_clock_net 0
    incr undriven
  }
  foreach receiver $receivers {
    lassign $receiver pin name cell port
    if {$cell eq "-"} {
      set class port
    } else {
      set class [class $pin $cell $port $on_clock_net]
      # Add the clock pins of macros and clock gates, which all_registers leaves out
      if {$class eq "clock" && $on_clock_net && [kind $cell] in {macro gate}} {
        set entry [list sink $name $cell]
        foreach property $arrivals {
          lappend entry [get_property $pin $property]
        }
        puts $channel [join $entry \t]
        incr macro_sinks
      }
    }
    lappend line $name $cell $class
  }
  puts $channel [join $line \t]
  incr count
  if {$count % 50000 == 0} {
    note "$count nets written"
  }
}
dict for {cell kind} $kinds {
  if {$kind eq "macro"} {
    puts $channel [join [list macro $cell] \t]
  }
}
puts $channel [join [list end $count] \t]
close $channel
note "$count nets written ($undriven without a single driver), $macro_sinks macro and clock gate clock pins"
note "PASS"
