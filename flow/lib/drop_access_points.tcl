# Writes a database without the router's pin access points.
#
# pin_access (global route) and detailed_route (its own pin access step, run again in full)
# compute the same access points in every build, but at 12 threads they enter the database's
# access point table in the order in which the threads finish, and each instance's pin access
# class number follows that order too. Two builds of the top from the same inputs therefore gave
# the same routed DEF and GDS and different .odb bytes from global route on. No later stage reads
# the points (detailed routing computes its own), so the saved databases leave them out: with
# them dropped, two builds gave byte-identical databases after global route, detailed route and
# the flavour ECO (runs/top_repeat.rst).
#
# DROP_DB: database to read; DROP_OUT: database to write (may be the same file)
read_db $::env(DROP_DB)
set block [ord::get_db_block]
set classes {}
foreach inst [$block getInsts] {
  dict incr classes [$inst getPinAccessIdx]
}
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
# Destroyed in table order, so that the table's free list comes out the same in every build.
set points [$block getAccessPoints]
foreach point $points {
  odb::dbAccessPoint_destroy $point
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach class [dict keys $classes] {
      if {$class >= 0} {
        $master clearPinAccess $class
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setPinAccessIdx -1
}
set left [llength [$block getAccessPoints]]
if {$left != 0} {
  utl::error FLW 951 "$left access points left in [file tail $::env(DROP_DB)] after dropping [llength $points]"
}
puts "dropped [llength $points] access points and [llength [dict keys $classes]] pin access classes from [file tail $::env(DROP_DB)]"
write_db $::env(DROP_OUT)
