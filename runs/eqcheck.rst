Equivalence of the flow netlists
================================

The routed tile's netlist (``build/ime_tile/final/ime_tile.v``, scan flops
stitched) was proved equal to the tile's RTL with the scan enable held at 0
and the scan outputs left out of both sides. The proof took 21 s on six
threads::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0

To see that the check can fail, one inverter after a full adder was changed
into a buffer in a copy of the netlist. The same job then ended with
``Verdict: NOT-EQUIVALENT (exit 1)``.

The top's placed netlist, with the tiles and bank macros as black boxes, ran
13 minutes and ended without an answer (exit 2): no relation between the
registers was found without a named reset. This stays open, and CI runs the
tile's proof only.
