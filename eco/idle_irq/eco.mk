# Release 1.1 as a functional ECO on the released top: the patched copy of the RTL and bench,
# its synthesis with the top's own script, the ECO stage on the released final database, and
# its GDS. The released flows and their build folders are not touched.

IDLE_ECO := $(TOP_ROOT)/eco/idle_irq
IDLE_WORK := $(TOP_ROOT)/build/eco_idle_irq
IDLE_SRC := $(IDLE_WORK)/src
IDLE_STAMPS := $(IDLE_WORK)/stamps
IDLE_PATCHES := $(sort $(wildcard $(IDLE_ECO)/*.patch))

.PHONY: idle-src idle-synth idle-edits idle-route idle-eco idle-own-checks idle-bench idle-force

define idle_digest
	@mkdir -p $(IDLE_STAMPS)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# the copy: rtl/ and tb/ as released, with the patches applied in name order
$(IDLE_STAMPS)/src.sum: idle-force
	$(call idle_digest,$(wildcard $(TOP_ROOT)/rtl/*.sv $(TOP_ROOT)/tb/*.sv) $(IDLE_PATCHES),)

$(IDLE_SRC)/applied: $(IDLE_STAMPS)/src.sum
	rm -rf $(IDLE_SRC) && mkdir -p $(IDLE_SRC)
	cp -r $(TOP_ROOT)/rtl $(TOP_ROOT)/tb $(IDLE_SRC)/
	cd $(IDLE_SRC) && for patch in $(IDLE_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

idle-src: $(IDLE_SRC)/applied

idle-force:

# the copy's synthesis, with the top's own script and settings
IDLE_ORFS = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(IDLE_WORK),$(subst flock $(TOP_WORK)/.lock,flock $(IDLE_WORK)/.lock,$(subst mkdir -p $(TOP_WORK),mkdir -p $(IDLE_WORK),$(TOP_ORFS))))
IDLE_RTL = $(patsubst $(TOP_ROOT)/rtl/%,$(IDLE_SRC)/rtl/%,$(TOP_RTL))
IDLE_VERILOG = $(IDLE_SRC)/rtl/wsb_pkg.sv $(filter-out $(IDLE_SRC)/rtl/wsb_pkg.sv,$(IDLE_RTL))
IDLE_RESULTS := $(IDLE_WORK)/results/asap7/tenby_wsb/base

$(IDLE_STAMPS)/synth.sum: $(IDLE_SRC)/applied idle-force
	$(call idle_digest,$(IDLE_RTL) $(TOP_ROOT)/constraints/tenby_wsb_func.sdc \
	  $(TOP_ROOT)/flow/lib/synth.tcl $(WSB_BANK_LIB_SS),$(TOP_DONT_USE) $(call top_settings,floorplan))

$(IDLE_WORK)/synth.v: $(IDLE_STAMPS)/synth.sum
	$(IDLE_ORFS) VERILOG_FILES="$(IDLE_VERILOG)" do-yosys-canonicalize do-yosys do-1_synth
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(IDLE_WORK)/logs/asap7/tenby_wsb/base/1_synth.log
	cp $(IDLE_RESULTS)/1_2_yosys.v $@

idle-synth: $(IDLE_WORK)/synth.v

# netlist edits: the changed registers' cones from the copy's netlist, on the released top's final
# database (that of its flavour ECO, which its sign-off reads)
IDLE_START := $(TOP_ECO_RESULTS)/6_final.odb
IDLE_SCOPE := u_regs.
IDLE_VIEWS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(WSB_BANK_LEF) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)

$(IDLE_STAMPS)/edits.sum: $(IDLE_WORK)/synth.v $(TOP_WORK)/eco.odb idle-force
	$(call idle_digest,$(TOP_WORK)/synth.v $(IDLE_WORK)/synth.v $(IDLE_START) $(TOP_ROOT)/flow/lib/eco_patch.py,$(IDLE_SCOPE))

$(IDLE_WORK)/edits.tcl: $(IDLE_STAMPS)/edits.sum
	ECO_SCOPE="$(IDLE_SCOPE)" openroad -python -no_splash $(TOP_ROOT)/flow/lib/eco_patch.py \
	  $(TOP_WORK)/synth.v $(IDLE_WORK)/synth.v $(IDLE_START) $@.new $(IDLE_WORK)/edits.json $(IDLE_VIEWS)
	mv $@.new $@

idle-edits: $(IDLE_WORK)/edits.tcl

# the edits, placement of the new cells and incremental routing
IDLE_ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=idle_irq,$(IDLE_ORFS))
IDLE_ECO_RESULTS := $(IDLE_WORK)/results/asap7/tenby_wsb/idle_irq
# hold target at FF on the changed registers, as the released top's flavour ECO aims
IDLE_HOLD := ECO_HOLD_TARGET=6 ECO_PORT_HOLD_UNCERTAINTY=20 ECO_HOLD_CELL=HB2xp67_ASAP7_75t_R

$(IDLE_STAMPS)/route.sum: $(IDLE_WORK)/edits.tcl idle-force
	$(call idle_digest,$(IDLE_WORK)/edits.tcl $(IDLE_START) $(TOP_ROOT)/flow/lib/eco_functional.tcl \
	  $(TOP_ROOT)/flow/lib/eco_scratch_route.tcl $(TOP_ROOT)/flow/lib/eco_route_check.tcl $(TOP_SDC) \
	  $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_FF),$(IDLE_HOLD))

$(IDLE_WORK)/route.odb: $(IDLE_STAMPS)/route.sum
	mkdir -p $(IDLE_ECO_RESULTS)
	$(IDLE_ORFS_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/lib/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_functional_eco \
	  ECO_START=$(IDLE_START) ECO_EDITS=$(IDLE_WORK)/edits.tcl ECO_SDC=$(TOP_SDC) $(IDLE_HOLD) \
	  ECO_OUT=$(IDLE_ECO_RESULTS)/6_0_route
	cp $(IDLE_ECO_RESULTS)/6_0_route.odb $@

idle-route: $(IDLE_WORK)/route.odb

# final database and GDS through the flow's last stages, with the partition's layout merged in
$(IDLE_STAMPS)/final.sum: $(IDLE_WORK)/route.odb idle-force
	$(call idle_digest,$(IDLE_WORK)/route.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(WSB_BANK_GDS) $(TOP_ROOT)/scripts/gds_stamp.py \
	  $(TOP_ROOT)/flow/lib/rename_nets.tcl $(TOP_ROOT)/flow/lib/drop_access_points.tcl,)

$(IDLE_WORK)/final.odb: $(IDLE_STAMPS)/final.sum
	cp $(IDLE_WORK)/route.odb $(IDLE_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(IDLE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(IDLE_ECO_RESULTS)/6_final.sdc
	$(IDLE_ORFS_ECO) do-6_report do-gds
	$(PYTHON) $(TOP_ROOT)/scripts/gds_stamp.py $(IDLE_ECO_RESULTS)/6_final.gds
	RENAME_DB=$(IDLE_ECO_RESULTS)/6_final.odb RENAME_OUT=$(IDLE_ECO_RESULTS)/6_final.odb \
	  openroad -no_splash -exit -threads 1 $(TOP_ROOT)/flow/lib/rename_nets.tcl
	DROP_DB=$(IDLE_ECO_RESULTS)/6_final.odb DROP_OUT=$(IDLE_ECO_RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 \
	  $(TOP_ROOT)/flow/lib/drop_access_points.tcl
	cp $(IDLE_ECO_RESULTS)/6_final.odb $@

idle-eco: $(IDLE_WORK)/final.odb

# the own checks on the changed top, with the released partition
IDLE_OWN = OWN_WORK=build/checks/own_idle_irq OWN_TOP_SIGNOFF=build/signoff/tenby_wsb_idle_irq \
  OWN_TOP_FINAL_DB=$(IDLE_ECO_RESULTS)/6_final.odb XCHECK_DESIGN=designs/tenby_wsb_idle_irq.json \
  POWER_BENCH=build/eco_idle_irq/src/tb PIN_ORDER_DB=$(IDLE_ECO_RESULTS)/6_final.odb

idle-own-checks:
	$(MAKE) --no-print-directory -k own-checks pin-order-check $(IDLE_OWN)

# what CI runs on the patched copy
idle-bench: idle-src
	$(SIGNOFF) run signoff/tenby_wsb_idle_irq.toml -j $(THREADS) --only lock,design,bench --out $(CHECKS)/tenby_wsb_idle_irq.bench
