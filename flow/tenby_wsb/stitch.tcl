# Top scan chains by clock domain, ordered by the global placement

# The clock port that a flop's clock pin comes from, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Chain a list of flops out and back, so that it ends near where it starts. Flops on one clock net
# stay together, since a link between two gated branches carries their skew as a hold miss. The
# groups are ranked west to east by their mean x, every other one is taken on the way east and
# the rest on the way back, and each group runs through upright strips, up one and down the next.
proc snake_order {flops strip descending} {
  set members {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend members [list $column $key [$inst getName] $inst]
  }
  set direction [expr {$descending ? "-decreasing" : "-increasing"}]
  set order {}
  foreach member [lsort -integer $direction -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]] {
    lappend order [lindex $member 3]
  }
  return $order
}

proc chain_order {flops strip} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $net $members]
  }
  set outward {}
  set back {}
  set index 0
  foreach group [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    if {$index % 2} {
      set back [linsert $back 0 [lindex $group 2]]
    } else {
      lappend outward [lindex $group 2]
    }
    incr index
  }
  set order {}
  foreach members $outward {
    lappend order {*}[snake_order $members $strip 0]
  }
  foreach members $back {
    lappend order {*}[snake_order $members $strip 1]
  }
  return [list $order [dict size $groups]]
}

# Port buffers for the top's own chains. The flow buffers every port before these chains exist,
# so each chain's ports get their buffer here, placed at the port for legalization to settle.
proc port_buffer {bterm from_net to_bterm} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
  if {$to_bterm ne ""} {
    $to_bterm connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

proc stitch_chain {flops in_port out_port strip_width} {
  set block [ord::get_db_block]
  set strip [expr {round($strip_width * [$block getDbUnitsPerMicron])}]
  lassign [chain_order $flops $strip] order group_count
  if {[string match *.meta* [[lindex $order end] getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set in_bterm [$block findBTerm $in_port]
  set previous [port_buffer $in_bterm [$in_bterm getNet] {}]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  # The RTL ties the chain's output low through the flow's port buffer. That buffer and its tie
  # are removed once the port is moved onto the chain.
  set out_bterm [$block findBTerm $out_port]
  set tied [$out_bterm getNet]
  set feeding {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend feeding [$input getNet]
        }
      }
    }
  }
  $out_bterm disconnect
  port_buffer $out_bterm $previous $out_bterm
  scan_drop_tie $tied
  foreach net $feeding {
    scan_drop_tie $net
  }
  puts "Scan: $in_port chain has [llength $order] flops on $group_count clock nets, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

set core_flops {}
set fabric_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set source [clock_source $inst]
  switch $source {
    core_clk {
      lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
    }
    ahb_hclk {
      lappend fabric_flops $inst
    }
    default {
      utl::error FLW 20 "scan flop [$inst getName] has no clock port behind it"
    }
  }
}

# The core flops split west and east between chains 16 and 17.
set core_flops [lsort -integer -index 0 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set west {}
set east {}
foreach entry [lrange $core_flops 0 [expr {$half - 1}]] {
  lappend west [lindex $entry 1]
}
foreach entry [lrange $core_flops $half end] {
  lappend east [lindex $entry 1]
}
stitch_chain $west {scan_in[16]} {scan_out[16]} 5.0
stitch_chain $east {scan_in[17]} {scan_out[17]} 5.0
stitch_chain $fabric_flops {scan_in[18]} {scan_out[18]} 5.0
