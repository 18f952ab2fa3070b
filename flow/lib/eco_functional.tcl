# Functional ECO on a routed database: netlist edits from eco_patch.py, placement of the new cells
# with every other cell held, scan stitching, incremental global and detailed routing
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set start_places [cell_places]
set start_pins [net_pins]
set start_wired [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_wired [$net getName] 1
  }
}

# netlist edits
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 960 "ECO: no master $master"
  }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {inst pin net} {
  set found [$::block findInst $inst]
  set target [$::block findNet $net]
  if {$found eq "NULL" || $target eq "NULL"} {
    utl::error FLW 961 "ECO: cannot connect $inst/$pin to $net"
  }
  [$found findITerm $pin] connect $target
}

proc eco_disconnect {inst pin} {
  [[$::block findInst $inst] findITerm $pin] disconnect
}

proc eco_remove_inst {name} {
  odb::dbInst_destroy [$::block findInst $name]
}

proc eco_remove_net {name} {
  odb::dbNet_destroy [$::block findNet $name]
}

proc eco_register {name siblings} {
  dict set ::registers $name $siblings
}

set added {}
set registers [dict create]
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
puts "ECO: [llength $added] cells added, [dict size $registers] of them registers"

# New cells start at the mean place of the placed cells and ports that they share a net with, and cells that
# touch only new cells follow in later rounds.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_new {}
for {set round 0} {$round < 10 && [llength $placed_new] < [llength $added]} {incr round} {
  foreach inst $added {
    if {$inst in $placed_new} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced] && ($neighbour ni $added || $neighbour in $placed_new)} {
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      lappend placed_new $inst
    }
  }
}
if {[llength $placed_new] < [llength $added]} {
  utl::error FLW 962 "ECO: [expr {[llength $added] - [llength $placed_new]}] new cells touch no placed cell"
}

# Fill is lifted while the new cells are legalized and routed, as in the flow, where it comes after
# detailed routing. Left in, its cells gave the router some 800 violations against the unchanged
# wiring all over the die. Away from the new cells the fill placer puts back the same cells under
# the same names, and any whose flavour it picks differently from the start's (the flavour ECO
# changed their neighbours) gets its start master back.
set fill_pattern {^(FILLER|DECAP)}
set start_fill [dict create]
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    dict set start_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

check_placement -verbose

