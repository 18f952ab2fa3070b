# Die and core of the top, derived from the partition outline

read_lef $::env(TECH_LEF)
read_lef $::env(WSB_BANK_LEF)
set master [[ord::get_db] findMaster wsb_bank]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# The core is a whole number of rows high and of 0.432 um steps wide. 0.432 um is a whole number
# of placement sites (0.054) and of M5 tracks (0.048), which keeps the partition columns, placed
# on the same steps, with their pins on the top's tracks.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set edge $::env(TOP_EDGE)
set core_width [snap_up [expr {$::env(TOP_WEST_WIDTH) + 4 * $bank_width + 3 * $::env(TOP_CHANNEL)}] 0.432]
set core_height [snap_up [expr {2 * $bank_height + $::env(TOP_SPINE_HEIGHT) + 2 * $::env(TOP_PE_STRIP)}] 0.27]
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]

set out [open $::env(TOP_OUTLINE_MK) w]
puts $out [format "TOP_DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "TOP_CORE_AREA = %.3f %.3f %.3f %.3f" $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
close $out
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um" $bank_width $bank_height $die_width $die_height]
