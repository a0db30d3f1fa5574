# SLVT share of each level

proc fail {text} {
  puts "slvt_share: FAIL $text"
  exit 1
}

# Read the levels as NAME=DEF, the LEF files and the limit in percent
foreach name {SLVT_DEFS SLVT_LEFS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set levels {}
foreach entry $::env(SLVT_DEFS) {
  if {![regexp {^([^=]+)=(.+)$} $entry -> name def]} {
    fail "level '$entry' is not NAME=DEF"
  }
  dict set levels $name $def
}
if {![dict size $levels]} {
  fail "SLVT_DEFS names no level"
}
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]

# Read the class of every LEF macro
# Spacers (fill and decap), well taps, end caps and antenna cells are placed
# for the layout alone and carry no Vt choice of synthesis or repair.
set classes {}
foreach lef $::env(SLVT_LEFS) {
  if {![file isfile $lef]} {
    fail "missing LEF $lef"
  }
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s*CLASS\s+(\w+)(?:\s+(\w+))?} $line -> class subclass]} {
      if {$class eq "CORE" && $subclass in {SPACER WELLTAP ENDCAP ANTENNACELL}} {
        dict set classes $macro physical
      } elseif {$class eq "CORE"} {
        dict set classes $macro logic
      } else {
        dict set classes $macro block
      }
      set macro ""
    }
  }
  close $channel
}
puts "slvt_share: [dict size $classes] macros classed from [llength $::env(SLVT_LEFS)] LEF files"

# Count the components of each level's DEF
proc count {name def} {
  global classes
  if {![file isfile $def]} {
    fail "$name: missing DEF $def"
  }
  set counts [dict create logic,SL 0 logic,L 0 logic,R 0 physical,SL 0 physical,L 0 physical,R 0]
  set blocks {}
  set declared -1
  set found 0
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} break
  }
  while {$declared >= 0 && [gets $channel line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} continue
    incr found
    if {![dict exists $classes $master]} {
      close $channel
      fail "$name: $instance is a $master, which no LEF describes"
    }
    set class [dict get $classes $master]
    if {$class eq "block"} {
      dict incr blocks $master
      continue
    }
    if {![regexp {_(SL|L|R)$} $master -> vt]} {
      close $channel
      fail "$name: $instance is a $master, whose name gives no Vt"
    }
    dict incr counts $class,$vt
  }
  close $channel
  if {$declared < 0 || $found != $declared} {
    fail "$name: read $found components of the $declared that $def declares"
  }
  dict set counts blocks $blocks
  return $counts
}

# Compute the SLVT share of logic cells and of all standard cells
proc share {counts} {
  set logic 0
  set all 0
  foreach vt {SL L R} {
    incr logic [dict get $counts logic,$vt]
    incr all [dict get $counts logic,$vt]
    incr all [dict get $counts physical,$vt]
  }
  set slvt [dict get $counts logic,SL]
  set slvt_all [expr {$slvt + [dict get $counts physical,SL]}]
  list $logic $slvt [expr {$logic ? 100.0 * $slvt / $logic : 0.0}] \
    $all $slvt_all [expr {$all ? 100.0 * $slvt_all / $all : 0.0}]
}

set results {}
dict for {name def} $levels {
  puts "slvt_share: reading $name from $def"
  dict set results $name [count $name $def]
}

# Report each level, then the design flat with every instance of a level
set failures 0
puts [format "slvt_share: %-10s %9s %9s %7s   %9s %9s %7s" level logic SLVT share "with fill" SLVT share]
dict for {name counts} $results {
  lassign [share $counts] logic slvt percent all slvt_all percent_all
  puts [format "slvt_share: %-10s %9d %9d %6.2f%%   %9d %9d %6.2f%%" $name $logic $slvt $percent $all $slvt_all $percent_all]
  set blocks [dict get $counts blocks]
  if {[dict size $blocks]} {
    puts "slvt_share: $name also holds [join [lmap {master number} $blocks { string cat "$number $master" }] {, }]"
  }
  if {$logic == 0} {
    puts "slvt_share: FAIL $name has no logic cells"
    incr failures
  } elseif {$percent > $limit} {
    puts [format "slvt_share: FAIL %s: SLVT is %.2f%% of the logic cells, over the specification's %s%%" $name $percent $limit]
    incr failures
  }
}
dict for {name counts} $results {
  set blocks [dict get $counts blocks]
  set flat $counts
  dict for {master number} $blocks {
    if {![dict exists $results $master]} continue
    foreach key [dict keys $counts *,*] {
      dict incr flat $key [expr {$number * [dict get $results $master $key]}]
    }
  }
  if {$flat eq $counts} continue
  lassign [share $flat] logic slvt percent all slvt_all percent_all
  puts [format "slvt_share: %-10s %9d %9d %6.2f%%   %9d %9d %6.2f%%" "$name flat" $logic $slvt $percent $all $slvt_all $percent_all]
}

if {$failures} {
  puts "slvt_share: FAIL, $failures levels over the limit or unread"
  exit 1
}
puts "slvt_share: PASS, every level at most $limit% SLVT"
