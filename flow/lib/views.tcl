# Abstract views of a block: one Liberty model for VIEW_CORNER, and the LEF
source $::env(PLATFORM_TCL)
read_db $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(VIEW_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The model carries the block's own clock latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
