# Key figures of a placed or routed block, and its worst paths
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# A fresh session may hold no routing guides, and then falls back to placement.
set parasitics placement
if {$::env(REPORT_STAGE) in {route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer gets extracted parasitics only from a SPEF.
  set spef $::env(REPORT_DIR)/$::env(REPORT_STAGE).spef
  write_spef $spef
  read_spef $spef
  set parasitics extraction
} elseif {$::env(REPORT_STAGE) eq "grt" && ![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
}

# The committed constraints, read once the parasitics are in, since after the tree the port
# budgets count from the register nearest the mean clock arrival on these parasitics.
if {$::env(REPORT_STAGE) in {cts grt route final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_STAGE) in {cts grt route final}} {
  set_propagated_clock [all_clocks]
}
# The SPEF again after the SDC, whose loads are otherwise left out.
if {$parasitics eq "extraction"} {
  read_spef $spef
  file delete $spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(REPORT_STAGE)
set out [open $::env(REPORT_DIR)/$stage.txt w]

# cells by kind and Vt
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 taps 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    } else {
      dict incr counts flops
      if {[string match SDF* $name]} {
        dict incr counts scan_flops
      }
    }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [dict get $counts cells]

puts $out "Stage: $stage, parasitics from $parasitics"
if {[info exists ::env(REPORT_KEY)]} {
  puts $out "Inputs: $::env(REPORT_KEY)"
}
puts $out [format "Outline: %.3f x %.3f um, core %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $out [format "Cells: %d (flops %d, scan flops %d, clock gates %d), taps %d, macros %d" \
  $cells [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] \
  [dict get $counts taps] [dict get $counts macros]]
puts $out [format "Area: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "Vt: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $out [format "Setup: WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $out [format "Hold: WNS %.1f ps, failing endpoints %d" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_DIR)/${stage}_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/${stage}_hold.txt
