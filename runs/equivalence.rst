Equivalence of the flow netlists
================================

CI proves the routed netlist of each level equal to its RTL
(``make equivalence-tile``, ``make equivalence-top``), the top with the eight
tiles and the eight bank macros as black boxes compared at their pins. Until
this release the top was proved at placement only. Both proofs hold ``scan_en`` at 0 and
leave the scan outputs out of both sides. Every other input is free and no
reset is assumed, so each power-up state of the netlist is shown to act as
some power-up state of the RTL. The top's two clocks are free inputs as well,
which covers any order of their edges and with it the real one (``ctl_clk``
at half the rate of ``clk``).

Cause and fix
-------------

The top's first proof ended without an answer after 13 minutes. A second try,
on the top placed from commit d49c978, named both resets and held them for 8
core cycles (the specification's minimum), and again ended without an
answer, after 12 minutes of its 15-minute budget. The checker had found no
relation between the registers of the two designs, and listed 5,180 points
that differed when registers were paired by name.

What the search lacked was guidance, not a reset. Synthesis writes the design
at its inner stages into ``build/LEVEL/synth/stages``. Given these as hints,
the checker found the relation in 12 s on the same netlist, and it proves
every step that it takes from them, so a wrong hint can cost time but never
give a pass. With the hints the proof held without the named resets too, and
that claim is the stronger one, so the job names no reset.
The equivalence script in ``tools/`` now copies the level's stages into the job and fails at
once when they or the netlist are missing. Its time budget is 600 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Resets named
     - Stages as hints
     - Result
     - Wall time (6 threads)
   * - top
     - placed, an earlier RTL
     - no
     - no
     - no answer
     - 13 min
   * - top
     - placed, commit d49c978
     - yes
     - no
     - no answer
     - 12 min
   * - top
     - placed, commit d49c978
     - yes
     - yes
     - equal
     - 12 s
   * - top
     - placed, commit d49c978
     - no
     - yes
     - equal
     - 14 s
   * - top
     - placed, commit 72a3dc3
     - no
     - yes
     - equal
     - 14 s
   * - tile
     - routed, before this change
     - no
     - no
     - equal
     - 21 s
   * - tile
     - routed, sha256 ``ace5d2dee00b``
     - no
     - yes
     - equal
     - 10 s
   * - top
     - routed, synthesis naming array bits by element
     - no
     - yes
     - no answer (no relation found)
     - 89 s
   * - top
     - routed, reference and synthesis naming array bits alike
     - no
     - yes
     - equal
     - 9 s
   * - top
     - routed, sha256 ``a54f9ed5b501`` (run signoff-1)
     - no
     - yes
     - equal
     - 7 s
   * - tile
     - routed, sha256 ``084a8781be2a`` (run signoff-1)
     - no
     - yes
     - equal
     - 5 s

Once synthesis named the bits of register arrays as the sign-off RTL check
reads them (``runs/rtl_check.rst``), the reference that the equivalence
script writes had to name them the same way, or the hints no longer paired
the registers and the checker found no relation. The last two rows are the
netlists of run signoff-1, which are byte for byte those of a build in the
working checkout.

The last placed-top row is ``make equivalence-top`` on the placed top of commit
72a3dc3 (netlist sha256 ``fdaae865257a``, 10,662 register bits against the
RTL's 10,709, of which 47 are bits that nothing reads). It compared 109
output bits and 4,568 pins of the boxes, and the whole target took 15 s. The
checker's own lines are kept with the tool layer in ``tools/``.

Failing case
------------

To see that the top's proof can fail, the inverter that drives the D pin of
``u_merge.column_pair[100]`` was changed into a buffer in a copy of the
placed netlist. The proof then ended not equal after 66 s, with the first
difference at the write data of bank macro ``u_plane.g_bank[0].u_lo``
(bit 171). A job with a missing stages folder failed before the proof
started.

What this does not cover
------------------------

* The tiles and the bank macros are compared at their pins alone. The
  tile's inside is covered by the tile's own proof, and the macros by their
  models.
* With two clocks the check for glitches on clocks and resets is off, and
  clock crossings are left to sign-off's crossing check.
* The hints must come from the synthesis run that made the netlist. If
  synthesis is run again without a new placement, the proof can end without
  an answer, which fails.
