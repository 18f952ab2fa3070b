# core_clk trunk, taps and delay lines, ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# columns and the middle of the spine band
set columns [dict create]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_bank"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
  if {[$inst getOrient] eq "R0"} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set column_x [lsort -integer [dict keys $columns]]
set bank_width [[[lindex [dict get $columns [lindex $column_x 0]] 0] getMaster] getWidth]
set band_y [expr {($band_bottom + $band_top) / 2}]

# sinks by column
# The west band's logic is a group of its own, and a sink in a channel joins the column west of
# it.
set sinks [dict create west {} 0 {} 1 {} 2 {} 3 {}]
set banks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set x [lindex [$inst getLocation] 0]
  set column 0
  foreach left [lrange $column_x 1 end] {
    if {$x >= $left} {
      incr column
    }
  }
  if {[[$inst getMaster] isBlock]} {
    dict lappend banks $column $iterm
  } elseif {$x < [lindex $column_x 0]} {
    dict lappend sinks west $iterm
  } else {
    dict lappend sinks $column $iterm
  }
}

# Fixed cells and trunk buffers by row, which a trunk buffer must not overlap
set ::trunk_rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [[$row getBBox] yMax] [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth]
}]]
set ::trunk_taken [dict create]
set ::trunk_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::trunk_taken [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

proc trunk_free {x_min x_max y_min y_max} {
  dict for {row_y boxes} $::trunk_taken {
    foreach box $boxes {
      lassign $box left right top
      if {$x_min < $right && $left < $x_max && $y_min < $top && $row_y < $y_max} {
        return 0
      }
    }
  }
  return 1
}

# A trunk buffer goes on the nearest free site of its row and is made FIRM. Left PLACED, the
# legalizer moved column 1's gate driver 86 um from its delay line in the crowded spine band
# (run T9), which clocked that column 114 ps after column 0 at FF and broke hold between them.
proc clock_buffer {name master x y input_net {net_name ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [expr {$net_name eq "" ? $name : $net_name}]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach row $::trunk_rows {
    lassign $row row_bottom row_top orient origin site
    if {$y < $row_top} {
      break
    }
  }
  set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
  for {set offset 0} {$offset < 400} {incr offset} {
    set candidate [expr {$x + ($offset % 2 ? 1 : -1) * (($offset + 1) / 2) * $site}]
    if {[trunk_free $candidate [expr {$candidate + $width}] $row_bottom [expr {$row_bottom + $height}]]} {
      break
    }
  }
  if {$offset == 400} {
    utl::error FLW 941 "no free site for $name near [ord::dbu_to_microns $x] um"
  }
  $inst setOrient $orient
  $inst setLocation $candidate $row_bottom
  $inst setPlacementStatus FIRM
  lappend ::trunk_insts $inst
  dict lappend ::trunk_taken $row_bottom [list $candidate [expr {$candidate + $width}] [expr {$row_bottom + $height}]]
  return $net
}

# A run of trunk buffers along the band from x_from to x_to, one at most every 90 um. On the
# clock layers a BUFx16f drives 90 um with little more delay than 60 um, and each stage it saves
# takes about 40 ps off the insertion delay at SS.
proc clock_run {name input_net x_from x_to y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / (90.0 * $dbu))))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set net [clock_buffer ${name}_$step BUFx16f_ASAP7_75t_L $x $y $net]
  }
  return $net
}

# trunk
# The trunk runs from the port to the middle of the band, splits into a west and an east half,
# and each half splits again into two column taps, so every tap is the same run of wire and
# buffers from the middle. Each tap clocks its two partitions at once and the top's own sinks
# through a delay line of TOP_CLOCK_DELAY_STAGES buffers, because the partitions add their own
# insertion delay behind the pin and the spine registers must be clocked with the partition
# registers that they talk to.
set tap_x {}
foreach left $column_x {
  lappend tap_x [expr {$left + $bank_width / 2}]
}
set middle_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set port_box [[$block findBTerm core_clk] getBBox]
set middle_net [clock_run clock_trunk $clock_net [$port_box xMax] $middle_x $band_y]
set half_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set half_net [list [clock_run clock_west $middle_net $middle_x [lindex $half_x 0] $band_y] \
  [clock_run clock_east $middle_net $middle_x [lindex $half_x 1] $band_y]]

