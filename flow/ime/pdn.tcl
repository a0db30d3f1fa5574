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
set pad $::env(BUMP_PAD)
set columns [expr {int(round($die_width / $pitch))}]
set rows [expr {int(round($die_height / $pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Mesh of M8 and M9: a VDD and a VSS strap in every mesh pitch, VDD a
# quarter pitch below (west of) each bump row (column) and VSS a quarter
# pitch above (east of) it. The mesh pitch divides the bump pitch, so every
# pad covers the same straps of its own net.
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
if {abs($pitch / $mesh_pitch - round($pitch / $mesh_pitch)) > 1e-6} {
  utl::error FLW 960 "mesh pitch $mesh_pitch does not divide the bump pitch $pitch"
}
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set vdd_x [expr {fmod($first_x - $mesh_pitch / 4 - $core_x, $mesh_pitch)}]
set vdd_y [expr {fmod($first_y - $mesh_pitch / 4 - $core_y, $mesh_pitch)}]

# Rails and straps of the standard cells
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_offset 0.3
set m6_offset 0.513
add_pdn_stripe -grid top -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
  -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $m6_offset

# Straps along the bank halos
# The regular straps stop at the bank macros' halos, which leaves M5 stubs
# up to 8.4 um long below the bank row and rails up to 5.4 um long beside
# each macro, under the plane's densest logic. So an M6 pair runs along the
# bank row's south halo and an M5 pair outside each macro's west and east
# halo.
set bank_halo $::env(PDN_BANK_HALO)
set halo_gap 0.2
set m5_width $::env(PDN_M5_WIDTH)
set m5_step [expr {$m5_width + 0.072}]
set m6_step [expr {0.288 + 0.096}]

# Move an added pair outwards by one strap step at a time until each of its
# straps is a whole step clear of the layer's regular straps. The grid step
# drops a strap that comes much nearer than that to a strap of the other net
# (0.092 um on M5 was seen to be dropped). An offset is the centre of the
# pair's VDD strap, as the grid step places it.
proc clear_pair {offset outwards width step pitch regular} {
  for {set tries 0} {$tries < 4} {incr tries} {
    set clear 1
    foreach added [list $offset [expr {$offset + $step}]] {
      set k [expr {int(floor(($added - $regular) / $pitch))}]
      foreach strap [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        foreach centre [list [expr {$regular + $strap * $pitch}] [expr {$regular + $strap * $pitch + $step}]] {
          set gap [expr {abs($added - $centre) - $width}]
          if {$gap < $step - 1e-6 && abs($added - $centre) > 1e-6} {
            set clear 0
          }
        }
      }
    }
    if {$clear} {
      return $offset
    }
    set offset [expr {$offset + $outwards * $step}]
  }
  utl::error FLW 962 "no clear place for a bank edge strap pair near offset $offset"
}

set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_south {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $dbu - $bank_halo - $halo_gap - $m5_step - $m5_width / 2 - $core_x}]
  set east [expr {double([$box xMax]) / $dbu + $bank_halo + $halo_gap + $m5_width / 2 - $core_x}]
  foreach {offset outwards} [list $west -1 $east 1] {
    set offset [clear_pair $offset $outwards $m5_width $m5_step $::env(PDN_M5_PITCH) $m5_offset]
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.072 -pitch $::env(PDN_M5_PITCH) \
      -number_of_straps 1 -offset $offset
  }
  lappend bank_south [expr {double([$box yMin]) / $dbu - $bank_halo}]
}
if {[llength $bank_south] == 0} {
  utl::error FLW 961 "no fakeram7_256x256 macro for the bank straps"
}
set south [expr {[tcl::mathfunc::min {*}$bank_south] - $halo_gap - $m6_step - 0.144 - $core_y}]
set south [clear_pair $south -1 0.288 $m6_step $::env(PDN_M6_PITCH) $m6_offset]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) \
  -number_of_straps 1 -offset $south

# M7 outside the tiles, then the mesh over everything
set m7_width $::env(PDN_M7_WIDTH)
set m7_pitch $::env(PDN_M7_PITCH)
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $vdd_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $vdd_x

# Via arrays at the deck's cut pitches on V6 and V8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 over each tile is laid out from the tile, with a VDD and a VSS
# strap 0.5 um either side of its centre line. The sign-off check feeds a
# tile's whole current into its M6 pins on that line.
set tile_width [expr {double([[[ord::get_db] findMaster ime_tile] getWidth]) / $dbu}]
set tile_m7_pitch $::env(PDN_TILE_M7_PITCH)
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ime_tile -halo {1.08 1.08 1.08 1.08} \
  -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {1.0 - $m7_width}] -pitch $tile_m7_pitch \
  -offset [expr {fmod($tile_width / 2 - 0.5, $tile_m7_pitch)}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# Bank macros: straps over their M4 pins up to M7
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo [lrepeat 4 $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Write the bump feed points for the drop analysis: on every M9 strap of the
# bump's own net whose centre line lies under the pad, one point in the
# middle of each PDN_FEED_STEP of the pad's length
set step $::env(PDN_FEED_STEP)
set pieces [expr {int(round($pad / $step))}]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Bump feed points of ime, written by the power grid step"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set shift [expr {$net eq "VDD" ? 0.0 : $mesh_pitch / 2}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set own [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$own ne $net} continue
      set x0 [expr {$first_x + $column * $pitch}]
      set y0 [expr {$first_y + $row * $pitch}]
      set first [expr {$core_x + $vdd_x + $shift}]
      set strap [expr {$first + ceil(($x0 - $pad / 2 - $first) / $mesh_pitch) * $mesh_pitch}]
      for {} {$strap < $x0 + $pad / 2} {set strap [expr {$strap + $mesh_pitch}]} {
        for {set piece 0} {$piece < $pieces} {incr piece} {
          set y [expr {$y0 - $pad / 2 + ($piece + 0.5) * $step}]
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
