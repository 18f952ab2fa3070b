# Spine stages at their columns: each register that feeds a partition pin, or takes a partition
# output, is kept in a strip along the middle of the spine band, in front of that partition's
# column. A register that serves two columns (a valid that is also the next column's wake) stays
# with the western one. The global placer keeps all other cells out of such a region, so the strip
# is only 16 rows (4.32 um) tall and leaves the rest of the band to the other logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# registers one gate away at most, through the net's driver or its loads
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_register $driver]} {
      return [list $driver]
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [is_register [$source getInst]]} {
            lappend found [$source getInst]
          }
        }
      }
    }
  }
  return $found
}

proc registers_ahead {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      continue
    }
    if {[is_register $load]} {
      lappend found $load
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach sink [[$output getNet] getITerms] {
          if {[$sink isInputSignal] && [is_register [$sink getInst]]} {
            lappend found [$sink getInst]
          }
        }
      }
    }
  }
  return $found
}

# columns, west to east, and the band between the rows
set columns {}
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_bank"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
  if {[$inst getOrient] eq "R0"} {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  }
}
set column_x [lsort -integer [dict keys $columns]]
set row [expr {round(0.27 * $dbu)}]
set strip_bottom [expr {(($band_bottom + $band_top) / 2 - 8 * $row) / $row * $row}]
set strip_top [expr {$strip_bottom + 16 * $row}]

set assigned [dict create]
set column 0
foreach x $column_x {
  set members {}
  foreach bank [dict get $columns $x] {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match pe_row_* $pin] || [string match scan_* $pin]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend members {*}[registers_behind $net]
      } else {
        lappend members {*}[registers_ahead $net]
      }
    }
  }
  # Sorted by name: an odb handle's text is the object's address, so a list sorted on handles
  # comes out in another order in each session, and the group's members with it. That made two
  # builds of the top from the same inputs part at this stage.
  set kept {}
  foreach name [lsort -unique [lmap inst $members {$inst getName}]] {
    set inst [$block findInst $name]
    if {![dict exists $assigned $name]} {
      dict set assigned $name $column
      lappend kept $inst
    }
  }
  set members $kept
  set width [[[lindex [dict get $columns $x] 0] getMaster] getWidth]
  set region [odb::dbRegion_create $block spine_column_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x $strip_bottom [expr {$x + $width}] $strip_top
  set group [odb::dbGroup_create $region spine_column_$column]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Spine: column $column keeps [llength $members] registers in front of it"
  incr column
}
