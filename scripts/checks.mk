# Own checks beside sign-off. Each target fails on a miss and on anything it cannot run.

PYTHON ?= python3
OWN_WORK ?= build/checks/own
OWN_THREADS ?= 4

# databases and netlists of the flows and of sign-off
OWN_BANK_PLACED ?= build/wsb_bank/results/asap7/wsb_bank/base/3_place.odb
OWN_TOP_PLACED ?= build/tenby_wsb/placed.odb
OWN_BANK_FINAL_DB ?= build/wsb_bank/results/asap7/wsb_bank/eco/6_final.odb
OWN_TOP_FINAL_DB ?= build/tenby_wsb/results/asap7/tenby_wsb/eco/6_final.odb
OWN_BANK_SIGNOFF ?= build/signoff/wsb_bank
OWN_TOP_SIGNOFF ?= build/signoff/tenby_wsb
OWN_BANK_FINAL ?= $(OWN_BANK_SIGNOFF)/layout/final.v
OWN_TOP_FINAL ?= $(OWN_TOP_SIGNOFF)/layout/final.v

.PHONY: xcheck scan-check vt-check channel-check ir-sum power-check flat-timing own-checks own-checks-ci

# four-state reset check, on the RTL unless netlists are given
XCHECK_DESIGN ?= designs/tenby_wsb.json
xcheck:
	$(PYTHON) scripts/xcheck.py --work $(OWN_WORK)/xcheck$(if $(BANK_NETLIST)$(TOP_NETLIST),_netlist) --design $(XCHECK_DESIGN) \
		$(if $(BANK_NETLIST),--bank-netlist $(BANK_NETLIST)) $(if $(TOP_NETLIST),--top-netlist $(TOP_NETLIST))

# scan shift, for example LEVEL=wsb_bank NETLIST=... or LEVEL=tenby_wsb NETLIST=top.v BANK_NETLIST=bank.v
# Icarus keeps unknowns but takes hours on the top, so Verilator is the default there. The
# partition is shifted in Icarus by own-checks.
LEVEL ?= wsb_bank
SCAN_SIMULATOR ?= verilator
scan-check:
	@test -n "$(NETLIST)" || { echo "cannot run: scan-check needs NETLIST="; exit 1; }
	$(PYTHON) scripts/scan_check.py --level $(LEVEL) --simulator $(SCAN_SIMULATOR) --jobs $(OWN_THREADS) \
		--work $(OWN_WORK)/scan_$(LEVEL) $(NETLIST) $(if $(filter tenby_wsb,$(LEVEL)),$(BANK_NETLIST))

# SLVT share; PATH:COUNT counts a level COUNT times
VT_INPUTS ?= $(OWN_BANK_PLACED)
vt-check:
	openroad -python -no_splash scripts/vt_check.py $(VT_INPUTS)

CHANNEL_TOP ?= $(OWN_TOP_PLACED)
CHANNEL_BANK ?= $(OWN_BANK_PLACED)
channel-check:
	openroad -python -no_splash scripts/channel_check.py $(CHANNEL_TOP) $(CHANNEL_BANK)

ir-sum:
	$(PYTHON) scripts/ir_sum.py wsb_bank=$(OWN_BANK_SIGNOFF)/report.json tenby_wsb=$(OWN_TOP_SIGNOFF)/report.json

POWER_BENCH ?= tb
power-check:
	$(PYTHON) scripts/power_check.py --work $(OWN_WORK)/power --threads $(OWN_THREADS) --bench $(POWER_BENCH) \
		--bank-netlist $(OWN_BANK_FINAL) --top-netlist $(OWN_TOP_FINAL) \
		--bank-spef $(OWN_BANK_SIGNOFF)/parasitics/TT.spef --top-spef $(OWN_TOP_SIGNOFF)/parasitics/TT.spef

# one OpenSTA session for each mode and corner
flat-timing:
	mkdir -p $(OWN_WORK)/flat
	failed=0; for mode in func shift; do for corner in SS TT FF; do \
		log=$(OWN_WORK)/flat/$$mode.$$corner.log; status=0; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(OWN_TOP_SIGNOFF) FLAT_BANK=$(OWN_BANK_SIGNOFF) \
			sta -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=$$?; \
		grep -E '^(FLAT|cannot run)' $$log || echo "cannot run: no result in $$log"; \
		test $$status -eq 0 || failed=1; \
	done; done; test $$failed -eq 0

# channel-check needs the placed top, which CI does not build
own-checks-ci: xcheck vt-check

# after a whole sign-off run of both levels; independent, so make -j runs them side by side
OWN_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))
OWN_SCAN_THREADS ?= 2
OWN_POWER_THREADS ?= 4
OWN_FLAT_THREADS ?= 2
OWN_CHECKS := own-xcheck-rtl own-xcheck-netlist own-scan-bank own-scan-top own-vt own-channel own-ir own-power own-flat
.PHONY: $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)
own-xcheck-rtl:
	$(OWN_MAKE) xcheck
own-xcheck-netlist:
	$(OWN_MAKE) xcheck BANK_NETLIST=$(OWN_BANK_FINAL) TOP_NETLIST=$(OWN_TOP_FINAL)
own-scan-bank:
	$(OWN_MAKE) scan-check LEVEL=wsb_bank NETLIST=$(OWN_BANK_FINAL) SCAN_SIMULATOR=icarus OWN_THREADS=$(OWN_SCAN_THREADS)
own-scan-top:
	$(OWN_MAKE) scan-check LEVEL=tenby_wsb NETLIST=$(OWN_TOP_FINAL) BANK_NETLIST=$(OWN_BANK_FINAL) OWN_THREADS=$(OWN_SCAN_THREADS)
own-vt:
	$(OWN_MAKE) vt-check VT_INPUTS="$(OWN_BANK_FINAL):8 $(OWN_TOP_FINAL)"
own-channel:
	$(OWN_MAKE) channel-check CHANNEL_TOP=$(OWN_TOP_FINAL_DB) CHANNEL_BANK=$(OWN_BANK_FINAL_DB)
own-ir:
	$(OWN_MAKE) ir-sum
own-power:
	$(OWN_MAKE) power-check OWN_THREADS=$(OWN_POWER_THREADS)
own-flat:
	$(OWN_MAKE) flat-timing OWN_THREADS=$(OWN_FLAT_THREADS)
