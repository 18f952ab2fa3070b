# The router's own rule check of a routed database inside a box (dbu)
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_OUT)
