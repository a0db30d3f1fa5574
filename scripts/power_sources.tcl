# Bump feed points of the top

# Take the bump and grid settings from the layout settings, as the flow does
set file [open flow/ime/config.mk]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+((BUMP|PDN)_[A-Z0-9_]+)\s*=\s*(\S+)\s*$} $line -> name -> value]} {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
}
close $file
foreach name {BUMP_PITCH BUMP_PAD PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_PITCH PDN_MESH_PITCH PDN_MESH_WIDTH PDN_M7_PITCH PDN_M7_WIDTH PDN_TILE_M7_PITCH PDN_BANK_HALO PDN_FEED_STEP} {
  if {![info exists ::env($name)]} {
    puts "power sources: no $name in flow/ime/config.mk"
    exit 1
  }
}

# Source the grid script on the floorplan, before the grid exists, so that
# only the points are written
read_db $::env(SOURCES_ODB)
source flow/ime/pdn.tcl