# A group of the top's sinks behind a delay line of the given stages, from x_from to x_to. The
# clock gates take their leaf from the line TOP_CLOCK_GATE_ADVANCE stages early, which the gate
# and its own tree make up, so gated and free registers are clocked together.
proc sink_group {name input_net x_from x_to y stages iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.54 * $dbu)}]
  set step [expr {$stages ? ($x_to - $x_from) / $stages : 0}]
  set line_net $input_net
  set gate_stage [expr {max(0, $stages - $::env(TOP_CLOCK_GATE_ADVANCE))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$x_from + $stage * $step}]
    if {$stage == $gate_stage} {
      clock_buffer clock_gate_driver_$name BUFx12_ASAP7_75t_L $x [expr {$y - $row_height}] \
        $line_net clock_gates_$name
    }
    if {$stage < $stages} {
      set line_net [clock_buffer clock_delay_${name}_$stage BUFx4_ASAP7_75t_L \
        [expr {$x + $step}] $y $line_net]
    }
  }
  clock_buffer clock_free_driver_$name BUFx12_ASAP7_75t_L $x_to [expr {$y + $row_height}] \
    $line_net clock_free_$name
  set gate_count 0
  foreach iterm $iterms {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect [$block findNet clock_gates_$name]
      incr gate_count
    } else {
      $iterm connect [$block findNet clock_free_$name]
    }
  }
  puts [format "Clock: group %s from x %.1f to %.1f um, %d delay stages, %d clock gates, %d free registers" \
    $name [ord::dbu_to_microns $x_from] [ord::dbu_to_microns $x_to] $stages $gate_count \
    [expr {[llength $iterms] - $gate_count}]]
  return [list clock_gates_$name clock_free_$name]
}

set leaf_nets {}
set stages $::env(TOP_CLOCK_DELAY_STAGES)
set stage_step [expr {round(1.08 * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tap_x $column]
  set tap_net [clock_run clock_tap_$column [lindex $half_net [expr {$column / 2}]] \
    [lindex $half_x [expr {$column / 2}]] $x $band_y]
  foreach iterm [dict get $banks $column] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend leaf_nets {*}[sink_group $column $tap_net $x [expr {$x + $stages * $stage_step}] $band_y $stages \
    [dict get $sinks $column]]

  # The west band's group also hangs on column 0's tap, and its delay line walks west to the
  # middle of the band, so its tree is as short as the others' and its clock is mostly cells.
  # Clocked from column 0's tree 130 um away, or through a run of trunk buffers, the ingress
  # registers came out 70 to 77 ps later than the rest at FF while balanced at SS, because wire
  # delay hardly falls from SS to FF (runs T7 and T8), and their inputs took some 4,000 hold cells.
  if {$column == 0} {
    lappend leaf_nets {*}[sink_group west $tap_net $x [expr {[lindex $column_x 0] / 2}] $band_y $stages \
      [dict get $sinks west]]
  }
}

# nets for the tree builder
# Given a list, the builder leaves the trunk alone but builds only what is listed, so every gated
# net goes in, and ahb_hclk with its own. The flow's clock tree step reads CTS_ARGS after this
# hook has run, which is how the list reaches it.
set tree_nets $leaf_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ahb_hclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets {*}$::env(TOP_CTS_ARGS)]

# The trunk's buffers are kept as drawn, once their supplies are connected (global_connect passes
# over a dont_touch cell). In T17 the setup repair at global route made the trunk's first buffer,
# its east half and column 3's tap SLVT, which clocked the east half ahead of the west and made
# flat timing miss hold at FF by 3.2 ps on pe_row_credit[2] into u_bank1 (+0.1 ps with those
# buffers put back to LVT on the same parasitics).
global_connect
foreach inst $::trunk_insts {
  $inst setDoNotTouch 1
}
puts "Clock: [llength $::trunk_insts] trunk, tap and delay-line buffers kept as drawn"
