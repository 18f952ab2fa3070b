# Top pins: PE and partition scan ports in line with their partition pins, the rest on the west edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# PE edges
# Each PE port goes on the cluster edge exactly in line with the partition pin behind it, on M5,
# so its wire is a straight drop across the edge margin. A partition's scan ports go on the same
# edge at the mouth of the gap between partitions nearest to its scan pins, which sit on the far
# (spine) edge, so their wires run down the gap to the spine band. Global route takes no M7 over
# a partition, and wires straight across one overflowed on M3. They take the nearest free track.
proc partition_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "wsb_bank"} {
      return $iterm
    }
  }
  utl::error FLW 10 "[$bterm getName] does not reach a partition pin"
}

# gaps beside each partition row: the west band and the channels
set ::partition_gaps {}
set west_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wsb_bank"} {
    lappend west_edges [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set west_edges [lsort -unique -real -index 0 $west_edges]
set gap_start [ord::dbu_to_microns [$die xMin]]
foreach edges $west_edges {
  lappend ::partition_gaps [expr {($gap_start + [lindex $edges 0]) / 2}]
  set gap_start [lindex $edges 1]
}

# Hooks run inside a procedure, so the tracks taken so far are kept in a global.
set ::edge_tracks [dict create north {} south {}]
proc place_edge_pin {bterm crowding} {
  set die [[ord::get_db_block] getDieArea]
  set box [[partition_pin $bterm] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  if {$crowding} {
    set nearest {}
    foreach gap $::partition_gaps {
      if {$nearest eq {} || abs($gap - $x) < abs($nearest - $x)} {
        set nearest $gap
      }
    }
    set x $nearest
  }
  set track [expr {round(($x - 0.012) / 0.048)}]
  set step 0
  while {$crowding && [lsearch -exact -integer [dict get $::edge_tracks $side] $track] >= 0} {
    incr step
    set track [expr {$track + ($step % 2 ? $step : -$step)}]
  }
  dict lappend ::edge_tracks $side $track
  set y [ord::dbu_to_microns [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {$track * 0.048 + 0.012}] $y] \
    -pin_size {0.024 0.4} -force_to_die_boundary
}

set partition_scan {}
set pe_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pe_row_* $name]} {
    place_edge_pin $bterm 0
    incr pe_count
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 16} {
    lappend partition_scan $bterm
  }
}
foreach bterm $partition_scan {
  place_edge_pin $bterm 1
}
puts "Edge ports placed: $pe_count PE, [llength $partition_scan] partition scan"

# core_clk
# The clock enters on the north edge at the mouth of the middle channel, straight above the
# point where the trunk splits in the spine band. From the west edge the trunk to the farthest
# partition took 18 buffers and 713 ps at SS (run T5).
set middle_gap [lindex $::partition_gaps [expr {[llength $::partition_gaps] / 2}]]
set track [expr {round(($middle_gap - 0.012) / 0.048)}]
while {[lsearch -exact -integer [dict get $::edge_tracks north] $track] >= 0} {
  incr track
}
dict lappend ::edge_tracks north $track
place_pin -pin_name core_clk -layer M5 -location [list [expr {$track * 0.048 + 0.012}] $die_top] \
  -pin_size {0.024 0.4} -force_to_die_boundary

# west edge
# The other ports stand on M4 every fourth track (0.192 um). The tile stream is centred on the
# spine band, where its data heads east. Descriptors and AHB sit below it, resets, test controls
# and the core chains above.
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $name $index]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 1 $found] {
    lappend names [lindex $entry 0]
  }
  return $names
}

proc place_west {names y_start} {
  set x [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMin]]
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
    set y [expr {$y + 0.192}]
  }
  return $y
}

proc west_track {y} {
  return [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
}

set data_bits [ports_matching gbuf_tile_data*]
set tile_group [concat gbuf_tile_valid gbuf_tile_last gbuf_tile_ready \
  $data_bits]
set desc_group [concat gbuf_desc_valid gbuf_desc_ready [ports_matching gbuf_desc_data*]]
set ahb_group [concat ahb_hclk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready \
  [ports_matching ahb_htrans*] [ports_matching ahb_hsize*] [ports_matching ahb_haddr*] \
  [ports_matching ahb_hwdata*] ahb_hreadyout ahb_hresp ahb_irq [ports_matching ahb_hrdata*] \
  {scan_in[18]} {scan_out[18]}]
set control_group [list core_rst_n test_mode scan_en {scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]}]

set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set tile_start [west_track [expr {$spine_middle - [llength $tile_group] * 0.192 / 2}]]
set desc_start [west_track [expr {$tile_start - 1.0 - [llength $desc_group] * 0.192}]]
set ahb_start [west_track [expr {$desc_start - 1.0 - [llength $ahb_group] * 0.192}]]
place_west $tile_group $tile_start
place_west $desc_group $desc_start
place_west $ahb_group $ahb_start
set control_end [place_west $control_group [west_track [expr {$tile_start + [llength $tile_group] * 0.192 + 1.0}]]]
if {$ahb_start < $die_bottom + 1.0 || $control_end > $die_top - 1.0} {
  utl::error FLW 11 "west edge pins do not fit between $ahb_start and $control_end um"
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 12 "port [$bterm getName] has no place"
  }
}
