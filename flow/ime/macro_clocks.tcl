# Bank macro clocks, taken early from the tree

# Hang each bank macro's clock gate on a higher level of the tree, so that
# the macro's clock pin is about 60 ps ahead of the registers. That covers
# the macro's hold without hold buffers and gives the read path the time.
set early 60.0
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

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue

  # Find the macro's clock gate behind the buffers that the tree added
  set gate ""
  set net [[$inst findITerm clk] getNet]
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

  # Walk up the tree to the first net that is early enough
  set gate_clock [$gate findITerm CLK]
  set before [rise_arrival [$inst findITerm clk]]
  set target [expr {[rise_arrival $gate_clock] - $early}]
  set net [$gate_clock getNet]
  set chosen ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set input [$buffer findITerm A]
    set net [$input getNet]
    if {[rise_arrival $input] <= $target} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 952 "no tree net 60 ps ahead of [$gate getName]"
  }
  $gate_clock disconnect
  $gate_clock connect $chosen
  incr moved
  utl::info FLW 953 [format "%s: gate moved to %s (clock pin at %.1f ps before)" [$inst getName] [$chosen getName] $before]
}

# Report the clock pins against the mean arrival of the clk registers
estimate_parasitics -placement
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  if {[string match u_csr* [$inst getName]]} continue
  set arrival [rise_arrival $clock]
  if {![string is double -strict $arrival]} continue
  set total [expr {$total + $arrival}]
  incr count
}
set mean [expr {$total / $count}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  utl::info FLW 954 [format "%s clock pin %.1f ps, %.1f ps ahead of the core registers' mean" \
    [$inst getName] [rise_arrival [$inst findITerm clk]] [expr {$mean - [rise_arrival [$inst findITerm clk]]}]]
}
utl::info FLW 955 "moved $moved bank clock gates"
