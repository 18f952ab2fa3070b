# Parasitics of a routed database in a session of their own, since extraction reorders the wires
# of the database that it runs on and a GDS written from it can lose segments.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
