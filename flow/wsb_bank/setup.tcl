# Session setup for every OpenROAD stage of wsb_bank

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# (19 ohm/um), so we estimate it as such to avoid an overbuilt tree.
set_wire_rc -clock -layer M5

source [file dirname [info script]]/../lib/checks.tcl
source [file dirname [info script]]/../lib/scan.tcl
