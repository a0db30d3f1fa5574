# Scan chains stitched by clock gate and location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# Place the cells once, if this stage had no placement to give
# With every pin fixed at the floorplan the flow skips this placement, and
# the chains need the flops' places.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isFixed]} { incr placed }
}
if {$placed == 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock port and active edge of a clock pin, traced back through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list unknown $inverted]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate of a clock pin: the nearest integrated gate ahead of it, traced
# back through buffers and inverters, or the port where there is none
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return root }
    set net [$input getNet]
  }
  return root
}

# Place of a point along a Hilbert curve over the die, in cells of 2 um
set ::hilbert_cell [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc hilbert {x y} {
  set order 1024
  set x [expr {min($order - 1, max(0, int($x / $::hilbert_cell)))}]
  set y [expr {min($order - 1, max(0, int($y / $::hilbert_cell)))}]
  set index 0
  for {set size [expr {$order / 2}]} {$size > 0} {set size [expr {$size / 2}]} {
    set right [expr {($x & $size) > 0}]
    set up [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$order - 1 - $x}]
        set y [expr {$order - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Group the scan flops by clock port and edge, and within that by clock gate
set domains {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  lassign [clock_root [$inst findITerm CLK]] port inverted
  if {$port eq "unknown"} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  set rising [expr {($edge eq "H") != $inverted}]
  set domain "$port [expr {$rising ? "rise" : "fall"}]"
  lassign [centre $inst] x y
  dict lappend domains $domain [list $x $y $inst]
  dict set gates $inst [clock_gate [$inst findITerm CLK]]
}

# Chain ports: index, edge and place along the edge
set die [$block getDieArea]
set ports {}
for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 923 "no ports scan_in\[$index\] and scan_out\[$index\]"
  }
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= [$die yMin]} {
    set edge south
  } elseif {$x <= [$die xMin]} {
    set edge west
  } elseif {$x >= [$die xMax]} {
    set edge east
  } else {
    set edge north
  }
  lappend ports [list $index $edge $x $y]
}

# Share the chains out by flop count, with enough for the length limit
set total 0
dict for {domain flops} $domains { incr total [llength $flops] }
set shares {}
dict for {domain flops} $domains {
  set size [llength $flops]
  set share [expr {max(int(ceil(double($size) / $chain_limit)), int(round(double($chain_count) * $size / $total)))}]
  dict set shares $domain $share
}
while {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest -1
}
while {[tcl::mathop::+ {*}[dict values $shares]] < $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest
}

# Walk each domain gate group by gate group, the groups and the flops inside
# each in the order of a Hilbert curve, and cut the walk into chains. A scan
# input is then fed from a flop behind the same gate except where the walk
# passes from one group to the next. The tree balances the branches of
# different gates only coarsely, and every such step took hold buffers.
set pieces {}
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set groups {}
  foreach flop $flops {
    lassign $flop x y inst
    dict lappend groups [dict get $gates $inst] [list [hilbert $x $y] $inst]
  }
  set ranked {}
  dict for {gate members} $groups {
    set mean_x 0.0
    set mean_y 0.0
    foreach member $members {
      lassign [centre [lindex $member 1]] x y
      set mean_x [expr {$mean_x + $x}]
      set mean_y [expr {$mean_y + $y}]
    }
    set count [llength $members]
    lappend ranked [list [hilbert [expr {$mean_x / $count}] [expr {$mean_y / $count}]] $gate]
  }
  set walk {}
  set boundaries {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set members [lsort -integer -index 0 [dict get $groups [lindex $entry 1]]]
    lappend boundaries [llength $walk]
    lappend walk {*}[lmap member $members { lindex $member 1 }]
  }
  lappend boundaries [llength $walk]

  # Cut at a group boundary where one lies near the even cut, within the limit
  set size [llength $walk]
  set slack [expr {$size / $share / 4}]
  set cuts {0}
  for {set piece 1} {$piece < $share} {incr piece} {
    set previous [lindex $cuts end]
    set lowest [expr {max($previous + 1, $size - $chain_limit * ($share - $piece))}]
    set highest [expr {$previous + $chain_limit}]
    set even [expr {min($highest, max($lowest, $previous + ($size - $previous) / ($share - $piece + 1)))}]
    set cut $even
    set best $slack
    foreach boundary $boundaries {
      set distance [expr {abs($boundary - $even)}]
      if {$distance <= $best && $boundary >= $lowest && $boundary <= $highest} {
        set cut $boundary
        set best $distance
      }
    }
    lappend cuts $cut
  }
  lappend cuts $size
  for {set piece 0} {$piece < $share} {incr piece} {
    set group [lrange $walk [lindex $cuts $piece] [expr {[lindex $cuts [expr {$piece + 1}]] - 1}]]
    if {[llength $group] > $chain_limit} {
      utl::error FLW 922 "chain of [llength $group] flops in $domain over the limit of $chain_limit"
    }
    set mean_x 0.0
    set mean_y 0.0
    foreach inst $group {
      lassign [centre $inst] x y
      set mean_x [expr {$mean_x + $x}]
      set mean_y [expr {$mean_y + $y}]
    }
    lappend pieces [list [expr {$mean_x / [llength $group]}] [expr {$mean_y / [llength $group]}] $domain $group]
  }
}

# Give the chains to the ports: the chains in order from west to east fill
# the west, south, north and east edges in turn, and on each edge the chains
# and ports are matched in their order along it
proc along {edge x y} { expr {$edge in {south north} ? $x : $y} }
set pieces [lsort -real -index 0 $pieces]
set chains {}
set taken 0
foreach edge {west south north east} {
  set edge_ports [lsearch -all -inline -index 1 $ports $edge]
  if {![llength $edge_ports]} continue
  set edge_ports [lsort -integer -index [expr {$edge in {south north} ? 2 : 3}] $edge_ports]
  set edge_pieces [lrange $pieces $taken [expr {$taken + [llength $edge_ports] - 1}]]
  incr taken [llength $edge_ports]
  set edge_pieces [lsort -real -index [expr {$edge in {south north} ? 0 : 1}] $edge_pieces]
  foreach port $edge_ports piece $edge_pieces {
    lassign $piece x y domain group
    # Start the chain at the end nearer its port
    lassign [centre [lindex $group 0]] first_x first_y
    lassign [centre [lindex $group end]] last_x last_y
    set port_x [lindex $port 2]
    set port_y [lindex $port 3]
    if {hypot($last_x - $port_x, $last_y - $port_y) < hypot($first_x - $port_x, $first_y - $port_y)} {
      set group [lreverse $group]
    }
    lappend chains [list [lindex $port 0] $domain $group]
  }
}

# Count the steps between gate groups, where a scan input is fed from
# another gate's branch
set steps 0
foreach chain $chains {
  set previous ""
  foreach inst [lindex $chain 2] {
    set gate [dict get $gates $inst]
    if {$previous ne "" && $gate ne $previous} { incr steps }
    set previous $gate
  }
}
utl::info FLW 925 "[llength [lsort -unique [dict values $gates]]] gate groups, $steps steps between groups in the chains"

# Drop the constant driver of an output port, and whatever only fed it
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Number the chains from west to east and stitch them
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock edge length: flops from scan_in to scan_out"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [port_net $block $scan_in]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[llength $order]_[$flop getId]"]
      $output connect $net
    }
  }
  free_port $scan_out
  $scan_out connect $net
  puts $report "$index $domain [llength $order]: [lmap flop $order { $flop getName }]"
}
close $report
utl::info FLW 924 "[llength $chains] scan chains over $total flops"
