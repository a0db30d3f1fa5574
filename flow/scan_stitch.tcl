# Scan chains stitched by location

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

# Group the scan flops by clock port and edge
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  lassign [clock_root [$inst findITerm CLK]] port inverted
  if {$port eq "unknown"} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  set rising [expr {($edge eq "H") != $inverted}]
  dict lappend domains "$port [expr {$rising ? "rise" : "fall"}]" [list {*}[centre $inst] $inst]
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

# Place along the edge and depth from it of a point
proc along {edge x y} { expr {$edge in {south north} ? $x : $y} }
proc depth {edge x y die} {
  switch $edge {
    south { return [expr {$y - [$die yMin]}] }
    north { return [expr {[$die yMax] - $y}] }
    west { return [expr {$x - [$die xMin]}] }
    east { return [expr {[$die xMax] - $x}] }
  }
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

# Give the smaller domains the ports nearest their flops, the largest the rest
set owners {}
set free $ports
foreach {domain share} [lsort -stride 2 -index 1 -integer $shares] {
  set flops [dict get $domains $domain]
  if {[llength $free] == $share} {
    dict set owners $domain $free
    set free {}
    continue
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
  set ranked [lsort -real -index 0 [lmap port $free {
    list [expr {hypot([lindex $port 2] - $mean_x, [lindex $port 3] - $mean_y)}] $port
  }]]
  dict set owners $domain [lmap pair [lrange $ranked 0 $share-1] { lindex $pair 1 }]
  set free [lmap pair [lrange $ranked $share end] { lindex $pair 1 }]
}

# Split each domain between the edges of its ports by place, then each edge's
# part into stripes in the order of the ports along it. A chain walks out
# from the edge on one half of its stripe and back on the other, so that it
# begins and ends next to its ports.
set chains {}
dict for {domain chain_ports} $owners {
  set flops [dict get $domains $domain]
  set edges {}
  foreach port $chain_ports { dict lappend edges [lindex $port 1] $port }
  set flops [lsort -integer -index 0 $flops]
  set taken 0
  set done 0
  foreach edge {west south north east} {
    if {![dict exists $edges $edge]} continue
    set edge_ports [lsort -integer -index [expr {$edge in {south north} ? 2 : 3}] [dict get $edges $edge]]
    incr done [llength $edge_ports]
    set end [expr {round(double([llength $flops]) * $done / [llength $chain_ports])}]
    set part [lrange $flops $taken [expr {$end - 1}]]
    set taken $end
    set part [lsort -integer -index [expr {$edge in {south north} ? 0 : 1}] $part]
    set stripes [llength $edge_ports]
    set size [llength $part]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set group [lrange $part [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
      if {[llength $group] > $chain_limit} {
        utl::error FLW 922 "chain of [llength $group] flops in $domain over the limit of $chain_limit"
      }
      set places [lsort -integer [lmap flop $group { along $edge {*}[lrange $flop 0 1] }]]
      set middle [lindex $places [expr {[llength $places] / 2}]]
      set out {}
      set back {}
      foreach flop $group {
        set key [depth $edge {*}[lrange $flop 0 1] $die]
        if {[along $edge {*}[lrange $flop 0 1]] < $middle} {
          lappend out [list $key [lindex $flop 2]]
        } else {
          lappend back [list $key [lindex $flop 2]]
        }
      }
      set walk [concat [lsort -integer -index 0 $out] [lsort -integer -decreasing -index 0 $back]]
      lappend chains [list [lindex $edge_ports $stripe 0] $domain [lmap step $walk { lindex $step 1 }]]
    }
  }
}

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
