# Timing ECO on a routed and filled database that changes only cell flavours. An LVT or RVT
# cell and its SLVT twin share one footprint and one set of pin shapes, so the routing stands
# and only the GDS is written again. Slew misses swap the driving cell, setup misses the
# cells on the failing paths. Hold is checked after the swaps and fails the stage if broken.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

# One extraction, made beforehand, serves both corners. Port budgets count from the mean clock
# arrival, so the SDC is read on the routed parasitics, and they are read again after it, since
# the loads that it sets are otherwise left out.
set spef $::env(ECO_SPEF)
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef
write_sdc -no_timestamp $::env(ECO_OUT).sdc

proc report_figures {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %-6s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts "ECO $stage slew misses: [llength [slew_misses]]"
}

# pins over their slew limit at any corner
proc slew_misses {} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set db [ord::get_db]
set swapped {}
proc swap_to_slvt {inst} {
  global db swapped
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return 0
  }
  set target [$db findMaster $twin]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  lappend swapped "[$inst getName] $master $twin"
  return 1
}

# The database instance of a timing pin. The database keeps a name's brackets escaped, as the
# netlist wrote them (a register u_a.q\[3\]$_DFF_P_), and the timer's name has them bare.
proc pin_inst {pin} {
  set block [ord::get_db_block]
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc driver_of {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Targets: a level may ask for setup and hold slack above zero (ECO_SETUP_TARGET and
# ECO_HOLD_TARGET, ps), so that a rebuild that differs in small ways still passes. Unset, both
# are zero, as for run B10.
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 0}]
set hold_target [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 0}]
puts "ECO: setup target $setup_target ps, hold target $hold_target ps"

report_figures input

# slew
for {set round 0} {$round < 3} {incr round} {
  set count 0
  foreach pin [slew_misses] {
    set inst [driver_of $pin]
    if {$inst ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      incr count [swap_to_slvt $inst]
    }
  }
  if {!$count} {
    break
  }
}

# setup
for {set round 0} {$round < 5 && [sta::worst_slack -max] < $setup_target} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [pin_inst $pin]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        incr count [swap_to_slvt $inst]
      }
    }
  }
  if {!$count} {
    break
  }
}

# hold: the slower RVT twin on failing paths, where setup has room
proc swap_to_rvt {inst} {
  global db swapped
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return 0
  }
  set target [$db findMaster $twin]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  lappend swapped "[$inst getName] $master $twin"
  return 1
}

# Output pins of the cells on a failing hold path, walked back from its endpoint through the input
# with the least hold slack, up to a register or a partition. OpenSTA aborts when it reads any
# property of a path that starts at a partition's timing model (Path::prevArc on T11's routed
# top), so failing endpoints are found by pin slack instead of as paths, an output port by the
# pin that drives it.
proc hold_endpoints {} {
  set endpoints {}
  set pins [get_pins -hierarchical -quiet {*/D */SI */SE */ENA}]
  # inputs of SRAMs and partitions, whose models check hold too
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  foreach port [get_ports -quiet -filter "direction == output"] {
    lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"]
  }
  foreach pin $pins {
    if {![catch {get_property $pin slack_min} slack] && [string is double -strict $slack] && $slack < $::hold_target} {
      lappend endpoints [list $slack $pin]
    }
  }
  # With a hold target, the worst first and at most hold_endpoint_limit of them a round, which
  # bounds the time; without one, in the timer's order, as for run B10.
  if {$::hold_target > 0} {
    set endpoints [lrange [lsort -real -index 0 $endpoints] 0 [expr {$::hold_endpoint_limit - 1}]]
  }
  return [lmap entry $endpoints {lindex $entry 1}]
}

proc path_output_pins {pin} {
  set block [ord::get_db_block]
  set pins {}
  for {set stage 0} {$stage < 8} {incr stage} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [pin_inst $driver]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      break
    }
    # the register that launches the path, last
    if {[[$inst getMaster] isSequential]} {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend pins $driver
      }
      break
    }
    lappend pins $driver
    set worst ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set pin $input
      }
    }
    if {$worst eq ""} {
      break
    }
  }
  return $pins
}

# A swap is tried and kept only if setup through the cell keeps 10 ps at every corner, and the
# endpoint's hold got better; the register that launches the path is tried last, and kept only if
# its own inputs keep their setup room and lose no hold. A fixed bar of 50 ps of setup slack
# before the swap left B10's SRAM write-data hold (-4.2 ps at FF behind an LVT inverter) alone.
set hold_setup_room [expr {max(10, $setup_target)}]
set hold_endpoint_limit 100

