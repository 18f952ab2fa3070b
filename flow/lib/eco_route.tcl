# Timing ECO on a routed database, with incremental routing of the nets that it changes
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set script_dir [file dirname [file normalize [info script]]]

# Nets named like an instance (the clock trunk's) are renamed as the final stage renames them,
# since read_spef takes such a name with a node suffix for a pin of the instance and loses most of
# the net's parasitics. Parasitics given to the ECO must come from a database renamed so.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed that shared a name with an instance"

# parasitics, given per corner or extracted
# Extraction reorders the wires of the database that it runs on, and a GDS written from it can
# lose segments, so the input is extracted in a session of its own.
set spefs [dict create]
foreach corner $::env(CORNERS) {
  set name ECO_SPEF_[string toupper $corner]
  if {[env_var_exists_and_non_empty $name]} {
    dict set spefs $corner $::env($name)
  } elseif {[env_var_exists_and_non_empty ECO_SPEF]} {
    dict set spefs $corner $::env(ECO_SPEF)
  }
}
if {![dict size $spefs]} {
  set spef $::env(OBJECTS_DIR)/eco_route_input.spef
  set extract_db $::env(OBJECTS_DIR)/eco_route_input.odb
  write_db $extract_db
  exec env EXTRACT_DB=$extract_db EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    -threads 1 $script_dir/extract.tcl >@ stdout 2>@ stderr
  file delete $extract_db
  foreach corner $::env(CORNERS) {
    dict set spefs $corner $spef
  }
} elseif {[dict size $spefs] != [llength $::env(CORNERS)]} {
  utl::error FLW 931 "SPEF given for [dict keys $spefs] only, not for every corner of $::env(CORNERS)"
}

proc read_parasitics {spefs} {
  dict for {corner spef} $spefs {
    log_cmd read_spef -corner $corner $spef
  }
}
read_parasitics $spefs

# The SDC picks the register of mean clock arrival for the port budgets when it is read, so it is
# read on the routed parasitics. They are read again after it, since the loads that it sets are
# otherwise left out.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spefs

# Ports that the SDC holds constant (ECO_FREE_PORTS) are freed while slew is counted and
# repaired, since the resizer and the slew check see no transition on a constant net, while
# sign-off counts the clock gates' SE pins on scan_en.
set free_ports [expr {[env_var_exists_and_non_empty ECO_FREE_PORTS] ? [get_ports $::env(ECO_FREE_PORTS)] : {}}]

proc free_constants {} {
  if {[llength $::free_ports]} {
    unset_case_analysis $::free_ports
  }
}

proc hold_constants {} {
  if {[llength $::free_ports]} {
    set_case_analysis 0 $::free_ports
  }
}

proc slew_misses {} {
  free_constants
  set count [sta::max_slew_violation_count]
  hold_constants
  return $count
}

proc report_figures {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %-6s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
      $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "ECO $stage failing endpoints: setup [sta::endpoint_violation_count max],\
    hold [sta::endpoint_violation_count min]; pins over their limit: slew\
    [slew_misses], capacitance [sta::max_capacitance_violation_count]"
}

# Fanout is not counted, since neither the Liberty nor the SDC limits it and OpenSTA crashes
# counting it then.
proc misses {setup_margin hold_margin} {
  return [expr {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin
    || [slew_misses] || [sta::max_capacitance_violation_count]}]
}

# A level may name clock pins (ECO_HOLD_PINS, a pattern for get_pins) whose hold checks are
# repaired with more uncertainty (ECO_HOLD_UNCERTAINTY, ps), taken off again after the repair.
set hold_pins [expr {[env_var_exists_and_non_empty ECO_HOLD_PINS] ? [get_pins $::env(ECO_HOLD_PINS)] : {}}]
if {[env_var_exists_and_non_empty ECO_HOLD_PINS] && ![llength $hold_pins]} {
  utl::error FLW 935 "no pin matches ECO_HOLD_PINS $::env(ECO_HOLD_PINS)"
}

proc hold_margins_on {} {
  if {[llength $::hold_pins]} {
    set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) $::hold_pins
  }
}

proc hold_margins_off {} {
  if {[llength $::hold_pins]} {
    unset_clock_uncertainty -hold $::hold_pins
  }
}

set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
puts "ECO margins: setup $setup_margin ps, hold $hold_margin ps[expr {[llength $hold_pins] ?\
  ", hold uncertainty $::env(ECO_HOLD_UNCERTAINTY) ps at [llength $hold_pins] clock pins" : ""}]"
report_figures input
hold_margins_on
if {[llength $hold_pins]} {
  report_figures "input, hold margins"
}
set input_misses [misses $setup_margin $hold_margin]
hold_margins_off
if {!$input_misses} {
  puts "ECO: nothing below the margins at any corner, so the database is copied unchanged"
  file copy -force $::env(ECO_DB) $::env(ECO_OUT).odb
  exit
}

# cells and pins before the repair
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places [cell_places]
set pins [net_pins]

# repair
# Nets that the repair changes are timed on estimates, every other net on the extracted
# parasitics. On a routed block the resizer builds its buffer trees from the guides, which miss
# pins on some nets (RSZ-0074 at the first slew repair), so repair_design estimates from the
# placement. repair_timing switches to global-route estimates by itself.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
est::set_parasitics_src placement
# A level may leave slew to a later step (ECO_REPAIR_DESIGN = 0): on the routed top T13 the
# placement estimates found 92 slew misses where the extraction had one, and the 80 buffers of
# that repair left the incremental routing at 158 violations 20 minutes into its first repair pass.
if {![env_var_exists_and_non_empty ECO_REPAIR_DESIGN] || $::env(ECO_REPAIR_DESIGN)} {
  free_constants
  repair_design_helper
  hold_constants
}
repair_timing_helper -setup
hold_margins_on
repair_timing_helper -hold
hold_margins_off

# legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement} message]} {
  puts "ECO: legalization with unchanged cells locked failed ($message), so every cell may move"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [dict filter [cell_places] script {name place} {
  expr {![dict exists $places $name] || [dict get $places $name] ne $place}
}]
set removed [llength [lmap name [dict keys $places] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
set masters [dict create]
dict for {name place} $changed {
  if {![dict exists $places $name]} {
    dict incr masters [lindex $place 0]
  }
}
set added [tcl::mathop::+ 0 {*}[dict values $masters]]
puts "ECO: $added cells added, $removed removed, [expr {[dict size $changed] - $added}] resized or moved"
dict for {master count} $masters {
  puts "ECO added: $count $master"
}

# wires of changed nets
# A net is routed again when its pins changed, or when one of its cells was added, resized or moved.
set rerouted 0
foreach {name net_pin_names} [net_pins] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne $net_pin_names}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set touched [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets removed"
if {!$rerouted && !$removed && ![dict size $changed]} {
  puts "ECO: the repair changed nothing, so the database is copied unchanged"
  file copy -force $::env(ECO_DB) $::env(ECO_OUT).odb
  exit
}

# incremental routing
set route_start [clock seconds]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt

# Nets that keep their wires are held as special wiring while the router runs, so that it takes
# them as fixed shapes and works on the changed nets alone. Otherwise its first pass routes every
# net of the die again, whether it has guides or not, and it then reads its own earlier wiring
# with about 200 spacing errors along its worker seams, which it never clears. The held nets get
# their wires and guides back from a copy written here.
set held_copy $::env(OBJECTS_DIR)/eco_route_held.odb
write_db $held_copy

set held [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  dict set held [$net getName] [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
  }]
  odb::dbWire_destroy $wire
  $net clearGuides
  $net setSpecial
}
puts "ECO: [dict size $held] nets held as special wiring"

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

proc release {net} {
  $net destroySWires
  $net clearSpecial
  restore_guides $net [dict get $::held [$net getName]]
  dict unset ::held [$net getName]
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# The router can stop on a pin without an access point (DRT-1231) of a net that the repair left
# alone, whose old wires take the only way in. Such nets lose their wires too (a held net is
# released with its guides), and the router runs again.
proc nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [split $message " "] {
    set word [string trim $word "()\[\],.:;'\""]
    foreach name [list $word [string map {[ \\[ ] \\]} $word]] {
      set net [$block findNet $name]
      set split [string last / $name]
      if {$net eq "NULL" && $split > 0} {
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && ([$net getWire] ne "NULL" || [dict exists $::held [$net getName]])} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# One pass that rips up everything it reaches routes the changed nets, and the repair passes then
# work only in tiles around the nets with errors. The stock sequence adds two more full passes
# over every worker that holds a changed net, 13 to 17 minutes each on the top (T9). The full
# pass must charge for fixed shapes as the stock one does (8), since at 0 it ran through the held
# wires and left 1,204 errors on T9 against 202.
proc route_changed_nets {route_args} {
  detailed_route -single_step_dr {*}$route_args
  drt::step_dr 7 0 3 8 0 8 0.95 1 1
  for {set pass 1} {$pass <= 12 && [drt::detailed_route_num_drvs]} {incr pass} {
    drt::step_dr 7 [expr {-($pass % 7)}] 8 8 32 8 0.95 0 0
  }
  drt::step_end
}

for {set attempt 1} {[catch {route_changed_nets $route_args} message]} {incr attempt} {
  set nets [nets_in_message $message]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $nets]} {
    error $message
  }
  foreach net $nets {
    puts "ECO: wires of [$net getName] removed after DRT-1231"
    if {[dict exists $held [$net getName]]} {
      release $net
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    route_changed_nets $route_args
  }
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations [drt::detailed_route_num_drvs]

# held wires back
set copy [odb::dbDatabase_create]
odb::read_db $copy $held_copy
set copy_block [[$copy getChip] getBlock]
dict for {name guides} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  [odb::dbWire_create $net] append [[$copy_block findNet $name] getWire]
  restore_guides $net $guides
}
odb::dbDatabase_destroy $copy
file delete $held_copy
puts "ECO: wires of [dict size $held] held nets restored"

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log]
puts [format "ECO: incremental routing took %.1f min, %d DRC violations, %d antenna violations" \
  $route_minutes $violations $antennas]
if {$violations} {
  utl::error FLW 932 "$violations routing violations left after the ECO"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 933 "unrouted nets after the ECO"
}

# supplies of new cells
global_connect
check_supplies

write_db $::env(ECO_OUT).odb

# figures of the written database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_route_output.spef
write_spef $spef
read_parasitics [dict map {corner file} $spefs {set spef}]
report_figures output
if {[llength $hold_pins]} {
  hold_margins_on
  report_figures "output, hold margins"
  hold_margins_off
}
if {[misses 0 0]} {
  utl::warn FLW 934 "setup, hold, slew or capacitance still fails after the ECO"
}
