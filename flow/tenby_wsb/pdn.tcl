# Top power grid: rails, M5/M6 over the top's own rows, M7 over everything, M8 and M9 for the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid
# Bumps stand on a 50 um grid centred on the die, VDD and VSS in a checkerboard. Every bump column
# gets two M9 pairs (VDD, VSS, VSS, VDD from west to east) inside the bump's 16 um pad, so each bump lands on its own
# net's strap and each rail's bumps are 70.7 um apart.
# The grid takes as many columns as leave every pair inside the core, and as many rows as leave
# every feed point (pad centre and 5 um either side) inside the die. A pair cut by the core edge
# is dropped by pdngen without a message, and its bumps would then have no strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [ord::dbu_to_microns [$die dy]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set bump_pitch 50.0
# M9 is at most 2 um wide (M9.W.5), so the pad holds two pairs of 1.6 um straps, 8.4 um apart.
set m9_width 1.6
set m9_spacing 2.0
set pair_step 8.4
set pair_reach [expr {($pair_step + $m9_width + $m9_spacing) / 2 + $m9_width / 2 + $m9_spacing / 2}]
set feed_reach 5.0
set bump_columns [expr {int(floor(($core_width - 2 * $pair_reach) / $bump_pitch + 1e-6)) + 1}]
set bump_rows [expr {int(floor(($die_height - 2 * $feed_reach) / $bump_pitch + 1e-6)) + 1}]
set bump_x0 [expr {$core_left + ($core_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# pdngen counts a strap's offset from the core edge to its centre line
set m9_offset [expr {$bump_x0 - ($pair_step + $m9_width + $m9_spacing) / 2 - $core_left}]

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
foreach {pair first} {0 POWER 1 GROUND} {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -starts_with $first \
    -offset [expr {$m9_offset + $pair * $pair_step}] -extend_to_boundary
}

# Via arrays between M6 and M7 need a wider cut pitch than pdngen picks (V6 spacing), and so do
# those between M8 and M9.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# A partition brings its grid up to its M6 straps, and the top's M7 straps drop vias onto them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells wsb_bank \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# bump sites for the feeds in pdn_check.tcl
set ::bump_sites {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend ::bump_sites [list $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
  }
}
