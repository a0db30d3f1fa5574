{
  "top": "ime_tile",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_tile_source.sv",
    "rtl/ime_tile_window.sv",
    "rtl/ime_tile_difference.sv",
    "rtl/ime_tile_atom.sv",
    "rtl/ime_tile_shape.sv",
    "rtl/ime_tile_minimum.sv",
    "rtl/ime_tile_readout.sv",
    "rtl/ime_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ime_tile_tb",
    "files": [
      "tb/ime_tb_pkg.sv",
      "tb/ime_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lfsr_seed1_r8.hex"
    ],
    "plusargs": [
      "+test=full",
      "+test=half",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=3",
      "+test=reset +seed=4",
      "+test=order",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ime_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ime_tile/config.mk",
    "sdc": [
      "constraints/ime_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
