# Jarrah-ERU block build. `make test` is what CI runs; `make signoff` rebuilds
# every level from a clean checkout and runs the whole sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include flow/handoff.mk
include flow/compact.mk
include flow/fast.mk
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
# ROUTING TRIAL OF THE COMMITTED ABSTRACT, EACH DERIVATIVE'S PLACEMENT, EARLY
# SIGN-OFF AND FLOORPLAN, AND THE DELIVERED-CONSTRAINTS CHECK ON ITS BAD CASES
# Once the base is placed, the function checks on the sources, the base's
# checks, the two derivatives and the constraints check's cases (on an ECO
# revision's synthesis) share nothing, so they run side by side.
.PHONY: base-checks
test:
	$(MAKE) place
	$(MAKE) -j 4 --output-sync=recurse signoff-function base-checks derivatives-placed check-sdc-test

base-checks:
	$(MAKE) equivalence equivalence-test
	$(MAKE) early
	$(MAKE) check-floorplan-test hold-report-test link-report-test eco-count-test check-spares-test eco-c-recipe-test
	$(MAKE) check-scan-test check-xprop-test check-credit-monitor-test
	$(MAKE) check-trial-test check-dropin-test

# The derivatives share nothing after synthesis, so CI places them side by side.
.PHONY: derivatives-placed compact-placed fast-placed
derivatives-placed: compact-placed fast-placed
compact-placed:
	$(MAKE) compact-place
	$(MAKE) compact-early
	$(MAKE) check-floorplan-compact
fast-placed:
	$(MAKE) fast-place
	$(MAKE) fast-early
	$(MAKE) check-floorplan-fast

# FULL SIGN-OFF
# Every level is built to GDS with its hand-off views, and gets the whole
# sign-off and the own checks. The base has the floorplan, scan shift,
# four-state reset, alternating case and hold buffer checks, an ECO revision the
# equivalence of its final netlist with its patched RTL, each derivative the
# base's checks on its own layout, and every level the timing models against
# flat timing and the routing trial of its abstract at a top. Every check runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
#
# `make signoff` builds every level's layout and views first, SIGNOFF_JOBS steps
# at a time, then runs SIGNOFF_JOBS sign-offs side by side with SIGNOFF_CORES
# cores each, and then the own checks one level after the other, since they
# share the simulator's build folders. A sign-off of this block holds up to
# 15 GB, and three side by side ran out of the machine's 47 GB (run r27).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 7
SIGNOFF_LEVELS := eru $(addprefix eru_,$(ECO_REVISIONS) $(METAL_REVISIONS)) $(COMPACT) $(FAST)
LAYOUT_TARGET_eru := final
LAYOUT_TARGET_eru_compact := compact
LAYOUT_TARGET_eru_fast := fast
$(foreach revision,$(ECO_REVISIONS) $(METAL_REVISIONS),$(eval LAYOUT_TARGET_eru_$(revision) := $(revision)))

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix signoff-inputs-,$(SIGNOFF_LEVELS)) \
  $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) $(addprefix own-checks-,$(SIGNOFF_LEVELS))

signoff:
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-inputs-,$(SIGNOFF_LEVELS))
	@mkdir -p build/signoff
	@rm -f build/signoff/failed.txt
	@printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_JOBS) -I LEVEL sh -c \
	  'if $(MAKE) --no-print-directory signoff-run-LEVEL > build/signoff/LEVEL.log 2>&1; \
	   then tail -1 build/signoff/LEVEL.log; \
	   else tail -3 build/signoff/LEVEL.log; echo "LEVEL signoff" >> build/signoff/failed.txt; fi'
	@for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory own-checks-$$level || echo "$$level own checks" >> build/signoff/failed.txt; \
	done
	@if [ -s build/signoff/failed.txt ]; then echo "signoff failed:"; cat build/signoff/failed.txt; exit 1; fi
	@echo "signoff: every level passed"

# One level alone
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@$(MAKE) --no-print-directory signoff-inputs-$*
	@failed=""; \
	$(MAKE) --no-print-directory signoff-run-$* || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks-$* || failed="$$failed own checks"; \
	if [ -n "$$failed" ]; then echo "$* failed:$$failed"; exit 1; fi

$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff-inputs-$(level): $(LAYOUT_TARGET_$(level)) handoff-$(level)))

$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$*

