# Yosys synthesis for ASAP7 blocks, with clock gating ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Assertions and prints are removed before generic synthesis, so that logic
# serving only them never shapes it. The slang frontend drops assertions
# already, but another frontend may keep them.
chformal -remove
delete t:\$print

# Generic synthesis. Carry chains are mapped to a Kogge-Stone lookahead, since
# the ripple chains of the default map are too slow at this period.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
renames -wire
opt -purge

# Enabled registers share an ICG per enable. The test pin is tied low here and
# moved to scan_en by the scan step, once the scan flops are in.
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo $::env(CLOCK_GATE_TEST_PIN) \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops, from the primary Vt only
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# Logic is mapped to the primary Vt. Faster flavours are left to timing repair,
# which keeps their share small.
set map_dont_use {}
foreach pattern $::env(SYNTH_MAP_DONT_USE) {
  lappend map_dont_use -dont_use $pattern
}
log_cmd abc {*}$abc_args {*}$map_dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
