HANDOFF_DIR := build/handoff
REVISIONS := eru eru_eco_a eru_eco_b eru_compact
LAYOUT_eru := $(FLOW_DIR)
LAYOUT_eru_eco_a := build/eco_a/flow
LAYOUT_eru_eco_b := build/eco_b/flow
LAYOUT_eru_compact := build/eru_compact/flow
HANDOFF_SCRIPTS := flow/settings.tcl flow/checks.tcl

# Runs one view's step with its log and notes its wall time beside the views.
define handoff_timed
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(2) > $(3) 2>&1 || { tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(dir $(3))times.txt
endef

.PHONY: handoff $(REVISIONS:%=handoff-%) $(REVISIONS:%=views-%) check-abstract-test

handoff: $(REVISIONS:%=handoff-%)

# MODEL CONSTRAINTS
# A run-time copy of the functional constraints without set_driving_cell, for
# the timing models only.
HANDOFF_SDC := $(HANDOFF_DIR)/sdc/eru_func.sdc

$(HANDOFF_SDC): constraints/eru_func.sdc constraints/eru_common.sdc constraints/eru_period.sdc
	@mkdir -p $(@D)
	cp constraints/eru_func.sdc constraints/eru_period.sdc $(@D)/
	sed '/^set_driving_cell/d' constraints/eru_common.sdc > $(@D)/eru_common.sdc
	! grep -n set_driving_cell $@ $(@D)/eru_common.sdc

# VIEWS OF ONE REVISION
# $(1) is the revision, $(2) its layout folder.
define handoff_revision
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).pins.csv \
  $(HANDOFF_DIR)/$(1)/$(1).checked $(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1)_fast.lib \
  $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).pins.csv: $(2)/6_final.def scripts/pin_order.py
	$$(call handoff_timed,pins,$(PYTHON) scripts/pin_order.py $$< $$@ --target handoff-$(1),$$(@D)/logs/pins.log)

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v &: $(2)/6_final.def flow/handoff_abstract.tcl flow/views.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_timed,abstract,ERU_LAYOUT=$(2) ERU_VIEWS=$$(@D) ERU_REVISION=$(1) \
	  $(PNR) flow/handoff_abstract.tcl,$$(@D)/logs/abstract.log)

$(HANDOFF_DIR)/$(1)/$(1).checked: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v flow/handoff_check.tcl
	$$(call handoff_timed,abstract_check,ERU_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef ERU_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  $(PNR) flow/handoff_check.tcl,$$(@D)/logs/abstract_check.log)
	touch $$@

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef &: $(2)/6_final.def flow/handoff_spef.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_timed,spef,ERU_LAYOUT=$(2) ERU_VIEWS=$$(@D) ERU_REVISION=$(1) \
	  $(PNR) flow/handoff_spef.tcl,$$(@D)/logs/spef.log)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(HANDOFF_SDC) flow/handoff_model.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_timed,model_$$*,ERU_LAYOUT=$(2) ERU_VIEWS=$$(@D) ERU_REVISION=$(1) ERU_CORNER=$$* ERU_SDC=$(HANDOFF_SDC) \
	  $(PNR) flow/handoff_model.tcl,$$(@D)/logs/model_$$*.log)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/eru_%.sdc constraints/eru_common.sdc constraints/eru_period.sdc $(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
  $(HANDOFF_DIR)/$(1)/$(1)_fast.spef flow/handoff_sdc.tcl flow/views.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_timed,sdc_$$*,ERU_LAYOUT=$(2) ERU_VIEWS=$$(@D) ERU_REVISION=$(1) ERU_MODE=$$* \
	  $(PNR) flow/handoff_sdc.tcl,$$(@D)/logs/sdc_$$*.log)

# The abstract and the pin order are committed under views/.
views-$(1): handoff-$(1)
	@mkdir -p views/$(1)
	cp $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).pins.csv views/$(1)/
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision),$(LAYOUT_$(revision)))))

