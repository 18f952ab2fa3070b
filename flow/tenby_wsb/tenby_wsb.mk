# tenby_wsb top on ORFS: synthesis, floorplan, placement and clock tree

FLOW_HOME ?= /opt/orfs/flow
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK := $(TOP_ROOT)/build/tenby_wsb
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_REPORTS := $(TOP_WORK)/reports
TOP_RESULTS := $(TOP_WORK)/results/asap7/tenby_wsb/base
TOP_FLOW := $(TOP_ROOT)/flow/tenby_wsb
# The routed top repeats exactly only at one thread count (T12 and later ran at 12).
TOP_THREADS ?= 12
TOP_SDC := $(TOP_ROOT)/constraints/tenby_wsb_func.sdc

# partition views
WSB_BANK_VIEWS ?= $(TOP_ROOT)/build/wsb_bank/views
WSB_BANK_LEF ?= $(WSB_BANK_VIEWS)/wsb_bank.lef
WSB_BANK_LIB_SS ?= $(WSB_BANK_VIEWS)/wsb_bank_SS.lib
WSB_BANK_LIB_TT ?= $(WSB_BANK_VIEWS)/wsb_bank_TT.lib
WSB_BANK_LIB_FF ?= $(WSB_BANK_VIEWS)/wsb_bank_FF.lib
WSB_BANK_INSERTION ?= $(WSB_BANK_VIEWS)/wsb_bank_SS.insertion
WSB_BANK_GDS ?= $(TOP_ROOT)/build/wsb_bank/results/asap7/wsb_bank/eco/6_final.gds
# Views written from the partition's clock tree carry its insertion delay as clock tree path
# groups, and ideal-clock views from placement carry none. The views may be built by the same
# make that builds the top, so the shell reads them when a stage runs, never make when it reads
# this file.
WSB_BANK_VIEW_STAGE = $$(grep -q max_clock_tree_path $(WSB_BANK_LIB_SS) 2>/dev/null && echo cts || echo place)

# outline sizes (um), derived in the plan
TOP_WEST_WIDTH ?= 36
TOP_SPINE_HEIGHT ?= 27.0
TOP_CHANNEL ?= 8.64
TOP_EDGE ?= 1.08
TOP_PE_STRIP ?= 2.16

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless make is told here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One ORFS run at a time in the work folder, since its stages share files.
TOP_ORFS = mkdir -p $(TOP_WORK) && flock $(TOP_WORK)/.lock env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_ROOT=$(TOP_ROOT) \
  WSB_BANK_LEF=$(WSB_BANK_LEF) WSB_BANK_LIB_SS=$(WSB_BANK_LIB_SS) WSB_BANK_LIB_TT=$(WSB_BANK_LIB_TT) \
  WSB_BANK_LIB_FF=$(WSB_BANK_LIB_FF) WSB_BANK_INSERTION=$(WSB_BANK_INSERTION) WSB_BANK_GDS=$(WSB_BANK_GDS) WSB_BANK_VIEW_STAGE=$(WSB_BANK_VIEW_STAGE) TOP_OUTLINE_MK=$(TOP_WORK)/outline.mk TOP_WEST_WIDTH=$(TOP_WEST_WIDTH) \
  TOP_SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) TOP_CHANNEL=$(TOP_CHANNEL) TOP_EDGE=$(TOP_EDGE) TOP_PE_STRIP=$(TOP_PE_STRIP)

