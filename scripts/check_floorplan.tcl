# Floorplan and scan check of a placed level

set level $::env(CHECK_LEVEL)
set failures 0

proc pass {item text} { puts "check_floorplan: pass $item: $text" }
proc fail {item text} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $item: $text"
}
proc check {item ok text} {
  if {$ok} { pass $item $text } else { fail $item $text }
}

# Settings of the level's flow, as its configuration writes them
set settings {}
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail settings "$name is not set"
    return ""
  }
  return [dict get $settings $name]
}

# Targets of each level
set targets {
  ime_tile {
    aspect {1.8 2.2} utilization {50 70} top_layer M6 supply_layer M6 pin_layers {south M5}
    chains 20 first_chain 0 chain_limit 300 slvt_share 25 order lane_order.txt
    pin_straps 1
  }
  ime {
    aspect {1.45 1.75} utilization {20 70} top_layer M7 supply_layer {} pin_layers {south M5 west M4 east M4}
    chains 40 first_chain 160 chain_limit 300 slvt_share 25 order port_order.txt
    channel 12
  }
}
set target [dict get $targets $level]

# Read the placed design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }
puts "check_floorplan: $level from $::env(CHECK_DEF)"

# Die shape
set width [um [$die dx]]
set height [um [$die dy]]
lassign [dict get $target aspect] low high
set aspect [expr {$width / $height}]
check aspect [expr {$aspect >= $low && $aspect <= $high}] \
  [format "die %.2f x %.2f um, %.2f:1 (target %.2f to %.2f)" $width $height $aspect $low $high]

# Utilization and placement inside the core
set cell_area 0.0
set outside {}
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} {
    lappend outside "[$inst getName] (not placed)"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$master getType] ni {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
check utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of a %.0f um2 core (target %d to %d%% when placed)" $utilization $core_area $low $high]
check keep-out [expr {[llength $outside] == 0}] \
  "[llength $outside] cells outside the core[expr {[llength $outside] ? ", such as [lindex $outside 0]" : ""}]"

# Threshold voltages
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
check slvt [expr {$share <= [dict get $target slvt_share]}] \
  [format "SLVT %.1f%% of %d cells without taps, LVT %d, RVT %d (limit %d%%)" $share $cells [dict get $counts L] [dict get $counts R] [dict get $target slvt_share]]

# Routing layers and scan settings of the flow
set top_layer [setting MAX_ROUTING_LAYER]
check layers [expr {$top_layer eq [dict get $target top_layer]}] \
  "signals routed up to $top_layer (target [dict get $target top_layer])"
set chain_count [setting SCAN_CHAINS]
set chain_limit [setting SCAN_CHAIN_LENGTH]
check scan-settings [expr {$chain_count == [dict get $target chains] && $chain_limit <= [dict get $target chain_limit]}] \
  "$chain_count chains of at most $chain_limit flops (target [dict get $target chains], at most [dict get $target chain_limit])"

# Pins: layer, edge and order
set order {}
set file [open [file join [file dirname [info script]] .. flow [dict get $target order]]]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend order [lindex $line 0] [lindex $line 1]
}
close $file
proc edge_of {group} {
  switch -glob $group {
    west { return west }
    east { return east }
    default { return south }
  }
}
set misplaced {}
set wrong_layer {}
set previous {south {} west {} east {}}
set out_of_order {}
foreach {group name} $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend misplaced "$name (no such port)"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set edge [edge_of $group]
  if {$layer ne [dict get $target pin_layers $edge]} { lappend wrong_layer "$name on $layer" }
  switch $edge {
    south { set ok [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin] }
    west { set ok [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin] }
    east { set ok [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin] }
  }
  if {!$ok} { lappend misplaced "$name off the $edge edge" }
  set last [dict get $previous $edge]
  if {$last ne "" && $position <= [lindex $last 0]} {
    lappend out_of_order "$name after [lindex $last 1]"
  }
  dict set previous $edge [list $position $name]
}
check pin-edges [expr {[llength $misplaced] == 0}] \
  "[expr {[llength $order] / 2 - [llength $misplaced]}] of [expr {[llength $order] / 2}] ports on their edges[expr {[llength $misplaced] ? ", not [lindex $misplaced 0]" : ""}]"
check pin-layer [expr {[llength $wrong_layer] == 0}] \
  "signal pins on {[dict get $target pin_layers]}[expr {[llength $wrong_layer] ? ", not [lindex $wrong_layer 0]" : ""}]"
