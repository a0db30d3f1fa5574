# ECO edit of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_base.odb 0_base.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]

# New cells and nets carry a prefix of their own in each ECO on the same database
set prefix eco_
if {[info exists ::env(ECO_PREFIX)] && $::env(ECO_PREFIX) ne ""} { set prefix $::env(ECO_PREFIX) }
set report [open $::env(RESULTS_DIR)/eco_edit.txt w]

proc note {text} {
  puts "eco edit: $text"
  puts $::report $text
}

proc fail {text} {
  puts "eco edit: FAIL $text"
  exit 1
}

# Names in the database escape the brackets of the netlist's names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc bare_name {name} {
  regsub {\$_[A-Za-z0-9_]+_$} [string map {\\[ [ \\] ]} $name] {} name
  return $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# Clear the dont_touch marks that an earlier ECO's routing stage left, since
# this edit rewires nets and removes cells among them
set marked 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; incr marked }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0; incr marked }
}
note "dont_touch marks cleared: $marked"

# Index the start cells by name without the register kind
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [bare_name [$inst getName]] $inst
}
set start_count [llength [$block getInsts]]
note "start: $start_count cells, [llength [$block getNets]] nets"

# Lock every start cell, so that only new cells move
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Create the new cells; registers become scan flops under the new netlist's name
set created {}
set new_nets {}
set touched_nets {}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master kind pins
  if {$kind eq "register" && [regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge size suffix]} {
    set master SDF${edge}x${size}_$suffix
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { fail "no master $master" }
  set inst_name [expr {$kind eq "register" ? [db_name $name] : "$prefix[db_name $name]"}]
  if {[$block findInst $inst_name] ne "NULL"} { fail "cell $inst_name exists already" }
  set inst [odb::dbInst_create $block $cell_master $inst_name]
  dict set created $name $inst
  lappend new_cells $inst
}
note "cells created: [llength $new_cells]"

# Net of a reference of the cone file
set ties {}
proc resolve {reference} {
  global block db created start_cells new_nets ties
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set name "$::prefix[db_name [lindex $reference 1]]"
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set new_nets $name 1
      }
      return $net
    }
    cell {
      lassign $reference kind name pin bit
      if {[dict exists $created $name]} {
        set inst [dict get $created $name]
      } elseif {[dict exists $start_cells $name]} {
        set inst [dict get $start_cells $name]
      } else {
        fail "no cell $name in the database"
      }
      set iterm [$inst findITerm "$pin\[$bit\]"]
      if {$iterm eq "NULL"} { set iterm [$inst findITerm $pin] }
      if {$iterm eq "NULL"} { fail "no pin $pin of [$inst getName]" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${::prefix}net_[$inst getId]_$pin"]
        dict set new_nets [$net getName] 1
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $reference 1]" }
      set net [$bterm getNet]
      # An input port's own buffer feeds the logic; take its output
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [string match input* [$buffer getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      set value [lindex $reference 1]
      if {![dict exists $ties $value]} {
        set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set inst [odb::dbInst_create $block $master "${::prefix}tie_$value"]
        set net [odb::dbNet_create $block "${::prefix}tie_$value"]
        dict set new_nets [$net getName] 1
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        dict set ties $value $net
        lappend ::new_cells $inst
      }
      return [dict get $ties $value]
    }
  }
  fail "reference not read: $reference"
}

# Wire the new cells; clock pins and scan enables wait for the layout
set clock_pins {}
set scan_pins {}
foreach entry $eco_cells {
  lassign $entry name master kind pins
  set inst [dict get $created $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin of [$inst getName]" }
    if {[lindex $reference 0] eq "port" && [lindex $reference 1] in {clk ctl_clk}} {
      lappend clock_pins [list $iterm [lindex $reference 1]]
      continue
    }
    if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq "scan_en"} {
      lappend scan_pins $iterm
      continue
    }
    set net [resolve $reference]
    if {![dict exists $new_nets [$net getName]]} { dict set touched_nets [$net getName] 1 }
    $iterm connect $net
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_pins [$inst findITerm SE]
  }
}

