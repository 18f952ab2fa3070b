# Stop here if any supply pin or strap is left unconnected
check_supplies

# bump feeds
# Each bump feeds its own net's M9 strap at three points within its pad (the strap centre, 5 um
# above and below), which is how sign-off is told where the supply enters.
set block [ord::get_db_block]
set m9_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_straps [list $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
}
set feeds [dict create VDD {} VSS {}]
foreach site $::bump_sites {
  lassign $site net_name bump_x bump_y
  set nearest ""
  foreach strap $m9_straps {
    lassign $strap strap_net strap_x
    if {$strap_net eq $net_name && ($nearest eq "" || abs($strap_x - $bump_x) < abs($nearest - $bump_x))} {
      set nearest $strap_x
    }
  }
  if {$nearest eq "" || abs($nearest - $bump_x) > 8.0} {
    utl::error FLW 30 "no $net_name strap under the bump at $bump_x $bump_y"
  }
  foreach offset {-5.0 0.0 5.0} {
    dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $nearest [expr {$bump_y + $offset}]]
  }
}
set out [open $::env(REPORTS_DIR)/bump_sources.toml w]
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
}
close $out
puts "Bumps: [llength $::bump_sites] sites, feeds in $::env(REPORTS_DIR)/bump_sources.toml"
