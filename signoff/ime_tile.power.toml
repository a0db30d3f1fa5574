# Tile power settings

# Bench run for the power check: full, half or idle (-D workload=half)
[vars]
workload = "full"

# Activity over the window that the tile bench prints: at full load the second of two
# back-to-back superblocks, at half load two periods of a superblock and an equal gap
[power]
workload = "test=${workload}"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