# Move the changed endpoints to their new cones
set freed {}
foreach entry $eco_endpoints {
  lassign $entry kind name pin reference
  if {$kind ne "cell"} { fail "endpoint kind $kind is not handled" }
  if {![dict exists $start_cells $name]} { fail "no endpoint cell $name" }
  set iterm [[dict get $start_cells $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed $old
    dict set touched_nets [$old getName] 1
  }
  $iterm connect [resolve $reference]
}
note "endpoints moved: [llength $eco_endpoints]"

# Remove the old cells that now drive nothing, back through their inputs
set removed {}
set pending [lmap net $freed { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [loads_of $net] > 0} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|ime_tile)} $master]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend inputs [[$iterm getNet] getName]
  }
  lappend removed [list [$inst getName] $master]
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched_nets $input 1
    lappend pending $input
  }
}
note "old cone cells removed: [llength $removed]"
foreach cell $removed { puts $report "  removed [lindex $cell 0] [lindex $cell 1]" }

# Place each new cell at the mean of its placed neighbours, a few passes
# over the cone so that cells between new cells follow
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { fail "no place found for [$inst getName]" }
}

# Clock root of a clock net, back through buffers, inverters and gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Size each new clock gate for its registers, since no tree builder runs
# after it: an ICGx1 with 32 flops gave 312 ps of slew at their clock pins
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx\d+_(ASAP7_75t_\w+)$} $master -> suffix]} continue
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set size [expr {$sinks <= 4 ? 1 : $sinks <= 8 ? 2 : $sinks <= 12 ? 3 : $sinks <= 16 ? 4 : 5}]
  $inst swapMaster [$db findMaster ICGx${size}_$suffix]
  note "clock gate [$inst getName]: $sinks registers, ICGx$size"
}

# Start flops and gates, for the searches below
set start_flops {}
set start_gates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend start_flops $inst }
  if {[string match ICG* $master]} { lappend start_gates $inst }
}

# Clock gate ahead of a clock pin, back through buffers and inverters
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return root }
    set net [$input getNet]
  }
  return root
}

# Hang each new clock pin on the tree: a gate beside the nearest gate of
# its clock, a register on the net of the nearest register with no gate
# ahead of it, so that each stands at the tree's usual depth
foreach entry $clock_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set best ""
  set best_distance 1e18
  foreach other [expr {$is_gate ? $start_gates : $start_flops}] {
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set driver [driver_of $clock]
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set d [distance $inst $other]
    if {$d >= $best_distance || [clock_root $clock] ne $root} continue
    if {!$is_gate && [gate_of [$other findITerm CLK]] ne "root"} continue
    set best $other
    set best_distance $d
  }
  if {$best eq ""} { fail "no tree net of $root for [$inst getName]" }
  set net [[$best findITerm CLK] getNet]

  $iterm connect $net
  dict set touched_nets [$net getName] 1
  note "clock of [$inst getName]: [$net getName], as [$best getName]"
}

