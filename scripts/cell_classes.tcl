# Cells of a layout database by class

read_db $::env(CLASS_ODB)

# Sort each instance by its master and the name that the step that added it gave
set classes {logic 0 macros 0 taps 0 ties 0 port_buffers 0 repair_design 0 setup_repair 0 clock_tree 0 hold 0 fill 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match *FILLER* $cell] || [string match *DECAP* $cell]} {
    set class fill
  } elseif {[string match TAPCELL* $cell]} {
    set class taps
  } elseif {[string match TIE* $cell]} {
    set class ties
  } elseif {[$master isBlock]} {
    set class macros
  } elseif {[string match hold* $name]} {
    set class hold
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    set class clock_tree
  } elseif {[string match input* $name] || [string match output* $name]} {
    set class port_buffers
  } elseif {[regexp {^(load_slew|max_length|max_cap|fanout|wire)[0-9]} $name]} {
    set class repair_design
  } elseif {[regexp {^(rebuffer|split|gate_clone|remap|place)[0-9]} $name]} {
    set class setup_repair
  } else {
    set class logic
  }
  dict incr classes $class
}

# Print one line, fill apart from the total
set total 0
dict for {class count} $classes {
  if {$class ne "fill"} { incr total $count }
}
puts "cell_classes: [join [lmap {class count} $classes {format %s=%d $class $count}] { }] total=$total"
