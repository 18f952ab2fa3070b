# Picture of a block's placement, without supply straps or signal wires, and
# with the heat map that REPORT_HEATMAP names, if any
read_db $::env(REPORT_DB)
set heatmap [expr {[info exists ::env(REPORT_HEATMAP)] ? $::env(REPORT_HEATMAP) : ""}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {$heatmap ne ""} {
    gui::set_display_controls "Heat Maps/$heatmap" visible true
  }
  save_image -width 900 $::env(REPORT_IMAGE)
} false
