HANDOFF_DIR := build/handoff
REVISIONS := eru eru_eco_a eru_eco_b eru_eco_c eru_compact eru_fast
LAYOUT_eru := $(FLOW_DIR)
LAYOUT_eru_eco_a := build/eco_a/flow
LAYOUT_eru_eco_b := build/eco_b/flow
LAYOUT_eru_eco_c := build/eco_c/flow
LAYOUT_eru_compact := build/eru_compact/flow
LAYOUT_eru_fast := build/eru_fast/flow
HANDOFF_SCRIPTS := flow/settings.tcl flow/checks.tcl

# CELL NAMES
# The ECO revisions replace the base and keep its cell name. The derivatives
# stand beside it in one library, so their views carry their own names.
CELL_eru := eru
CELL_eru_eco_a := eru
CELL_eru_eco_b := eru
CELL_eru_eco_c := eru
CELL_eru_compact := eru_compact
CELL_eru_fast := eru_fast

# LEVEL SETTINGS
# The fast level's views are for its 833 ps core clock. The flow's settings
# pass the period of the level's settings file to the constraints over any
# value in the environment, so that level's steps name its settings file as
# well as the period. Every level's functional SDC must show its period.
CORE_PERIOD_eru_fast := 833
SETTINGS_eru_fast := flow/settings_eru_fast.tcl
ENV_eru_fast := ERU_SETTINGS=$(SETTINGS_eru_fast) ERU_CORE_PERIOD_PS=$(CORE_PERIOD_eru_fast)

# Views that carry the cell name, after the revision's name
RENAMED_VIEWS := .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc

# The same views as the layout names them, kept by a renamed revision in
# unrenamed/; $(1) is the revision, $(2) the views.
unrenamed = $(if $(filter-out eru,$(CELL_$(1))),$(foreach view,$(2),$(HANDOFF_DIR)/$(1)/unrenamed/$(1)$(view)))

