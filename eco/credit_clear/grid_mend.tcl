# M8 and M9 grid mend for full-load drop, as a metal-only ECO on the routed top

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set nets {VDD VSS}

# M8 and M9 straps are widened to the layers' 2 um maximum about their own centre lines, so the
# bump feeds in signoff/tenby_wsb.bumps.toml stay on their straps.
set strap_width [expr {round(2.0 * $units)}]
set strap_spacing [expr {round(1.0 * $units)}]
set gap_strap_min [expr {round(1.0 * $units)}]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# old straps and vias
# The V7 and V8 arrays go with the M8 and M9 straps and are placed again on the new overlaps.
# Run this once, on a grid as pdngen built it. On a mended grid the gap straps would be widened
# too, and the spacing check below stops it.
foreach net_name $nets {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  dict set swires $net_name $swire
  set straps($net_name,M7) {}
  set straps($net_name,M8) {}
  set straps($net_name,M9) {}
  set removed 0
  foreach candidate [$net getSWires] {
    foreach box [$candidate getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set cut [[[$via getViaParams] getCutLayer] getName]
        if {$cut in {V7 V8}} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps($net_name,M7) [box_list $box]
      } elseif {$layer in {M8 M9}} {
        lappend straps($net_name,$layer) [box_list $box]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  utl::info FLW 40 "$net_name: [llength $straps($net_name,M8)] M8 and [llength $straps($net_name,M9)] M9 straps, $removed shapes taken out"
}

# widened M8 straps
set m8_straps {}
foreach net_name $nets {
  foreach strap [lsort -unique $straps($net_name,M8)] {
    lassign $strap x1 y1 x2 y2
    set low [expr {($y1 + $y2) / 2 - $strap_width / 2}]
    lappend m8_straps [list $net_name $x1 $low $x2 [expr {$low + $strap_width}]]
  }
}
set m8_straps [lsort -integer -index 2 $m8_straps]

# gap straps on M8
# Between one pair's VDD and the next pair's VSS there is room for two narrower straps, VSS then
# VDD, which keeps the nets alternating up the die.
set added {}
foreach below [lrange $m8_straps 0 end-1] above [lrange $m8_straps 1 end] {
  lassign $below below_net x1 - x2 below_top
  lassign $above above_net - above_bottom
  if {$below_net eq $above_net} {
    continue
  }
  set gap [expr {$above_bottom - $below_top}]
  set width [expr {min($strap_width, ($gap - 3 * $strap_spacing) / 2)}]
  if {$width < $gap_strap_min} {
    continue
  }
  set first_bottom [expr {$below_top + $strap_spacing}]
  set second_bottom [expr {$above_bottom - $strap_spacing - $width}]
  lappend added [list $above_net $x1 $first_bottom $x2 [expr {$first_bottom + $width}]]
  lappend added [list $below_net $x1 $second_bottom $x2 [expr {$second_bottom + $width}]]
}
set m8_straps [lsort -integer -index 2 [concat $m8_straps $added]]
utl::info FLW 41 "M8: [llength $m8_straps] straps, [llength $added] of them in the gaps"

# M8 spacing check
foreach below [lrange $m8_straps 0 end-1] above [lrange $m8_straps 1 end] {
  if {[lindex $above 2] - [lindex $below 4] < $strap_spacing} {
    utl::error FLW 42 "M8 straps at y [lindex $below 4] and [lindex $above 2] are closer than $strap_spacing"
  }
}

# widened M9 straps
set m9_straps {}
foreach net_name $nets {
  foreach strap [lsort -unique $straps($net_name,M9)] {
    lassign $strap x1 y1 x2 y2
    set left [expr {($x1 + $x2) / 2 - $strap_width / 2}]
    lappend m9_straps [list $net_name $left $y1 [expr {$left + $strap_width}] $y2]
  }
}
set m9_straps [lsort -integer -index 1 $m9_straps]
foreach left [lrange $m9_straps 0 end-1] right [lrange $m9_straps 1 end] {
  if {[lindex $right 1] - [lindex $left 3] < $strap_spacing} {
    utl::error FLW 43 "M9 straps at x [lindex $left 3] and [lindex $right 1] are closer than $strap_spacing"
  }
}

# strap shapes
foreach {layer_name strap_list} [list M8 $m8_straps M9 $m9_straps] {
  set layer [$tech findLayer $layer_name]
  foreach strap $strap_list {
    lassign $strap net_name x1 y1 x2 y2
    odb::dbSBox_create [dict get $swires $net_name] $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

# via arrays
# An array fills the overlap of its two straps and no more, with the cuts centred in it. V7
# keeps pdngen's 0.078 um cut pitch and at least 11 nm of M8 beyond the cuts. V8 takes a
# 0.114 um pitch, since pdngen's own pitch fails sign-off's GDS trace, and 20 nm of metal round
# the cuts.
proc via_array {swire rule bottom cut top overlap pitch enclosure} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $overlap x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set cut_layer [$tech findLayer $cut]
  set cut_size [$cut_layer getWidth]
  set cut_space [expr {$pitch - $cut_size}]
  set columns [expr {($width - 2 * $enclosure + $cut_space) / $pitch}]
  set rows [expr {($height - 2 * $enclosure + $cut_space) / $pitch}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set span_x [expr {$columns * $pitch - $cut_space}]
  set span_y [expr {$rows * $pitch - $cut_space}]
  set margin_x [expr {($width - $span_x) / 2}]
  set margin_y [expr {($height - $span_y) / 2}]
  set name [format "%s_%s_%d_%d_%d_%d_%d_%d" [string tolower $bottom] [string tolower $top] \
    $width $height $rows $columns $pitch $pitch]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer $cut_layer
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing $cut_space
    $params setYCutSpacing $cut_space
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $margin_x
    $params setYBottomEnclosure $margin_y
    $params setXTopEnclosure $margin_x
    $params setYTopEnclosure $margin_y
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {$x1 + $margin_x + $span_x / 2}] [expr {$y1 + $margin_y + $span_y / 2}] STRIPE
  return [expr {$rows * $columns}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

set v7_pitch [expr {round(0.078 * $units)}]
set v8_pitch [expr {round(0.114 * $units)}]
set v7_enclosure [expr {round(0.011 * $units)}]
set v8_enclosure [expr {round(0.020 * $units)}]
foreach net_name $nets {
  set swire [dict get $swires $net_name]
  set v7_cuts 0
  set v8_cuts 0
  foreach m8 $m8_straps {
    if {[lindex $m8 0] ne $net_name} {
      continue
    }
    set m8_box [lrange $m8 1 end]
    foreach m7_box [lsort -unique $straps($net_name,M7)] {
      set shared [overlap $m7_box $m8_box]
      if {$shared ne {}} {
        incr v7_cuts [via_array $swire M8_M7 M7 V7 M8 $shared $v7_pitch $v7_enclosure]
      }
    }
    foreach m9 $m9_straps {
      if {[lindex $m9 0] ne $net_name} {
        continue
      }
      set shared [overlap [lrange $m9 1 end] $m8_box]
      if {$shared ne {}} {
        incr v8_cuts [via_array $swire M9_M8 M8 V8 M9 $shared $v8_pitch $v8_enclosure]
      }
    }
  }
  utl::info FLW 44 "$net_name: $v7_cuts V7 cuts and $v8_cuts V8 cuts"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(ECO_OUT)
