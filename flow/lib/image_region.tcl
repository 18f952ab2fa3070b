# Picture of the routed region around the cells whose names match REPORT_CELLS, which are
# highlighted, with REPORT_MARGIN um around them.
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$::env(REPORT_MARGIN) * $dbu}]
set boxes {}
foreach pattern $::env(REPORT_CELLS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $boxes]} {
  utl::error FLW 969 "no cell matches $::env(REPORT_CELLS)"
}
set x1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}]
set x2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($dbu)}]
set y2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($dbu)}]
puts "region $x1 $y1 $x2 $y2 um, [llength $boxes] cells"
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  foreach pattern $::env(REPORT_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
  save_image -area [list $x1 $y1 $x2 $y2] -width 1400 $::env(REPORT_IMAGE)
} false
