# wsb_bank partition flow on ORFS. Each stage is stamped with a hash of its
# inputs and of the stage before it, so it reruns when their content changes.

BANK_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
BANK_THREADS ?= 8
BANK_WORK := build/wsb_bank
BANK_STAMPS := $(BANK_WORK)/stamps
BANK_RESULTS := $(BANK_WORK)/results/asap7/wsb_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/wsb_bank/base
BANK_SUMMARY := $(BANK_WORK)/reports

BANK_RTL ?= $(addprefix rtl/,wsb_pkg.sv wsb_sram_256x64.sv wsb_clock_gate.sv wsb_sync.sv) \
	$(sort $(wildcard rtl/bank_*.sv)) rtl/wsb_bank.sv
BANK_SDCS := constraints/wsb_bank_func.sdc constraints/wsb_bank_shift.sdc

# Views come from the database after the ECO, with extracted parasitics. BANK_VIEW_STAGE=grt
# gives earlier views on the global route's estimate, cts on the built tree's, and place quicker
# ones with an ideal clock.
BANK_VIEW_STAGE ?= eco
BANK_VIEW_DB = $(if $(filter eco,$(BANK_VIEW_STAGE)),../eco/6_final,$(if $(filter final,$(BANK_VIEW_STAGE)),6_final,$(if $(filter grt,$(BANK_VIEW_STAGE)),5_1_grt,$(if $(filter cts,$(BANK_VIEW_STAGE)),4_cts,3_place))))

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# One ORFS run at a time in the work folder, since its stages share files.
BANK_ORFS = mkdir -p $(BANK_WORK) && flock $(BANK_WORK)/.lock env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/wsb_bank/config.mk) \
	WORK_HOME=$(abspath $(BANK_WORK)) NUM_CORES=$(BANK_THREADS) \
	DONT_USE_CELLS='$(BANK_DONT_USE)' BANK_RTL='$(abspath $(BANK_RTL))'

# Stage keys. The settings in config.mk are grouped by stage in flow order, so
# a stage hashes them up to the start of the next stage's group.
bank_key = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-16)
bank_settings = $(shell sed '/^# $(1)$$/,$$d' flow/wsb_bank/config.mk | sha256sum | cut -c1-16)
BANK_KEY_synth := $(call bank_key,$(BANK_RTL) flow/lib/synth.tcl flow/wsb_bank/flow.sdc \
	constraints/wsb_bank_func.sdc,\
	$(BANK_DONT_USE) $(call bank_settings,floorplan))
BANK_KEY_floorplan := $(call bank_key,flow/wsb_bank/setup.tcl flow/lib/checks.tcl flow/lib/scan.tcl \
	$(addprefix flow/wsb_bank/,outline.tcl floorplan.tcl scan.tcl pdn.tcl supplies.tcl),\
	$(BANK_KEY_synth) $(call bank_settings,placement))
BANK_KEY_place := $(call bank_key,flow/wsb_bank/pins.tcl flow/wsb_bank/stitch.tcl,\
	$(BANK_KEY_floorplan) $(call bank_settings,clock tree))
BANK_KEY_cts := $(call bank_key,flow/wsb_bank/clock.tcl flow/lib/clock_balance.tcl,$(BANK_KEY_place) $(call bank_settings,routing))
BANK_KEY_grt := $(call bank_key,flow/wsb_bank/grt.tcl flow/wsb_bank/grt_post.tcl flow/lib/grt_repair.tcl \
	flow/wsb_bank/supplies.tcl flow/wsb_bank/flow.sdc constraints/wsb_bank_func.sdc,$(BANK_KEY_cts) $(call bank_settings,end))
BANK_KEY_route := $(call bank_key,/dev/null,$(BANK_KEY_grt))
BANK_ECO_CORNERS := slow typical fast
BANK_KEY_eco_route := $(call bank_key,flow/lib/eco_route.tcl flow/lib/extract.tcl flow/wsb_bank/setup.tcl \
	flow/wsb_bank/flow.sdc constraints/wsb_bank_func.sdc,$(BANK_KEY_route) $(BANK_ECO_CORNERS))
BANK_KEY_final := $(call bank_key,/dev/null,$(BANK_KEY_route))
BANK_KEY_eco := $(call bank_key,flow/lib/extract.tcl flow/lib/vt_swap.tcl flow/wsb_bank/flow.sdc constraints/wsb_bank_func.sdc,$(BANK_KEY_final))
BANK_KEY_gds := $(call bank_key,scripts/gds_stamp.py,$(BANK_KEY_eco))
BANK_KEY_views := $(call bank_key,flow/lib/views.tcl $(BANK_SDCS),$(BANK_KEY_$(BANK_VIEW_STAGE)))

