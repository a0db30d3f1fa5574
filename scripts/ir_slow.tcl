# Static drop at one corner's power

proc fail {text} {
  puts "ir slow: FAIL $text"
  exit 2
}

proc note {text} {
  puts "ir slow: $text"
  flush stdout
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read a power table of a power run: instance, cell and watts
proc read_powers {path} {
  if {![file isfile $path]} {
    fail "missing power table $path"
  }
  set powers [dict create]
  set channel [open $path]
  gets $channel header
  if {$header ne "instance\tcell\tpower_w"} {
    fail "$path: unexpected header '$header'"
  }
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      fail "$path:$number: cannot read '$line'"
    }
    dict set powers [lindex $fields 0] [lrange $fields 1 2]
  }
  close $channel
  if {![dict size $powers]} {
    fail "$path holds no instance"
  }
  return $powers
}

proc table_total {powers} {
  set total 0.0
  dict for {name entry} $powers {
    set total [expr {$total + [lindex $entry 1]}]
  }
  return $total
}

set mode [setting IR_MODE power]
if {$mode ni {power grid}} {
  fail "IR_MODE is '$mode', not power or grid"
}
set corner [required IR_CORNER]
set supplies {TT 0.70 SS 0.63 FF 0.77}
if {![dict exists $supplies $corner]} {
  fail "IR_CORNER is '$corner', not one of [dict keys $supplies]"
}
set supply [dict get $supplies $corner]
set out [required IR_OUT]
file mkdir $out
set_thread_count [setting IR_THREADS 4]
note "$mode run at $corner ($supply V) into $out"

# Read the layout
foreach lef [required IR_LEFS] {
  if {![file isfile $lef]} {
    fail "missing LEF $lef"
  }
  read_lef $lef
}
if {$mode eq "power"} {
  foreach lib [required IR_LIBS] {
    if {![file isfile $lib]} {
      fail "missing Liberty $lib"
    }
    read_liberty $lib
  }

  # Read the bank macros' and tiles' views with combinational outputs
  # With their clock-to-output arcs, the timer reads back no activity on about
  # 7,000 annotated pins of the top, at and after the outputs. Delays play no
  # part in power, so copies of the views with those arcs made combinational
  # are read instead.
  foreach lib [setting IR_MACRO_LIBS ""] {
    if {![file isfile $lib]} {
      fail "missing Liberty $lib"
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set arcs [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;} text]
    set copy $out/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    note "$lib: $arcs clock-to-output arcs made combinational in $copy"
    read_liberty $copy
  }
}
set def [required IR_DEF]
if {![file isfile $def]} {
  fail "missing DEF $def"
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
note "read [$block getName]: [llength [$block getInsts]] instances"

# Derive the resistances from the platform's RC settings
# setRC.tcl gives kOhm per um of a minimum-width wire up to M7 and kOhm a cut
# up to V8. M8, M9 and Pad take M7's sheet resistance and V9 takes V8's,
# because the platform gives none for them.
set rc_file [setting IR_RC_FILE [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl]
if {![file isfile $rc_file]} {
  fail "missing RC settings $rc_file"
}
set channel [open $rc_file]
set sheets [dict create]
set cuts [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_um]} {
    set width [expr {double([[$tech findLayer $name] getWidth]) / $micron}]
    dict set sheets $name [expr {$per_um * 1000.0 * $width}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_cut]} {
    dict set cuts $name [expr {$per_cut * 1000.0}]
  }
}
close $channel
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheets $name] && ![dict exists $cuts $name]} {
    fail "$rc_file gives no resistance for $name"
  }
}
foreach name {M8 M9 Pad} {
  dict set sheets $name [dict get $sheets M7]
}
dict set cuts V9 [dict get $cuts V8]

