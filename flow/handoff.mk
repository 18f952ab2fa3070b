# Hand-off views of both levels for chip integration

# Packing reads the databases that make signoff left behind and never starts a flow stage, so a
# hand-off cannot set off hours of place and route because a flow file changed since the run.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR).work
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := wsb_bank tenby_wsb

# The run names the record in runs/, and the commit is the checkout's unless told otherwise.
# Set HANDOFF_COMMIT when the databases were built from another commit than the one checked out.
HANDOFF_RUN_wsb_bank ?= B10
HANDOFF_RUN_tenby_wsb ?= T15
HANDOFF_COMMIT ?= $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain --untracked-files=no -- rtl flow constraints),-dirty)
HANDOFF_COMMIT_wsb_bank ?= $(HANDOFF_COMMIT)
HANDOFF_COMMIT_tenby_wsb ?= $(HANDOFF_COMMIT)

# routed databases and GDS
HANDOFF_BANK_DB ?= $(BANK_ECO_RESULTS)/6_final.odb
HANDOFF_BANK_GDS ?= $(BANK_ECO_RESULTS)/6_final.gds
HANDOFF_BANK_VIEWS ?= $(BANK_WORK)/views
HANDOFF_TOP_DB ?= $(TOP_WORK)/eco.odb
HANDOFF_TOP_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/tenby_wsb/views

