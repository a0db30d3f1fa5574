# Tile coverage settings

# The tile alone, for shadow rows written in any order and a swap that meets a write, which the
# top's source receiver never drives
[[extra_bench]]
top = "ime_tile_tb"
files = ["tb/ime_tb_pkg.sv", "tb/ime_tile_tb.sv"]
plusargs = ["+seed=1"]
