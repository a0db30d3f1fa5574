# Parasitics of one corner for the hand-off

read_db $::env(HANDOFF_ODB)

# Extract with the corner's model of the rules
define_process_corner -ext_model_index $::env(HANDOFF_MODEL) X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
