# Partition outline from the synthesized netlist
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro areas, with the growth of the coming scan swap
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization $::env(BANK_UTILIZATION)
set aspect $::env(BANK_ASPECT)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# The core is a whole number of rows, with one spare row above and below it so
# that the edge rails lie inside the die. The die height is 0.024 um above a
# multiple of the M4 pitch, so that MX copies at the top keep the macro pins on
# their tracks.
set row 0.27
set ideal [expr {sqrt($core_area / $aspect) / $row}]
set rows [expr {int(floor($ideal))}]
while {($rows + 2) % 8 != 4} {
  incr rows -1
}
if {$ideal - $rows > 4} {
  incr rows 8
}
while {$rows * $row < $macro_height + 5.0} {
  incr rows 8
}
set height [expr {$rows * $row}]

# The width is a multiple of both the site (0.054) and the M5 pitch (0.048).
set step 0.432
set width [expr {ceil($core_area / $height / $step) * $step}]

puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "Outline: core %.3f x %.3f um (aspect %.2f), utilization %.1f%%" \
  $width $height [expr {$width / $height}] [expr {100 * ($cell_area + $scan_growth + $macro_area) / $width / $height}]]
set out [open $::env(BANK_OUTLINE) w]
puts $out [format "0 0 %.3f %.3f" $width [expr {$height + 2 * $row}]]
puts $out [format "0 %.3f %.3f %.3f" $row $width [expr {$height + $row}]]
close $out
