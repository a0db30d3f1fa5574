# Bank macro clocks, taken early from the tree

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
