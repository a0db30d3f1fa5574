# Release 1.4: the routed tile of release 1.3 with the signal-integrity ECO
# (doc/plan.rst, Signal integrity). The limits, bench and design are the
# tile's; only the routed views differ.
include = ["signoff/ime_tile.limits.toml", "signoff/ime_tile.power.toml", "signoff/ime_tile.coverage.toml"]
design = "designs/ime_tile.json"

# Routed views of the ECO; -D final=FOLDER judges another copy
[vars]
final = "build/si/ime_tile/final"

[files]
synth = "build/ime_tile/synth/ime_tile.v"
def = "$final/ime_tile.def"
gds = "$final/ime_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ime_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties the scan outputs low"

# Tile port budgets, as for the tile of release 1.3
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# The ECO against the routed tile of release 1.3, which make rebuilds from
# the unchanged sources
[frozen]
start = "build/ime_tile/final/ime_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = """Every driver of the clock tree (297 cells) takes LVT in place of RVT, same footprint and place (doc/plan.rst, Signal integrity, Fixes), so the tree's cells change by design and clock_tree is not kept; placement still holds every one of them where it was. The repair against the window view adds hold and setup buffers, all named si_*, in rows that fillers held; every start cell stays where it was, and the threshold swaps keep each cell's footprint, so nothing needs an exception."""

# Goals of the ECO (doc/plan.rst, Signal integrity, Fixes)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 328

[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "nets_rerouted"
max = 1800
