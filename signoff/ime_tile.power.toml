# Tile power settings

# Bench run for the power check: full, half or idle (-D workload=half)
[vars]
workload = "full"

# Activity of u_tile_0 over the window that the run prints; at full load that
# is the second of two back-to-back superblocks
[power]
workload = "test=${workload}"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
