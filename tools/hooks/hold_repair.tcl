# Hold repair that pads only the ends that miss

# By default the repair also keeps slack in hand at ends that already meet
# the hold margin; at the top's global route that added about 4,400 buffers
# after every end had met hold. The margin alone is what sign-off reads.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -hold_missed_only {*}$args
  }
}
