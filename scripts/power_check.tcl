# Standard-cell power of tenby_wsb at TT over one traced window
# Run as: sta -no_splash -exit scripts/power_check.tcl, with POWER_TOP and POWER_BANK (netlists),
# POWER_ACTIVITY (a SAIF file), and POWER_TOP_SPEF and POWER_BANK_SPEF where parasitics exist.

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach input [list $env(POWER_TOP) $env(POWER_BANK) $env(POWER_ACTIVITY)] {
  if {![file exists $input]} {
    puts "cannot run: $input missing"
    exit 1
  }
}

# design at the typical corner
foreach library [glob $kit/asap7sc7p5t_*_{R,L,SL}VT_TT_*.lib* $kit/fakeram_256x64.lib] {
  read_liberty $library
}
read_verilog $env(POWER_BANK)
read_verilog $env(POWER_TOP)
link_design tenby_wsb
read_sdc constraints/tenby_wsb_func.sdc

# parasitics, each partition instance from the partition's own file
set parasitics none
if {[info exists env(POWER_TOP_SPEF)] && $env(POWER_TOP_SPEF) ne ""} {
  read_spef $env(POWER_TOP_SPEF)
  foreach bank [get_cells u_bank*] {
    read_spef -path [get_full_name $bank] $env(POWER_BANK_SPEF)
  }
  set parasitics "$env(POWER_TOP_SPEF) and $env(POWER_BANK_SPEF)"
}
puts "POWER parasitics $parasitics"

# Activity from the testbench's window. The SAIF names nets, so it annotates each net's driver
# and the timer carries that to the loads.
read_saif -scope power_trace/bench/dut $env(POWER_ACTIVITY)
report_activity_annotation
puts "POWER output_pins [llength [get_pins -hierarchical * -filter {direction == output}]]"
report_power -digits 6

# standard-cell and SRAM power by level
set scene [sta::cmd_scene]
set levels [dict create]
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_full_name $inst]
  set level [expr {[regexp {^(u_bank[0-9]+)/} $name -> bank] ? $bank : "top"}]
  set kind [expr {[get_property $inst ref_name] eq "fakeram_256x64" ? "macros" : "cells"}]
  set key "$level $kind"
  set power [lindex [sta::instance_power $inst $scene] 3]
  dict set levels $key [expr {([dict exists $levels $key] ? [dict get $levels $key] : 0.0) + $power}]
}
dict for {key power} $levels {
  puts [format "POWER level %s %.6e" $key $power]
}
