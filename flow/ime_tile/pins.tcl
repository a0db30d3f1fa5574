# Tile pins along the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the lane order
set order {}
set file [open $::env(LANE_ORDER)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend order [lindex $line 1]
}
close $file

# Check it against the ports
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set missing [lmap port $ports { if {$port in $order} continue; set port }]
set unknown [lmap pin $order { if {$pin in $ports} continue; set pin }]
if {[llength $missing] || [llength $unknown]} {
  utl::error FLW 901 "lane order and ports differ: not in the order: $missing; not a port: $unknown"
}

# Collect the M5 tracks over the core that keep clear of the power straps
set layer [$tech findLayer M5]
set grid [$block findTrackGrid $layer]
set pitch [expr {round($::env(PDN_M5_PITCH) * $dbu)}]
set strap_start [expr {round(($::env(PDN_M5_OFFSET) - 0.1) * $dbu)}]
set strap_end [expr {round(($::env(PDN_M5_OFFSET) + 2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + 0.1) * $dbu)}]
set tracks {}
foreach x [$grid getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set phase [expr {($x - [$core xMin]) % $pitch}]
  if {$phase >= $strap_start && $phase <= $strap_end} continue
  lappend tracks $x
}
if {[llength $tracks] < [llength $order]} {
  utl::error FLW 902 "[llength $tracks] free M5 tracks for [llength $order] pins"
}

# Spread the pins evenly over those tracks, in order
set count [llength $order]
set last [expr {[llength $tracks] - 1}]
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $tracks [expr {round(double($index) * $last / ($count - 1))}]]
  place_pin -pin_name [lindex $order $index] -layer M5 \
    -location [list [expr {double($x) / $dbu}] 0.0] -force_to_die_boundary
}
utl::info FLW 903 "placed $count pins on M5 along the south edge"
