# The second ECO's top with source error events aligned to their aborted, added
# by a third ECO. The limits are the top's; the RTL, bench and design
# description are the patched copy that make eco3 writes.
include = ["signoff/ime.limits.toml", "signoff/ime.power.toml", "signoff/ime.coverage.toml"]
design = "build/ime_eco3/src/design.json"
patience = 3

# ctl_clk is clk divided by two outside the block, each of its rising edges on
# a rising edge of clk, and the SDC times the two together; the registers
# reach the core through toggles detected once, without synchronizers
related_clocks = [["clk", "ctl_clk"]]

# Routed views of the ECO; -D final=FOLDER judges another copy
[vars]
final = "build/ime_eco3/final"

[files]
synth = "build/ime_eco3/synth/ime.v"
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

# The ECO against the second ECO's top, which make rebuilds from the unchanged
# sources and the first two pairs of patches
[frozen]
start = "build/ime_eco2/final/ime.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO's new register, src_error_event, joins the clock tree on an existing leaf net of clk. The other names are the 4 cells of the source error toggle's replaced cone that the ECO removes; build/ime_eco3/final/eco_edit.txt lists them with their cells."""
except = ["src_error_event*", "eco2__53069_", "eco2__53070_", "eco2__53071_", "eco2__53072_"]

# Goals of the ECO (doc/plan.rst, ECO: source error events, Targets)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 40