check pin-order [expr {[llength $out_of_order] == 0}] \
  "pins follow [dict get $target order][expr {[llength $out_of_order] ? ", not [lindex $out_of_order 0]" : ""}]"

# Signal pins of the tile clear of the supply straps' tracks on their layer
if {[dict exists $target pin_straps]} {
  set strap_spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        dict lappend strap_spans [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set on_straps {}
  set pins_seen 0
  foreach {group name} $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        incr pins_seen
        if {![dict exists $strap_spans $layer]} continue
        foreach span [dict get $strap_spans $layer] {
          lassign $span x0 y0 x1 y1
          set vertical [expr {$y1 - $y0 > $x1 - $x0}]
          if {$vertical && [$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1} {
            lappend on_straps "$name on $layer at x [um [$box xMin]] to [um [$box xMax]] um, strap [um $x0] to [um $x1] um"
            break
          }
          if {!$vertical && [$box yMax] + $spacing > $y0 && [$box yMin] - $spacing < $y1} {
            lappend on_straps "$name on $layer at y [um [$box yMin]] um"
            break
          }
        }
      }
    }
  }
  check pin-straps [expr {$pins_seen > 0 && [llength $on_straps] == 0}] \
    "[expr {$pins_seen - [llength $on_straps]}] of $pins_seen pin shapes clear of the supply straps' tracks on their layers[expr {[llength $on_straps] ? ", not [lindex $on_straps 0]" : ""}]"
}

# Supply pins
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [dict keys $supply_layers]
check supply-pins [expr {$supply_layers eq [dict get $target supply_layer]}] \
  "supply pins on {$supply_layers} (target {[dict get $target supply_layer]}; the top is fed by its bumps)"

