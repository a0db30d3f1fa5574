# Routed views of a signal-integrity ECO

read_db $::env(SI_ODB)
write_def $::env(SI_DEF)
write_verilog $::env(SI_NETLIST)
