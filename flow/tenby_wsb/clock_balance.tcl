# Clock tree balancing after the tree builder, ahead of timing repair: the top's version.
#
# It began as the partition's (flow/lib/clock_balance.tcl, with which run B10 was closed and which
# stays as it was so that the partition's flow repeats B10) and has since learned to split nets
# into clock gates and load cells as well as registers, to put a repeater on a long net of one
# sink, and to delay registers on nets that also drive the clock further.
#
# The tree builder balances the gated branches against the free ones with delay buffers sized
# on its own estimate, and in run B9 that left the register clocks 145 ps apart at SS before
# routing (beat_data captured about 50 ps ahead of the PE outputs), and leaves of up to 100 um
# whose slew missed 60 ps once routed on M2 and M3. Here we split the long leaves, then delay
# every clock gate's branch and every leaf that comes early against one target arrival, read on
# the tree's own estimate (clock wires on M5) at the slow corner.
#
# The caller sets clock_balance_port, clock_balance_delay_cell, clock_balance_max_span (um) and
# clock_balance_tolerance (ps), and may set clock_balance_target (ps).

# Hooks are sourced inside a procedure, so what the procedures share is global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::delay_master [[ord::get_db] findMaster $::clock_balance_delay_cell]
set ::balance_index 0
set ::split_index 0

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers only: clock gates, SRAMs and hardened partitions have their own place in the tree.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  return [expr {$value}]
}

# Clock nets of one clock, from its port through buffers and clock gates
proc clock_domain {port} {
  set domain [dict create]
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $domain $net]} {
      continue
    }
    dict set domain $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $domain
}

# The leaf nets that drive registers
proc clock_leaves {} {
  set leaves {}
  set domain [clock_domain $::clock_balance_port]
  foreach net [$::block getNets] {
    if {![dict exists $domain $net]} {
      continue
    }
    # A leaf drives registers and no further clock net. A net that drives both is a branch.
    set registers 0
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        incr registers
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set branch 1
          }
        }
      }
    }
    if {$registers > 0 && !$branch} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock pins of the registers in the domain, on leaves and branches alike
