# Jarrah-ERU block build. `make test` is what CI runs; `make signoff` rebuilds
# every level from a clean checkout and runs the whole sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include flow/handoff.mk
include flow/compact.mk
include tools/equiv.mk
include tools/sim.mk
include eco/eco.mk

SIGNOFF ?= signoff
CONFIG := signoff/eru.toml

.PHONY: test signoff-function signoff lint

# FUNCTION CHECKS ON THE SOURCES
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# CI: SOURCES, FLOW THROUGH PLACEMENT, EQUIVALENCE, EARLY SIGN-OFF, FLOORPLAN,
# ROUTING TRIAL OF THE COMMITTED ABSTRACT, AND THE COMPACT DERIVATIVE'S
# PLACEMENT, EARLY SIGN-OFF AND FLOORPLAN
test: signoff-function
	$(MAKE) place
	$(MAKE) equivalence equivalence-test
	$(MAKE) early
	$(MAKE) check-floorplan-test hold-report-test eco-count-test
	$(MAKE) check-scan-test check-xprop-test check-credit-monitor-test
	$(MAKE) check-trial-test
	$(MAKE) compact-place
	$(MAKE) compact-early
	$(MAKE) check-floorplan-compact

# FULL SIGN-OFF
# The base and each ECO revision are built to GDS with their hand-off views, and
# each gets the whole sign-off and the own checks: for an ECO revision also the
# equivalence of its final netlist with its patched RTL, and for every revision
# the timing models against flat timing (both added after release 1.0, whose
# run had them run by hand on the same build), and the routing trial of its
# abstract at a top (added for release 1.0.1). The compact derivative gets the
# base's checks on its own layout (added for release 1.1). Every check runs even
# when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-eru $(addprefix signoff-,$(ECO_REVISIONS)) signoff-$(COMPACT)

signoff:
	@failed=""; \
	for revision in eru $(ECO_REVISIONS) $(COMPACT); do \
	  $(MAKE) --no-print-directory signoff-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff: every revision passed"

signoff-eru: final handoff-eru
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/eru || failed="$$failed signoff"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_DIR)/6_final.v || failed="$$failed check-scan"; \
	$(MAKE) check-xprop || failed="$$failed check-xprop"; \
	$(MAKE) check-alternating || failed="$$failed check-alternating"; \
	$(MAKE) hold-report || failed="$$failed hold-report"; \
	$(MAKE) check-models-eru check-models-test || failed="$$failed check-models"; \
	$(MAKE) check-trial-eru check-trial-test || failed="$$failed check-trial"; \
	if [ -n "$$failed" ]; then echo "eru failed:$$failed"; exit 1; fi

$(addprefix signoff-,$(ECO_REVISIONS)): signoff-%: % handoff-eru_%
	@failed=""; \
	$(SIGNOFF) run signoff/eru_$*.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/eru_$* || failed="$$failed signoff"; \
	$(MAKE) check-$* || failed="$$failed own checks"; \
	$(MAKE) equivalence-$* || failed="$$failed equivalence"; \
	$(MAKE) check-models-eru_$* || failed="$$failed check-models"; \
	$(MAKE) check-trial-eru_$* || failed="$$failed check-trial"; \
	if [ -n "$$failed" ]; then echo "eru_$* failed:$$failed"; exit 1; fi

signoff-$(COMPACT): compact handoff-$(COMPACT)
	@failed=""; \
	$(SIGNOFF) run signoff/$(COMPACT).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(COMPACT) || failed="$$failed signoff"; \
	$(MAKE) check-floorplan-compact || failed="$$failed check-floorplan"; \
	$(MAKE) check-scan SCAN_NETLIST=$(COMPACT_DIR)/6_final.v SCAN_DIR=build/$(COMPACT)/scan || failed="$$failed check-scan"; \
	$(MAKE) check-xprop || failed="$$failed check-xprop"; \
	$(MAKE) hold-report-compact || failed="$$failed hold-report"; \
	$(MAKE) check-models-$(COMPACT) || failed="$$failed check-models"; \
	$(MAKE) check-trial-$(COMPACT) || failed="$$failed check-trial"; \
	if [ -n "$$failed" ]; then echo "$(COMPACT) failed:$$failed"; exit 1; fi

# OWN CHECKS
# The alternating growth case passes at 100.00 segments per 100 cycles but stays out of the sign-off
# bench, which takes at most 12 runs. This target runs it alone and prints its rate.
.PHONY: check-alternating
check-alternating: $(SIM_DIR)/verilator/eru_tb
	$(SIM_DIR)/verilator/eru_tb +test=alternating +period_ns=1.0 > $(SIM_DIR)/alternating.log 2>&1; \
	  grep -E '^(FIGURE|ERROR)' $(SIM_DIR)/alternating.log; \
	  grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/alternating.log | tail -1 | grep -qx 'BENCH PASS'

# Cycle model of the spill credits: the planned accounting must keep the queue and latency
# bounds on every pattern, and an accounting that releases on every strip must break them.
.PHONY: check-credit-model
check-credit-model:
	python3 scripts/credit_model.py --design 1 --design 2
	@if python3 scripts/credit_model.py --design bad > /dev/null; then \
	  echo "credit model accepted the accounting that releases on every strip"; exit 1; \
	else echo "credit model rejected the accounting that releases on every strip"; fi

# PICTURE FOR THE README
# runs/layout.png is generated from the final layout's picture by this target.
.PHONY: picture
picture: $(FLOW_DIR)/6_final.png
	convert $< -resize 300x runs/layout.png