TOP_RTL := $(filter-out $(TOP_ROOT)/rtl/bank_% $(TOP_ROOT)/rtl/wsb_bank.sv $(TOP_ROOT)/rtl/wsb_sram_256x64.sv, \
  $(wildcard $(TOP_ROOT)/rtl/*.sv))

# Hash stamps: a stage's .sum holds the digest of its inputs and is rewritten only when that
# digest changes, so a stage reruns on a change of content and never on a touched file.
define top_digest
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# config.mk is grouped by stage in flow order, so a stage hashes it only up to the next stage's
# group, and a clock tree setting leaves synthesis alone.
top_settings = $(shell sed '/^# $(1)$$/,$$d' $(TOP_FLOW)/config.mk | sha256sum | cut -c1-16)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco-route top-final top-eco top-check top-clean \
  top-force

$(TOP_STAMPS)/synth.sum: top-force
	$(call top_digest,$(TOP_RTL) $(TOP_ROOT)/constraints/tenby_wsb_func.sdc \
	  $(TOP_ROOT)/flow/lib/synth.tcl $(WSB_BANK_LIB_SS),$(TOP_DONT_USE) $(call top_settings,floorplan))

$(TOP_WORK)/synth.v: $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(TOP_WORK)/logs/asap7/tenby_wsb/base/1_synth.log
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	mkdir -p $(TOP_REPORTS)
	cp $(TOP_WORK)/reports/asap7/tenby_wsb/base/synth_stat.txt $(TOP_REPORTS)/synth_stat.txt

top-synth: $(TOP_WORK)/synth.v

$(TOP_STAMPS)/floorplan.sum: $(TOP_WORK)/synth.v top-force
	$(call top_digest,$(TOP_WORK)/synth.v $(TOP_FLOW)/outline.tcl \
	  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/spine.tcl \
	  $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_check.tcl $(TOP_ROOT)/flow/lib/checks.tcl $(TOP_ROOT)/flow/lib/scan.tcl \
	  $(WSB_BANK_LEF) $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_FF), \
	  $(TOP_WEST_WIDTH) $(TOP_SPINE_HEIGHT) $(TOP_CHANNEL) $(TOP_EDGE) $(TOP_PE_STRIP) $(call top_settings,placement))

$(TOP_WORK)/floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef WSB_BANK_LEF=$(WSB_BANK_LEF) \
	  TOP_OUTLINE_MK=$(TOP_WORK)/outline.mk TOP_WEST_WIDTH=$(TOP_WEST_WIDTH) \
	  TOP_SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) TOP_CHANNEL=$(TOP_CHANNEL) TOP_EDGE=$(TOP_EDGE) TOP_PE_STRIP=$(TOP_PE_STRIP) \
	  openroad -no_init -exit -threads 1 $(TOP_FLOW)/outline.tcl
	$(TOP_ORFS) do-floorplan
	@tail -n +3 $(TOP_ROOT)/signoff/tenby_wsb.bumps.toml | cmp -s - $(TOP_WORK)/reports/asap7/tenby_wsb/base/bump_sources.toml || \
	  { echo "bump feeds changed: copy bump_sources.toml under the two header lines of signoff/tenby_wsb.bumps.toml"; exit 1; }
	cp $(TOP_RESULTS)/2_floorplan.odb $@

top-floorplan: $(TOP_WORK)/floorplan.odb

$(TOP_STAMPS)/place.sum: $(TOP_WORK)/floorplan.odb top-force
	$(call top_digest,$(TOP_WORK)/floorplan.odb $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/stitch.tcl \
	  $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/connect.tcl,$(call top_settings,clock tree))

$(TOP_WORK)/placed.odb: $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# key lines, the top's worst paths and a picture
$(TOP_STAMPS)/place_report.sum: $(TOP_WORK)/placed.odb top-force
	$(call top_digest,$(TOP_WORK)/placed.odb $(TOP_ROOT)/flow/lib/report.tcl $(TOP_FLOW)/report_place.tcl \
	  $(TOP_ROOT)/constraints/tenby_wsb_func.sdc $(WSB_BANK_LIB_SS),)

$(TOP_REPORTS)/place.txt: $(TOP_STAMPS)/place_report.sum
	mkdir -p $(TOP_REPORTS)
	export QT_QPA_PLATFORM=offscreen; \
	for script in $(TOP_ROOT)/flow/lib/report.tcl $(TOP_FLOW)/report_place.tcl; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$$script RUN_LOG_NAME_STEM=report_$$(basename $$script .tcl) \
	    REPORT_DB=$(TOP_WORK)/placed.odb REPORT_SDC=$(TOP_ROOT)/constraints/tenby_wsb_func.sdc \
	    REPORT_DIR=$(TOP_REPORTS) REPORT_STAGE=place || exit 1; \
	done

top-place: $(TOP_WORK)/placed.odb $(TOP_REPORTS)/place.txt

$(TOP_STAMPS)/cts.sum: $(TOP_WORK)/placed.odb top-force
	$(call top_digest,$(TOP_WORK)/placed.odb $(TOP_FLOW)/trunk.tcl $(TOP_FLOW)/clock.tcl \
	  $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/clock_check.tcl $(TOP_ROOT)/constraints/tenby_wsb_func.sdc \
	  $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_FF) $(WSB_BANK_INSERTION),$(call top_settings,routing))

# The tree is balanced against the partitions' own insertion delay, which ideal-clock views lack.
$(TOP_WORK)/cts.odb: $(TOP_STAMPS)/cts.sum
	@test "$(WSB_BANK_VIEW_STAGE)" = cts || { echo "partition views in $(WSB_BANK_VIEWS) have no clock tree"; exit 1; }
	@echo "partition views in $(WSB_BANK_VIEWS) come from its clock tree or later"
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_cts \
	  REPORT_DB=$@ REPORT_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_REPORTS) REPORT_STAGE=cts

# arrivals by leaf, skew and slack at SS and FF, and the buffers that the tree and hold repair added
$(TOP_STAMPS)/cts_report.sum: $(TOP_WORK)/cts.odb top-force
	$(call top_digest,$(TOP_WORK)/cts.odb $(TOP_FLOW)/report_clock.tcl $(TOP_ROOT)/constraints/tenby_wsb_func.sdc,)

$(TOP_REPORTS)/cts_clock.txt: $(TOP_STAMPS)/cts_report.sum
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_clock.tcl RUN_LOG_NAME_STEM=report_clock \
	  REPORT_DB=$(TOP_WORK)/cts.odb REPORT_DIR=$(TOP_REPORTS)

top-cts: $(TOP_WORK)/cts.odb $(TOP_REPORTS)/cts_clock.txt

# global route with timing repair, then detailed route. Each saved database after global route
# leaves out the router's pin access points, whose order in the database follows its threads
# (flow/lib/drop_access_points.tcl), so that two builds give the same bytes.
$(TOP_STAMPS)/grt.sum: $(TOP_WORK)/cts.odb top-force
	$(call top_digest,$(TOP_WORK)/cts.odb $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/clock_check.tcl $(TOP_ROOT)/flow/lib/grt_repair.tcl \
	  $(TOP_ROOT)/flow/lib/drop_access_points.tcl $(TOP_FLOW)/connect.tcl $(TOP_ROOT)/constraints/tenby_wsb_func.sdc,$(call top_settings,layout))

$(TOP_WORK)/grt.odb: $(TOP_STAMPS)/grt.sum
	$(TOP_ORFS) do-5_1_grt
	DROP_DB=$(TOP_RESULTS)/5_1_grt.odb DROP_OUT=$@ openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/drop_access_points.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_grt \
	  REPORT_DB=$@ REPORT_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_REPORTS) REPORT_STAGE=grt

top-grt: $(TOP_WORK)/grt.odb

$(TOP_STAMPS)/route.sum: $(TOP_WORK)/grt.odb top-force
	$(call top_digest,$(TOP_WORK)/grt.odb $(TOP_ROOT)/flow/lib/drop_access_points.tcl,)

$(TOP_WORK)/route.odb: $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) do-5_2_route
	DROP_DB=$(TOP_RESULTS)/5_2_route.odb DROP_OUT=$@ openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/drop_access_points.tcl

top-route: $(TOP_WORK)/route.odb

# Timing ECO on the routed top: setup and hold repair on extracted parasitics at the three
# corners, then incremental routing of the changed nets, written as 5_2_eco_route.odb (a copy of
# its input when nothing needs repair). The final stage does not read it yet: its incremental
# detailed routing has not been seen to converge on a routed top (T9, and a trial on T13 with
# slew repair on), so the flavour ECO after the final stage mends timing. Slew is left to the
# flavour ECO, since a slew repair on placement estimates put 80 buffers into T13 for one pin
# over (see flow/lib/eco_route.tcl). scan_en and test_mode are freed while slew is counted, since
# the clock gates' SE pins on them are otherwise hidden by the SDC's constants. Hold is repaired
# to zero, and the partitions' inputs with 45 ps of uncertainty at
# the partition clock pins: a partition view's hold arcs hold its own clock latency without the
# SDC's 5% of on-chip variation, so flat timing read those inputs 16 to 19 ps worse than the top
# at FF in run T13, and its port budgets count from a register up to 9 ps earlier than the top's
# (the register of mean arrival among all the cluster's registers).
TOP_ECO_CORNERS := slow typical fast
TOP_ECO_FREE_PORTS := scan_en test_mode
TOP_ECO_HOLD := HOLD_SLACK_MARGIN=0 ECO_HOLD_PINS='u_bank*/core_clk' ECO_HOLD_UNCERTAINTY=45 ECO_REPAIR_DESIGN=0

$(TOP_STAMPS)/eco_route.sum: $(TOP_WORK)/route.odb top-force
	$(call top_digest,$(TOP_WORK)/route.odb $(TOP_ROOT)/flow/lib/eco_route.tcl $(TOP_ROOT)/flow/lib/extract.tcl $(TOP_ROOT)/flow/lib/drop_access_points.tcl \
	  $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_TT) $(WSB_BANK_LIB_FF), \
	  $(TOP_ECO_CORNERS) $(TOP_ECO_FREE_PORTS) $(TOP_ECO_HOLD) $(call top_settings,layout))

$(TOP_WORK)/eco_route.odb: $(TOP_STAMPS)/eco_route.sum
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
	  CORNERS="$(TOP_ECO_CORNERS)" ECO_DB=$(TOP_WORK)/route.odb ECO_SDC=$(TOP_SDC) \
	  ECO_FREE_PORTS="$(TOP_ECO_FREE_PORTS)" ECO_OUT=$(TOP_RESULTS)/5_2_eco_route $(TOP_ECO_HOLD)
	DROP_DB=$(TOP_RESULTS)/5_2_eco_route.odb DROP_OUT=$@ openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/drop_access_points.tcl

top-eco-route: $(TOP_WORK)/eco_route.odb

# filler cells, then the final database, netlist and GDS with the partition's layout merged in
$(TOP_STAMPS)/final.sum: $(TOP_WORK)/route.odb top-force
	$(call top_digest,$(TOP_WORK)/route.odb $(WSB_BANK_GDS) $(TOP_ROOT)/flow/lib/rename_nets.tcl \
	  $(TOP_ROOT)/scripts/gds_stamp.py $(TOP_ROOT)/flow/lib/drop_access_points.tcl,)

$(TOP_WORK)/final.odb: $(TOP_STAMPS)/final.sum
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	  do-6_report do-gds
	$(PYTHON) $(TOP_ROOT)/scripts/gds_stamp.py $(TOP_RESULTS)/6_final.gds
	RENAME_DB=$(TOP_RESULTS)/6_final.odb RENAME_OUT=$(TOP_RESULTS)/6_final.odb \
	  openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/rename_nets.tcl
	DROP_DB=$(TOP_RESULTS)/6_final.odb DROP_OUT=$@ openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/drop_access_points.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_final \
	  REPORT_DB=$@ REPORT_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_REPORTS) REPORT_STAGE=final
	cd $(TOP_ROOT) && REPORT_DB=$@ REPORT_IMAGE=$(TOP_REPORTS)/final.png REPORT_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/image.tcl > $(TOP_WORK)/logs/asap7/tenby_wsb/base/image_final.log

