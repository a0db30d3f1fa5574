# Release 1.4: the ECO'd top of release 1.3 with the signal-integrity ECO
# (doc/plan.rst, Signal integrity), on the fixed tile. The limits are the
# top's; the RTL, bench and design description are the patched copy that
# make eco writes, as for the ECO'd top.
include = ["signoff/ime.limits.toml", "signoff/ime.power.toml", "signoff/ime.coverage.toml"]
design = "build/ime_eco/src/design.json"
patience = 3

# ctl_clk is clk divided by two outside the block, each of its rising edges on
# a rising edge of clk, and the SDC times the two together; the registers
# reach the core through toggles detected once, without synchronizers
related_clocks = [["clk", "ctl_clk"]]

# Routed views of the ECO; -D final=FOLDER judges another copy
[vars]
final = "build/si/ime/final"

[files]
synth = "build/ime_eco/synth/ime.v"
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
lef = "build/si/ime_tile/views/ime_tile.lef"
gds = "build/si/ime_tile/final/ime_tile.gds"
lib = { slow = "build/si/ime_tile/views/ime_tile_slow.lib", typical = "build/si/ime_tile/views/ime_tile_typical.lib", fast = "build/si/ime_tile/views/ime_tile_fast.lib" }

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

# Interface bits that the specification fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["res_tdata[55]", "res_tdata[56]", "res_tdata[57]", "res_tdata[58]", "res_tdata[59]", "res_tdata[60]", "res_tdata[61]", "res_tdata[62]", "res_tdata[63]"]
reason = "result beat bits 63:55 are reserved and always 0 (interface specification, result beat format)"

[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only, so bit 0 of every response is 0 (interface specification, registers)"

[[allow]]
what = "unread_input"
names = ["ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]", "ctl_wstrb[1]", "ctl_wstrb[2]", "ctl_wstrb[3]"]
reason = "the writable register bits are STATUS and COMMAND bits 2:0, all in byte lane 0, so the other data bits and strobes are not read"

# The ECO against the ECO'd top of release 1.3, which make rebuilds from the
# unchanged sources
[frozen]
start = "build/ime_eco/final/ime.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = """The fix of the clock class is that every driver of the clock tree (1,066 cells) takes LVT in place of RVT, same footprint and place (doc/plan.rst, Signal integrity, Fixes), so the tree's cells change by design and clock_tree is not kept; placement still holds every one of them where it was. The weak drivers of late victims take a faster threshold of the same footprint, spaced victims are routed again, and two repair rounds add hold and setup buffers, named si_* and si2_*, in rows that fillers held; every start cell stays where it was, so nothing needs an exception."""

# Goals of the ECO (doc/plan.rst, Signal integrity, Fixes)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 1929

[[goal]]
figure = "cells_added"
max = 12500

[[goal]]
figure = "nets_rerouted"
max = 32800