# New registers take the clock and scan enable of the nearest register on their clock net, and
# enter its scan chain just ahead of it.
dict for {name siblings} $registers {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set nearest ""
  foreach sibling $siblings {
    set other [$block findInst $sibling]
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 963 "ECO: no register shares a clock with $name"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
  }
  set chain [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $chain
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  puts "ECO: $name clocked from [[[$inst findITerm CLK] getNet] getName], scanned ahead of [$nearest getName] ([expr {$best / double($dbu)}] um away)"
}

# Hold on the changed endpoints, on placement estimates. As in the flavour ECO, a register fed
# from an input port gets 20 ps more (ECO_PORT_HOLD_UNCERTAINTY), since flat timing counts the
# input budgets from a register a few picoseconds earlier than the top does. Short paths get
# delay cells at the endpoint, legalized with every other cell held.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With ECO_REPAIR_DESIGN = 1, slew, capacitance and fanout are repaired on the nets that the
# edits made or changed, on placement estimates: the copied cones come from synthesis with no
# buffering, and where they reach registers far apart (the status block's record registers lie
# along the spine) their nets broke the slew limit by up to 0.6 ns in E5's first build. Every
# unchanged net is held by dont_touch, so repair_design only buffers the
# changed nets and sizes the new cells; its buffers are legalized with every other cell held.
set repair_buffers {}
if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
  set touched 0
  set held_nets {}
  set now_pins [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [dict get $now_pins $name]} {
      $net setDoNotTouch 1
      lappend held_nets $net
      continue
    }
    incr touched
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  puts "ECO: repair_design on $touched changed nets, [llength $held_nets] nets held"
  # The flow's cells that may not be used stay out (its scan flops among them), and the margins
  # allow for routing: E5's second build, repaired without margins on placement estimates, kept 6
  # pins up to 0.39 ns against the 0.32 ns slew limit once routed.
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend repair_buffers $inst
    }
  }
  # A start cell that repair_design resized gets its start master back: the start cells keep
  # their masters, and a dont_touch on them stops repair_design from buffering ahead of them
  # (RSZ-3006). Its nets lost their wires in the resize (E5's second build: 5 nets of two
  # scan flops unrouted), so they are routed again below.
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [[$inst getMaster] getName] ne [lindex [dict get $start_places $name] 0]} {
      puts "ECO: [$inst getName] resized by repair_design to [[$inst getMaster] getName], its start master restored"
      $inst swapMaster [$db findMaster [lindex [dict get $start_places $name] 0]]
      incr restored
    }
  }
  puts "ECO: $restored start cells restored to their start masters"
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  if {[llength $repair_buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $repair_buffers && $inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
  }
  estimate_parasitics -placement
  puts "ECO: [llength $repair_buffers] buffers added by repair_design"
  report_worst_slack -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set endpoints {}
foreach line [split [exec cat $::env(ECO_EDITS)] "\n"] {
  if {[lindex $line 0] eq "eco_connect" && [lindex $line 2] eq "D"
      && [string match SDF* [[[$block findInst [lindex $line 1]] getMaster] getName]]} {
    lappend endpoints "[lindex $line 1]/D"
  }
}
set hold_buffers {}
foreach endpoint [lsort -unique $endpoints] {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    utl::error FLW 966 "ECO: no pin $endpoint in the timing graph"
  }
  for {set count 0} {$count < 4} {incr count} {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    set target $::env(ECO_HOLD_TARGET)
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
      set target [expr {$target + $::env(ECO_PORT_HOLD_UNCERTAINTY)}]
    }
    set slack [get_property $path slack]
    puts [format "ECO: hold at %s %.1f ps against %.1f" $endpoint $slack $target]
    if {$slack >= $target} {
      break
    }
    set buffer eco_hold[llength $hold_buffers]
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name $buffer -net_name ${buffer}_net
    set register [$block findInst [file dirname $endpoint]]
    set inst ""
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match ${buffer}* [$inst getName]]} {
      utl::error FLW 968 "ECO: no hold buffer ahead of $endpoint"
    }
    lassign [center $register] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend hold_buffers $inst
    estimate_parasitics -placement
  }
}
if {[llength $hold_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $hold_buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
}
puts "ECO: [llength $hold_buffers] hold buffers added"
write_db $::env(ECO_OUT)_place.odb

# cells and nets that changed
set end_places [cell_places]
set moved 0
dict for {name place} $start_places {
  if {[dict exists $end_places $name] && [dict get $end_places $name] ne $place && ![regexp $fill_pattern [lindex $place 0]]} {
    incr moved
    puts "ECO: start cell $name moved or resized"
  }
}
if {$moved} {
  utl::error FLW 964 "ECO: $moved start cells moved or resized"
}

set rerouted {}
dict for {name net_pin_names} [net_pins] {
  set net [$block findNet $name]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $net_pin_names} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } elseif {[dict exists $start_wired $name] && [$net getWire] eq "NULL"} {
    puts "ECO: $name lost its wires in the stage and is routed again"
    lappend rerouted $name
  }
}
puts "ECO: [llength $rerouted] nets to route: [lsort $rerouted]"

# incremental routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(ECO_OUT)_grt.odb