top-final: $(TOP_WORK)/final.odb

# Timing ECO on the final database by cell flavour alone, so the routing stands, as at the
# partition. ORFS then writes the final database and GDS of the variant eco.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/tenby_wsb/eco
TOP_ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_ORFS))
# Flat timing counts the input budgets from the register of mean arrival among all the cluster's
# registers, which sits a few picoseconds before the top's own reference at FF (T14 on B10: 453.4
# against 458.3 ps). The top alone then met gbuf_tile_data[246] by 0.6 ps, and flat timing missed
# it by 3.8. The flavour ECO therefore counts 20 ps more hold uncertainty at the registers fed from
# data inputs, and takes it off before the final figures (flow/lib/vt_swap.tcl).
TOP_ECO_PORT_HOLD := ECO_PORT_HOLD_UNCERTAINTY=20
# The flavour ECO aims past zero, so that a rebuild that differs in small ways still passes: 25
# ps of setup at SS, where only a dozen endpoints of T15 lay within 50 ps, and 6 ps of hold at
# FF, where 64 lay within 10 ps (see runs/top_repeat.rst).
TOP_ECO_TARGETS := ECO_SETUP_TARGET=25 ECO_HOLD_TARGET=6

$(TOP_STAMPS)/eco.sum: $(TOP_WORK)/final.odb top-force
	$(call top_digest,$(TOP_WORK)/final.odb $(TOP_ROOT)/flow/lib/extract.tcl $(TOP_ROOT)/flow/lib/vt_swap.tcl \
	  $(TOP_SDC) $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_FF) $(WSB_BANK_GDS) $(TOP_ROOT)/scripts/gds_stamp.py $(TOP_ROOT)/flow/lib/drop_access_points.tcl,$(TOP_ECO_PORT_HOLD) $(TOP_ECO_TARGETS))