# Each entry is the name in the hand-off folder, then the file it is copied from. The netlist and
# parasitics are those of the sign-off run, and each mode's SDC comes twice: as written, and as
# the sign-off command resolved it at each corner (every port budget tied to a named register),
# which reads without the command's helper.
handoff_signed_off = $(1).v=$(HANDOFF_SIGNOFF)/$(1)/layout/final.v \
	$(foreach corner,SS TT FF,$(1)_$(corner).spef=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef) \
	$(foreach mode,func shift,$(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc \
		$(foreach corner,SS TT FF,$(1)_$(mode)_$(corner).sdc=$(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/effective.sdc))

HANDOFF_FILES_wsb_bank = wsb_bank.odb=$(HANDOFF_BANK_DB) wsb_bank.gds=$(HANDOFF_BANK_GDS) \
	wsb_bank.lef=$(HANDOFF_BANK_VIEWS)/wsb_bank.lef \
	$(foreach corner,SS TT FF,wsb_bank_$(corner).lib=$(HANDOFF_BANK_VIEWS)/wsb_bank_$(corner).lib) \
	$(call handoff_signed_off,wsb_bank)

HANDOFF_FILES_tenby_wsb = $(subst =$(TOP_ROOT)/,=,tenby_wsb.odb=$(HANDOFF_TOP_DB) tenby_wsb.gds=$(HANDOFF_TOP_GDS)) \
	tenby_wsb.lef=$(HANDOFF_TOP_VIEWS)/tenby_wsb.lef \
	$(foreach corner,SS TT FF,tenby_wsb_$(corner).lib=$(HANDOFF_TOP_VIEWS)/tenby_wsb_$(corner).lib) \
	tenby_wsb_pe_pins.csv=$(PIN_ORDER_TABLE) \
	$(call handoff_signed_off,tenby_wsb)

handoff_sources = $(foreach entry,$(1),$(lastword $(subst =, ,$(entry))))

define handoff_inputs
	@for file in $(1); do \
		test -s $$file || { echo "cannot run: $$file missing or empty"; exit 1; }; \
	done
endef

# A level is packed into a fresh folder that replaces the old one only when complete.
define handoff_pack
	$(call handoff_inputs,$(call handoff_sources,$(HANDOFF_FILES_$(1))))
	rm -rf $(HANDOFF_DIR)/$(1).new && mkdir -p $(HANDOFF_DIR)/$(1).new
	@for entry in $(HANDOFF_FILES_$(1)); do \
		cp $${entry#*=} $(HANDOFF_DIR)/$(1).new/$${entry%%=*}; \
	done
	@commit=$(HANDOFF_COMMIT_$(1)); test -n "$$commit" || { echo "cannot run: no commit for $(1)"; exit 1; }; \
	{ printf 'file\tbytes\tsha256\trun\tcommit\tsource\n'; \
	for entry in $(HANDOFF_FILES_$(1)); do \
		file=$(HANDOFF_DIR)/$(1).new/$${entry%%=*}; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $${entry%%=*} $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) \
			"$(HANDOFF_RUN_$(1))" "$$commit" $${entry#*=}; \
	done; } > $(HANDOFF_DIR)/$(1).new/MANIFEST.tsv
	rm -rf $(HANDOFF_DIR)/$(1) && mv $(HANDOFF_DIR)/$(1).new $(HANDOFF_DIR)/$(1)
	@echo "hand-off $(1): $(words $(HANDOFF_FILES_$(1))) files from run $(HANDOFF_RUN_$(1)) in $(HANDOFF_DIR)/$(1)"
endef

# The parasitics must come from a sign-off run of the database being handed over, so the run
# has to be newer than it.
define handoff_fresh
	@test $(2) -ot $(HANDOFF_SIGNOFF)/$(1)/layout/final.v || \
		{ echo "cannot run: $(HANDOFF_SIGNOFF)/$(1) is older than $(2), sign the level off again"; exit 1; }
endef

.PHONY: handoff handoff-wsb_bank handoff-tenby_wsb handoff-views-tenby_wsb handoff-check pin-order-check

handoff: handoff-wsb_bank handoff-tenby_wsb

# The partition's LEF and Liberty are those of make bank-views. Views written later from an
# earlier stage (top-synth-early writes ideal-clock views into the same folder) must not be
# handed over, so they have to be newer than the database and carry the clock-tree path.
handoff-wsb_bank:
	$(call handoff_inputs,$(call handoff_sources,$(HANDOFF_FILES_wsb_bank)))
	$(call handoff_fresh,wsb_bank,$(HANDOFF_BANK_DB))
	@test $(HANDOFF_BANK_DB) -ot $(HANDOFF_BANK_VIEWS)/wsb_bank_SS.lib && \
		grep -q max_clock_tree_path $(HANDOFF_BANK_VIEWS)/wsb_bank_SS.lib || \
		{ echo "cannot run: $(HANDOFF_BANK_VIEWS) does not hold views of $(HANDOFF_BANK_DB), run make bank-views"; exit 1; }
	$(call handoff_pack,wsb_bank)

# The top flow writes no abstract, so the top's LEF and Liberty are written here from its routed
# database by flow/lib/views.tcl, as for the partition, one corner a session.
HANDOFF_TOP_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK)/tenby_wsb) FLOW_VARIANT=base \
	NUM_CORES=$(HANDOFF_THREADS) TOP_ROOT=$(TOP_ROOT) TOP_OUTLINE_MK=$(TOP_WORK)/outline.mk \
	WSB_BANK_LEF=$(WSB_BANK_LEF) WSB_BANK_LIB_SS=$(WSB_BANK_LIB_SS) WSB_BANK_LIB_TT=$(WSB_BANK_LIB_TT) \
	WSB_BANK_LIB_FF=$(WSB_BANK_LIB_FF) WSB_BANK_GDS=$(WSB_BANK_GDS)

handoff-views-tenby_wsb:
	$(call handoff_inputs,$(HANDOFF_TOP_DB) $(WSB_BANK_LIB_SS) $(WSB_BANK_LIB_TT) $(WSB_BANK_LIB_FF))
	rm -rf $(HANDOFF_TOP_VIEWS) && mkdir -p $(HANDOFF_TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/tenby_wsb_func.sdc > $(HANDOFF_WORK)/tenby_wsb/tenby_wsb_views.sdc
	for corner in SS TT FF; do \
		$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/lib/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DB=$(abspath $(HANDOFF_TOP_DB)) VIEW_STAGE=final \
			VIEW_SDC=$(abspath $(HANDOFF_WORK)/tenby_wsb/tenby_wsb_views.sdc) \
			VIEW_DIR=$(abspath $(HANDOFF_TOP_VIEWS)) || exit 1; \
	done

# The top's views are written below, so they are left out of the first input check.
handoff-tenby_wsb:
	$(call handoff_inputs,$(call handoff_sources,$(foreach entry,$(HANDOFF_FILES_tenby_wsb),$(if $(findstring $(HANDOFF_TOP_VIEWS)/,$(entry)),,$(entry)))))
	$(call handoff_fresh,tenby_wsb,$(HANDOFF_TOP_DB))
	openroad -python -no_splash -threads 1 scripts/check_pin_order.py $(HANDOFF_TOP_DB) $(PIN_ORDER_TABLE)
	$(MAKE) --no-print-directory handoff-views-tenby_wsb
	$(call handoff_pack,tenby_wsb)

handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_LEVELS)

# The table is the PE-edge order offered to the PE-array owner. It is checked against the
# routed top, and against any other database given as PIN_ORDER_DB.
PIN_ORDER_DB ?= $(TOP_WORK)/eco.odb
PIN_ORDER_TABLE ?= doc/pe_pin_order.csv
pin-order-check:
	openroad -python -no_splash -threads 1 scripts/check_pin_order.py $(PIN_ORDER_DB) $(PIN_ORDER_TABLE)