# A level may repair the hold of the registers that its data inputs feed with more uncertainty
# (ECO_PORT_HOLD_UNCERTAINTY, ps, in place of the SDC's at their clock pins), taken off again
# before the figures. Flat timing of the cluster counts the input budgets from the register of
# mean arrival among all the cluster's registers, which at FF is clocked about 5 ps before the
# top's own (run T14: 453.4 against 458.3 ps), so an input that meets hold at the top by less
# than that misses it flat (T14: gbuf_tile_data[246], +0.6 ps at the top and -3.8 ps flat).
# The registers are found by walking forward from the data inputs through logic cells to the
# registers' data and scan inputs (not their scan enables, which scan_en reaches).
proc port_fed_clock_pins {} {
  set clock_pins {}
  set seen [dict create]
  set nets {}
  foreach port [all_inputs -no_clocks] {
    lappend nets {*}[get_nets -quiet [get_full_name $port]]
  }
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "wsb_bank"} {
          continue
        }
        # registers and clock gates by their clock pin, since the database's names of bracketed
        # registers are escaped and the timer's are not
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $clock_pin]} {
          if {[get_property $pin name] in {D SI}} {
            lappend clock_pins {*}$clock_pin
          }
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $clock_pins]
}

set port_hold_pins {}
if {[env_var_exists_and_non_empty ECO_PORT_HOLD_UNCERTAINTY]} {
  set port_hold_pins [port_fed_clock_pins]
  if {![llength $port_hold_pins]} {
    utl::error FLW 936 "ECO_PORT_HOLD_UNCERTAINTY is set, but no register is fed from a data input"
  }
  # The hold target counts at these registers too, so their margin is taken down by it: they
  # end as far past zero as they did without a target. Counted on top of it, T17's ECO worked
  # on every one of them for over 13 minutes without an end in sight.
  set port_uncertainty [expr {max(0, $::env(ECO_PORT_HOLD_UNCERTAINTY) - $hold_target)}]
  set_clock_uncertainty -hold $port_uncertainty $port_hold_pins
  puts "ECO: hold uncertainty $port_uncertainty ps at [llength $port_hold_pins] registers fed from data inputs"
  report_figures "input, port hold margins"
}

for {set round 0} {$round < 5 && [sta::worst_slack -min] < $hold_target} {incr round} {
  set count 0
  foreach endpoint [hold_endpoints] {
    foreach pin [path_output_pins $endpoint] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slack_max] < $hold_setup_room} {
        continue
      }
      set inst [pin_inst $pin]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set hold_before [get_property $endpoint slack_min]
      set master [$inst getMaster]
      # A register's own data inputs must keep their setup room and hold.
      set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      set input_slack [dict create]
      foreach input $inputs {
        dict set input_slack $input [list [get_property $input slack_max] [get_property $input slack_min]]
      }
      if {![swap_to_rvt $inst]} {
        continue
      }
      # After a register's swap the timer's incremental worst slack read -1134.8 ps on B10
      # while every path met, so its timing is built again.
      if {[$master isSequential]} {
        sta::delays_invalid
      }
      set spoiled 0
      if {[$master isSequential]} {
        foreach input $inputs {
          lassign [dict get $input_slack $input] setup_before hold_before_input
          set setup [get_property $input slack_max]
          set hold [get_property $input slack_min]
          if {([string is double -strict $setup] && $setup < $hold_setup_room && $setup < $setup_before)
              || ([string is double -strict $hold] && $hold < $hold_target && $hold < $hold_before_input)} {
            set spoiled 1
          }
        }
      }
      if {$spoiled || [get_property $pin slack_max] < $hold_setup_room
          || [get_property $endpoint slack_min] <= $hold_before} {
        $inst swapMaster $master
        set swapped [lrange $swapped 0 end-1]
        if {[$master isSequential]} {
          sta::delays_invalid
        }
        continue
      }
      incr count
      if {[get_property $endpoint slack_min] >= $hold_target} {
        break
      }
    }
  }
  if {!$count} {
    break
  }
}

if {[llength $port_hold_pins]} {
  report_figures "output, port hold margins"
  unset_clock_uncertainty -hold $port_hold_pins
}
sta::delays_invalid
report_figures output
foreach pin [slew_misses] {
  set inst [driver_of $pin]
  puts "ECO slew miss left: $pin, driven by [expr {$inst eq "NULL" ? "a port" : "[$inst getName] ([[$inst getMaster] getName])"}]"
}
foreach line $swapped {
  puts "ECO swap $line"
}
puts "ECO: [llength $swapped] cells swapped ([llength [lsearch -all $swapped *_SL]] to SLVT, [llength [lsearch -all $swapped *_R]] to RVT)"
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  puts "ECO: setup or hold still fails after the flavour swaps"
} elseif {[sta::worst_slack -max] < $setup_target || [sta::worst_slack -min] < $hold_target} {
  puts "ECO: setup or hold meets zero but not its target after the flavour swaps"
}

write_db $::env(ECO_OUT).odb
