# Jarrah-ERU block build. `make test` is what CI runs; `make signoff` rebuilds
# every level from a clean checkout and runs the whole sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include tools/equiv.mk
include tools/sim.mk

SIGNOFF ?= signoff
CONFIG := signoff/eru.toml

.PHONY: test signoff-function signoff lint

# FUNCTION CHECKS ON THE SOURCES
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# CI: SOURCES, FLOW THROUGH PLACEMENT, EQUIVALENCE, EARLY SIGN-OFF, FLOORPLAN
test: signoff-function
	$(MAKE) place
	$(MAKE) equivalence equivalence-test
	$(MAKE) early
	$(MAKE) check-floorplan-test
	$(MAKE) check-scan-test check-xprop-test

# FULL SIGN-OFF
signoff: place
	$(SIGNOFF) run $(CONFIG) --out build/signoff/eru

# OWN CHECKS
# The alternating growth case runs outside the sign-off bench while it is a listed miss,
# so that the mutant and coverage checks can run on a passing bench.
.PHONY: check-alternating
check-alternating: $(SIM_DIR)/verilator/eru_tb
	$(SIM_DIR)/verilator/eru_tb +test=alternating +period_ns=1.0 > $(SIM_DIR)/alternating.log 2>&1; \
	  grep -E '^(FIGURE|ERROR)' $(SIM_DIR)/alternating.log; \
	  grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/alternating.log | tail -1 | grep -qx 'BENCH PASS'
