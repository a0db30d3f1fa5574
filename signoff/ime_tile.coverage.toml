# Tile coverage settings

# The top's bench, which tests the tile where it stands as dut.u_tile_0 to dut.u_tile_7
[[extra_bench]]
top = "ime_tb"
files = [
  "rtl/ime_reset_sync.sv",
  "rtl/ime_toggle_send.sv",
  "rtl/ime_toggle_receive.sv",
  "rtl/ime_src_in.sv",
  "rtl/ime_ref_in.sv",
  "rtl/ime_seq.sv",
  "rtl/ime_merge.sv",
  "rtl/ime_plane_compress.sv",
  "rtl/ime_plane_minimum.sv",
  "rtl/ime_sram.sv",
  "rtl/ime_plane.sv",
  "rtl/ime_result.sv",
  "rtl/ime_csr.sv",
  "rtl/ime.sv",
  "tb/ime_tb_pkg.sv",
  "tb/ime_tb.sv"
]
plusargs = [
  "+test=full",
  "+test=half",
  "+test=idle",
  "+test=stall +seed=1",
  "+test=stall_tlast +seed=2",
  "+test=hold",
  "+test=reset_core",
  "+test=reset_ctl",
  "+test=reset_both +seed=3",
  "+test=error_src",
  "+test=error_ref",
  "+test=extremes"
]
