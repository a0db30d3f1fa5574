# Setup repair alone before routing

# A hold margin of -1000 ps leaves every end unpadded: -setup alone still
# mends hold where sizing for setup broke it.

# Hold is repaired once, on the routed layout with extracted wires. Padded
# on placement and global-route estimates, the top's hold took 6,510 buffers,
# and the routed top then read up to 136 ps of hold slack on paths that had
# taken four of them (runs/hold_buffers.rst); with this setting the routed
# top takes about a third of that.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -setup -hold_margin -1000 {*}$args
  }
}
