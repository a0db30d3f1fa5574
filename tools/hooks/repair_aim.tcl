# Repair aims of the layout tool

# Time and repair by the cell tables and wires alone, as sign-off does. The
# tool's own crosstalk terms and noise cures, which sign-off neither models
# nor limits, took about 26,000 buffers at the top (runs/cells.rst).
set_signoff_parts -crosstalk_terms 0 -noise_cures 0

# At the top, let repairs trade more area for period than the default: the
# core is mostly free room around the tiles and macros, and with the default
# price the repairs of runs top-10 and top-11 stopped with misses because
# further steps cost more area than they gained. Both settings are kept in
# the database.
if {$::env(DESIGN_NAME) eq "ime"} {
  set_opt_config -area_per_period 20
}