proc nets_in_message {message} {
  set nets {}
  foreach word [split $message " "] {
    set word [string trim $word "()\[\],.:;'\""]
    foreach name [list $word [string map {\\ ""} $word]] {
      set net [$::block findNet $name]
      set split [string last / $name]
      if {$net eq "NULL" && $split > 0} {
        set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# A violation that the router leaves between a held wire and a changed net lies where a new cell
# has its pin under that wire, which the router may not move. The new cells on that net within a
# micron of it move two microns away from it, with every other cell held, and get new guides.
proc cells_at_held_wires {report to_route} {
  set routed [dict create]
  foreach name $to_route {
    dict set routed [string map {\\ ""} $name] 1
  }
  set moves {}
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string map {\\ ""} [string range $source 4 end] }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      set changed [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]
      if {[llength $changed] && [llength $changed] < [llength $nets]} {
        set x [expr {round(($x1 + $x2) / 2.0 * $::dbu)}]
        set y [expr {round(($y1 + $y2) / 2.0 * $::dbu)}]
        foreach name $changed {
          foreach net [$::block getNets] {
            if {[string map {\\ ""} [$net getName]] ne $name} {
              continue
            }
            foreach iterm [$net getITerms] {
              set inst [$iterm getInst]
              if {[dict exists $::start_places [$inst getName]]} {
                continue
              }
              set box [$inst getBBox]
              if {$x > [$box xMin] - $::dbu && $x < [$box xMax] + $::dbu && $y > [$box yMin] - $::dbu && $y < [$box yMax] + $::dbu} {
                lappend moves [list $inst $x $y]
              }
            }
          }
        }
      }
    }
  }
  close $file
  return [lsort -unique -index 0 $moves]
}

proc move_new_cells {moves} {
  global_route -start_incremental
  set moved {}
  foreach move $moves {
    lassign $move inst x y
    lassign [center $inst] cx cy
    set step [expr {$cx < $x ? -2 * $::dbu : 2 * $::dbu}]
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + $step}] [lindex $location 1]
    lappend moved $inst
    puts "ECO: [$inst getName] moved [expr {$step / double($::dbu)}] um, clear of a held wire at\
      ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

# DEF entries of the named nets, keyed without escapes
proc def_nets {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] 1
  }
  set entries [dict create]
  set inside 0
  set current ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set inside 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+)} $line -> name]} {
      set name [string map {\\ ""} $name]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$current ne ""} {
      dict append entries $current "$line\n"
    }
  }
  close $file
  return $entries
}

# The box of the named nets' cells and ports, 5 um wider, in dbu
proc nets_box {names} {
  set xs {}
  set ys {}
  foreach name $names {
    set net [$::block findNet $name]
    foreach box [concat [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]] {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [expr {5 * $::dbu}]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# Misses in a router's report between a routed net and a held one: a list of
# {type routed held layer x y}, the point in um. With corner_only, only corner spacing counts.
# Otherwise a miss between a held net and one of new_cells counts too, with no routed net.
# Every line of the report must parse.
# The routing reports give net names without escapes; the database keeps a synthesized bus bit's
# brackets escaped (desc_data\[8\]).
proc block_net_name {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 977 "ECO: no net $name in the database"
  }
  return [$net getName]
}

proc held_misses {report routed corner_only {new_cells {}}} {
  set routed_set [dict create]
  foreach name $routed {
    dict set routed_set [string map {\\ ""} $name] 1
  }
  set misses {}
  set file [open $report]
  set type ""
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
      set insts {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
        string map {\\ ""} [string range $source 4 end] }]]
      set insts [lsort -unique [lmap source [regexp -all -inline {inst:\S+} $sources] {
        string map {\\ ""} [string range $source 5 end] }]]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      if {[llength $nets] == 2 && (!$corner_only || $type eq "Corner Spacing")} {
        lassign $nets a b
        set point [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        if {[dict exists $routed_set $a] && ![dict exists $routed_set $b]} {
          lappend misses [list $type $a $b $layer {*}$point]
        } elseif {[dict exists $routed_set $b] && ![dict exists $routed_set $a]} {
          lappend misses [list $type $b $a $layer {*}$point]
        }
      } elseif {!$corner_only && [llength $nets] == 1 && [llength $insts] == 1
                && [lindex $insts 0] in $new_cells && ![dict exists $routed_set [lindex $nets 0]]} {
        set point [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        lappend misses [list $type "" [lindex $nets 0] $layer {*}$point]
      }
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 975 "ECO: unparsed line in a routing report: $line"
    }
  }
  close $file
  return $misses
}