# ABSTRACT CHECK
# The check must pass the base abstract and reject every damaged copy for the
# reason that the case's '# expect:' line gives.
check-abstract-test: $(HANDOFF_DIR)/eru/eru.checked
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in tests/cases/abstract_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(HANDOFF_DIR)/eru/eru.lef > $(HANDOFF_DIR)/cases/$$name.lef; \
	  if ERU_LEF=$(HANDOFF_DIR)/cases/$$name.lef ERU_NETLIST=$(HANDOFF_DIR)/eru/eru.v \
	      $(PNR) flow/handoff_check.tcl > $(HANDOFF_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(HANDOFF_DIR)/cases/$$name.log; then \
	    tail -20 $(HANDOFF_DIR)/cases/$$name.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done

# TIMING MODELS AGAINST FLAT TIMING
# Each revision's model at each corner is timed in a top that holds it as its
# one instance, and the routed layout with that corner's SPEF is timed alone,
# both under the same port constraints of the functional mode. The worst setup
# and hold slack of every port must agree within MODEL_TOLERANCE ps.
MODEL_TOLERANCE := 2
MODEL_SCRIPTS := flow/handoff_compare.tcl scripts/model_compare.py $(HANDOFF_SCRIPTS)

.PHONY: check-models $(REVISIONS:%=check-models-%) check-models-test
check-models: $(REVISIONS:%=check-models-%)

define model_revision
check-models-$(1): $(HANDOFF_DIR)/$(1)/compare/checked

$(HANDOFF_DIR)/$(1)/compare/checked: $(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1)_fast.lib \
  $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1).v $(MODEL_SCRIPTS)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/model_compare.py sdc $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_func.sdc \
	  $$(@D)/ports.sdc $$(@D)/top.v
	@for corner in slow fast; do \
	  for side in flat model; do \
	    ERU_LAYOUT=$(2) ERU_VIEWS=$(HANDOFF_DIR)/$(1) ERU_REVISION=$(1) ERU_CORNER=$$$$corner ERU_SIDE=$$$$side \
	      $(PNR) flow/handoff_compare.tcl > $$(@D)/$$$${side}_$$$$corner.log 2>&1 \
	      || { tail -20 $$(@D)/$$$${side}_$$$$corner.log; echo "$(1): $$$$side timing at $$$$corner failed"; exit 1; }; \
	  done; \
	  echo "$(1), $$$$corner corner:"; \
	  $(PYTHON) scripts/model_compare.py compare $$(@D)/flat_$$$$corner.tsv $$(@D)/model_$$$$corner.tsv \
	    --tolerance $(MODEL_TOLERANCE) || exit 1; \
	done
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call model_revision,$(revision),$(LAYOUT_$(revision)))))

# The slow model in place of the fast one, as a session with both corners
# loaded would write it, must fail against the fast flat timing.
check-models-test: $(HANDOFF_DIR)/eru/compare/checked
	@ERU_LAYOUT=$(FLOW_DIR) ERU_VIEWS=$(HANDOFF_DIR)/eru ERU_REVISION=eru ERU_CORNER=fast ERU_SIDE=model \
	  ERU_MODEL=$(HANDOFF_DIR)/eru/eru_slow.lib ERU_TSV=$(HANDOFF_DIR)/eru/compare/case_slow_model.tsv \
	  $(PNR) flow/handoff_compare.tcl > $(HANDOFF_DIR)/eru/compare/case_slow_model.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/eru/compare/case_slow_model.log; exit 1; }
	@if $(PYTHON) scripts/model_compare.py compare $(HANDOFF_DIR)/eru/compare/flat_fast.tsv \
	    $(HANDOFF_DIR)/eru/compare/case_slow_model.tsv --tolerance $(MODEL_TOLERANCE) \
	    > $(HANDOFF_DIR)/eru/compare/case_slow_model.txt; then \
	  cat $(HANDOFF_DIR)/eru/compare/case_slow_model.txt; echo "check-models-test: the slow model passed as the fast one"; exit 1; \
	fi
	@head -3 $(HANDOFF_DIR)/eru/compare/case_slow_model.txt
	@echo "check-models-test: the slow model in place of the fast one was rejected"

