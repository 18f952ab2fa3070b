# SRAM row against the south edge, in two mirrored pairs around pin channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 4} {
  utl::error FLW 910 "expected four SRAM macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0 1] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]

# The row sits on the lowest height at which the SRAM pins, on M4, are on tracks.
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_centre [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set tracks [$block findTrackGrid [$pin_shape getTechLayer]]
foreach track [$tracks getGridY] {
  if {$track - $pin_centre >= [$core yMin]} {
    set core_y [expr {double($track - $pin_centre) / $dbu}]
    break
  }
}

# Each pair is centred on its half of the strip. The west macro of a pair is
# mirrored (MY), so both pin edges face the channel between them.
set channel 10.0
set step 0.432
set pair_width [expr {2 * $macro_width + $channel}]
foreach pair {0 1} {
  set centre [expr {$core_x + (2 * $pair + 1) * $core_width / 4}]
  set west [expr {$core_x + round(($centre - $pair_width / 2 - $core_x) / $step) * $step}]
  set east [expr {$core_x + round(($centre + $channel / 2 - $core_x) / $step) * $step}]
  place_macro -macro_name [lindex $macros [expr {2 * $pair}] 0] -location [list $west $core_y] -orientation MY
  place_macro -macro_name [lindex $macros [expr {2 * $pair + 1}] 0] -location [list $east $core_y] -orientation R0
  set gap_x0 [expr {round(($west + $macro_width) * $dbu)}]
  set gap_x1 [expr {round($east * $dbu)}]

  # The channel carries both macros' pins, so the global placer keeps cells out
  # of it and leaves its tracks to the pin escapes. The keep-out runs 15 rows
  # past the macro tops, where the escapes turn east and west. It is a soft
  # blockage because the detailed placer treats any other kind as having no rows.
  set bottom [expr {round($core_y * $dbu)}]
  set top [expr {$bottom + [$macro_master getHeight]}]
  set mouth [expr {$top + round(15 * 0.27 * $dbu)}]
  set keepout [odb::dbBlockage_create $block $gap_x0 $bottom $gap_x1 $mouth]
  $keepout setSoft

  # Above the channel and the inner macro of each pair the read and write buses
  # turn towards the middle of the strip, so the cells there are held to 30%.
  # Without the cap the rotate stages filled this band and global routing
  # overflowed on M2, M4 and M6.
  if {$pair == 0} {
    set cap_x0 $gap_x0
    set cap_x1 [expr {round(($east + $macro_width + 5.0) * $dbu)}]
  } else {
    set cap_x0 [expr {round(($west - 5.0) * $dbu)}]
    set cap_x1 $gap_x1
  }
  set cap [odb::dbBlockage_create $block $cap_x0 $top $cap_x1 [$core yMax]]
  $cap setSoft
  $cap setMaxDensity 30.0
  puts [format "Floorplan: pair %d at x %.3f and %.3f, channel %.3f um" $pair $west $east [expr {$east - $west - $macro_width}]]
}

check_macros