proc register_pins {} {
  set pins {}
  dict for {net unused} [clock_domain $::clock_balance_port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Put a delay cell ahead of one clock input pin, beside it
proc delay_pin {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set name "clock_balance_$::balance_index"
  incr ::balance_index
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out_net [new_clock_net "${name}_net"]
  $iterm disconnect
  $iterm connect $out_net
  foreach mterm [$::delay_master getMTerms] {
    set pin [$buffer findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $pin connect $net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $pin connect $out_net
    }
  }
}

# A load cell that the tree builder hangs on a leaf to balance its capacitance drives nothing.
proc is_load_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Nets that a split may serve: those whose sinks are all registers, clock gates or load cells. In
# run B10 one net from a BUFx12 into four clock gates 79 um apart was the worst clock pin at TT
# (87 ps at global route), since only leaves into registers were split. In run T13 a leaf of
# three registers and a load cell, 101 um long and routed on M2, was passed over for its load
# cell and had a clock pin at 86.6 ps at TT in sign-off.
proc split_candidates {} {
  set nets {}
  dict for {net unused} [clock_domain $::clock_balance_port] {
    set sinks [clock_sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set ok 1
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {![is_register $inst] && ![is_clock_gate $inst] && ![is_load_cell $inst]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend nets $net
    }
  }
  return $nets
}

# Split a net at the widest gap in x between its sinks when the sinks span more than max_span
# (um): a second driver of the same cell, fed from the same net, takes the far side, and each
# driver goes to the middle of its sinks. Returns 1 if the net was split.
proc split_net {net max_span} {
  set driver [net_driver $net]
  set sinks [clock_sinks $net]
  if {$driver eq "" || [is_clock_gate [$driver getInst]] || [llength $sinks] < 2} {
    return 0
  }
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
  if {$span <= $max_span} {
    return 0
  }

  # cut at the widest gap in x
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set near [lrange $points 0 [expr {$cut - 1}]]
  set far [lrange $points $cut end]

  # a second driver of the same cell, fed from the same net
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set input_net ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set name "[$driver_inst getName]_split$::split_index"
  set twin [odb::dbInst_create $::block $master $name]
  set far_net [new_clock_net "[$net getName]_split$::split_index"]
  incr ::split_index
  foreach iterm [$twin getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $far_net
    }
  }
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $far_net
  }

  # each driver at the middle of its sinks
  foreach group [list $near $far] inst [list $driver_inst $twin] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set count [llength $group]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  return 1
}

# split long nets into registers and clock gates, until none is over the span (three rounds)
set split 0
for {set split_round 0} {$split_round < 3} {incr split_round} {
  set split_before $split
  foreach net [split_candidates] {
    incr split [split_net $net $::clock_balance_max_span]
  }
  if {$split == $split_before} {
    break
  }
}
puts "clock_balance: $split nets split over $::clock_balance_max_span um"

# A net with one sink far from its driver gets a repeater half way, unless the sink is a fixed
# trunk buffer, whose spacing is planned. In run T11 a lone free register 126 um from its group's
# driver had 178 ps of clock slew at TT, and neither the split above nor the tree builder serves
# a net of one sink.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeated 0
dict for {net unused} [clock_domain $::clock_balance_port] {
  set sinks [clock_sinks $net]
  set driver [net_driver $net]
  if {[llength $sinks] != 1 || $driver eq "" || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    continue
  }
  set sink [lindex $sinks 0]
  if {[[$sink getInst] getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  lassign [$sink getAvgXY] ok sink_x sink_y
  if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) <= $::clock_balance_max_span * $::dbu} {
    continue
  }
  set name "clock_repeater_$repeated"
  set repeater [odb::dbInst_create $::block $repeater_master $name]
  set out_net [new_clock_net "${name}_net"]
  $sink disconnect
  $sink connect $out_net
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out_net
  $repeater setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
  $repeater setPlacementStatus PLACED
  incr repeated
}
puts "clock_balance: $repeated repeaters on long nets of one sink"

# Long nets of the tree itself. The tree builder's H-trees span a whole column, and the root net
# of a column's clock gates reaches about 130 um each way from its buffer (284 um of
# half-perimeter in column 2). With its clock net repair on, the tree builder hung wire buffers on
# such a branch in a rebuild of T15's flow, and the first of them saw 357 ps of slew in sign-off.
# The repair is now off (TOP_CTS_ARGS), and the driver of every net of the tree whose farthest
# sink lies over clock_balance_max_tree_reach (um) from it is made a BUFx16f, which drives such a
# branch without a stage more. The planned trunk's fixed buffers are left as they are. Splitting
# those nets instead was tried and dropped: each split hung a twin driver on the net above it,
# which grew until it reached a fixed trunk buffer (221 um on column 2's gate driver), and the
# splits made one gate's branch 115 ps later than the rest.
proc net_reach {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set reach 0
  foreach iterm [clock_sinks $net] {
    lassign [$iterm getAvgXY] ok x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return [expr {double($reach) / $::dbu}]
}

proc long_clock_nets {limit} {
  set long {}
  dict for {net unused} [clock_domain $::clock_balance_port] {
    set reach [net_reach $net]
    if {$reach > $limit} {
      lappend long [list $reach [$net getName] [[[[net_driver $net] getInst] getMaster] getName]]
    }
  }
  return [lsort -real -decreasing -index 0 $long]
}

set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
dict for {net unused} [clock_domain $::clock_balance_port] {
  set driver [net_driver $net]
  if {$driver eq "" || [net_reach $net] <= $::clock_balance_max_tree_reach} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} || ![string match BUFx12_* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $strong_master
  incr upsized
}
puts "clock_balance: $upsized drivers of tree nets reaching over $::clock_balance_max_tree_reach um made BUFx16f"
foreach long [lrange [long_clock_nets $::clock_balance_max_tree_reach] 0 9] {
  puts [format "clock_balance: long tree net %-40s reach %6.1f um, driver %s" {*}[lrange $long 1 1] [lindex $long 0] [lindex $long 2]]
}

# Branches by clock gate. A register belongs to the first gate above it; the root gate is not
# counted, so the registers behind it alone and the free ones form a branch each.
proc register_branches {} {
  set branches [dict create]
  foreach iterm [register_pins] {
    set branch "root"
    set current [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [net_driver $current]
      if {$driver eq ""} {
        set branch "free"
        break
      }
      set inst [$driver getInst]
      if {[is_clock_gate $inst]} {
        if {![string match u_root_gate* [$inst getName]]} {
          set branch [$inst getName]
        }
        break
      }
      set current ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set current [$input getNet]
        }
      }
      if {$current eq "" || $current eq "NULL"} {
        set branch "free"
        break
      }
    }
    dict lappend branches $branch $iterm
  }
  return $branches
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc arrival_summary {label} {
  set values {}
  foreach iterm [register_pins] {
    lappend values [pin_arrival $iterm]
  }
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set p05 [lindex $values [expr {int($count * 0.05)}]]
  set p95 [lindex $values [expr {int($count * 0.95)}]]
  puts [format "clock_balance: %s: %d registers, arrival %.1f to %.1f ps, mean %.1f, 5%% to 95%% %.1f to %.1f" \
    $label $count [expr {[lindex $values 0]}] [expr {[lindex $values end]}] \
    [expr {$sum / $count}] [expr {$p05}] [expr {$p95}]]
  return $values
}

# The target is the caller's (clock_balance_target, ps), or else the arrival that four in five
# registers reach.
estimate_parasitics -placement
set values [arrival_summary "after splitting"]
if {[info exists ::clock_balance_target]} {
  set target $::clock_balance_target
} else {
  set target [lindex $values [expr {int([llength $values] * 0.8)}]]
}
set tolerance $::clock_balance_tolerance
puts [format "clock_balance: target %.1f ps" [expr {$target}]]

# Late branches lose the tree builder's delay buffers that feed their gate alone, one at a time.
proc bypass_buffer {inst} {
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set removed 0
for {set round 0} {$round < 6} {incr round} {
  set bypassed 0
  dict for {branch iterms} [register_branches] {
    if {$branch in {root free} || [mean_arrival $iterms] <= $target + $tolerance} {
      continue
    }
    set net [[[$::block findInst $branch] findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [llength [clock_sinks $net]] == 1
        && [string match delaybuf_* [[$driver getInst] getName]]} {
      bypass_buffer [$driver getInst]
      incr bypassed
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: late round $round, $bypassed delay buffers bypassed"
  incr removed $bypassed
  if {!$bypassed} {
    break
  }
}

# Early branches get a delay cell ahead of their gate, one at a time, until they reach the
# target; then the same for early leaves.
for {set round 0} {$round < 6} {incr round} {
  set delayed 0
  dict for {branch iterms} [register_branches] {
    if {$branch in {root free}} {
      continue
    }
    if {[mean_arrival $iterms] < $target - $tolerance} {
      delay_pin [[$::block findInst $branch] findITerm CLK]
      incr delayed
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: branch round $round, $delayed gates delayed"
  if {!$delayed} {
    break
  }
}
for {set round 0} {$round < 6} {incr round} {
  set delayed 0
  foreach net [clock_leaves] {
    set registers [lmap iterm [clock_sinks $net] {
      expr {[is_register [$iterm getInst]] ? $iterm : [continue]}
    }]
    set driver [net_driver $net]
    if {$driver eq "" || [mean_arrival $registers] >= $target - $tolerance} {
      continue
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      delay_pin [$inst findITerm CLK]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          delay_pin $input
        }
      }
    }
    incr delayed
  }
  # registers on a net that also drives the clock further, one at a time
  set leaves [clock_leaves]
  foreach iterm [register_pins] {
    if {[lsearch -exact $leaves [$iterm getNet]] < 0 && [pin_arrival $iterm] < $target - $tolerance} {
      delay_pin $iterm
      incr delayed
    }
  }
  estimate_parasitics -placement
  puts "clock_balance: leaf round $round, $delayed leaves and registers delayed"
  if {!$delayed} {
    break
  }
}
arrival_summary "balanced"
puts "clock_balance: $::balance_index delay cells"

# latest leaves, for the log
set late {}
foreach net [clock_leaves] {
  set registers [lmap iterm [clock_sinks $net] {
    expr {[is_register [$iterm getInst]] ? $iterm : [continue]}
  }]
  lappend late [list [mean_arrival $registers] [$net getName] [llength $registers]]
}
foreach leaf [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
  lassign $leaf arrival name count
  puts [format "clock_balance: late leaf %-40s %3d registers, mean %.1f ps" $name $count $arrival]
}