# A rerun stage clears its own stamp and the later ones, and the views' if they
# come from one of those stages.
BANK_STAGES := synth floorplan place cts grt route final eco gds
bank_stamp = $(BANK_STAMPS)/$(1).$(BANK_KEY_$(1))
bank_clear = rm -f $(foreach stage,$(wordlist $(1),99,$(BANK_STAGES)),$(BANK_STAMPS)/$(stage).*) \
	$(if $(filter $(BANK_VIEW_STAGE),$(wordlist $(1),99,$(BANK_STAGES))),$(BANK_STAMPS)/views.*)
bank_done = mkdir -p $(BANK_STAMPS) && touch $@

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-eco-route bank-final bank-eco bank-views bank-gds \
	bank-report bank-report-cts bank-report-grt bank-report-route bank-report-final bank-check bank-clock-report \
	ci-bank-place bank-clean

bank-synth: $(call bank_stamp,synth)
bank-floorplan: $(call bank_stamp,floorplan)
bank-place: $(call bank_stamp,place)
bank-cts: $(call bank_stamp,cts)
bank-grt: $(call bank_stamp,grt)
bank-route: $(call bank_stamp,route)
bank-eco-route: $(call bank_stamp,eco_route)
bank-final: $(call bank_stamp,final)
bank-eco: $(call bank_stamp,eco)
bank-views: $(call bank_stamp,views)
bank-gds: $(call bank_stamp,gds)

# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# synthesis stage fails on it here.
$(call bank_stamp,synth):
	@$(call bank_clear,1)
	$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(BANK_LOGS)/1_synth.log
	grep -E '^ +[0-9]+ +\S+ +cells$$' $(BANK_WORK)/reports/asap7/wsb_bank/base/synth_stat.txt
	@$(bank_done)

$(call bank_stamp,floorplan): | $(call bank_stamp,synth)
	@$(call bank_clear,2)
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/wsb_bank/outline.tcl) RUN_LOG_NAME_STEM=2_0_outline \
		BANK_OUTLINE=$(abspath $(BANK_WORK)/outline.txt)
	$(BANK_ORFS) do-floorplan DIE_AREA="$$(sed -n 1p $(BANK_WORK)/outline.txt)" \
		CORE_AREA="$$(sed -n 2p $(BANK_WORK)/outline.txt)"
	@$(bank_done)

$(call bank_stamp,place): | $(call bank_stamp,floorplan)
	@$(call bank_clear,3)
	$(BANK_ORFS) do-place
	@$(bank_done)

$(call bank_stamp,cts): | $(call bank_stamp,place)
	@$(call bank_clear,4)
	$(BANK_ORFS) do-cts
	@$(bank_done)

$(call bank_stamp,grt): | $(call bank_stamp,cts)
	@$(call bank_clear,5)
	$(BANK_ORFS) do-5_1_grt
	@$(bank_done)

$(call bank_stamp,route): | $(call bank_stamp,grt)
	@$(call bank_clear,6)
	$(BANK_ORFS) do-5_2_route
	@$(bank_done)

# Timing ECO on the routed database: slew, setup and hold repair on extracted parasitics at the
# three corners, then incremental routing of the changed nets, written as 5_2_eco_route.odb. The
# final stage does not read it: on the top's run T9 the incremental routing did not converge (202
# router violations after its full pass, shorts among them), so the flavour ECO after the final
# stage is what mends timing for now.
$(call bank_stamp,eco_route): | $(call bank_stamp,route)
	rm -f $(BANK_STAMPS)/eco_route.*
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_route.tcl) RUN_LOG_NAME_STEM=5_2_eco_route \
		CORNERS='$(BANK_ECO_CORNERS)' ECO_DB=$(abspath $(BANK_RESULTS)/5_2_route.odb) \
		ECO_SDC=$(abspath flow/wsb_bank/flow.sdc) ECO_OUT=$(abspath $(BANK_RESULTS))/5_2_eco_route
	@$(bank_done)

# Filler cells, then the final database, netlist, parasitics and GDS
$(call bank_stamp,final): | $(call bank_stamp,route)
	@$(call bank_clear,7)
	$(BANK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
		do-6_report do-gds
	@$(bank_done)

# Timing ECO on the final database by cell flavour alone, so the routing stands. ORFS then
# writes the final database, netlist and GDS of the variant eco as for base.
BANK_ECO_RESULTS := $(BANK_WORK)/results/asap7/wsb_bank/eco
$(call bank_stamp,eco): | $(call bank_stamp,final)
	@$(call bank_clear,8)
	rm -rf $(BANK_ECO_RESULTS) && mkdir -p $(BANK_ECO_RESULTS)
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/lib/extract.tcl) RUN_LOG_NAME_STEM=6_0_extract \
		EXTRACT_DB=$(abspath $(BANK_RESULTS)/6_final.odb) EXTRACT_SPEF=$(abspath $(BANK_ECO_RESULTS))/6_0_input.spef
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/lib/vt_swap.tcl) RUN_LOG_NAME_STEM=6_0_vt_swap \
		ECO_DB=$(abspath $(BANK_RESULTS)/6_final.odb) ECO_SDC=$(abspath flow/wsb_bank/flow.sdc) \
		ECO_SPEF=$(abspath $(BANK_ECO_RESULTS))/6_0_input.spef ECO_OUT=$(abspath $(BANK_ECO_RESULTS))/6_1_fill
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	@$(bank_done)

