include = ["signoff/ime_tile.limits.toml", "signoff/ime_tile.power.toml", "signoff/ime_tile.coverage.toml"]
design = "designs/ime_tile.json"

# Routed views of the flow; -D final=FOLDER judges another copy
[vars]
final = "build/ime_tile/final"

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

# Tile port budgets, from the top's floorplan: inputs come from top
# registers across the spine, outputs feed top registers beside the tile row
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

# The top's bank macros, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]