# OWN CHECKS OF EACH LEVEL
own-checks-eru:
	@failed=""; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-spares || failed="$$failed check-spares"; \
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_DIR)/6_final.v || failed="$$failed check-scan"; \
	$(MAKE) check-xprop || failed="$$failed check-xprop"; \
	$(MAKE) check-alternating || failed="$$failed check-alternating"; \
	$(MAKE) hold-report || failed="$$failed hold-report"; \
	$(MAKE) check-models-eru check-models-test || failed="$$failed check-models"; \
	$(MAKE) check-sdc-eru || failed="$$failed check-sdc"; \
	$(MAKE) check-trial-eru check-trial-test || failed="$$failed check-trial"; \
	if [ -n "$$failed" ]; then echo "eru failed:$$failed"; exit 1; fi

$(addprefix own-checks-eru_,$(ECO_REVISIONS)): own-checks-eru_%:
	@failed=""; \
	$(MAKE) check-$* || failed="$$failed own checks"; \
	$(MAKE) equivalence-$* || failed="$$failed equivalence"; \
	$(MAKE) check-models-eru_$* || failed="$$failed check-models"; \
	$(MAKE) check-sdc-eru_$* || failed="$$failed check-sdc"; \
	$(MAKE) check-trial-eru_$* || failed="$$failed check-trial"; \
	if [ -n "$$failed" ]; then echo "eru_$* failed:$$failed"; exit 1; fi

# The metal-only revision has the base's own checks on its layout, and its
# netlist is proved against the patched RTL through the revision's synthesis.
own-checks-eru_eco_c:
	@failed=""; \
	$(MAKE) check-eco_c || failed="$$failed own checks"; \
	$(MAKE) equivalence-eco_c || failed="$$failed equivalence"; \
	$(MAKE) hold-report-eco_c || failed="$$failed hold-report"; \
	$(MAKE) check-models-eru_eco_c || failed="$$failed check-models"; \
	$(MAKE) check-sdc-eru_eco_c || failed="$$failed check-sdc"; \
	$(MAKE) check-trial-eru_eco_c || failed="$$failed check-trial"; \
	if [ -n "$$failed" ]; then echo "eru_eco_c failed:$$failed"; exit 1; fi

own-checks-$(COMPACT):
	@failed=""; \
	$(MAKE) check-floorplan-compact || failed="$$failed check-floorplan"; \
	$(MAKE) check-spares-compact || failed="$$failed check-spares"; \
	$(MAKE) check-scan SCAN_NETLIST=$(COMPACT_DIR)/6_final.v SCAN_DIR=build/$(COMPACT)/scan || failed="$$failed check-scan"; \
	$(MAKE) check-xprop || failed="$$failed check-xprop"; \
	$(MAKE) hold-report-compact || failed="$$failed hold-report"; \
	$(MAKE) check-models-$(COMPACT) || failed="$$failed check-models"; \
	$(MAKE) check-sdc-$(COMPACT) || failed="$$failed check-sdc"; \
	$(MAKE) check-trial-$(COMPACT) || failed="$$failed check-trial"; \
	$(MAKE) check-rename-test || failed="$$failed check-rename-test"; \
	if [ -n "$$failed" ]; then echo "$(COMPACT) failed:$$failed"; exit 1; fi

own-checks-$(FAST):
	@failed=""; \
	$(MAKE) check-floorplan-fast || failed="$$failed check-floorplan"; \
	$(MAKE) check-spares-fast || failed="$$failed check-spares"; \
	$(MAKE) check-scan SCAN_NETLIST=$(FAST_DIR)/6_final.v SCAN_DIR=build/$(FAST)/scan || failed="$$failed check-scan"; \
	$(MAKE) check-xprop || failed="$$failed check-xprop"; \
	$(MAKE) hold-report-fast || failed="$$failed hold-report"; \
	$(MAKE) check-models-$(FAST) || failed="$$failed check-models"; \
	$(MAKE) check-sdc-$(FAST) || failed="$$failed check-sdc"; \
	$(MAKE) check-trial-$(FAST) || failed="$$failed check-trial"; \
	$(MAKE) check-dropin-fast || failed="$$failed check-dropin"; \
	if [ -n "$$failed" ]; then echo "$(FAST) failed:$$failed"; exit 1; fi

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

# PICTURES FOR THE README
# runs/layout.png and runs/layout_LEVEL.png, for each derivative whose layout
# differs from the base's, are generated from the final layouts' pictures by
# this target.
.PHONY: picture
picture: $(FLOW_DIR)/6_final.png $(COMPACT_DIR)/6_final.png $(FAST_DIR)/6_final.png
	convert $(FLOW_DIR)/6_final.png -resize 300x runs/layout.png
	convert $(COMPACT_DIR)/6_final.png -resize 300x runs/layout_$(COMPACT).png
	convert $(FAST_DIR)/6_final.png -resize 300x runs/layout_$(FAST).png
