# tenby-wsb build and check targets
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
CHECKS := build/checks

.PHONY: help model-test cases cases-check bench mutants early ci signoff

help:
	@echo "make ci          what CI runs: model, cases, bench and mutants, early checks, partition placement"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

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

mutants:
	$(SIGNOFF) run signoff/wsb_bank.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CHECKS)/wsb_bank.function
	$(SIGNOFF) run signoff/tenby_wsb.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CHECKS)/tenby_wsb.function

# early constraint checks on the placed partition and the synthesized top
early: bank-place bank-views top-synth
	$(SIGNOFF) run signoff/wsb_bank.toml -j $(THREADS) --early $(BANK_RESULTS)/3_place.odb --out $(CHECKS)/wsb_bank.early
	$(SIGNOFF) run signoff/tenby_wsb.toml -j $(THREADS) --early build/tenby_wsb/synth.v --out $(CHECKS)/tenby_wsb.early

# what CI runs on every landing
ci: model-test cases-check mutants ci-bank-place early

include flow/wsb_bank/wsb_bank.mk
include flow/tenby_wsb/tenby_wsb.mk
