Mutants of the top
==================

``signoff run signoff/ime.toml --only mutants`` on the RTL of this commit
passed both bars in 604 s on eight cores. These mutants survived and still
need better tests:

::

  survivor 9 (all): rtl/ime_tile_atom.sv:41: u_tile_0.u_atom.rst_n inverted in '~rst_n', in the logic of u_tile_2.u_atom.u_gate.enable
  survivor 25 (all): rtl/ime_seq.sv:308: bit 0 of a constant inverted in 'end else if (abort_walk) begin', in the logic of u_seq.holdoff_count
  survivor 94 (control): rtl/ime_merge.sv:91: '~rst_n' stuck at 1, in the logic of u_merge.u_first_gate.enable
  survivor 105 (control): rtl/ime_merge.sv:113: u_seq.abort_sb stuck at 0 in 'abort_sb == first_candidate.sb', in the logic of u_merge.second_valid
  survivor 106 (control): rtl/ime_ref_in.sv:161: u_ref_in.rst_n stuck at 1 in '~rst_n', in the logic of u_ref_in.g_column[2].u_south_low_gate.enable
  survivor 110 (control): rtl/ime_seq.sv:247: '~sb_parity' stuck at 0, in the logic of u_seq.sb_parity

Four of them sit on clock-gate enables during reset, which a bench that
starts from a known state cannot see; the reset runs from a random start
state should reach them. Survivors 25, 105 and 110 need an abort whose
hold-off length or parity matters to the result. The tile's own mutants
(``ime_tile:mutants``) have not been run.
