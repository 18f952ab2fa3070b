# Clock arrival by branch and at the port registers, from a routed database and its parasitics

set corner $::env(CLOCK_CORNER)
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/*_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# a SPEF, or the global route's estimate
if {$::env(CLOCK_SPEF) eq "global_route"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $::env(CLOCK_SPEF)
}
report_worst_slack -max

set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Branch of a register: the first clock gate above it, other than the root gate
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [expr {[string match u_root_gate* [$driver getName]] ? "root" : [$driver getName]}]
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return free
    }
  }
  return free
}

# Port registers: those whose D input is reached from an input port, or that reach an output
# port, through combinational cells only. Ports that the mode holds constant are left out.
proc port_registers {} {
  set found [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
        || [$bterm getName] in $::env(CLOCK_CONSTANT_PORTS)} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {$forward && ![$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] $inst
            }
          } elseif {![[$inst getMaster] isSequential]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
        } elseif {!$forward && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
          } elseif {![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
              }
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# every register, and by branch
set branches [dict create]
set everything {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set value [arrival $inst]
    lappend everything $value
    dict lappend branches [branch_of $inst] $value
  }
}
lassign [summary $everything] count low mean high
puts $out [format "%s registers %d: arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps" $corner $count $low $high $mean \
  [expr {$high - $low}]]
set rows {}
dict for {branch values} $branches {
  lassign [summary $values] count low branch_mean high
  lappend rows [list $branch $count $low $branch_mean $high]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row branch count low branch_mean high
  puts $out [format "%s branch %-24s registers %4d: %.1f to %.1f ps, mean %.1f (%+.1f)" $corner $branch $count \
    $low $high $branch_mean [expr {$branch_mean - $mean}]]
}

# port registers against a window of 5% of the period about the mean of every register, from
# which the port budgets count
set period [get_property [lindex [all_clocks] 0] period]
set window [expr {0.05 * $period}]
set port_values {}
set port_names {}
foreach inst [port_registers] {
  lappend port_values [arrival $inst]
  lappend port_names [$inst getName]
}
lassign [summary $port_values] count low port_mean high
set outside 0
set worst 0.0
set worst_name ""
foreach value $port_values name $port_names {
  set offset [expr {abs($value - $mean)}]
  if {$offset > $window} {
    incr outside
  }
  if {$offset > $worst} {
    set worst $offset
    set worst_name $name
  }
}
puts $out [format "%s port registers %d: %.1f to %.1f ps, mean %.1f, worst %.1f ps from the mean of every register (%s), %d outside %.1f ps" \
  $corner $count $low $high $port_mean $worst $worst_name $outside $window]
close $out
