# Filler cells around the cells of an ECO

proc filler_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take out the fillers and decaps within 20 um of the given cells and return
# each one's name, master, place and orientation
proc take_fillers {block cells} {
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach inst $cells {
    lassign [filler_centre $inst] x y
    for {set i -4} {$i <= 4} {incr i} {
      for {set j -4} {$j <= 4} {incr j} {
        dict set bins [expr {$x / $bin + $i}],[expr {$y / $bin + $j}] 1
      }
    }
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [filler_centre $inst] x y
    if {![dict exists $bins [expr {$x / $bin}],[expr {$y / $bin}]]} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $fillers
}

# Put back, under its own name, every taken filler that no given cell covers,
# fill the gaps left and return the count of those covered
proc restore_fillers {block cells fillers} {
  set db [ord::get_db]
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set covered 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    # A filler that a step placed since may hold the name already
    if {[$block findInst $name] ne "NULL"} {
      incr covered
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set overlap 0
    foreach {row members} $boxes {
      if {$row >= [$box yMax]} continue
      foreach member $members {
        lassign $member x_min x_max y_max
        if {$y_max > [$box yMin] && [$box xMin] < $x_max && $x_min < [$box xMax]} {
          set overlap 1
          break
        }
      }
      if {$overlap} break
    }
    if {$overlap} {
      odb::dbInst_destroy $inst
      incr covered
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  return $covered
}
