Floorplan check
===============

``make check-floorplan`` reads each level's placed DEF and its flow settings
and holds them to the floorplan and scan targets: die aspect, placed
utilization, cells inside the core, the SLVT share, the top routing layer,
the scan settings, every port on its edge, layer and place in the order
file, the supply pins, the tiles' rows, orientations and channels, the bank
pairs and the macros' halos at the top, each chain traced from ``scan_in``
to ``scan_out`` (length, one clock, every scan flop once) and the buffer
tree on ``scan_en``.

To see it fail, it was run on a copy of the tile's placed DEF with
``ref_pixels[5]`` moved to the north edge, and on a copy of the tile's
settings with ``MAX_ROUTING_LAYER = M7``. It exited 1 with:

::

  check_floorplan: FAIL layers: signals routed up to M7 (target M6)
  check_floorplan: FAIL pin-edges: 400 of 401 ports on their edges, not ref_pixels[5] off the south edge
  check_floorplan: ime_tile FAILED, 2 items

Its first run on the real tile failed too, on its own fault. The chain
trace followed only buffers, and repair had put an inverter pair between
two scan flops:

::

  check_floorplan: FAIL chains: 20 chains over 1463 flops, longest 276 (limit 300), chain 1 ends at {} after 39 flops

The trace now follows buffers and inverters and looks for the scan input
ahead of other loads. On tile-3 and top-5 every item passes.
