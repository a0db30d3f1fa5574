{
  "top": "ime",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_toggle_send.sv",
    "rtl/ime_toggle_receive.sv",
    "rtl/ime_tile_source.sv",
    "rtl/ime_tile_window.sv",
    "rtl/ime_tile_difference.sv",
    "rtl/ime_tile_atom.sv",
    "rtl/ime_tile_shape.sv",
    "rtl/ime_tile_minimum.sv",
    "rtl/ime_tile_readout.sv",
    "rtl/ime_tile.sv",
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
    "rtl/ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ime_tb",
    "files": [
      "tb/ime_tb_pkg.sv",
      "tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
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
  },
  "spec": "doc/interface.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram7_256x256",
    "ime_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ime/config.mk",
    "sdc": [
      "constraints/ime.sdc"
    ]
  },
  "goal": {
    "figure": "bench_superblock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
