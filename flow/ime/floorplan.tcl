# Top floorplan: tiles, bank pairs and ports

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }
set ::die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_width $::die_width

# Place a macro near a point, with its pins moved onto their tracks
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Tiles in two rows of four, the north row's pin edge facing south and the
# south row mirrored so that its pin edge faces north
set tile [$db findMaster ime_tile]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set channel $::env(TILE_CHANNEL)
set west $::env(TILE_MARGIN_WEST)
set south_row $::env(TILE_MARGIN_SOUTH)
set north_row [expr {$die_height - $::env(TILE_MARGIN_NORTH) - $tile_height}]
if {$west + 4 * $tile_width + 3 * $channel > $die_width - $west} {
  utl::error FLW 931 "four tiles of $tile_width um and their channels do not fit in $die_width um"
}
# The tile view must have its pins in the lane order, which the spine's
# lanes are laid out against
set lanes {}
set file [open $::env(LANE_ORDER)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend lanes [lindex $line 1]
}
close $file
set pins {}
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lappend pins [list [$box xMin] [$mterm getName]]
}
set pins [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 1 }]
if {$pins ne $lanes} {
  utl::error FLW 935 "the pins of the tile view are not in the order of $::env(LANE_ORDER)"
}

set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west + $column * ($tile_width + $channel)}]
  lappend columns $x
  place_block [$block findInst u_tile_$column] $x $north_row R0
  place_block [$block findInst u_tile_[expr {4 + $column}]] $x $south_row MX
}
set spine_south [expr {$south_row + $tile_height}]
set spine_north $north_row

# Bank pairs in the spine's middle band, one under each tile column, with
# the pin edges of lo (mirrored) and hi facing a shared channel
set sram [$db findMaster fakeram7_256x256]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set bank_channel $::env(BANK_CHANNEL)
set sram_y [expr {($spine_south + $spine_north - $sram_height) / 2}]
set banks 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} continue
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_(lo|hi)} [$inst getName] -> bank half]} {
    utl::error FLW 932 "[$inst getName] is no bank macro"
  }
  set centre [expr {[lindex $columns $bank] + $tile_width / 2}]
  if {$half eq "lo"} {
    place_block $inst [expr {$centre - $bank_channel / 2 - $sram_width}] $sram_y MY
  } else {
    place_block $inst [expr {$centre + $bank_channel / 2}] $sram_y R0
  }
  incr banks
}
utl::info FLW 933 "placed 8 tiles and $banks bank macros"

# Ports, from the port order
set groups {}
set file [open $::env(PORT_ORDER)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  dict lappend groups [lindex $line 0] [lindex $line 1]
}
close $file

# Spread ports evenly over a stretch of one edge
proc spread {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { place_pin -pin_name $port -layer M5 -location [list $along 0.0] -force_to_die_boundary }
      west { place_pin -pin_name $port -layer M4 -location [list 0.0 $along] -force_to_die_boundary }
      east { place_pin -pin_name $port -layer M4 -location [list $::die_width $along] -force_to_die_boundary }
    }
    incr index
  }
}

# Reference lanes 0 and 3 under their columns; lanes 1 and 2 and the middle
# group share the stretch under the two middle columns
spread [dict get $groups lane0] south [lindex $columns 0] [expr {[lindex $columns 0] + $tile_width}]
spread [dict get $groups lane3] south [lindex $columns 3] [expr {[lindex $columns 3] + $tile_width}]
set inner [concat [dict get $groups lane1] [dict get $groups middle] [dict get $groups lane2]]
set from [lindex $columns 1]
set to [expr {[lindex $columns 2] + $tile_width}]
set step [expr {($to - $from) / [llength $inner]}]
set lane1_end [expr {$from + $step * [llength [dict get $groups lane1]]}]
set middle_end [expr {$lane1_end + $step * [llength [dict get $groups middle]]}]
spread [dict get $groups lane1] south $from $lane1_end
spread [dict get $groups middle] south $lane1_end $middle_end
spread [dict get $groups lane2] south $middle_end $to

# Scan ports along the west and east edges, beside the tile rows and the spine
spread [dict get $groups west] west $south_row [expr {$north_row + $tile_height}]
spread [dict get $groups east] east $south_row [expr {$north_row + $tile_height}]

set placed 0
dict for {group ports} $groups { incr placed [llength $ports] }
utl::info FLW 934 "placed $placed ports"