# ROUTING TRIAL AT A TOP
# Each revision's abstract is placed in the smallest top that reaches every
# signal pin, and the top's nets are routed on M2 to M7
# (flow/handoff_trial.tcl). The trial fails when a block pin has no access
# point, a net stays open or the router leaves a violation.
TRIAL_SCRIPTS := flow/handoff_trial.tcl tools/pin_access.tcl $(HANDOFF_SCRIPTS)
TRIAL_DIR := build/trial

.PHONY: check-trial $(REVISIONS:%=check-trial-%) check-trial-test
check-trial: $(REVISIONS:%=check-trial-%)

# $(1) is the abstract, $(2) the trial's folder.
define run_trial
	@rm -rf $(2) && mkdir -p $(2)
	@ERU_LEF=$(1) ERU_TRIAL=$(2) $(PNR) flow/handoff_trial.tcl > $(2)/trial.log 2>&1; \
	  status=$$?; grep -E '^(Trial|  no access|  open|FAIL)' $(2)/trial.log | head -40; exit $$status
endef

define trial_revision
check-trial-$(1): $(HANDOFF_DIR)/$(1)/trial/checked

$(HANDOFF_DIR)/$(1)/trial/checked: $(HANDOFF_DIR)/$(1)/$(1).lef $(TRIAL_SCRIPTS)
	$$(call run_trial,$(HANDOFF_DIR)/$(1)/$(1).lef,$$(@D))
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call trial_revision,$(revision))))

# The committed base abstract must pass the trial, and each damaged copy
# (tests/cases/trial_*.sed) must fail it for the reason that its '# expect:'
# line gives. Each routed trial with one net damaged (tests/cases/trial_*.cut)
# must fail for that net alone.
check-trial-test:
	$(call run_trial,views/eru/eru.lef,$(TRIAL_DIR)/committed)
	@for case in tests/cases/trial_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  mkdir -p $(TRIAL_DIR)/$$name; \
	  sed -f $$case views/eru/eru.lef > $(TRIAL_DIR)/$$name/eru.lef; \
	  if cmp -s views/eru/eru.lef $(TRIAL_DIR)/$$name/eru.lef; then echo "$$case: changed nothing"; exit 1; fi; \
	  if ERU_LEF=$(TRIAL_DIR)/$$name/eru.lef ERU_TRIAL=$(TRIAL_DIR)/$$name \
	      $(PNR) flow/handoff_trial.tcl > $(TRIAL_DIR)/$$name/trial.log 2>&1; then \
	    echo "$$case: routed cleanly, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(TRIAL_DIR)/$$name/trial.log; then \
	    tail -20 $(TRIAL_DIR)/$$name/trial.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
	@for case in tests/cases/trial_*.cut; do \
	  name=$$(basename $$case .cut); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  cut=$$(grep -v '^#' $$case); \
	  mkdir -p $(TRIAL_DIR)/$$name; \
	  if ERU_LEF=views/eru/eru.lef ERU_TRIAL=$(TRIAL_DIR)/$$name ERU_TRIAL_CUT="$$cut" \
	      $(PNR) flow/handoff_trial.tcl > $(TRIAL_DIR)/$$name/trial.log 2>&1; then \
	    echo "$$case: passed, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(TRIAL_DIR)/$$name/trial.log \
	      || [ "$$(grep -c '^FAIL ' $(TRIAL_DIR)/$$name/trial.log)" != 1 ]; then \
	    tail -20 $(TRIAL_DIR)/$$name/trial.log; echo "$$case: failed without '$$expect' alone"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
