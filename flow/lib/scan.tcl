# Mux-D scan by odb: flop swap, clock-gate test enables, chain stitching

# Swap every flop that has a scan twin, and tie its SE to the enable port.
proc scan_swap {enable_port flop_pattern twin_format} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master_name -> drive flavour]} {
      continue
    }
    set twin [$db findMaster [format $twin_format $drive $flavour]]
    if {$twin eq "NULL"} {
      lappend kept $master_name
      continue
    }
    scan_replace_master $inst $twin
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan twins"
  if {[llength $kept]} {
    puts "Scan: no twin for [lsort -unique $kept]"
  }
  return $swapped
}

# swapMaster refuses masters with other pins, so the flop is rebuilt under its own name.
proc scan_replace_master {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Move clock-gate test pins that synthesis tied low onto the scan enable.
proc scan_connect_gates {enable_port gate_pattern test_pin} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $test_pin]
    set net [$iterm getNet]
    if {$net eq $enable_net} {
      continue
    }
    if {$net ne "NULL" && ![scan_tie_net $net]} {
      continue
    }
    $iterm disconnect
    $iterm connect $enable_net
    if {$net ne "NULL"} {
      scan_drop_tie $net
    }
    incr moved
  }
  puts "Scan: $moved clock gates moved onto $enable_port"
  return $moved
}

proc scan_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Remove a tie net, and its tie cell, once nothing reads it.
proc scan_drop_tie {net} {
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } else {
      lappend ties [$iterm getInst]
    }
  }
  if {$readers || [llength [$net getBTerms]]} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitch the scan flops into chains by location. The flops are split west to
# east into equal chains. Within a chain, flops on one clock net stay together,
# so that few links cross between gated branches of the tree, whose skew would
# otherwise cost hold buffers. Each group runs through upright strips, up one and
# down the next, and the groups follow each other from west to east. A chain
# must not end on a synchronizer's first stage, since its scan_out would then be
# sampled by a foreign clock domain.
proc scan_stitch {in_ports out_ports strip_width avoid_end} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops [list {*}[$inst getLocation] $inst]
    }
  }
  set chains [llength $in_ports]
  set total [llength $flops]
  set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
  set strip [expr {round($strip_width * [$block getDbUnitsPerMicron])}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set groups [dict create]
    foreach flop [lrange $flops $first $last] {
      dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
    }
    set ranked {}
    dict for {net members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] [$net getName] $members]
    }

    set order {}
    foreach group [lsort -integer -index 0 [lsort -index 1 $ranked]] {
      set keyed {}
      foreach member [lindex $group 2] {
        lassign $member x y inst
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] [$inst getName] $inst]
      }
      foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend order [lindex $member 3]
      }
    }

    if {[string match $avoid_end [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous [[$block findBTerm [lindex $in_ports $chain]] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_port [lindex $out_ports $chain] $previous
    puts "Scan: chain $chain has [llength $order] flops on [dict size $groups] clock nets, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan outputs low; the port is moved onto the chain's last net.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    scan_drop_tie $old
  }
}