# Fixed dates in both GDS files (base and eco), so that an unchanged rebuild gives the same bytes
# (scripts/gds_stamp.py). The views do not read the GDS, so they do not wait for this.
$(call bank_stamp,gds): | $(call bank_stamp,eco)
	@rm -f $(BANK_STAMPS)/gds.*
	$(PYTHON) scripts/gds_stamp.py $(BANK_RESULTS)/6_final.gds $(BANK_ECO_RESULTS)/6_final.gds
	@$(bank_done)

# Abstract views for the top: a LEF and one Liberty model per corner, each
# corner in a session of its own.
$(call bank_stamp,views): | $(call bank_stamp,$(BANK_VIEW_STAGE))
	@rm -f $(BANK_STAMPS)/views.*
	mkdir -p $(BANK_WORK)/views
	sed '/set_driving_cell/d' constraints/wsb_bank_func.sdc > $(BANK_WORK)/views/wsb_bank_views.sdc
	for corner in SS TT FF; do \
		$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DB=$(abspath $(BANK_RESULTS)/$(BANK_VIEW_DB).odb) \
			VIEW_SDC=$(abspath $(BANK_WORK)/views/wsb_bank_views.sdc) VIEW_STAGE=$(BANK_VIEW_STAGE) \
			VIEW_DIR=$(abspath $(BANK_WORK)/views) || exit 1; \
	done
	@$(bank_done)

# Summary lines, worst paths and a picture of a stage's database
bank_report = $(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/report.tcl) RUN_LOG_NAME_STEM=report_$(1) \
		REPORT_DB=$(abspath $(BANK_RESULTS)/$(2).odb) REPORT_SDC=$(abspath flow/wsb_bank/flow.sdc) \
		REPORT_DIR=$(abspath $(BANK_SUMMARY)) REPORT_STAGE=$(1) REPORT_KEY=$(BANK_KEY_$(1)) && \
	REPORT_DB=$(BANK_RESULTS)/$(2).odb REPORT_IMAGE=$(BANK_SUMMARY)/$(1).png QT_QPA_PLATFORM=offscreen \
		REPORT_HEATMAP='$(if $(filter grt,$(1)),Estimated Congestion (RUDY))' openroad -no_splash -exit flow/lib/image.tcl > $(BANK_LOGS)/image_$(1).log

bank-report: bank-place
	mkdir -p $(BANK_SUMMARY)
	$(call bank_report,place,3_place)

bank-report-cts: bank-cts
	mkdir -p $(BANK_SUMMARY)
	$(call bank_report,cts,4_cts)

bank-report-grt: bank-grt
	mkdir -p $(BANK_SUMMARY)
	$(call bank_report,grt,5_1_grt)

bank-report-route: bank-route
	mkdir -p $(BANK_SUMMARY)
	$(call bank_report,route,5_2_route,5_1_grt)

bank-report-final: bank-final
	mkdir -p $(BANK_SUMMARY)
	$(call bank_report,final,6_final)

# Clock arrival by branch and at the port registers, on the sign-off run's netlist and parasitics
BANK_SIGNOFF ?= build/signoff/wsb_bank
bank-clock-report:
	mkdir -p $(BANK_SUMMARY)
	for corner in SS TT FF; do \
		CLOCK_CORNER=$$corner CLOCK_DB=$(BANK_SIGNOFF)/layout/final.odb CLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/$$corner.spef \
			CLOCK_SDC=constraints/wsb_bank_func.sdc CLOCK_CONSTANT_PORTS="scan_en test_mode" \
			CLOCK_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			CLOCK_OUT=$(BANK_SUMMARY)/clock_$$corner.txt openroad -no_splash -exit -threads 4 flow/lib/clock_report.tcl \
			> $(BANK_SUMMARY)/clock_$$corner.log 2>&1 || { tail $(BANK_SUMMARY)/clock_$$corner.log; exit 1; }; \
		cat $(BANK_SUMMARY)/clock_$$corner.txt; \
	done

bank-check: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed \
		CHECK_DB=$(abspath $(BANK_RESULTS)/3_place.odb) \
		CHECK_TIMED_SDCS='$(abspath flow/wsb_bank/flow.sdc constraints/wsb_bank_func.sdc)' \
		CHECK_READ_SDCS='$(abspath constraints/wsb_bank_shift.sdc)'
	openroad -python scripts/check_floorplan.py $(BANK_RESULTS)/3_place.odb flow/wsb_bank/config.mk

ci-bank-place: bank-check

bank-clean:
	rm -rf $(BANK_WORK)

.DEFAULT_GOAL := $(BANK_DEFAULT_GOAL)
