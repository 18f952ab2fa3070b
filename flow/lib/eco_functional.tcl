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
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $net_pin_names} {
    set net [$block findNet $name]
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $rerouted] nets to route: [lsort $rerouted]"

# incremental routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(ECO_OUT)_grt.odb

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1

# The router can stop on a pin without an access point (DRT-1231) of a net that the ECO left
# alone, whose old wires take the only way in. Such nets lose their wires too, and it runs again.
proc nets_in_message {message} {
  set nets {}
  foreach word [split $message " "] {
    set word [string trim $word "()\[\],.:;'\""]
    set net [$::block findNet $word]
    set split [string last / $word]
    if {$net eq "NULL" && $split > 0} {
      set inst [$::block findInst [string range $word 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# The router cannot start from its own finished wiring: read back, T19's routed database (with or
# without fill, access points and the flavour ECO) gave 98 to 151 violations in the first tenth
# of its first pass and stopped there on a scan enable pin 560 um from any change (DRT-1231),
# whichever ripup mode that pass had. So every wire goes and the router runs as in the flow, from
# the guides, which global routing changed only on the changed nets. It is deterministic at a
# fixed thread count, so away from the change it draws the same wires again.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_changed_nets {route_args} {
  detailed_route {*}$route_args
}

# The router's error names the pin only in the log, which the flow writes beside this session.
proc route_logged {route_args log} {
  if {[catch {route_changed_nets $route_args} message]} {
    after 2000
    set lines [lsearch -all -inline -regexp [split [exec cat $log] "\n"] {\[ERROR DRT-[0-9]+\]}]
    error "$message: [lindex $lines end]"
  }
}

set route_start [clock seconds]
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {[catch {route_logged $route_args $route_log} message]} {incr attempt} {
  puts "ECO: detailed routing attempt $attempt stopped: $message"
  set nets [nets_in_message $message]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $nets]} {
    error $message
  }
  foreach net $nets {
    puts "ECO: wires of [$net getName] removed after DRT-1231"
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
}
set violations [drt::detailed_route_num_drvs]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "ECO: antenna repair, round $round"
  repair_antennas
  route_changed_nets $route_args
  set violations [drt::detailed_route_num_drvs]
}
puts "ECO: detailed routing took $route_minutes min and left $violations violations"
puts "ECO: [llength [lsort -unique $rerouted]] nets routed"
if {$violations} {
  write_db $::env(ECO_OUT)_failed.odb
  utl::error FLW 965 "ECO: $violations routing violations left"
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
