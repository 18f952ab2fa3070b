# After global route: timing repaired again with the port budgets read on global-route
# parasitics, then supplies for the new cells
set ::grt_repair_sdc $::env(TOP_SDC)
# Timing repair clones clock gates after placement, and each clone's SE pin joins scan_en,
# which case analysis hides from repair_design (35 slew misses up to 566 ps at SS in run T9).
set ::grt_repair_free_ports {scan_en test_mode}

# Registers whose data input a partition output drives with no cell between (through buffers
# only) are repaired for hold with 20 ps more uncertainty. In run T11 six such return inputs
# into the spine met hold by 10 ps at global route and missed by 3.25 ps at FF in sign-off: the
# capture clock runs through about 360 ps of the top's tree after its branch point with the
# partition pin, against 4 ps of wire on the launch side, so an error in the estimate of the
# top's tree goes straight into their hold (the same path read +24.5 ps on placement estimates).
proc partition_return_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins {*}[return_sinks [$iterm getNet] 0]
      }
    }
  }
  return [lsort -unique $pins]
}

proc return_sinks {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins "[$inst getName]/CLK"
    } elseif {$depth < 3 && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[return_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $pins
}

set ::grt_repair_hold_pins {}
foreach name [partition_return_clock_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne [string map {\\ {}} $name]} {
    utl::error FLW 941 "no single clock pin $name behind a partition output"
  }
  lappend ::grt_repair_hold_pins $pin
}
set return_count [llength $::grt_repair_hold_pins]

# Registers fed, through buffers only, from a register on another branch of the trunk (another
# column's or the west band's clock gates, or their free registers) are repaired the same way.
# Their clocks are balanced against each other only on the tree's estimate at SS, and between
# global route and the routed, extracted top at FF such a pair moved by 18 ps in run T16: the scan
# link from u_spine.stage_valid[0][5] (column 0's gates) into u_spine.back_tag[0][102] (column 1's)
# met hold by 10 ps here and missed it by 8.2 ps before the flavour ECO. The rebuild of release 1.0
# failed sign-off on such a hop too (column 1 into column 2, -14.2 ps at FF).
proc trunk_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_(gate|free)_driver_[a-z0-9]+} [$driver getName] branch]} {
      return $branch
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

proc launch_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      return $inst
    }
    if {$depth < 3 && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [launch_register [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

set cross_pins {}
set branches [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  dict set branches [$inst getName] [trunk_branch $inst]
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $branches $name] || [dict get $branches $name] eq ""} {
    continue
  }
  foreach pin {D SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [launch_register [$iterm getNet] 0]
    if {$source eq "" || ![dict exists $branches [$source getName]]} {
      continue
    }
    set source_branch [dict get $branches [$source getName]]
    if {$source_branch ne "" && $source_branch ne [dict get $branches $name]} {
      lappend cross_pins "$name/CLK"
      break
    }
  }
}
foreach name [lsort -unique $cross_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne [string map {\\ {}} $name]} {
    utl::error FLW 945 "no single clock pin $name fed from another branch of the trunk"
  }
  lappend ::grt_repair_hold_pins $pin
}
set ::grt_repair_hold_uncertainty 30
puts "grt: $return_count register clock pins behind partition outputs and [llength [lsort -unique $cross_pins]] fed\
  from another branch of the trunk, hold repaired with $::grt_repair_hold_uncertainty ps of uncertainty"

# The partitions' inputs are repaired for hold with 35 ps of uncertainty at the partition clock
# pins. A partition view's hold arc holds the partition's own clock latency without the 5% of
# on-chip variation that the SDC puts on it, so flat timing reads each input's hold about 16 to
# 19 ps worse than the top does at FF (run T13: pe_row_credit[4] into u_bank2 +7.5 ps at the top
# in func and -8.3 ps flat; -1.1 ps and -19.7 ps in shift, whose port budgets count from a
# register about 9 ps earlier than func's and which this repair, on the func SDC, does not read).
# The pins stay listed here, since the repair script reads the SDC again first, and the
# uncertainty is taken off after it.
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == wsb_bank"] -filter "name == core_clk"]
if {[llength $partition_clock_pins] != 8} {
  utl::error FLW 942 "[llength $partition_clock_pins] partition clock pins, 8 expected"
}
set_clock_uncertainty -hold 35 $partition_clock_pins
source $::env(TOP_ROOT)/flow/lib/grt_repair.tcl
unset_clock_uncertainty -hold $partition_clock_pins
source $::env(TOP_ROOT)/flow/tenby_wsb/connect.tcl

source $::env(TOP_ROOT)/flow/tenby_wsb/clock_check.tcl
check_clock_repairs grt