# Runs one view's step with its log and notes its wall time beside the views.
define handoff_timed
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(2) > $(3) 2>&1 || { tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(dir $(3))times.txt
endef

.PHONY: handoff $(REVISIONS:%=handoff-%) $(REVISIONS:%=views-%) check-abstract-test check-rename-test

handoff: $(REVISIONS:%=handoff-%)

# CONSTRAINTS OF EACH LEVEL
# A level's views are written from the constraints that its own sign-off
# configuration reads for each mode: the project's constraints, or for an ECO
# revision the patched copy in its build folder (scripts/sdc_exceptions.py
# sources). Each mode's file must be eru_MODE.sdc in one folder, beside the
# eru_common.sdc and eru_period.sdc that it sources.
SIGNOFF_SDC := $(shell $(PYTHON) scripts/sdc_exceptions.py sources $(REVISIONS:%=signoff/%.toml) || echo FAILED)
$(if $(filter FAILED,$(SIGNOFF_SDC)),$(error cannot read the sign-off configurations' constraints: $(SIGNOFF_SDC)))
signoff_sdc = $(patsubst $(1):$(2):%,%,$(filter $(1):$(2):%,$(SIGNOFF_SDC)))
$(foreach revision,$(REVISIONS),$(eval SDC_DIR_$(revision) := $(dir $(call signoff_sdc,$(revision),func))))
$(foreach revision,$(REVISIONS),$(foreach mode,func shift,$(if \
  $(filter $(SDC_DIR_$(revision))eru_$(mode).sdc,$(call signoff_sdc,$(revision),$(mode))),,$(error \
  signoff/$(revision).toml: mode $(mode) reads '$(call signoff_sdc,$(revision),$(mode))', not eru_$(mode).sdc beside the functional constraints))))
sdc_files = $(addprefix $(SDC_DIR_$(1)),eru_func.sdc eru_shift.sdc eru_common.sdc eru_period.sdc)

# MODEL CONSTRAINTS
# A run-time copy of the level's functional constraints without
# set_driving_cell, for the timing models only.
handoff_model_sdc = $(HANDOFF_DIR)/$(1)/sdc/eru_func.sdc

# VIEWS OF ONE REVISION
# $(1) is the revision, $(2) its layout folder, $(3) its cell name and $(4)
# the settings in the environment of its steps.
define handoff_revision
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).pins.csv \
  $(HANDOFF_DIR)/$(1)/$(1).checked $(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1)_fast.lib \
  $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc \
  $(if $(filter-out eru,$(3)),$(HANDOFF_DIR)/$(1)/$(1).renamed)

$(call handoff_model_sdc,$(1)): $(call sdc_files,$(1))
	@mkdir -p $$(@D)
	cp $(SDC_DIR_$(1))eru_func.sdc $(SDC_DIR_$(1))eru_period.sdc $$(@D)/
	sed '/^set_driving_cell/d' $(SDC_DIR_$(1))eru_common.sdc > $$(@D)/eru_common.sdc
	! grep -n set_driving_cell $$@ $$(@D)/eru_common.sdc

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.gds $(if $(filter-out eru,$(3)),scripts/gds_rename.py)
	@mkdir -p $$(@D)
	$(if $(filter-out eru,$(3)),$$(call handoff_timed,gds,$(PYTHON) scripts/gds_rename.py $$< $$@ --cell $(3),$$(@D)/logs/gds.log),cp $$< $$@)

$(HANDOFF_DIR)/$(1)/$(1).pins.csv: $(2)/6_final.def scripts/pin_order.py
	$$(call handoff_timed,pins,$(PYTHON) scripts/pin_order.py $$< $$@ --target handoff-$(1),$$(@D)/logs/pins.log)

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(call unrenamed,$(1),.lef .v) &: $(2)/6_final.def \
  flow/handoff_abstract.tcl flow/views.tcl tools/layout.tcl $(HANDOFF_SCRIPTS) $(SETTINGS_$(1))
	$$(call handoff_timed,abstract,ERU_LAYOUT=$(2) ERU_VIEWS=$(HANDOFF_DIR)/$(1) ERU_REVISION=$(1) ERU_CELL=$(3) $(4) \
	  $(PNR) flow/handoff_abstract.tcl,$(HANDOFF_DIR)/$(1)/logs/abstract.log)

$(HANDOFF_DIR)/$(1)/$(1).checked: $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v flow/handoff_check.tcl
	$$(call handoff_timed,abstract_check,ERU_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef ERU_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  ERU_CELL=$(3) $(PNR) flow/handoff_check.tcl,$$(@D)/logs/abstract_check.log)
	touch $$@

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef $(call unrenamed,$(1),_slow.spef _fast.spef) &: \
  $(2)/6_final.def flow/handoff_spef.tcl flow/views.tcl $(HANDOFF_SCRIPTS) $(SETTINGS_$(1))
	$$(call handoff_timed,spef,ERU_LAYOUT=$(2) ERU_VIEWS=$(HANDOFF_DIR)/$(1) ERU_REVISION=$(1) ERU_CELL=$(3) $(4) \
	  $(PNR) flow/handoff_spef.tcl,$(HANDOFF_DIR)/$(1)/logs/spef.log)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib $(call unrenamed,$(1),_%.lib): $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(call handoff_model_sdc,$(1)) \
  flow/handoff_model.tcl flow/views.tcl $(HANDOFF_SCRIPTS) $(SETTINGS_$(1))
	$$(call handoff_timed,model_$$*,ERU_LAYOUT=$(2) ERU_VIEWS=$(HANDOFF_DIR)/$(1) ERU_REVISION=$(1) ERU_CELL=$(3) $(4) \
	  ERU_CORNER=$$* ERU_SDC=$(call handoff_model_sdc,$(1)) $(PNR) flow/handoff_model.tcl,$(HANDOFF_DIR)/$(1)/logs/model_$$*.log)

# The period check reads the clock line as write_sdc gives it.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc $(call unrenamed,$(1),_%.sdc): $(call sdc_files,$(1)) \
  $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef \
  flow/handoff_sdc.tcl flow/views.tcl $(HANDOFF_SCRIPTS) $(SETTINGS_$(1))
	$$(call handoff_timed,sdc_$$*,ERU_LAYOUT=$(2) ERU_VIEWS=$(HANDOFF_DIR)/$(1) ERU_REVISION=$(1) ERU_CELL=$(3) $(4) \
	  ERU_MODE=$$* ERU_SDC=$(SDC_DIR_$(1))eru_$$*.sdc $(PNR) flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log)
	@if [ $$* = func ] && ! grep -q '^create_clock -name clk_core -period $(or $(CORE_PERIOD_$(1)),1000)\.0000 ' \
	    $(HANDOFF_DIR)/$(1)/$(1)_func.sdc; then \
	  grep -n '^create_clock' $(HANDOFF_DIR)/$(1)/$(1)_func.sdc; \
	  echo "$(1): clk_core in $(1)_func.sdc is not $(or $(CORE_PERIOD_$(1)),1000) ps"; exit 1; \
	fi

# RENAME CHECK
# Each renamed view must equal the one that the layout gives apart from the
# cell name (scripts/rename_check.py).
$(HANDOFF_DIR)/$(1)/$(1).renamed: $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds \
  $(foreach view,$(RENAMED_VIEWS),$(HANDOFF_DIR)/$(1)/$(1)$(view)) $(call unrenamed,$(1),$(RENAMED_VIEWS)) \
  scripts/rename_check.py
	$$(call handoff_timed,rename_check,$(PYTHON) scripts/rename_check.py --cell $(3) \
	  --view $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds \
	  $(foreach view,$(RENAMED_VIEWS),--view $(HANDOFF_DIR)/$(1)/unrenamed/$(1)$(view) $(HANDOFF_DIR)/$(1)/$(1)$(view)),$$(@D)/logs/rename_check.log)
	@cat $$(@D)/logs/rename_check.log
	touch $$@

# The abstract and the pin order are committed under views/.
views-$(1): handoff-$(1)
	@mkdir -p views/$(1)
	cp $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).pins.csv views/$(1)/
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision),$(LAYOUT_$(revision)),$(CELL_$(revision)),$(ENV_$(revision)))))

