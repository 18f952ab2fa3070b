# wsb_bank partition settings for ORFS
export BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW := $(BANK_ROOT)/flow/wsb_bank

export DESIGN_NAME = wsb_bank
export DESIGN_NICKNAME = wsb_bank
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
BANK_RTL ?= $(addprefix $(BANK_ROOT)/rtl/,wsb_pkg.sv wsb_sram_256x64.sv wsb_clock_gate.sv wsb_sync.sv) \
	$(sort $(wildcard $(BANK_ROOT)/rtl/bank_*.sv)) $(BANK_ROOT)/rtl/wsb_bank.sv
export VERILOG_FILES = $(BANK_RTL)
export BANK_FUNC_SDC = $(BANK_ROOT)/constraints/wsb_bank_func.sdc
export SDC_FILE = $(BANK_FLOW)/flow.sdc
export BANK_SDC = $(SDC_FILE)

# libraries: LVT first, so flops, taps, ties and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# every OpenROAD stage
export LAYER_PARASITICS_FILE = $(BANK_FLOW)/setup.tcl
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_SCRIPT = $(BANK_ROOT)/flow/lib/synth.tcl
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
export BANK_UTILIZATION = 0.53
export BANK_ASPECT = 4.0
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BANK_FLOW)/supplies.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW)/stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/supplies.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/clock.tcl
# Leaves of at most 10 sinks within 30 um. The stock clusters (20 sinks, 50 um) gave leaves of up
# to 127 um along the SRAM rows, and 84 clock pins over 60 ps at TT at global route against 49
# with these. (-balance_levels, obsolete in this OpenROAD, is dropped.)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 10 \
	-repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# routing
# Data slew is repaired to 10% under the Liberty limit at global route, since detailed routing
# added up to 4% (331 ps against 320 at SS behind one partition buffer in run B8).
export SLEW_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/grt_post.tcl
