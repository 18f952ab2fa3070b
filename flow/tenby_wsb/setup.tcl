# Session setup for every OpenROAD stage of tenby_wsb

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated as M5 (19 ohm/um), not the platform's 51 ohm/um, which overbuilds the tree.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis (PSM-0021).
# These are the extraction rules' figures, and only the grid uses the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(TOP_ROOT)/flow/lib/checks.tcl
source $::env(TOP_ROOT)/flow/lib/scan.tcl
