# Detailed routing of an ECO's database as it stands, in a session of its own (see
# eco_functional.tcl, ECO_OPEN_ROUTE): the changed nets have no wires, every other net keeps its
# own as an ordinary net that the router may move.
read_db $::env(OPEN_DB)
detailed_route -droute_end_iter $::env(OPEN_ITERATIONS) -output_drc $::env(OPEN_OUT)_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ECO open: $violations violations left"
write_db $::env(OPEN_OUT).odb
write_def $::env(OPEN_OUT).def
if {$violations} {
  utl::error FLW 971 "ECO open: $violations routing violations left"
}
