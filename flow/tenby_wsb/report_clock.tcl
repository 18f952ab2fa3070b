# Tree figures of the top at SS and FF: arrivals by leaf, skew, slack, tree and hold buffers
define_corners ss ff
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $library
}
read_db $::env(REPORT_DB)
source $::env(TOP_ROOT)/flow/tenby_wsb/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The leaf net that a register hangs from, through its clock gate and tree buffers
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[regexp {^(clock_free|clock_gates)_([0-9]|west)$|^ahb_hclk$} [$net getName]]} {
      return [$net getName]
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
    set net [$input getNet]
  }
  return other
}

set block [ord::get_db_block]
set arrivals [dict create]
set counts [dict create tree 0 hold 0 trunk 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name]} {
    dict incr counts tree
  } elseif {[string match hold* $name]} {
    dict incr counts hold
  } elseif {[string match clock_* $name]} {
    dict incr counts trunk
  }
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  dict lappend arrivals [leaf_of $inst] [get_pins [$inst getName]/CLK]
}

set out [open $::env(REPORT_DIR)/cts_clock.txt w]
puts $out [format "Buffers: trunk and delay lines %d, tree %d, hold %d" \
  [dict get $counts trunk] [dict get $counts tree] [dict get $counts hold]]
foreach corner {ss ff} {
  set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
  set everything {}
  foreach leaf [lsort [dict keys $arrivals]] {
    set values {}
    foreach pin [dict get $arrivals $leaf] {
      lappend values [get_property $pin $property]
    }
    set values [lsort -real $values]
    if {$leaf ne "ahb_hclk"} {
      lappend everything {*}$values
    }
    puts $out [format "%s %-14s registers %4d, arrival %6.1f to %6.1f ps" $corner $leaf [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
  set everything [lsort -real $everything]
  puts $out [format "%s core_clk registers: arrival %6.1f to %6.1f ps" $corner [lindex $everything 0] [lindex $everything end]]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == wsb_bank"] -filter "name == core_clk"] {
    lappend pins [format %.1f [get_property $pin $property]]
  }
  puts $out "$corner partition clock pins: [lsort -real -unique $pins] ps"
  unset pins
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $out [format "%s %s: worst slack %.1f ps (%s)" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_clock_skew -digits 1 >> $::env(REPORT_DIR)/cts_clock.txt