# Scan enables from the net of the nearest scan flop
foreach iterm $scan_pins {
  set inst [$iterm getInst]
  set best ""
  set best_distance 1e18
  foreach other $start_flops {
    set d [distance $inst $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  set net [[$best findITerm SE] getNet]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# Put the new flops on the clk chain nearest to them that has room
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set flops {}
foreach inst $new_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set chain_file [open $::env(ECO_CHAINS)]
set header [gets $chain_file]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {![regexp {^(\d+) (\S+) (\S+) (\d+): (.*)$} $line -> index clock edge length names]} { fail "chain line not read: $line" }
  lappend chains [list $index $clock $edge $names]
}
close $chain_file


# Order the new flops gate group by gate group, each by a nearest-neighbour
# walk, so that a scan input is fed from another gate's branch only where
# the run passes from one group to the next
set groups {}
foreach flop $flops {
  dict lappend groups [gate_of [$flop findITerm CLK]] $flop
}
set order {}
dict for {gate members} $groups {
  set here [lindex $members 0]
  set left $members
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach flop $left {
      if {[distance $here $flop] < [distance $here $next]} { set next $flop }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
  }
}

# Insert the run where a clk chain with room passes from one gate group to
# the next, or at a chain's end, at the place nearest to the run's ends
set best ""
set best_distance 1e18
foreach chain $chains {
  lassign $chain index clock edge names
  if {$clock ne "clk" || $edge ne "rise" || [llength $names] + [llength $flops] > $chain_limit} continue
  set gates [lmap name $names { gate_of [[$block findInst $name] findITerm CLK] }]
  for {set k 0} {$k < [llength $names]} {incr k} {
    if {$k < [llength $names] - 1 && [lindex $gates $k] eq [lindex $gates [expr {$k + 1}]]} continue
    set inst [$block findInst [lindex $names $k]]
    set d [expr {[distance $inst [lindex $order 0]] + [distance $inst [lindex $order end]]}]
    if {$d < $best_distance} {
      set best [list $index [lindex $names $k]]
      set best_distance $d
    }
  }
}
if {$best eq ""} { fail "no clk chain has room for [llength $flops] flops" }
lassign $best chain_index after
note "scan: [llength $flops] flops into chain $chain_index after $after, at a gate group boundary"

# Stitch them between that flop and its successor
set updated {}
foreach chain $chains {
  lassign $chain index clock edge names
  if {$index != $chain_index} {
    lappend updated $chain
    continue
  }
  set position [lsearch -exact $names $after]
  set previous_net [[[$block findInst $after] findITerm QN] getNet]
  if {$position == [llength $names] - 1} {
    set successor [$block findBTerm "scan_out\[$index\]"]
  } else {
    set successor [[$block findInst [lindex $names [expr {$position + 1}]]] findITerm SI]
  }
  set net $previous_net
  dict set touched_nets [$net getName] 1
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $net
  set names [linsert $names [expr {$position + 1}] {*}[lmap flop $order { $flop getName }]]
  lappend updated [list $index $clock $edge $names]
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file $header
foreach chain $updated {
  lassign $chain index clock edge names
  puts $chain_file "$index $clock $edge [llength $names]: $names"
}
close $chain_file

# Take out the fillers and decaps around the new cells; all but those
# under new cells go back where they were, under their own names
source $::env(PROJECT_ROOT)/flow/eco/fill.tcl
set fillers [take_fillers $block $new_cells]
note "fillers taken out around the new cells: [llength $fillers]"

# Legalise the new cells with every start cell locked
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# Put back every filler that no new cell covers, and fill the gaps
note "fillers under new cells: [restore_fillers $block $new_cells $fillers]"
set gap_fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && ![dict exists $start_status [$inst getName]]} { incr gap_fillers }
}
note "gap fillers: $gap_fillers"

# Figures before routing
set changed_nets [expr {[dict size $new_nets] + [dict size $touched_nets]}]
note "cells added: [llength $new_cells], removed: [llength $removed]"
note "nets created: [dict size $new_nets], existing nets with changed pins: [dict size $touched_nets]"
note "nets_rerouted bound, twice the changed nets: [expr {2 * $changed_nets}]"
check_placement -verbose
close $report

# Route the changed nets afresh, and keep the list for the routing stage
set changes [open $::env(RESULTS_DIR)/eco_changes.tcl w]
puts $changes "set eco_new_cells [list [lmap inst $new_cells { $inst getName }]]"
puts $changes "set eco_nets [list [concat [dict keys $new_nets] [dict keys $touched_nets]]]"
close $changes
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

orfs_write_db $::env(RESULTS_DIR)/1_edit.odb