# ABSTRACT CHECK
# The check must pass the base abstract and reject every damaged copy for the
# reason that the case's '# expect:' line gives.
check-abstract-test: $(HANDOFF_DIR)/eru/eru.checked
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in tests/cases/abstract_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(HANDOFF_DIR)/eru/eru.lef > $(HANDOFF_DIR)/cases/$$name.lef; \
	  if ERU_LEF=$(HANDOFF_DIR)/cases/$$name.lef ERU_NETLIST=$(HANDOFF_DIR)/eru/eru.v ERU_CELL=eru \
	      $(PNR) flow/handoff_check.tcl > $(HANDOFF_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(HANDOFF_DIR)/cases/$$name.log; then \
	    tail -20 $(HANDOFF_DIR)/cases/$$name.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done

# RENAME CHECK TEST
# The check must pass the compact derivative's views and reject each damaged
# copy of one of them for the reason that the case's '# expect:' line gives.
# The case's '# view:' line names the view after the revision's name. A .sed
# case edits a text view, a .py case rewrites the GDS. A view that is missing
# must fail the check too.
RENAME_TEST := eru_compact
RENAME_CASES := $(HANDOFF_DIR)/cases/rename

check-rename-test: $(HANDOFF_DIR)/$(RENAME_TEST)/$(RENAME_TEST).renamed
	@for case in tests/cases/rename_*; do \
	  name=$$(basename $${case%.*}); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  view=$(RENAME_TEST)$$(sed -n 's/^# view: //p' $$case); \
	  if [ "$${view##*.}" = gds ]; then \
	    unrenamed=$(LAYOUT_$(RENAME_TEST))/6_final.gds; \
	  else \
	    unrenamed=$(HANDOFF_DIR)/$(RENAME_TEST)/unrenamed/$$view; \
	  fi; \
	  rm -rf $(RENAME_CASES)/$$name && mkdir -p $(RENAME_CASES)/$$name; \
	  case $$case in \
	    *.sed) sed -f $$case $(HANDOFF_DIR)/$(RENAME_TEST)/$$view > $(RENAME_CASES)/$$name/$$view ;; \
	    *.py) $(PYTHON) $$case $(HANDOFF_DIR)/$(RENAME_TEST)/$$view $(RENAME_CASES)/$$name/$$view ;; \
	    *) echo "$$case: no rule for this kind of case"; exit 1 ;; \
	  esac || { echo "$$case: could not be applied"; exit 1; }; \
	  if cmp -s $(HANDOFF_DIR)/$(RENAME_TEST)/$$view $(RENAME_CASES)/$$name/$$view; then \
	    echo "$$case: changed nothing"; exit 1; \
	  fi; \
	  if $(PYTHON) scripts/rename_check.py --cell $(RENAME_TEST) --view $$unrenamed $(RENAME_CASES)/$$name/$$view \
	      > $(RENAME_CASES)/$$name/check.log 2>&1; then \
	    cat $(RENAME_CASES)/$$name/check.log; echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(RENAME_CASES)/$$name/check.log; then \
	    tail -20 $(RENAME_CASES)/$$name/check.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
	@if $(PYTHON) scripts/rename_check.py --cell $(RENAME_TEST) \
	    --view $(RENAME_CASES)/missing/$(RENAME_TEST).lef $(HANDOFF_DIR)/$(RENAME_TEST)/$(RENAME_TEST).lef \
	    > $(RENAME_CASES)/missing.log 2>&1; then \
	  cat $(RENAME_CASES)/missing.log; echo "missing view: accepted"; exit 1; \
	fi
	@grep -qF "FAIL cannot read" $(RENAME_CASES)/missing.log || { cat $(RENAME_CASES)/missing.log; exit 1; }
	@echo "missing view: rejected (cannot read)"

