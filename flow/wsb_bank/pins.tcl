# PE row pins on the north edge in the agreed order, the rest on the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set width [expr {double([$die dx]) / $dbu}]
set north [expr {double([$die yMax]) / $dbu}]
set south [expr {double([$die yMin]) / $dbu}]

# M5 tracks
set pitch 0.048
set offset 0.012
set pin_size {0.024 0.084}

# Each child's pins spread over its own half, west to east in this order.
set margin 2.0
foreach child {0 1} {
  set names [list "pe_row_credit\[$child\]" "pe_row_valid\[$child\]" "pe_row_last\[$child\]" "pe_row_fp8\[$child\]"]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend names "pe_row_addr\[[expr {$child * 10 + $bit}]\]"
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "pe_row_data\[[expr {$child * 128 + $bit}]\]"
  }
  set start [expr {$die_x + $child * $width / 2 + $margin}]
  set spacing [expr {($width / 2 - 2 * $margin) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $spacing}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# The clock enters at the middle of the spine edge, between the two SRAM pairs.
set x [expr {$offset + round(($die_x + $width / 2 - $offset) / $pitch) * $pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $x $south] -pin_size $pin_size -force_to_die_boundary

# Spine, return, reset and test pins go on the spine edge, where the pin placer
# puts each one near the logic it serves.
set spine_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    lappend spine_side [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $spine_side -region bottom:*

# No pin goes under an SRAM pair. Its net would climb over the macro on M5, or
# up the pin channel, and surface among the channel escapes.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set macros [lsort -real -index 0 $macros]
set exclude {}
foreach {west east} $macros {
  set x0 [format %.3f [expr {[lindex $west 0] - 1.0}]]
  set x1 [format %.3f [expr {[lindex $east 1] + 1.0}]]
  lappend exclude -exclude bottom:$x0-$x1
}
set ::env(PLACE_PINS_ARGS) $exclude