# Detailed routing. With ECO_OPEN_ROUTE = 1 the router takes this database as it stands, in a
# session of its own (eco_open_route.tcl), and every net stays an ordinary net that it may move:
# where the new cells stand close together, as the partition's credit counters do, held wiring
# left the router no way round (B12's scratch routing kept 61 violations after its first round and
# 15 after its second, most of them between two routed nets). The session's result is kept under
# a key of its input's and script's digests and its settings, and a later run with the same key
# takes it again. Every net's wires are then copied back, and the copy is checked against the
# session's DEF.
if {[env_var_equals ECO_OPEN_ROUTE 1]} {
  set script_dir [file dirname [file normalize [info script]]]
  set open $::env(OBJECTS_DIR)/eco_open
  set route_start [clock seconds]
  set input $::env(ECO_OUT)_grt.odb
  set key [list [lindex [exec sha256sum $input] 0] [lindex [exec sha256sum $script_dir/eco_open_route.tcl] 0] \
    $::env(ECO_OPEN_ROUTE_ITERATIONS) $::env(NUM_CORES)]
  set last [expr {[file exists $open.key] ? [string trim [exec cat $open.key]] : ""}]
  if {$last eq $key && [file exists $open.odb] && [file exists $open.def]} {
    puts "ECO: open routing taken from the last run with the same key ($key)"
  } else {
    file delete -force $open.key $open.odb $open.def
    if {[catch {exec env OPEN_DB=$input OPEN_OUT=$open OPEN_ITERATIONS=$::env(ECO_OPEN_ROUTE_ITERATIONS) \
        $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script_dir/eco_open_route.tcl \
        > $open.log 2>@1} message]} {
      puts [join [lsearch -all -inline -regexp [split [exec cat $open.log] "\n"] {ECO open|DRT-0199|ERROR|Error}] "\n"]
      utl::error FLW 965 "ECO: open routing failed: $message"
    }
    set file [open $open.key w]
    puts $file $key
    close $file
  }
  puts [join [lsearch -all -inline -regexp [split [exec cat $open.log] "\n"] {ECO open|DRT-0199}] "\n"]

  write_def $open.before.def
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $open.odb
  set copy_block [[$copy getChip] getBlock]
  set vias [lmap via [$block getVias] { $via getName }]
  set copy_vias [lmap via [$copy_block getVias] { $via getName }]
  if {$vias ne $copy_vias} {
    utl::error FLW 969 "ECO: the open routing session's block vias differ ([llength $copy_vias] against [llength $vias])"
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    lappend names $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [[$copy_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net] append $wire
    }
  }
  odb::dbDatabase_destroy $copy
  write_def $open.check.def
  set before [def_nets $open.before.def $names]
  set after [def_nets $open.check.def $names]
  set session [def_nets $open.def $names]
  set mismatched {}
  set rerouted {}
  foreach name [lmap name $names { string map {\\ ""} $name }] {
    if {![dict exists $after $name] || ![dict exists $session $name] || [dict get $after $name] ne [dict get $session $name]} {
      lappend mismatched $name
    } elseif {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      lappend rerouted $name
    }
  }
  if {[llength $mismatched]} {
    utl::error FLW 972 "ECO: wires of [llength $mismatched] nets differ from the open routing session's: [lrange $mismatched 0 9]"
  }
  file delete $open.before.def
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
} else {
  # Detailed routing runs in a scratch session read from DEF (eco_scratch_route.tcl), with every
  # unchanged net held as special wiring, and the changed nets' wires are copied back from it. On
  # this database read back from .odb the router could not start from its own wiring: T19's routed
  # database with nothing changed gave 98 violations in the first tenth of its first pass and
  # stopped on a scan enable pin 560 um from any change (DRT-1231). A held net whose pin then has
  # no access point is routed too, and the scratch session runs again.
  #
  # A held wire can leave the router stuck: in the first round a new cell that has its pin beside
  # one moves clear of it. The router also checks no corner spacing between the wires that it
  # routes and special wiring (E2 was left with 19 such misses), and it left shorts to a held clock
  # net and between a held net and a new flop in E4's first build, so each round's result is
  # checked in a session of its own (eco_route_check.tcl). Each miss of any kind between a routed
  # net and a held one, or between a new cell and a held net, frees the held net: the next round
  # starts from the last one's wiring, the freed nets stay ordinary nets with their wires, which the
  # router then checks against and may move, and the routed net of each miss is routed again. At
  # most six rounds, or ECO_MAX_ROUNDS (E5, whose repair buffers gave 419 nets to route, still had
  # three corner spacing misses after its sixth round).
  set new_cells [lmap inst [concat $added $hold_buffers] { string map {\\ ""} [$inst getName] }]
  set scratch $::env(OBJECTS_DIR)/eco_scratch
  write_def $scratch.def
  write_guides $scratch.guide
  set script_dir [file dirname [file normalize [info script]]]
  set to_route [lsort -unique $rerouted]
  set freed {}
  set redo {}
  set route_start [clock seconds]
  set input $scratch.def
  set max_rounds [expr {[info exists ::env(ECO_MAX_ROUNDS)] ? $::env(ECO_MAX_ROUNDS) : 6}]
  for {set round 1} {1} {incr round} {
    set out ${scratch}_r$round
    for {set attempt 1} {1} {incr attempt} {
      set file [open $scratch.nets w]
      puts $file [join $to_route "\n"]
      close $file
      set file [open $scratch.freed w]
      puts $file [join $freed "\n"]
      close $file
      set later {}
      if {$round > 1} {
        set file [open $scratch.redo w]
        puts $file [join $redo "\n"]
        close $file
        set later [list SCRATCH_REDO=$scratch.redo]
      }
      set failed [catch {exec env SCRATCH_DEF=$input SCRATCH_GUIDES=$scratch.guide SCRATCH_NETS=$scratch.nets \
        SCRATCH_FREED=$scratch.freed {*}$later SCRATCH_OUT=$out DETAILED_ROUTE_END_ITERATION=24 $::env(OPENROAD_EXE) \
        -no_init -no_splash -exit -threads $::env(NUM_CORES) $script_dir/eco_scratch_route.tcl > $out.log 2>@1} message]
      set lines [split [exec cat $out.log] "\n"]
      puts [join [lsearch -all -inline -regexp $lines {ECO scratch|DRT-0199|ERROR|Error}] "\n"]
      if {!$failed} {
        break
      }
      set errors [lsearch -all -inline -regexp $lines {\[ERROR DRT-1231\]}]
      set nets [expr {[llength $errors] ? [nets_in_message [lindex $errors end]] : {}}]
      if {[llength $nets]} {
        if {$attempt == 3} {
          utl::error FLW 965 "ECO: scratch routing failed in round $round: $message"
        }
        foreach net $nets {
          puts "ECO: [$net getName] routed too after DRT-1231"
          lappend to_route [$net getName]
        }
        set to_route [lsort -unique $to_route]
        continue
      }
      if {![file exists $out.odb] || ![file exists ${out}_drc.rpt]} {
        utl::error FLW 965 "ECO: scratch routing failed in round $round: $message"
      }
      set moves [expr {$round == 1 ? [cells_at_held_wires ${out}_drc.rpt $to_route] : {}}]
      if {[llength $moves] && $attempt < 3} {
        move_new_cells $moves
        write_def $scratch.def
        write_guides $scratch.guide
        continue
      }
      break
    }

    set routed [concat $to_route $freed]
    set misses {}
    if {$failed} {
      set misses [held_misses ${out}_drc.rpt $routed 0]
      puts "ECO: round $round, the router left [llength $misses] violations between routed and held nets"
    } else {
      set box [nets_box $routed]
      if {[catch {exec env CHECK_DB=$out.odb CHECK_BOX=$box CHECK_OUT=$out.check.rpt $::env(OPENROAD_EXE) -no_init \
          -no_splash -exit -threads $::env(NUM_CORES) $script_dir/eco_route_check.tcl > $out.check.log 2>@1} message]
          || ![file exists $out.check.rpt]} {
        utl::error FLW 976 "ECO: the routing check of round $round did not run: $message"
      }
      set misses [held_misses $out.check.rpt $routed 0 $new_cells]
      puts "ECO: round $round, the check found [llength $misses] misses between routed or new and held nets"
      if {![llength $misses]} {
        break
      }
    }
    if {![llength $misses] || $round == $max_rounds} {
      utl::error FLW 973 "ECO: round $round left [llength $misses] misses between routed and held nets\
        [expr {$failed ? "and the router failed: $message" : ""}]: [lrange $misses 0 4]"
    }
    set input $out.def
    set redo {}
    foreach miss $misses {
      lassign $miss type name held layer x y
      if {$name eq ""} {
        puts "ECO: $type on $layer at ($x, $y) between a new cell and held $held: $held freed"
      } else {
        puts "ECO: $type on $layer at ($x, $y) between routed $name and held $held: $held freed"
        lappend redo [block_net_name $name]
      }
      lappend freed [block_net_name $held]
    }
    set freed [lsort -unique $freed]
    set redo [lsort -unique $redo]
  }
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

  # The freed nets whose wiring the router changed are copied back with the changed nets.
  set moved_freed {}
  if {[llength $freed]} {
    set before [def_nets $scratch.def $freed]
    set after [def_nets $out.def $freed]
    foreach name $freed {
      set key [string map {\\ ""} $name]
      if {![dict exists $before $key] || ![dict exists $after $key] || [dict get $before $key] ne [dict get $after $key]} {
        lappend moved_freed $name
      }
    }
  }
  puts "ECO: [llength $freed] nets freed, [llength $moved_freed] of them moved by the router: $moved_freed"
  set to_copy [lsort -unique [concat $to_route $moved_freed]]

  # wires of the routed nets back
  # The router writes no pin references into wires, so they copy between the two databases as long
  # as the block vias agree. The copy is checked against the scratch session's DEF.
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $out.odb
  set copy_block [[$copy getChip] getBlock]
  set vias [lmap via [$block getVias] { $via getName }]
  set copy_vias [lmap via [$copy_block getVias] { $via getName }]
  if {$vias ne $copy_vias} {
    utl::error FLW 969 "ECO: the scratch session's block vias differ ([llength $copy_vias] against [llength $vias])"
  }
  foreach name $to_copy {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$copy_block findNet $name] getWire]
  }
  odb::dbDatabase_destroy $copy

  write_def $scratch.check.def
  set mismatched {}
  set scratch_entries [def_nets $out.def $to_copy]
  set entries [def_nets $scratch.check.def $to_copy]
  foreach name [lmap name $to_copy { string map {\\ ""} $name }] {
    if {![dict exists $entries $name] || ![dict exists $scratch_entries $name]
        || [dict get $entries $name] ne [dict get $scratch_entries $name]} {
      lappend mismatched $name
    }
  }
  if {[llength $mismatched]} {
    utl::error FLW 972 "ECO: wires of [llength $mismatched] nets differ from the scratch session's: [lrange $mismatched 0 9]"
  }
  set rerouted $to_copy
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts [format "ECO: detailed routing took %.1f min, %d antenna violations" $route_minutes $antennas]
puts "ECO: [llength $rerouted] nets routed"
if {$antennas} {
  write_db $::env(ECO_OUT)_failed.odb
  utl::error FLW 965 "ECO: $antennas antenna violations after routing"
}
write_db $::env(ECO_OUT)_routed.odb

# fill back
filler_placement $::env(FILL_CELLS)
set fill_kept 0
set fill_flavours 0
set fill_added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $fill_pattern $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_fill $name]} {
    incr fill_added
    continue
  }
  lassign [dict get $start_fill $name] start_master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
      || [regsub {_ASAP7_75t_.*} $start_master ""] ne [regsub {_ASAP7_75t_.*} $master ""]} {
    incr fill_added
    continue
  }
  if {$start_master ne $master} {
    $inst swapMaster [$db findMaster $start_master]
    incr fill_flavours
  }
  incr fill_kept
}
global_connect
puts "ECO: fill: $fill_kept of [dict size $start_fill] start cells back in place ($fill_flavours with their start flavour\
  restored), $fill_added placed anew"

global_connect
write_db $::env(ECO_OUT).odb
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 967 "ECO: placement check after fill: $message"
}