# DELIVERED CONSTRAINTS AGAINST THE SIGN-OFF'S
# Each mode's delivered SDC must hold the exceptions of the constraints that
# the level's sign-off configuration reads for that mode: both are read on the
# routed layout and written back in one form (scripts/sdc_exceptions.py,
# flow/sdc_written.tcl), and their false and multicycle paths, delays, case
# analysis, clock groups and disabled arcs are compared.
SDC_CHECK_SCRIPTS := scripts/sdc_exceptions.py flow/sdc_written.tcl $(HANDOFF_SCRIPTS)

.PHONY: check-sdc $(REVISIONS:%=check-sdc-%) check-sdc-test
check-sdc: $(REVISIONS:%=check-sdc-%)

# $(1) is the revision, $(2) its layout folder.
define sdc_revision
check-sdc-$(1): $(HANDOFF_DIR)/$(1)/sdc_check/checked

$(HANDOFF_DIR)/$(1)/sdc_check/checked: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc \
  signoff/$(1).toml $(call sdc_files,$(1)) $(2)/6_final.def $(SDC_CHECK_SCRIPTS)
	@rm -f $$@
	$(PYTHON) scripts/sdc_exceptions.py check signoff/$(1).toml --layout $(2) --tool "$(PNR)" --work $$(@D) \
	  --delivered func $(HANDOFF_DIR)/$(1)/$(1)_func.sdc --delivered shift $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call sdc_revision,$(revision),$(LAYOUT_$(revision)))))

# Each case (tests/cases/sdc_*.sdc) is a delivered SDC that must fail the
# check for the reason that its '# expect:' line gives. Its '# level:' and
# '# mode:' lines name the sign-off configuration and the mode, and the check
# reads both on that level's synthesized netlist.
SDC_CASES := $(sort $(wildcard tests/cases/sdc_*.sdc))
sdc_case_netlist = $(if $(filter eru,$(1)),$(SYNTH_DIR)/eru.synth.v,build/$(patsubst eru_%,%,$(1))/synth/eru.synth.v)
SDC_CASE_LEVELS := $(sort $(foreach case,$(SDC_CASES),$(shell sed -n 's/^# level: //p' $(case))))

check-sdc-test: $(foreach level,$(SDC_CASE_LEVELS),$(call sdc_case_netlist,$(level)) $(call sdc_files,$(level))) \
  $(SDC_CHECK_SCRIPTS)
	@[ -n "$(SDC_CASES)" ] || { echo "check-sdc-test: no case"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in $(SDC_CASES); do \
	  name=$$(basename $$case .sdc); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  mode=$$(sed -n 's/^# mode: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  netlist=$$([ "$$level" = eru ] && echo $(SYNTH_DIR)/eru.synth.v || echo build/$${level#eru_}/synth/eru.synth.v); \
	  if [ -z "$$level" ] || [ -z "$$mode" ] || [ -z "$$expect" ]; then echo "$$case: no level, mode or expect line"; exit 1; fi; \
	  if $(PYTHON) scripts/sdc_exceptions.py check signoff/$$level.toml --netlist $$netlist --tool "$(PNR)" \
	      --work $(HANDOFF_DIR)/cases/$$name --only --delivered $$mode $$case > $(HANDOFF_DIR)/cases/$$name.log 2>&1; then \
	    cat $(HANDOFF_DIR)/cases/$$name.log; echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(HANDOFF_DIR)/cases/$$name.log; then \
	    tail -20 $(HANDOFF_DIR)/cases/$$name.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  grep '^FAIL' $(HANDOFF_DIR)/cases/$$name.log | cut -c1-240; \
	  echo "$$case: rejected ($$expect)"; \
	done

# TIMING MODELS AGAINST FLAT TIMING
# Each revision's model at each corner is timed in a top that holds it as its
# one instance, and the routed layout with that corner's SPEF is timed alone,
# both under the same port constraints of the functional mode. The worst setup
# and hold slack of every port must agree within MODEL_TOLERANCE ps.
MODEL_TOLERANCE := 2
MODEL_SCRIPTS := flow/handoff_compare.tcl flow/views.tcl scripts/model_compare.py $(HANDOFF_SCRIPTS)

.PHONY: check-models $(REVISIONS:%=check-models-%) check-models-test
check-models: $(REVISIONS:%=check-models-%)

# $(1) is the revision, $(2) its layout folder, $(3) its cell name and $(4)
# the settings in the environment of its steps.
define model_revision
check-models-$(1): $(HANDOFF_DIR)/$(1)/compare/checked

$(HANDOFF_DIR)/$(1)/compare/checked: $(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1)_fast.lib \
  $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1).v $(MODEL_SCRIPTS)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/model_compare.py sdc $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_func.sdc \
	  $$(@D)/ports.sdc $$(@D)/top.v --top $(3)
	@for corner in slow fast; do \
	  for side in flat model; do \
	    ERU_LAYOUT=$(2) ERU_VIEWS=$(HANDOFF_DIR)/$(1) ERU_REVISION=$(1) ERU_CELL=$(3) $(4) \
	      ERU_CORNER=$$$$corner ERU_SIDE=$$$$side $(PNR) flow/handoff_compare.tcl > $$(@D)/$$$${side}_$$$$corner.log 2>&1 \
	      || { tail -20 $$(@D)/$$$${side}_$$$$corner.log; echo "$(1): $$$$side timing at $$$$corner failed"; exit 1; }; \
	  done; \
	  echo "$(1), $$$$corner corner:"; \
	  $(PYTHON) scripts/model_compare.py compare $$(@D)/flat_$$$$corner.tsv $$(@D)/model_$$$$corner.tsv \
	    --tolerance $(MODEL_TOLERANCE) || exit 1; \
	done
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call model_revision,$(revision),$(LAYOUT_$(revision)),$(CELL_$(revision)),$(ENV_$(revision)))))

