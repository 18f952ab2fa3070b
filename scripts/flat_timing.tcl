# Flat timing of tenby_wsb with every partition as its own netlist and parasitics, one mode and corner
# Run as: sta -no_splash -exit scripts/flat_timing.tcl, with FLAT_MODE (func, shift), FLAT_CORNER
# (SS, TT, FF), FLAT_TOP and FLAT_BANK (sign-off output folders of the two levels).

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set top_netlist $env(FLAT_TOP)/layout/final.v
set bank_netlist $env(FLAT_BANK)/layout/final.v
set top_spef $env(FLAT_TOP)/parasitics/$corner.spef
set bank_spef $env(FLAT_BANK)/parasitics/$corner.spef
set sdc constraints/tenby_wsb_$mode.sdc
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# inputs
foreach input [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
  if {![file exists $input]} {
    puts "cannot run: $input missing"
    exit 1
  }
}
set libraries [glob -nocomplain $kit/asap7sc7p5t_*_{R,L,SL}VT_${corner}_*.lib* $kit/fakeram_256x64.lib]
if {[llength $libraries] < 16} {
  puts "cannot run: [llength $libraries] Liberty files for $corner under $kit"
  exit 1
}

# design
foreach library $libraries {
  read_liberty $library
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design tenby_wsb

set banks [get_cells u_bank*]
if {[llength $banks] != 8} {
  puts "cannot run: [llength $banks] partition instances linked, 8 expected"
  exit 1
}
read_spef $top_spef
foreach bank $banks {
  read_spef -path [get_full_name $bank] $bank_spef
}

# constraints as the top reads them, with the partition's SRAM derate
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# results
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "FLAT $mode $corner setup_wns_ps [format %.1f $setup] hold_wns_ps [format %.1f $hold]"
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
