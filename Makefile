# ----------------------------------------------------------------
# Makefile: build, test and sign-off targets of Sobralia-SIC
# ----------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/sobralia.toml
BUILD      := build

.PHONY: all test model unit bench-signoff ci ci-flow signoff signoff-run clean

all: test

# ----------------------------------------------------------------
# Verification
# ----------------------------------------------------------------

model:
	$(PYTHON) -m model.vectors
	$(PYTHON) -m model.selftest

unit:
	bash tests/unit/run.sh

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

test: model unit bench-signoff

# ----------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------

-include flow/flow.mk
include scripts/checks.mk

ci-flow: gpl flow-check early floorplan-check

ci: test ci-flow

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# Every stage to GDS and the hand-off views, the sign-off command in both
# modes, then the project's own checks. Both parts run even when the
# command fails, and the target fails if either did. The antenna check
# of the GDS needs nothing from the command, so it runs beside it.
# The final layout is the ECO stage's, which [files] names too.
FINAL_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/sobralia/eco
FINAL_CHECKS   = CHECKS_FINAL_ODB=$(FINAL_RESULTS)/6_final.odb CHECKS_SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v \
                 CHECKS_SPEF_SLOW=$(FINAL_RESULTS)/6_final.spef CHECKS_SPEF_FAST=$(FINAL_RESULTS)/6_final.spef \
                 CHECKS_RESTART_LOG=$(BUILD)/signoff/full/bench/run.test=restart.log \
                 CHECKS_GDS=$(FINAL_RESULTS)/6_final.gds

signoff: views
	@status=0; mkdir -p $(BUILD)/checks; \
	$(MAKE) --no-print-directory antenna-gds $(FINAL_CHECKS) > $(BUILD)/checks/antenna_gds.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS) CHECKS_DONE=antenna-gds || status=1; \
	wait $$antenna; antenna_status=$$?; cat $(BUILD)/checks/antenna_gds.log; \
	if [ $$antenna_status -ne 0 ]; then echo "CHECKS FAIL: antenna-gds"; status=1; fi; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
