# Coupled extraction of a routed level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract_pairs: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set platform [setting PLATFORM_DIR]
set def [setting EXTRACT_DEF]
set spef [setting EXTRACT_SPEF]
set lefs [setting EXTRACT_LEFS]

foreach file [list {*}$lefs $def $platform/setRC.tcl $platform/rcx_patterns.rules] {
  if {![file isfile $file]} {
    puts "extract_pairs: FAIL missing file $file"
    exit 1
  }
}

# Read the routed level
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
puts "extract_pairs: [$block getName] from $def, [llength [$block getNets]] nets"

# Give the cuts the platform's resistance
# The extraction rules hold no via resistance, and the platform states it per
# cut layer in kilohms in its RC script, which the timer's estimates use too.
set technology [ord::get_db_tech]
set cuts 0
set source [open $platform/setRC.tcl]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set cut [$technology findLayer $layer]
    if {$cut eq "NULL"} {
      puts "extract_pairs: FAIL no cut layer $layer in the technology"
      exit 1
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $source
if {$cuts == 0} {
  puts "extract_pairs: FAIL no via resistance in $platform/setRC.tcl"
  exit 1
}
puts "extract_pairs: resistance of $cuts cut layers from setRC.tcl"

# Extract with couplings kept by net pair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "extract_pairs: wrote $spef"
