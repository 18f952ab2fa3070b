# Checks that stop a stage: macro placement, supplies, constraints

# Every macro fixed, inside the core, on the manufacturing grid, clear of the
# others, and with its signal pins centred on their layer's tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "Macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "Macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
    incr faults [check_macro_tracks $inst]
  }
  if {$faults} {
    utl::error FLW 901 "$faults macro placement faults"
  }
  puts "Macros: [llength $boxes] placed legally"
}

proc check_macro_tracks {inst} {
  set block [ord::get_db_block]
  set faults 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set grid [$tracks getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set grid [$tracks getGridX]
    }
    if {[lsearch -exact -integer $grid $centre] < 0} {
      puts "Macro [$inst getName] pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      incr faults
    }
  }
  return $faults
}

# Every supply pin on a net, and each supply net in one piece with its pins.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr loose
      }
    }
  }
  set broken 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {![check_power_grid -net [$net getName]]} {
      puts "Supply net [$net getName] is not in one piece"
      incr broken
    }
  }
  if {$loose || $broken} {
    utl::error FLW 902 "$loose unconnected supply pins, $broken broken supply nets"
  }
  puts "Supplies: every supply pin connected, grids in one piece"
}

# No unconstrained endpoint, port without a delay, unclocked register or loop.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 903 "check_setup found unconstrained or unclocked paths"
  }
  puts "Constraints: check_setup is clean"
}
