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
set ideal [expr {$::env(VIEW_STAGE) eq "place"}]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
# extract_parasitics keeps its result in the database and gives the timer none, so the routed
# views are read back from a SPEF. Without it the views of B10 came out with no wire parasitics:
# a mean register clock arrival of 366.5 ps at SS, where the routed partition has 489.3 ps.
if {$::env(VIEW_STAGE) in {final eco}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {$::env(VIEW_STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Mean clock arrival at the registers from the clock pin, which a top balances its own registers
# against. The model's clock tree paths give only the earliest and the latest.
if {!$ideal} {
  report_worst_slack -max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
  puts $file [format "%s mean %.1f min %.1f max %.1f registers %d" $corner [expr {$sum / [llength $arrivals]}] \
    [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  close $file
}

# The model carries the block's own clock latency, not the source's.
set_clock_latency -source 0 [all_clocks]
set library $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $library

# Before the tree the model writer still times the clock pin's unbuffered net
# (over 5 ns) and writes it as the clock tree path, which a top then adds to
# every arc. An ideal-clock model has no insertion delay, so those groups go.
if {$ideal} {
  set file [open $library]
  set text [read $file]
  close $file
  set tree_paths [regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : m(in|ax)_clock_tree_path;(\n[^\n]*){6}\n *\}} $text {} text]
  if {$tree_paths != 2} {
    utl::error FLW 911 "expected two clock tree path groups in [file tail $library], found $tree_paths"
  }
  set file [open $library w]
  puts -nonewline $file $text
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
