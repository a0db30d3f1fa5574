# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Bump array centred on the die, VDD and VSS alternating like a chessboard
set pitch $::env(BUMP_PITCH)
set columns [expr {int(round($die_width / $pitch))}]
set rows [expr {int(round($die_height / $pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Rails and straps of the standard cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Mesh over the whole block: M7 over the tiles' M6 pins, and M8 and M9 in
# pairs under each row and column of bumps, 4 um either side of the centre,
# so that every bump lands on a strap of its own net
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 6.4 -pitch $pitch \
  -offset [expr {$first_y - 4.8 - $core_y}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch $pitch \
  -offset [expr {$first_x - 4.8 - $core_x}]

# The via arrays keep the deck's cut spacing on V6 and V8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ime_tile -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Bank macros: straps over their M4 pins up to M7
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Bump sources for the drop analysis: three points on the bump's own net
# where its M9 and M8 straps cross, under the 16 um pad. Each pair of straps
# has VSS 4.8 um west of (and below) the bump's centre and VDD 3.2 um east of
# (and above) it. The M9 straps end at the outermost M8 strap of their net,
# so the points keep to the crossing to lie on a strap in every bump row.
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Bump feed points of ime, written by the power grid step"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set own [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$own ne $net} continue
      set x [expr {$first_x + $column * $pitch + ($net eq "VDD" ? 3.2 : -4.8)}]
      set y [expr {$first_y + $row * $pitch + ($net eq "VDD" ? 3.2 : -4.8)}]
      foreach offset {-0.6 0.0 0.6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
