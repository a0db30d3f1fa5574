# Setup repair of the placed design, ahead of legalization

estimate_parasitics -placement
repair_timing_helper -setup
