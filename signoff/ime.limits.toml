# Nadorite-IME block: the specification's limits for the top level
kind = "block"
kit = "asap7"

# Ceiling of twice the top's own estimate of 35,000 cells, tiles aside
cells = 70000

# The top's share of the 3% drop at 1.25 times full load is 2.625%, checked at full-load power
[limits]
ir_drop_pct = 2.1

# Signal routing on M1 to M7, with M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, half the core frequency
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Source AXI4-Stream, from the adjacent fetch unit
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Reference port, from the cache at the far end of its bus
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Result AXI4-Stream
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# AXI4-Lite, on ctl_clk
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Scan ports in functional mode, held to the reference port's budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock drivers
[[timing.port]]
name = ["clk", "ctl_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput from the full-load run of the testbench
[[goal]]
figure = "bench_superblock_cycles"
max = 17500

# Block outline frozen with the RTL: about 1.6:1, four tiles a row with channels of at most 12 um (475.2 x 297.0 um)
[[goal]]
figure = "die_area_um2"
max = 141200