# Tiles and bank macros of the top
if {[dict exists $target channel]} {
  set faults {}
  set tiles {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    if {$inst eq "NULL"} {
      lappend faults "no u_tile_$tile"
      continue
    }
    set want [expr {$tile < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} { lappend faults "u_tile_$tile is [$inst getOrient], not $want" }
    dict set tiles $tile [$inst getBBox]
  }
  set widest 0.0
  foreach row {0 4} {
    for {set column 0} {$column < 3} {incr column} {
      if {![dict exists $tiles [expr {$row + $column}]] || ![dict exists $tiles [expr {$row + $column + 1}]]} continue
      set gap [um [expr {[[dict get $tiles [expr {$row + $column + 1}]] xMin] - [[dict get $tiles [expr {$row + $column}]] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap > [dict get $target channel] || $gap < 0} { lappend faults [format "channel of %.2f um beside u_tile_%d" $gap [expr {$row + $column}]] }
    }
  }
  if {[dict exists $tiles 0] && [dict exists $tiles 4]} {
    if {[[dict get $tiles 0] yMin] <= [[dict get $tiles 4] yMax]} { lappend faults "tile rows overlap or swap" }
  }
  check tiles [expr {[llength $faults] == 0}] \
    [format "8 tiles, north row R0 and south row MX, channels up to %.2f um (at most %d)%s" $widest [dict get $target channel] \
      [expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]]

  set faults {}
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {![regexp {g_bank\\?\[(\d)\\?\]\.u_(lo|hi)} [$inst getName] -> bank half]} {
      lappend faults "[$inst getName] is no bank macro"
      continue
    }
    dict set banks $bank $half $inst
  }
  dict for {bank halves} $banks {
    if {![dict exists $halves lo] || ![dict exists $halves hi]} {
      lappend faults "bank $bank lacks a macro"
      continue
    }
    set lo [dict get $halves lo]
    set hi [dict get $halves hi]
    if {[$lo getOrient] ne "MY" || [$hi getOrient] ne "R0"} {
      lappend faults "bank $bank is [$lo getOrient] and [$hi getOrient], not MY and R0"
    }
    if {[[$lo getBBox] xMax] >= [[$hi getBBox] xMin]} {
      lappend faults "bank $bank: the pin edges do not face a channel"
    }
    set spine_south [[dict get $tiles 4] yMax]
    set spine_north [[dict get $tiles 0] yMin]
    foreach inst [list $lo $hi] {
      if {[[$inst getBBox] yMin] <= $spine_south || [[$inst getBBox] yMax] >= $spine_north} {
        lappend faults "[$inst getName] is not in the spine"
      }
    }
  }
  check banks [expr {[llength $faults] == 0 && [dict size $banks] == 4}] \
    "[dict size $banks] bank pairs, lo MY and hi R0 with pins facing their channel[expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]"

  # Keep the macros' halos free of cells
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  set halos {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
  set inside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE}} continue
    set box [$inst getBBox]
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  check halos [expr {[llength $inside] == 0}] \
    "[llength $inside] cells inside the macros' halos of $halo_x um[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}]"

  # Straps along the bank halos
  # Cells beside a bank halo must be fed from a strap of each supply net
  # within reach of the halo's edge, an M5 strap beside its west and east
  # edges and an M6 strap below the bank row, each over the whole edge.
  set bank_halo [setting PDN_BANK_HALO]
  set reach 1.5
  set straps {}
  foreach net {VDD VSS} {
    set object [$block findNet $net]
    if {$object eq "NULL"} {
      fail bank-straps "no $net net"
      continue
    }
    foreach swire [$object getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict lappend straps $net,[[$box getTechLayer] getName] \
          [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  proc strap_near {straps key x0 y0 x1 y1} {
    if {![dict exists $straps $key]} { return 0 }
    foreach box [dict get $straps $key] {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 >= $x0 - 1e-6 && $bx1 <= $x1 + 1e-6 && $by0 <= $y0 + 1e-6 && $by1 >= $y1 - 1e-6} { return 1 }
      if {$by0 >= $y0 - 1e-6 && $by1 <= $y1 + 1e-6 && $bx0 <= $x0 + 1e-6 && $bx1 >= $x1 - 1e-6} { return 1 }
    }
    return 0
  }
  set faults {}
  set edges 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $bank_halo}]
    set x1 [expr {[um [$box xMax]] + $bank_halo}]
    set y0 [expr {[um [$box yMin]] - $bank_halo}]
    set y1 [expr {[um [$box yMax]] + $bank_halo}]
    foreach net {VDD VSS} {
      foreach {side band} [list west [list [expr {$x0 - $reach}] $y0 $x0 $y1] east [list $x1 $y0 [expr {$x1 + $reach}] $y1]] {
        incr edges
        lassign $band bx0 by0 bx1 by1
        if {![strap_near $straps $net,M5 $bx0 $by0 $bx1 $by1]} {
          lappend faults "no $net M5 strap within $reach um of the $side halo of [$inst getName]"
        }
      }
      incr edges
      if {![strap_near $straps $net,M6 $x0 [expr {$y0 - $reach}] $x1 $y0]} {
        lappend faults "no $net M6 strap within $reach um below the halo of [$inst getName]"
      }
    }
  }
  check bank-straps [expr {$edges > 0 && [llength $faults] == 0}] \
    "[expr {$edges - [llength $faults]}] of $edges bank halo edges with a strap of their net within $reach um[expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]"
}

# Scan chains, traced from scan_in to scan_out
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}
proc next_load {net} {
  # the scan input or scan output that the net feeds, through buffers, inverters
  # (clock inverters among them, which repair uses too) and delay cells
  set found ""
  set nets [list $net]
  while {[llength $nets] && $found eq ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return [list flop $inst] }
      if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set found [list port [$bterm getName]] }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_faults {}
set stitched 0
set longest 0
set first [dict get $target first_chain]
for {set index $first} {$index < $first + [dict get $target chains]} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no scan_in"
    continue
  }
  set step [next_load [$bterm getNet]]
  set length 0
  set clocks {}
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    incr length
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL" || $length > 100000} break
    set step [next_load $output]
  }
  if {$step ne [list port "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index ends at {$step} after $length flops"
  }
  if {$length > [dict get $target chain_limit]} {
    lappend chain_faults "chain $index holds $length flops"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks [dict keys $clocks]"
  }
  incr stitched $length
  set longest [expr {max($longest, $length)}]
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops in the chains"
}
check chains [expr {[llength $chain_faults] == 0}] \
  "[dict get $target chains] chains over $stitched flops, longest $longest (limit [dict get $target chain_limit])[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"

# Buffer tree on scan_en
set net [[$block findBTerm scan_en] getNet]
set direct [llength [$net getITerms]]
check scan-enable [expr {$direct <= 64}] "scan_en port drives $direct pins directly (at most 64)"

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures items"
  exit 1
}
puts "check_floorplan: $level passed"
