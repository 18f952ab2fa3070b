# Release 1.2: the credit refund in the partition and the pending ERROR_INFO clear at the top,
# on top of release 1.1. The copy takes rtl/ and tb/ as released with the patches of
# eco/idle_irq and then those of eco/credit_clear, each folder in name order.

CREDIT_ECO := $(TOP_ROOT)/eco/credit_clear
CREDIT_WORK := $(TOP_ROOT)/build/eco_credit_clear
CREDIT_SRC := $(CREDIT_WORK)/src
CREDIT_STAMPS := $(CREDIT_WORK)/stamps
CREDIT_PATCHES := $(IDLE_PATCHES) $(sort $(wildcard $(CREDIT_ECO)/*.patch))

.PHONY: credit-src credit-bench credit-bank-bench credit-xcheck credit-force

define credit_digest
	@mkdir -p $(CREDIT_STAMPS)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

credit-force:

# the copy
$(CREDIT_STAMPS)/src.sum: credit-force
	$(call credit_digest,$(wildcard $(TOP_ROOT)/rtl/*.sv $(TOP_ROOT)/tb/*.sv) $(CREDIT_PATCHES),)

$(CREDIT_SRC)/applied: $(CREDIT_STAMPS)/src.sum
	rm -rf $(CREDIT_SRC) && mkdir -p $(CREDIT_SRC)
	cp -r $(TOP_ROOT)/rtl $(TOP_ROOT)/tb $(CREDIT_SRC)/
	cd $(CREDIT_SRC) && for patch in $(CREDIT_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

credit-src: $(CREDIT_SRC)/applied

# what CI runs on the copy
credit-bench: credit-src
	$(SIGNOFF) run signoff/tenby_wsb_credit_clear.toml -j $(THREADS) --only lock,design,bench --out $(CHECKS)/tenby_wsb_credit_clear.bench

credit-bank-bench: credit-src
	$(SIGNOFF) run signoff/wsb_bank_credit_clear.toml -j $(THREADS) --only lock,design,bench --out $(CHECKS)/wsb_bank_credit_clear.bench

# Partition: the copy's synthesis with the partition's own settings, the changed cones on the
# released partition's final database (that of its flavour ECO), incremental routing, GDS and
# views, all under build/eco_credit_clear/bank.
CREDIT_BANK_WORK := $(CREDIT_WORK)/bank
CREDIT_BANK_RTL = $(patsubst rtl/%,$(CREDIT_SRC)/rtl/%,$(BANK_RTL))
CREDIT_BANK_ORFS = mkdir -p $(CREDIT_BANK_WORK) && flock $(CREDIT_BANK_WORK)/.lock env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/wsb_bank/config.mk) \
  WORK_HOME=$(CREDIT_BANK_WORK) NUM_CORES=$(BANK_THREADS) DONT_USE_CELLS='$(BANK_DONT_USE)' BANK_RTL='$(CREDIT_BANK_RTL)'
CREDIT_BANK_BASE := $(CREDIT_BANK_WORK)/results/asap7/wsb_bank/base
CREDIT_BANK_RESULTS := $(CREDIT_BANK_WORK)/results/asap7/wsb_bank/credit_clear
CREDIT_BANK_START := $(abspath $(BANK_ECO_RESULTS))/6_final.odb
# The change reaches only the credit counters. Their cones' BDDs took over 34 GB before the run
# was stopped, so the counters' data inputs take their new cones, and a cone net is matched to an
# old one by random simulation (ECO_SIGNATURES in eco_patch.py).
CREDIT_BANK_SCOPE := g_child[0].u_child.credits g_child[1].u_child.credits
CREDIT_BANK_SDC := $(abspath flow/wsb_bank/flow.sdc)
CREDIT_BANK_VIEWS := $(CREDIT_BANK_WORK)/views
CREDIT_BANK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)
# hold target at FF on the changed registers, as for the top's ECO
CREDIT_HOLD := ECO_HOLD_TARGET=6 ECO_PORT_HOLD_UNCERTAINTY=20 ECO_HOLD_CELL=HB2xp67_ASAP7_75t_R
# The 408 new cells stand close together beside the SRAMs' read data pins, and scratch routing
# with every other net held did not converge there, so the router may move the other nets, at 14
# threads (80 minutes at 8 for B12's build on commit b6bd22f).
CREDIT_BANK_ROUTE := ECO_OPEN_ROUTE=1 ECO_OPEN_ROUTE_ITERATIONS=24
CREDIT_BANK_ROUTE_THREADS := 14

.PHONY: credit-bank-synth credit-bank-edits credit-bank-route credit-bank credit-bank-views

$(CREDIT_STAMPS)/bank_synth.sum: $(CREDIT_SRC)/applied credit-force
	$(call credit_digest,$(CREDIT_BANK_RTL) flow/lib/synth.tcl flow/wsb_bank/flow.sdc constraints/wsb_bank_func.sdc,$(BANK_DONT_USE) $(call bank_settings,floorplan))

$(CREDIT_BANK_WORK)/yosys.v: $(CREDIT_STAMPS)/bank_synth.sum
	$(CREDIT_BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(CREDIT_BANK_WORK)/logs/asap7/wsb_bank/base/1_synth.log
	cp $(CREDIT_BANK_BASE)/1_2_yosys.v $@

# The change shifts Yosys's running count, which names the unnamed registers and the clock gates,
# so they take the released synthesis's names, which the released layout and its ECO keep.
$(CREDIT_STAMPS)/bank_names.sum: $(CREDIT_BANK_WORK)/yosys.v credit-force
	$(call credit_digest,$(BANK_RESULTS)/1_2_yosys.v $(CREDIT_BANK_WORK)/yosys.v scripts/synth_names.py,)

$(CREDIT_BANK_WORK)/synth.v: $(CREDIT_STAMPS)/bank_names.sum
	$(PYTHON) scripts/synth_names.py $(BANK_RESULTS)/1_2_yosys.v $(CREDIT_BANK_WORK)/yosys.v $@.new
	mv $@.new $@

credit-bank-synth: $(CREDIT_BANK_WORK)/synth.v

$(CREDIT_STAMPS)/bank_edits.sum: $(CREDIT_BANK_WORK)/synth.v credit-force
	$(call credit_digest,$(BANK_RESULTS)/1_2_yosys.v $(CREDIT_BANK_WORK)/synth.v $(CREDIT_BANK_START) flow/lib/eco_patch.py,$(CREDIT_BANK_SCOPE))

$(CREDIT_BANK_WORK)/edits.tcl: $(CREDIT_STAMPS)/bank_edits.sum
	ulimit -v 16000000; ECO_SIGNATURES=1 ECO_SCOPE="$(CREDIT_BANK_SCOPE)" openroad -python -no_splash flow/lib/eco_patch.py \
	  $(BANK_RESULTS)/1_2_yosys.v $(CREDIT_BANK_WORK)/synth.v $(CREDIT_BANK_START) $@.new $(CREDIT_BANK_WORK)/edits.json $(CREDIT_BANK_LEFS)
	mv $@.new $@

credit-bank-edits: $(CREDIT_BANK_WORK)/edits.tcl

$(CREDIT_STAMPS)/bank_route.sum: $(CREDIT_BANK_WORK)/edits.tcl credit-force
	$(call credit_digest,$(CREDIT_BANK_WORK)/edits.tcl $(CREDIT_BANK_START) flow/lib/eco_functional.tcl \
	  flow/lib/eco_open_route.tcl $(CREDIT_BANK_SDC),$(CREDIT_HOLD) $(CREDIT_BANK_ROUTE) $(CREDIT_BANK_ROUTE_THREADS))

$(CREDIT_BANK_WORK)/route.odb: $(CREDIT_STAMPS)/bank_route.sum
	mkdir -p $(CREDIT_BANK_RESULTS)
	$(CREDIT_BANK_ORFS) NUM_CORES=$(CREDIT_BANK_ROUTE_THREADS) FLOW_VARIANT=credit_clear run RUN_SCRIPT=$(abspath flow/lib/eco_functional.tcl) \
	  RUN_LOG_NAME_STEM=6_0_functional_eco ECO_START=$(CREDIT_BANK_START) ECO_EDITS=$(CREDIT_BANK_WORK)/edits.tcl \
	  ECO_SDC=$(CREDIT_BANK_SDC) $(CREDIT_HOLD) $(CREDIT_BANK_ROUTE) ECO_OUT=$(CREDIT_BANK_RESULTS)/6_0_route
	cp $(CREDIT_BANK_RESULTS)/6_0_route.odb $@

credit-bank-route: $(CREDIT_BANK_WORK)/route.odb

# The new cones come from synthesis with no repair of their own, so the routed partition gets
# the released partition's flavour ECO (flow/lib/vt_swap.tcl, SLVT twins on failing paths, which
# keep footprints and pins, so the routing stands) before its report and GDS, aiming at 10 ps of
# setup slack.
CREDIT_BANK_FLAVOUR := ECO_SETUP_TARGET=10
$(CREDIT_STAMPS)/bank_final.sum: $(CREDIT_BANK_WORK)/route.odb credit-force
	$(call credit_digest,$(CREDIT_BANK_WORK)/route.odb flow/lib/extract.tcl flow/lib/vt_swap.tcl flow/wsb_bank/flow.sdc \
	  constraints/wsb_bank_func.sdc scripts/gds_stamp.py,$(CREDIT_BANK_FLAVOUR))

$(CREDIT_BANK_WORK)/final.odb: $(CREDIT_STAMPS)/bank_final.sum
	$(CREDIT_BANK_ORFS) FLOW_VARIANT=credit_clear run RUN_SCRIPT=$(abspath flow/lib/extract.tcl) RUN_LOG_NAME_STEM=6_0_extract \
	  EXTRACT_DB=$(CREDIT_BANK_WORK)/route.odb EXTRACT_SPEF=$(CREDIT_BANK_RESULTS)/6_0_input.spef
	$(CREDIT_BANK_ORFS) FLOW_VARIANT=credit_clear run RUN_SCRIPT=$(abspath flow/lib/vt_swap.tcl) RUN_LOG_NAME_STEM=6_0_vt_swap \
	  ECO_DB=$(CREDIT_BANK_WORK)/route.odb ECO_SDC=$(abspath flow/wsb_bank/flow.sdc) \
	  ECO_SPEF=$(CREDIT_BANK_RESULTS)/6_0_input.spef ECO_OUT=$(CREDIT_BANK_RESULTS)/6_1_fill $(CREDIT_BANK_FLAVOUR)
	cp $(CREDIT_BANK_RESULTS)/6_1_fill.sdc $(CREDIT_BANK_RESULTS)/6_final.sdc
	$(CREDIT_BANK_ORFS) FLOW_VARIANT=credit_clear do-6_report do-gds
	$(PYTHON) scripts/gds_stamp.py $(CREDIT_BANK_RESULTS)/6_final.gds
	cp $(CREDIT_BANK_RESULTS)/6_final.odb $@

credit-bank: $(CREDIT_BANK_WORK)/final.odb

# the changed partition's views for the top, each corner in a session of its own
$(CREDIT_STAMPS)/bank_views.sum: $(CREDIT_BANK_WORK)/final.odb credit-force
	$(call credit_digest,$(CREDIT_BANK_WORK)/final.odb flow/lib/views.tcl $(BANK_SDCS),)

$(CREDIT_BANK_VIEWS)/done: $(CREDIT_STAMPS)/bank_views.sum
	rm -rf $(CREDIT_BANK_VIEWS) && mkdir -p $(CREDIT_BANK_VIEWS)
	sed '/set_driving_cell/d' constraints/wsb_bank_func.sdc > $(CREDIT_BANK_VIEWS)/wsb_bank_views.sdc
	for corner in SS TT FF; do \
	  $(CREDIT_BANK_ORFS) FLOW_VARIANT=credit_clear run RUN_SCRIPT=$(abspath flow/lib/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(CREDIT_BANK_RESULTS)/6_final.odb VIEW_SDC=$(CREDIT_BANK_VIEWS)/wsb_bank_views.sdc \
	    VIEW_STAGE=eco VIEW_DIR=$(CREDIT_BANK_VIEWS) || exit 1; \
	done
	touch $@

credit-bank-views: $(CREDIT_BANK_VIEWS)/done

# Top: the copy's synthesis, the changed cones of the register port and of the status block's
# clear count (release 1.1's and release 1.2's changes together) on the released top's final
# database, incremental routing, the grid
# mend, and the GDS with the changed partition merged in. The partition's ECO leaves its ports
# and abstract as they were, so the top's stages up to the grid mend read the released partition's
# views, and the final stage checks that the two LEFs are the same.
CREDIT_ORFS = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(CREDIT_WORK),$(subst flock $(TOP_WORK)/.lock,flock $(CREDIT_WORK)/.lock,$(subst mkdir -p $(TOP_WORK),mkdir -p $(CREDIT_WORK),$(TOP_ORFS))))
CREDIT_RTL = $(patsubst $(TOP_ROOT)/rtl/%,$(CREDIT_SRC)/rtl/%,$(TOP_RTL))
CREDIT_VERILOG = $(CREDIT_SRC)/rtl/wsb_pkg.sv $(filter-out $(CREDIT_SRC)/rtl/wsb_pkg.sv,$(CREDIT_RTL))
CREDIT_RESULTS := $(CREDIT_WORK)/results/asap7/tenby_wsb/base
CREDIT_ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=credit_clear,$(CREDIT_ORFS))
CREDIT_ORFS_FINAL = $(CREDIT_ORFS_ECO) WSB_BANK_GDS=$(CREDIT_BANK_RESULTS)/6_final.gds
CREDIT_ECO_RESULTS := $(CREDIT_WORK)/results/asap7/tenby_wsb/credit_clear
CREDIT_START := $(TOP_ECO_RESULTS)/6_final.odb
CREDIT_SCOPE := u_regs. u_status.
CREDIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(WSB_BANK_LEF) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)

.PHONY: credit-synth credit-edits credit-route credit-eco credit-own-checks

$(CREDIT_STAMPS)/synth.sum: $(CREDIT_SRC)/applied credit-force
	$(call credit_digest,$(CREDIT_RTL) $(TOP_ROOT)/constraints/tenby_wsb_func.sdc \
	  $(TOP_ROOT)/flow/lib/synth.tcl $(WSB_BANK_LIB_SS),$(TOP_DONT_USE) $(call top_settings,floorplan))

$(CREDIT_WORK)/synth.v: $(CREDIT_STAMPS)/synth.sum
	$(CREDIT_ORFS) VERILOG_FILES="$(CREDIT_VERILOG)" do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(CREDIT_WORK)/logs/asap7/tenby_wsb/base/1_synth.log
	cp $(CREDIT_RESULTS)/1_2_yosys.v $@

credit-synth: $(CREDIT_WORK)/synth.v

$(CREDIT_STAMPS)/edits.sum: $(CREDIT_WORK)/synth.v $(TOP_WORK)/eco.odb credit-force
	$(call credit_digest,$(TOP_WORK)/synth.v $(CREDIT_WORK)/synth.v $(CREDIT_START) $(TOP_ROOT)/flow/lib/eco_patch.py,$(CREDIT_SCOPE))

$(CREDIT_WORK)/edits.tcl: $(CREDIT_STAMPS)/edits.sum
	ECO_SCOPE="$(CREDIT_SCOPE)" openroad -python -no_splash $(TOP_ROOT)/flow/lib/eco_patch.py \
	  $(TOP_WORK)/synth.v $(CREDIT_WORK)/synth.v $(CREDIT_START) $@.new $(CREDIT_WORK)/edits.json $(CREDIT_LEFS)
	mv $@.new $@

credit-edits: $(CREDIT_WORK)/edits.tcl

# The copied cones of the status block reach record registers along the spine, so their nets
# are buffered (repair_design on the changed nets only, flow/lib/eco_functional.tcl).
CREDIT_REPAIR := ECO_REPAIR_DESIGN=1 ECO_REPAIR_MARGIN=30 ECO_MAX_ROUNDS=10

$(CREDIT_STAMPS)/route.sum: $(CREDIT_WORK)/edits.tcl credit-force
	$(call credit_digest,$(CREDIT_WORK)/edits.tcl $(CREDIT_START) $(TOP_ROOT)/flow/lib/eco_functional.tcl \
	  $(TOP_ROOT)/flow/lib/eco_scratch_route.tcl $(TOP_ROOT)/flow/lib/eco_route_check.tcl $(TOP_SDC) \
	  $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_FF),$(IDLE_HOLD) $(CREDIT_REPAIR) $(TOP_THREADS))

$(CREDIT_WORK)/route.odb: $(CREDIT_STAMPS)/route.sum
	mkdir -p $(CREDIT_ECO_RESULTS)
	$(CREDIT_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_functional_eco \
	  ECO_START=$(CREDIT_START) ECO_EDITS=$(CREDIT_WORK)/edits.tcl ECO_SDC=$(TOP_SDC) $(IDLE_HOLD) $(CREDIT_REPAIR) \
	  ECO_OUT=$(CREDIT_ECO_RESULTS)/6_0_route
	cp $(CREDIT_ECO_RESULTS)/6_0_route.odb $@

credit-route: $(CREDIT_WORK)/route.odb

# M8 and M9 grid mend for the top's full-load drop, on the routed database
$(CREDIT_STAMPS)/grid.sum: $(CREDIT_WORK)/route.odb credit-force
	$(call credit_digest,$(CREDIT_WORK)/route.odb $(CREDIT_ECO)/grid_mend.tcl,)

$(CREDIT_WORK)/grid.odb: $(CREDIT_STAMPS)/grid.sum
	ECO_DB=$(CREDIT_WORK)/route.odb ECO_OUT=$(CREDIT_ECO_RESULTS)/6_0_grid.odb openroad -no_splash -exit -threads 1 \
	  $(CREDIT_ECO)/grid_mend.tcl > $(CREDIT_WORK)/grid.log 2>&1 || { tail -20 $(CREDIT_WORK)/grid.log; exit 1; }
	grep -E 'FLW-004[0-4]' $(CREDIT_WORK)/grid.log
	cp $(CREDIT_ECO_RESULTS)/6_0_grid.odb $@

$(CREDIT_STAMPS)/final.sum: $(CREDIT_WORK)/grid.odb $(CREDIT_BANK_VIEWS)/done credit-force
	$(call credit_digest,$(CREDIT_WORK)/grid.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(CREDIT_BANK_RESULTS)/6_final.gds \
	  $(TOP_ROOT)/scripts/gds_stamp.py $(TOP_ROOT)/flow/lib/rename_nets.tcl $(TOP_ROOT)/flow/lib/drop_access_points.tcl,)

$(CREDIT_WORK)/final.odb: $(CREDIT_STAMPS)/final.sum
	cmp $(WSB_BANK_LEF) $(CREDIT_BANK_VIEWS)/wsb_bank.lef
	cp $(CREDIT_WORK)/grid.odb $(CREDIT_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(CREDIT_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(CREDIT_ECO_RESULTS)/6_final.sdc
	$(CREDIT_ORFS_FINAL) do-6_report do-gds
	$(PYTHON) $(TOP_ROOT)/scripts/gds_stamp.py $(CREDIT_ECO_RESULTS)/6_final.gds
	RENAME_DB=$(CREDIT_ECO_RESULTS)/6_final.odb RENAME_OUT=$(CREDIT_ECO_RESULTS)/6_final.odb \
	  openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/rename_nets.tcl
	DROP_DB=$(CREDIT_ECO_RESULTS)/6_final.odb DROP_OUT=$(CREDIT_ECO_RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 \
	  $(TOP_ROOT)/flow/lib/drop_access_points.tcl
	cp $(CREDIT_ECO_RESULTS)/6_final.odb $@

credit-eco: $(CREDIT_WORK)/final.odb

# the own checks on release 1.2's pair
CREDIT_OWN = OWN_WORK=build/checks/own_credit_clear OWN_BANK_SIGNOFF=build/signoff/wsb_bank_credit_clear \
  OWN_TOP_SIGNOFF=build/signoff/tenby_wsb_credit_clear OWN_BANK_FINAL_DB=$(CREDIT_BANK_RESULTS)/6_final.odb \
  OWN_TOP_FINAL_DB=$(CREDIT_ECO_RESULTS)/6_final.odb XCHECK_DESIGN=designs/tenby_wsb_credit_clear.json \
  POWER_BENCH=build/eco_credit_clear/src/tb PIN_ORDER_DB=$(CREDIT_ECO_RESULTS)/6_final.odb

credit-own-checks:
	$(MAKE) --no-print-directory -k own-checks pin-order-check $(CREDIT_OWN)

credit-xcheck: credit-src
	$(MAKE) --no-print-directory xcheck OWN_WORK=build/checks/own_credit_clear XCHECK_DESIGN=designs/tenby_wsb_credit_clear.json
