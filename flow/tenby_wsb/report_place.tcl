# Top's own paths at SS: into and out of the partitions and along the spine, and a picture
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set paths $::env(REPORT_DIR)/place_top_paths.txt
set banks [get_cells -filter "ref_name == wsb_bank"]
set spine [get_cells -quiet u_spine.*]
set groups [list \
  "into the partitions" [list -to [get_pins -of_objects $banks -filter "direction == input"]] \
  "out of the partitions" [list -from $banks] \
  "from the spine registers" [list -from $spine] \
  "into the spine registers" [list -to $spine] \
  "from the ports" [list -from [all_inputs]] \
  "to the ports" [list -to [all_outputs]]]
set file [open $paths w]
close $file
set summary [open $::env(REPORT_DIR)/place_top.txt w]
set die [[ord::get_db_block] getDieArea]
puts $summary [format "Die: %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
foreach {title options} $groups {
  set file [open $paths a]
  puts $file "\n==== $title"
  close $file
  if {[llength [lindex $options 1]] == 0} {
    continue
  }
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 {*}$options >> $paths
  set worst [lindex [find_timing_paths -path_delay max {*}$options] 0]
  puts $summary [format "Worst setup slack %s: %.1f ps (%s)" $title \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
close $summary

# channels and bands, measured between the placed partitions
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wsb_bank"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channels {}
foreach row_y [dict keys $rows] {
  set row [lsort -real -index 0 [dict get $rows $row_y]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend channels [ord::dbu_to_microns [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
  }
}
lassign [lsort -integer [dict keys $rows]] south_y north_y
set south_box [lindex [dict get $rows $south_y] 0]
set north_box [lindex [dict get $rows $north_y] 0]
set west_x [lindex [lsort -real -index 0 [dict get $rows $north_y]] 0 0]
set bank_width [ord::dbu_to_microns [expr {[lindex $south_box 1] - [lindex $south_box 0]}]]
set bank_height [ord::dbu_to_microns [expr {[lindex $south_box 3] - [lindex $south_box 2]}]]
set report [open $::env(REPORT_DIR)/place.txt a]
puts $report [format "Die: %.3f x %.3f um, partitions %.3f x %.3f um, views from the %s stage" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $bank_width $bank_height $::env(WSB_BANK_VIEW_STAGE)]
puts $report [format "Channels: %d, %.3f to %.3f um" [llength $channels] \
  [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
puts $report [format "Bands: west %.3f um, spine %.3f um, PE strips %.3f and %.3f um" \
  [ord::dbu_to_microns [expr {$west_x - [$core xMin]}]] \
  [ord::dbu_to_microns [expr {[lindex $north_box 2] - [lindex $south_box 3]}]] \
  [ord::dbu_to_microns [expr {[lindex $south_box 2] - [$core yMin]}]] \
  [ord::dbu_to_microns [expr {[$core yMax] - [lindex $north_box 3]}]]]
close $report

# pictures: the whole cluster as placement density, the west end as cells
# Display controls act only inside the GUI's own event loop, so the pictures are taken in gui::show.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 0
  save_image -resolution 0.6 $::env(REPORT_DIR)/placed.png

  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  save_image -area [list 0 0 120 $die_top] -resolution 0.1 $::env(REPORT_DIR)/placed_west.png
} false
