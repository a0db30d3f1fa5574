# Abstract of a hardened level with pins on its top supply straps

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Give each supply net without a pin one on its highest straps. The session
# is not saved, so the database keeps the grid as the flow left it.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} continue
  set top -1
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level > $top} {
        set top $level
        set layer [$wire getTechLayer]
        set boxes {}
      }
      if {$level == $top} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {$top < 0} {
    utl::error FLW 941 "supply net [$net getName] has no straps"
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 942 "[$net getName]: [llength $boxes] pin shapes on [$layer getName]"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
