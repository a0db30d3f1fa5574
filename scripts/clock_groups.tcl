# Clock arrival by gate group

proc fail {text} {
  puts "clock_groups: FAIL $text"
  exit 1
}

foreach name {GROUPS_LIBS GROUPS_ODB GROUPS_SPEF GROUPS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Read the routed level at the slow corner
foreach lib $::env(GROUPS_LIBS) {
  read_liberty $lib
}
read_db $::env(GROUPS_ODB)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
read_spef $::env(GROUPS_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "clock_groups: [$block getName] from $::env(GROUPS_ODB)"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find the clock gate ahead of a clock pin, or the tree's root
proc group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "root [[lindex $bterms 0] getName]" : "undriven"}]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [string map {\\ {}} [$cell getName]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return "other [[$cell getMaster] getName]"
    }
    set net [$input getNet]
  }
  return undriven
}

# Collect the late rising arrival at every register and macro clock pin
set groups {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin ""
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set pin $iterm
      break
    }
  }
  if {$pin eq "" || [string match ICG* [$master getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  dict lappend groups [group_of $pin] $arrival
  incr count
}
if {$count == 0} {
  fail "no clock pin with an arrival"
}

# Mean of all registers, then each group against it
set total 0.0
dict for {group arrivals} $groups {
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
}
set mean [expr {$total / $count}]
puts [format "clock_groups: %d clock pins in %d groups, mean arrival %.1f ps" $count [dict size $groups] $mean]

# Fold the gates of one generate loop into a family
set families {}
dict for {group arrivals} $groups {
  set arrivals [lsort -real $arrivals]
  set family $group
  regsub -all {\[[0-9]+\]} $family {[*]} family
  regsub {\.u_icg$} $family {} family
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  dict lappend families $family [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / [llength $arrivals]}]]
}

# Print each family: gates, pins, widest spread inside one gate, and the
# range of its gates' earliest and latest pins against the mean
puts "clock_groups: family | gates | pins | spread inside a gate (ps) | earliest to latest against the mean (ps)"
foreach family [lsort [dict keys $families]] {
  set pins 0
  set spread 0.0
  set low 1e9
  set high -1e9
  foreach entry [dict get $families $family] {
    lassign $entry number first last average
    incr pins $number
    set spread [expr {max($spread, $last - $first)}]
    set low [expr {min($low, $first - $mean)}]
    set high [expr {max($high, $last - $mean)}]
  }
  puts [format "clock_groups: %s | %d | %d | %.1f | %+.1f to %+.1f" $family [llength [dict get $families $family]] $pins $spread $low $high]
}
