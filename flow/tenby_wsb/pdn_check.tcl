# Stop here if any supply pin or strap is left unconnected
check_supplies

# bump feeds
# Each bump feeds every strap of its own net under its pad at three points (the bump's height,
# 5 um above and below), which is how sign-off is told where the supply enters.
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
set m9_straps [lsort -unique $m9_straps]
set feeds [dict create VDD {} VSS {}]
foreach site $::bump_sites {
  lassign $site net_name bump_x bump_y
  set under {}
  foreach strap $m9_straps {
    lassign $strap strap_net strap_x
    if {$strap_net eq $net_name && abs($strap_x - $bump_x) <= 8.0} {
      lappend under $strap_x
    }
  }
  if {[llength $under] != 2} {
    utl::error FLW 30 "[llength $under] $net_name straps under the bump at $bump_x $bump_y, 2 expected"
  }
  foreach strap_x $under {
    foreach offset {-5.0 0.0 5.0} {
      dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap_x [expr {$bump_y + $offset}]]
    }
  }
}
set out [open $::env(REPORTS_DIR)/bump_sources.toml w]
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
}
close $out
puts "Bumps: [llength $::bump_sites] sites, feeds in $::env(REPORTS_DIR)/bump_sources.toml"
