# ORFS design configuration for the tenby_wsb top

export PLATFORM = asap7
export DESIGN_NAME = tenby_wsb
export DESIGN_NICKNAME = tenby_wsb

# sources
# The partition is a hardened macro here, a black box taken from its Liberty view, so its RTL and
# the SRAM wrapper stay out.
TOP_RTL_PARTITION = $(wildcard $(TOP_ROOT)/rtl/bank_*.sv) $(TOP_ROOT)/rtl/wsb_bank.sv $(TOP_ROOT)/rtl/wsb_sram_256x64.sv
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/wsb_pkg.sv \
  $(filter-out $(TOP_ROOT)/rtl/wsb_pkg.sv $(TOP_RTL_PARTITION),$(wildcard $(TOP_ROOT)/rtl/*.sv))
export ADDITIONAL_LIBS = $(WSB_BANK_LIB_SS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/tenby_wsb_func.sdc
export TOP_SDC = $(SDC_FILE)

# libraries: LVT first (flops, taps, ties and clock buffers), then the partition's views
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(WSB_BANK_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WSB_BANK_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WSB_BANK_LIB_FF)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(WSB_BANK_LIB_TT)
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/tenby_wsb/setup.tcl

# synthesis
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/lib/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_MAP_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SE
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
# The outline comes from the partition's LEF (outline.tcl). floorplan.tcl places the eight
# partitions and every port, scan.tcl swaps in the scan flops, and spine.tcl keeps the spine
# stages at their columns.
-include $(TOP_OUTLINE_MK)
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/tenby_wsb/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/tenby_wsb/scan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_ROOT)/flow/tenby_wsb/spine.tcl
# Half the channel (TOP_CHANNEL) on each side, so no rows, taps or cells remain between partitions.
# Above and below a partition the rows stop 1.62 um short of it, where the M5 straps end at the
# partition's grid halo. Rows nearer than that had rails that no strap reached, and a hold buffer
# in one of them at the east end of the PE strip saw 14.8% VSS drop.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.62
export PDN_TCL = $(TOP_ROOT)/flow/tenby_wsb/pdn.tcl
export POST_PDN_TCL = $(TOP_ROOT)/flow/tenby_wsb/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
# Routability mode stalled near an overflow of 0.55 here. Its estimate spreads each net over its
# bounding box, and the 2,272 PE ports are zero-width drops from the cluster edge to the partition
# pin straight behind them, so the PE strips read as congested while they route as straight M5
# runs. Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/tenby_wsb/ports.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/tenby_wsb/stitch.tcl
export POST_RESIZE_TCL = $(TOP_ROOT)/flow/tenby_wsb/repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/tenby_wsb/connect.tcl
# Setup is repaired to 20 ps past zero here and after the tree and global route. Within 50 ps of
# zero at SS, T15's sign-off had twelve endpoints, all behind two registers, and the same flow
# rebuilt gave +14.4 and +33.8 ps. Routing added about 8 ps to T15 after global route.
export SETUP_SLACK_MARGIN = 20

# clock tree
# trunk.tcl builds the core_clk trunk and taps, and hands the tree builder the nets below them.
# A BUFx4 of the delay line is about 23 ps at SS. With eleven of them and the leaf trees, 95% of
# the top's registers came out at most 551 ps behind the partition pins at SS (first try of run
# T7), against a mean of 451 ps inside the partition. Six leave nearly all of them early, and
# clock.tcl then delays each early branch and leaf up to the partitions' mean, since it can only
# add delay. The clock gates leave two stages early to make up for the gate and its tree.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/tenby_wsb/trunk.tcl
export TOP_CLOCK_DELAY_STAGES = 6
export TOP_CLOCK_GATE_ADVANCE = 2
# The tree builder's clock net repair is left off: with it on, a rebuild of T15's flow got wire
# buffers on a branch of column 2's clock gates, with 357 ps of slew at the first of them in
# sign-off. clock_balance.tcl gives the long branches strong drivers instead, and the stages stop
# if a resizer buffer sits on a clock net (clock_check.tcl).
export TOP_CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/tenby_wsb/clock.tcl
# Hold is repaired 10 ps past zero, for routed parasitics. Most scan links between neighbouring
# flops on one leaf sit 10 to 15 ps above zero at FF, and a larger margin put a buffer on each
# of them until the resizer's buffer limit stopped the run (RSZ-0060).
export HOLD_SLACK_MARGIN = 10

# routing
# Data slew is repaired to 25% under the Liberty limit at global route. At 10% (run T11),
# detailed routing laid three nets of 125 to 134 um from placement buffers in the spine on M2 and
# seven pins of them came out over the limit at SS, by up to 9% (347.8 ps at _21993_/A), so 21%
# over the 288 ps that the repair aimed at.
export SLEW_MARGIN = 25
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/tenby_wsb/grt.tcl

# layout
export ADDITIONAL_GDS = $(WSB_BANK_GDS)

# reports
export SKIP_REPORT_METRICS = 1
