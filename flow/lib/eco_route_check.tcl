# The router's own rule check of a routed database inside a box (dbu), in a session of its own:
# in the routing session itself the check reads the router's state and finds nothing new.
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_OUT) -marker_name eco_check
puts "ECO check: [[[ord::get_db_block] findMarkerCategory eco_check] getMarkerCount] markers"
