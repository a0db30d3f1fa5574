# Bump feed points of the top

# Source the grid script on the floorplan, before the grid exists, so that
# only the points are written
read_db $::env(SOURCES_ODB)
source flow/ime/pdn.tcl
