# Partition placement, then the pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set bank_master [[ord::get_db] findMaster wsb_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# x positions stay on a 0.432 um grid (whole sites and whole M5 tracks), y positions on the M4
# pitch (0.048 um). The partition's height is 0.024 um above a multiple of that pitch, so its M4
# tracks line up with the top's in both the R0 and the MX copies.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# columns
# Column 3 ends at the east edge of the core and the columns step west from there, so the west
# band holds whatever the outline left for the ingress, queue, dispatcher and registers.
set column_pitch [snap_up [expr {$bank_width + $::env(TOP_CHANNEL)}] 0.432]
set east_column_x [snap_down [expr {$core_right - $bank_width}] 0.432]
set channel [expr {$column_pitch - $bank_width}]
if {$channel > 12.0} {
  utl::error FLW 1 "channel between partitions is $channel um, above 12 um"
}

# rows
# The north row is placed R0 and the south row MX, so both rows turn their spine edges to the
# band between them and their PE edges to the cluster edges. A strip of standard-cell rows
# (TOP_PE_STRIP) between each row and the cluster edge holds the PE port buffers.
set north_y [snap_down [expr {$core_top - $::env(TOP_PE_STRIP) - $bank_height}] 0.048]
set south_y [snap_up [expr {$core_bottom + $::env(TOP_PE_STRIP)}] 0.048]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_bank"} {
    continue
  }
  # u_bank0 to u_bank7, or a generate index if the RTL builds them in a loop
  if {![regexp {([0-7])[^0-9]*$} [$inst getName] -> index]} {
    utl::error FLW 2 "cannot tell the partition number of [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$east_column_x - (3 - $column) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  lappend banks $inst
}
if {[llength $banks] != 8} {
  utl::error FLW 3 "found [llength $banks] wsb_bank instances, expected 8"
}

# channels
# Rows are cut MACRO_ROWS_HALO_X beside every partition, which must close the channels, so logic
# never crowds the spine band's mouths.
if {$channel > 2 * $::env(MACRO_ROWS_HALO_X) + 0.001} {
  utl::error FLW 4 "row halo $::env(MACRO_ROWS_HALO_X) um leaves rows in the $channel um channels"
}
set west_column_x [expr {$east_column_x - 3 * $column_pitch}]

check_macros

set spine_bottom [expr {$south_y + $bank_height}]
set spine_top $north_y
puts [format "partitions %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
  $bank_width $bank_height $column_pitch $channel]
puts [format "west band %.3f um, spine band %.3f um" \
  [expr {$west_column_x - $core_left}] [expr {$spine_top - $spine_bottom}]]

source $::env(TOP_ROOT)/flow/tenby_wsb/pins.tcl