# The slow model in place of the fast one, as a session with both corners
# loaded would write it, must fail against the fast flat timing.
check-models-test: $(HANDOFF_DIR)/eru/compare/checked
	@ERU_LAYOUT=$(FLOW_DIR) ERU_VIEWS=$(HANDOFF_DIR)/eru ERU_REVISION=eru ERU_CELL=eru ERU_CORNER=fast ERU_SIDE=model \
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
TRIAL_SCRIPTS := flow/handoff_trial.tcl tools/pin_access.tcl tools/layout.tcl $(HANDOFF_SCRIPTS)
TRIAL_DIR := build/trial

.PHONY: check-trial $(REVISIONS:%=check-trial-%) check-trial-test
check-trial: $(REVISIONS:%=check-trial-%)

# $(1) is the abstract, $(2) the trial's folder, $(3) the macro's name.
define run_trial
	@rm -rf $(2) && mkdir -p $(2)
	@ERU_LEF=$(1) ERU_TRIAL=$(2) ERU_CELL=$(3) $(PNR) flow/handoff_trial.tcl > $(2)/trial.log 2>&1; \
	  status=$$?; grep -E '^(Trial|  no access|  open|FAIL)' $(2)/trial.log | head -40; exit $$status
endef

define trial_revision
check-trial-$(1): $(HANDOFF_DIR)/$(1)/trial/checked

$(HANDOFF_DIR)/$(1)/trial/checked: $(HANDOFF_DIR)/$(1)/$(1).lef $(TRIAL_SCRIPTS)
	$$(call run_trial,$(HANDOFF_DIR)/$(1)/$(1).lef,$$(@D),$(CELL_$(1)))
	touch $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call trial_revision,$(revision))))

# The committed base abstract must pass the trial, and each damaged copy
# (tests/cases/trial_*.sed) must fail it for the reason that its '# expect:'
# line gives. Each routed trial with one net damaged (tests/cases/trial_*.cut)
# must fail for that net alone.
check-trial-test:
	$(call run_trial,views/eru/eru.lef,$(TRIAL_DIR)/committed,eru)
	@for case in tests/cases/trial_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  mkdir -p $(TRIAL_DIR)/$$name; \
	  sed -f $$case views/eru/eru.lef > $(TRIAL_DIR)/$$name/eru.lef; \
	  if cmp -s views/eru/eru.lef $(TRIAL_DIR)/$$name/eru.lef; then echo "$$case: changed nothing"; exit 1; fi; \
	  if ERU_LEF=$(TRIAL_DIR)/$$name/eru.lef ERU_TRIAL=$(TRIAL_DIR)/$$name ERU_CELL=eru \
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
	  if ERU_LEF=views/eru/eru.lef ERU_TRIAL=$(TRIAL_DIR)/$$name ERU_CELL=eru ERU_TRIAL_CUT="$$cut" \
	      $(PNR) flow/handoff_trial.tcl > $(TRIAL_DIR)/$$name/trial.log 2>&1; then \
	    echo "$$case: passed, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(TRIAL_DIR)/$$name/trial.log \
	      || [ "$$(grep -c '^FAIL ' $(TRIAL_DIR)/$$name/trial.log)" != 1 ]; then \
	    tail -20 $(TRIAL_DIR)/$$name/trial.log; echo "$$case: failed without '$$expect' alone"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
