RTL check of the top
====================

The sign-off command's rtl check compares the final netlist with the RTL
register by register, pairing registers by name. On routed top-13 it failed
on 3,843 registers of the plane, the result store and the merge unit, and the
project had listed those units as retimed.

Cause
-----

Nothing in the flow retimes registers. Synthesis named the bits of unpacked
register arrays by element (``quarter[3][16]``), while the check's reference
counts over the whole array (``quarter[67]``), as the reading of the RTL for
the check does. The registers themselves were kept one for one, since the
synthesis script already keeps equal and constant registers.

Fix
---

Synthesis now reads the RTL with bit-wise array names (the synthesis script,
``tools/synth.tcl``), and the ``[[retimed]]`` entry is gone from
``signoff/ime.toml``.

Result
------

Run ``rtl_a``: ``signoff run signoff/ime.toml --only rtl`` on the routed top
of this change (flow run top-15, commit of this record)::

   PASS  rtl          7 of 7 items passed, 172 s
           note: compared only with scan_en = 0
           note: not a full proof: 14 of 36201 compare points rest on 20000 random cycles
                 (u_plane.g_rows8.hi_word[140], u_plane.g_rows8.hi_word[141], u_plane.g_rows8.hi_word[160] and 11 more)

.. list-table::
   :header-rows: 1

   * - Run
     - Names of array bits
     - Registers not paired
     - Verdict
   * - top-13
     - by element
     - 3,843
     - fail (listed as retimed, then stopped)
   * - top-15
     - over the whole array
     - 0
     - pass, 14 points on random cycles

The 14 points that rest on random cycles (``points.txt`` of the check) are
bits of ``hi_word``, ``quarter`` and ``square`` in the plane's adder rows,
whose next states the check's proof did not settle; its 20,000 random cycles
found no difference. The equivalence proof of the routed top against the RTL
(``make equivalence-top``) covers every register.
