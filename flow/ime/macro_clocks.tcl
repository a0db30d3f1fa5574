# Bank macro and port capture clocks, taken early from the tree

# Hang each bank macro's clock gate on a higher level of the tree, one level
# at a time, until the macro's clock pin is at least 55 ps ahead of the mean
# of the core registers. That covers the macro's hold without hold buffers and
# gives the read path the time.
set early 55.0
set block [ord::get_db_block]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc rise_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Mean clock arrival of the core registers, the AXI4-Lite ones aside
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  if {[string match u_csr* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set arrival [rise_arrival $clock]
  if {![string is double -strict $arrival]} continue
  set total [expr {$total + $arrival}]
  incr count
}
set mean [expr {$total / $count}]
utl::info FLW 950 [format "core registers' mean clock arrival %.1f ps over %d registers" $mean $count]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set macro_clock [$inst findITerm clk]

  # Find the macro's clock gate behind the buffers that the tree added
  set gate ""
  set net [$macro_clock getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$gate eq ""} {
    utl::error FLW 951 "no clock gate drives [$inst getName]"
  }

  # Move the gate up the tree a level at a time
  set gate_clock [$gate findITerm CLK]
  set before [rise_arrival $macro_clock]
  set levels 0
  while {[rise_arrival $macro_clock] > $mean - $early} {
    set driver [driver_of [$gate_clock getNet]]
    if {$driver eq ""} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set upper [[$buffer findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    estimate_parasitics -placement
    incr levels
  }
  if {$levels == 0 && $before > $mean - $early} {
    utl::error FLW 952 "no tree net ahead of the clock gate of [$inst getName]"
  }
  incr moved
  utl::info FLW 953 [format "%s: gate up %d levels, clock pin %.1f ps before, %.1f ps now, %.1f ps ahead of the mean" \
    [$inst getName] $levels $before [rise_arrival $macro_clock] [expr {$mean - [rise_arrival $macro_clock]}]]
}
utl::info FLW 955 "moved $moved bank clock gates"

# Port capture clocks
# The minimum input delay of ref_data and src_tdata is 0 against the mean
# arrival, and the 5% derates alone part a register's late clock from the
# mean's early one by about 55 ps at the slow corner, so that every capture
# register clocked at the mean takes hold buffers. Hang each gate of
# capture registers higher on the tree, one level at a time, until its
# latest capture register is clocked 30 ps ahead of the mean, but keep its
# earliest one within the 37 ps that the sign-off port skew check allows
# (5% of the period), undoing a level that would pass it. Setup into these
# registers has the time (370 and 300 ps budgets).
set capture_ahead 30.0
set capture_limit 36.0
proc port_sinks {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc capture_arrivals {insts} {
  lsort -real [lmap inst $insts { rise_arrival [$inst findITerm CLK] }]
}

# Collect the capture registers of each port group by clock gate
set captures {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ref_data|src_tdata)\[} [$bterm getName]]} continue
  foreach inst [port_sinks [$bterm getNet]] {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      utl::error FLW 956 "no clock gate ahead of the capture register [$inst getName]"
    }
    dict lappend captures [$gate getName] $inst
  }
}

foreach name [dict keys $captures] {
  set gate [$block findInst $name]
  set registers [lsort -unique [dict get $captures $name]]
  set gate_clock [$gate findITerm CLK]
  set before [lindex [capture_arrivals $registers] end]
  set levels 0
  while {[lindex [capture_arrivals $registers] end] > $mean - $capture_ahead} {
    set driver [driver_of [$gate_clock getNet]]
    if {$driver eq ""} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set lower [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect [[$buffer findITerm A] getNet]
    estimate_parasitics -placement
    if {[lindex [capture_arrivals $registers] 0] < $mean - $capture_limit} {
      $gate_clock disconnect
      $gate_clock connect $lower
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  set arrivals [capture_arrivals $registers]
  utl::info FLW 958 [format "%s: %d capture registers, gate up %d levels, latest clock %.1f ps before, %.1f to %.1f ps from the mean now" \
    $name [llength $registers] $levels [expr {$before - $mean}] [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}]]
}