if {$mode eq "power"} {
  # Extract the routed wires, with the via resistances set
  dict for {name ohms} $cuts {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting IR_RC_RULES [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules]
  write_spef $out/level.spef
  read_spef $out/level.spef

  # Set drivers and loads
  # The clocks are deleted after the SDC is read, because a clock's own activity
  # would override the counted toggles of every gated branch.
  set sdc [required IR_SDC]
  if {![file isfile $sdc]} {
    fail "missing SDC $sdc"
  }
  read_sdc $sdc
  delete_clock -all

  # Annotate the workload's activity
  # The sign-off's annotation file fills an array in namespace ::so.
  set activity [required IR_ACTIVITY]
  if {![file isfile $activity]} {
    fail "missing activity $activity"
  }
  namespace eval ::so {}
  source $activity
  set annotated 0
  set missing 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      } else {
        incr missing
      }
    }
  }
  note "activity from $activity on $annotated pins, $missing pins without"
  if {$missing || !$annotated} {
    fail "$missing connected pins have no annotated activity"
  }

  # Report the power at this corner
  report_power

  # Count every hardened tile at the power of its own run at this corner
  set tile_power 0.0
  if {[setting IR_TILE_POWER ""] ne ""} {
    set tile_power [table_total [read_powers $::env(IR_TILE_POWER)]]
    note [format "each ime_tile instance counts at %.3f mW from %s" [expr {$tile_power * 1e3}] $::env(IR_TILE_POWER)]
  }

  # Write the power of every instance
  set table [open $out/power.tsv w]
  puts $table "instance\tcell\tpower_w"
  set total 0.0
  set tiles 0
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {$cell eq "ime_tile"} {
      set watts $tile_power
      incr tiles
    } else {
      set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    }
    puts $table "[plain [get_full_name $inst]]\t$cell\t$watts"
    set total [expr {$total + $watts}]
  }
  close $table
  if {$tiles && $tile_power <= 0.0} {
    fail "the level holds $tiles ime_tile instances and IR_TILE_POWER gives no power for them"
  }
  note [format "full-load power at %s: %.3f mW with %d tiles, table %s" \
    $corner [expr {$total * 1e3}] $tiles $out/power.tsv]
  note "done"
  exit 0
}

# Take each instance's power from the power runs
# The grid run reads no Liberty, because the solver adds the timer's own
# instance power to the power set below.
set powers [read_powers [required IR_POWER]]
set total [table_total $powers]
set load [setting IR_LOAD 1.25]

# Replace each tile that the layout holds flat by its own instances
set tiles [dict create]
dict for {name entry} $powers {
  if {[lindex $entry 0] eq "ime_tile" && [$block findInst $name] eq "NULL"} {
    dict set tiles $name 1
  }
}
if {[dict size $tiles]} {
  set tile_powers [read_powers [required IR_TILE_POWER]]
  foreach name [dict keys $tiles] {
    dict unset powers $name
    dict for {local entry} $tile_powers {
      dict set powers $name/$local $entry
    }
  }
  note "[dict size $tiles] tiles flat in the layout, each with [dict size $tile_powers] instances"
}
if {abs([table_total $powers] - $total) > 1e-6 * $total} {
  fail [format "the tiles' instances add up to %.3f mW, not the %.3f mW of the top's table" \
    [expr {[table_total $powers] * 1e3}] [expr {$total * 1e3}]]
}

# Load every instance at the given multiple of its power
set loaded 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$load * [lindex [dict get $powers $name] 1]}]
    incr loaded
  }
}
note [format "%d instances loaded with %.3f mW, %s times %.3f mW" $loaded [expr {$load * $total * 1e3}] $load [expr {$total * 1e3}]]
if {$loaded != [dict size $powers]} {
  fail "[expr {[dict size $powers] - $loaded}] instances of the power table are not in the layout"
}

# Set the grid's resistances
dict for {name ohms} [dict merge $sheets $cuts] {
  [$tech findLayer $name] setResistance $ohms
}
note "resistances (ohm a square or a cut): [lmap {name ohms} [dict merge $sheets $cuts] {format %s=%.3f $name $ohms}]"

# Set the supply of every power and ground net
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Feed each net at the bump points, where given, or else at its own pins
# Each point becomes a square as wide as the M9 strap under it.
set nets [setting IR_NETS {VDD VSS}]
set sources [setting IR_SOURCES ""]
set half [expr {round([setting IR_SOURCE_SIZE 1.5] * $micron / 2.0)}]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {$sources eq ""} {
    if {![llength [$net getBTerms]]} {
      fail "net $name has no pins and IR_SOURCES gives no points"
    }
    continue
  }
  if {![file isfile $sources]} {
    fail "missing source points $sources"
  }
  if {[llength [$net getBTerms]]} {
    fail "net $name has pins of its own besides the bump points"
  }
  set channel [open $sources]
  set text [read $channel]
  close $channel
  if {![regexp -line "^sources\\.$name\\s*=\\s*(.*)$" $text -> points]} {
    fail "$sources has no sources.$name"
  }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $points]
  if {![llength $points]} {
    fail "$sources gives no point for $name"
  }
  set pin [odb::dbBPin_create [odb::dbBTerm_create $net ${name}_bumps]]
  foreach {all layer x y} $points {
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  note "$name fed at [expr {[llength $points] / 4}] points from $sources"
}

# Solve each net's grid
file delete $out/grid.tsv
foreach name $nets {
  note "solving $name"
  file delete $out/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
  if {![file isfile $out/$name.voltage.csv]} {
    fail "the solver wrote no $out/$name.voltage.csv"
  }
}

# Record the run for the report
set summary [open $out/grid.tsv w]
puts $summary "corner\t$corner\nsupply_v\t$supply\nload\t$load\npower_w\t[expr {$load * $total}]"
close $summary
note "done"