$(TOP_WORK)/eco.odb: $(TOP_STAMPS)/eco.sum
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=6_0_extract \
	  EXTRACT_DB=$(TOP_RESULTS)/6_final.odb EXTRACT_SPEF=$(TOP_ECO_RESULTS)/6_0_input.spef
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap \
	  ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_SDC) ECO_SPEF=$(TOP_ECO_RESULTS)/6_0_input.spef \
	  ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill $(TOP_ECO_PORT_HOLD) $(TOP_ECO_TARGETS)
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS_ECO) do-6_report do-gds
	$(PYTHON) $(TOP_ROOT)/scripts/gds_stamp.py $(TOP_ECO_RESULTS)/6_final.gds
	DROP_DB=$(TOP_ECO_RESULTS)/6_final.odb DROP_OUT=$(TOP_ECO_RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/drop_access_points.tcl
	cp $(TOP_ECO_RESULTS)/6_final.odb $@

top-eco: $(TOP_WORK)/eco.odb

# Stop conditions on the placed top: unmatched names and unconstrained paths in either SDC,
# illegal or off-track partitions, loose supplies
top-check: $(TOP_WORK)/placed.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_DB=$(TOP_WORK)/placed.odb \
	  CHECK_TIMED_SDCS=$(TOP_ROOT)/constraints/tenby_wsb_func.sdc \
	  CHECK_READ_SDCS=$(TOP_ROOT)/constraints/tenby_wsb_shift.sdc

top-clean:
	rm -rf $(TOP_WORK)

top-force:
