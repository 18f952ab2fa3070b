# tenby-wsb build and check targets
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
CHECKS := build/checks

.PHONY: help model-test cases cases-check bench function-bank function-top mutants early top-synth-early ci views layout signoff

help:
	@echo "make ci          what CI runs: model, cases, bench and mutants, early checks, partition placement"
	@echo "make views       the partition's abstract views for the top (LEF, Liberty at SS, TT and FF)"
	@echo "make layout      both levels to GDS"
	@echo "make signoff     both levels to GDS, then sign-off of each and the own checks"

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

# functional checks
bench:
	$(SIGNOFF) run signoff/tenby_wsb.toml -j $(THREADS) --only lock,design,bench --out $(CHECKS)/tenby_wsb.bench

function-bank:
	$(SIGNOFF) run signoff/wsb_bank.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CHECKS)/wsb_bank.function

function-top:
	$(SIGNOFF) run signoff/tenby_wsb.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CHECKS)/tenby_wsb.function

mutants: function-bank function-top

# early constraint checks on the placed partition and the synthesized top
# The partition's views come from its placement here (ideal clock), so that CI need not route it.
early: bank-place top-synth-early
	$(SIGNOFF) run signoff/wsb_bank.toml -j $(THREADS) --early $(BANK_RESULTS)/3_place.odb --out $(CHECKS)/wsb_bank.early
	$(SIGNOFF) run signoff/tenby_wsb.toml -j $(THREADS) --early build/tenby_wsb/synth.v --out $(CHECKS)/tenby_wsb.early

# what CI runs on every landing: three lanes side by side, each a list of steps run one after
# the other (a lane's later step may read what its earlier one built). The function checks take
# most of the time, mutants above all, so each gets a lane of its own; the partition's placement
# and the early constraint checks on it take the third. Every step runs whatever failed before it,
# its log is printed whole once the lanes are done, and the target fails if any step failed.
# Threads: signoff jobs for the two function lanes, and the partition's placement.
CI_LANE_1 := model-test cases-check xcheck function-bank idle-bench credit-bench
CI_LANE_2 := function-top
CI_LANE_3 := ci-bank-place vt-check early credit-bank-bench credit-xcheck
CI_STEPS := $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)
CI_BANK_JOBS ?= 4
CI_TOP_JOBS ?= 8
CI_PLACE_THREADS ?= 4

ci:
	@mkdir -p build/ci; rm -f build/ci/*.status build/ci/*.log; \
	lane() { threads=$$1; shift; for step in "$$@"; do start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $$threads > build/ci/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > build/ci/$$step.status; done; }; \
	start=$$(date +%s); \
	lane "THREADS=$(CI_BANK_JOBS)" $(CI_LANE_1) & \
	lane "THREADS=$(CI_TOP_JOBS)" $(CI_LANE_2) & \
	lane "THREADS=$(CI_BANK_JOBS) BANK_THREADS=$(CI_PLACE_THREADS) TOP_THREADS=$(CI_PLACE_THREADS)" $(CI_LANE_3) & \
	wait; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci step $$step"; cat build/ci/$$step.log; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ -f build/ci/$$step.status ]; then read result seconds < build/ci/$$step.status; else result=FAILED; seconds=0; fi; \
	  echo "ci step $$step: $$result ($$seconds s)"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "ci: $$passed passed, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) min"; test $$failed -eq 0

top-synth-early:
	$(MAKE) --no-print-directory bank-views BANK_VIEW_STAGE=place
	$(MAKE) --no-print-directory top-synth

# hand-off and layout
views: bank-views

# The partition to its views and GDS, then the top in a make of its own, which reads the views
# as they are once built.
layout:
	$(MAKE) --no-print-directory bank-views bank-gds
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory idle-eco
	$(MAKE) --no-print-directory credit-bank-views credit-eco

# Each level is signed off whole. The partition's run goes beside the top's flow, which does not
# read it, and so does release 1.2's partition ECO. The top's run follows both, since its levels
# check reads the partition's run. Release 1.2's partition run and the two ECOs on the released
# top's final database (release 1.1's, then release 1.2's) go beside the top's run, and the two
# ECO tops' runs follow one after the other. The own checks of the three tops then run one set
# after the other, since side by side their power trace builds (about 12 GB each) ran out of memory. A
# failing verdict does not stop the later runs, and the target fails at the end if any of them
# failed. Each step's wall time is printed.
SIGNOFF_BANK_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 10
OWN_JOBS ?= 5
signoff:
	@mkdir -p build/signoff; start=$$(date +%s); status=0; \
	step() { echo "signoff: $$1 $$2 after $$(( ($$(date +%s) - start) / 60 )) min"; }; \
	run() { $(SIGNOFF) run signoff/$$1.toml -j $$2 --out build/signoff/$$1 > build/signoff/$$1.log 2>&1; \
	  echo $$? > build/signoff/$$1.status; }; \
	verdict() { tail -n $$2 build/signoff/$$1.log; test "$$(cat build/signoff/$$1.status)" = 0 || status=1; \
	  step "sign-off of $$1" "exit status $$(cat build/signoff/$$1.status)"; }; \
	$(MAKE) --no-print-directory bank-views bank-gds || { step "partition flow" FAILED; exit 1; }; \
	step "partition views and GDS" done; \
	run wsb_bank $(SIGNOFF_BANK_JOBS) & \
	( $(MAKE) --no-print-directory credit-bank-views > build/signoff/credit_bank.log 2>&1; echo $$? > build/signoff/credit_bank.status ) & \
	$(MAKE) --no-print-directory top-eco || status=1; \
	step "top flow" $$([ $$status -eq 0 ] && echo done || echo FAILED); \
	wait; verdict wsb_bank 25; \
	tail -n 5 build/signoff/credit_bank.log; test "$$(cat build/signoff/credit_bank.status)" = 0 || status=1; \
	step "release 1.2 partition ECO" "exit status $$(cat build/signoff/credit_bank.status)"; \
	run tenby_wsb $(SIGNOFF_TOP_JOBS) & \
	run wsb_bank_credit_clear $(SIGNOFF_BANK_JOBS) & \
	$(MAKE) --no-print-directory idle-eco || status=1; \
	step "release 1.1 ECO" $$([ $$status -eq 0 ] && echo done || echo FAILED); \
	$(MAKE) --no-print-directory credit-eco || status=1; \
	step "release 1.2 top ECO" $$([ $$status -eq 0 ] && echo done || echo FAILED); \
	wait; verdict tenby_wsb 40; verdict wsb_bank_credit_clear 25; \
	run tenby_wsb_idle_irq $(SIGNOFF_TOP_JOBS); verdict tenby_wsb_idle_irq 40; \
	run tenby_wsb_credit_clear $(SIGNOFF_TOP_JOBS); verdict tenby_wsb_credit_clear 40; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) own-checks || status=1; \
	step "own checks, release 1.0.1" done; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) idle-own-checks || status=1; \
	step "own checks, release 1.1" done; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) credit-own-checks || status=1; \
	step "own checks, release 1.2" done; \
	echo "signoff: exit status $$status"; test $$status -eq 0

include flow/wsb_bank/wsb_bank.mk
include flow/tenby_wsb/tenby_wsb.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/idle_irq/eco.mk
include eco/credit_clear/eco.mk
