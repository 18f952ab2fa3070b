# Picture of a block's placement, without supply straps or signal wires, and
# with the heat map that REPORT_HEATMAP names, if any. With REPORT_ROUTED set,
# the signal and clock wires are drawn and the filler cells left out.
read_db $::env(REPORT_DB)
set heatmap [expr {[info exists ::env(REPORT_HEATMAP)] ? $::env(REPORT_HEATMAP) : ""}]
set routed [expr {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED) ne ""}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {$routed} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  if {$heatmap ne ""} {
    gui::set_display_controls "Heat Maps/$heatmap" visible true
  }
  save_image -width [expr {$routed ? 1400 : 900}] $::env(REPORT_IMAGE)
} false
