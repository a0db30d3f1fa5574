include = ["signoff/ime.limits.toml", "signoff/ime.power.toml", "signoff/ime.coverage.toml"]
design = "design.json"
patience = 3

# ctl_clk is clk divided by two outside the block, each of its rising edges on
# a rising edge of clk, and the SDC times the two together; the registers
# reach the core through toggles detected once, without synchronizers
related_clocks = [["clk", "ctl_clk"]]

# Routed views of the flow; -D final=FOLDER judges another copy
[vars]
final = "build/ime/final"

[files]
synth = "build/ime/synth/ime.v"
def = "$final/ime.def"
gds = "$final/ime.gds"

[[mode]]
name = "func"
sdc = ["constraints/ime.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "ime_tile"
lef = "build/ime_tile/views/ime_tile.lef"
gds = "build/ime_tile/final/ime_tile.gds"
lib = { slow = "build/ime_tile/views/ime_tile_slow.lib", typical = "build/ime_tile/views/ime_tile_typical.lib", fast = "build/ime_tile/views/ime_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties the scan outputs low"

# Asynchronous resets, each synchronized in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.rst_sync_n", "u_core_reset.stage"]
reason = "rst_n asserts at once and is released through the two stages of ime_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset.rst_sync_n", "u_ctl_reset.stage"]
reason = "ctl_rst_n asserts at once and is released through the two stages of ime_reset_sync on ctl_clk"
