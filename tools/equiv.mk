ifndef EQUIV
include tools/tools.mk
endif

PYTHON ?= python3
EQUIV_DIR := build/equiv
EQUIV_TOP := eru
EQUIV_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_SYNTH_NETLIST := build/synth/eru.synth.v
EQUIV_STAGES := build/synth/stages
EQUIV_PLACE_DEF := build/flow/3_place.def
EQUIV_PLACE_NETLIST := build/flow/3_place.v
EQUIV_FILES := tools/equiv.mk tools/equiv.yaml tools/equiv_netlist.py design.json

# BUDGETS
# The checker stops itself at the wall budget, and the time-out ends a proof
# that overruns it, so that every proof is over within ten minutes.
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 540
EQUIV_TIMEOUT_S := 590

# LIBRARIES
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_KIT)/fakeram_256x128.lib $(EQUIV_KIT)/fakeram7_2048x39.lib
equiv_comma := ,
equiv_space := $(subst x,,x x)
EQUIV_LIB_LIST := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBS)))

# FAULT FOR THE SELF-TEST
# The gate in front of the crossbar's first output valid flop gets an inverter.
# An inverted gate in front of a header data flop ended without an answer
# (exit 2) once the budget was spent, since with no reset named the search
# found no trace that carries the difference to a port.
EQUIV_FAULT_REGISTER := u_xbar.s2_older_valid

# One proof in FOLDER: the reference, the synthesis stages and the netlist go to
# FOLDER/in, and the checker runs in the real folder behind the build link,
# since it refuses a path through a link and inputs beside its job.
# A revision passes its own RTL files and synthesis stages as RTL and STAGES.
# $(call equiv_run,FOLDER,REFERENCE_OPTIONS,NETLIST_COMMAND,EXPECTED_EXIT,STAMP[,RTL,STAGES])
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) $(2) \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(or $(6),$(EQUIV_RTL)) > $(1)/ref.log 2>&1 \
	  || { cat $(1)/ref.log; exit 1; }
	cp -r $(or $(7),$(EQUIV_STAGES)) $(1)/in/stages
	$(3)
	{ echo "input_paths:"; \
	  echo "  - [in/ref.v, in/ref.v.boxes]"; \
	  echo "  - [in/net.v, in/ref.v.boxes]"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  cat tools/equiv.yaml; } > $(1)/job.yaml
	@cd $$(readlink -f $(1)) || exit 1; \
	start=$$(date +%s); \
	timeout $(EQUIV_TIMEOUT_S) $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	verdict=$$(grep -m 1 'Verdict:' run.log | sed 's/.*Verdict: //'); \
	why=$$($(PYTHON) -c 'import json; print(json.load(open("report.json"))["why"])' 2>/dev/null); \
	verdict="$$verdict$${why:+, $$why}"; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	if [ $$status -ne $(4) ]; then tail -5 run.log; echo "$(1): expected exit $(4)"; exit 1; fi; \
	echo "$$verdict" > $(5)
endef

.PHONY: equivalence equivalence-synth equivalence-test

# SYNTHESIZED NETLIST
# The scan outputs are still tied low here and are compared.
$(EQUIV_DIR)/synth/proved: $(EQUIV_SYNTH_NETLIST) $(EQUIV_RTL) $(EQUIV_FILES)
	$(call equiv_run,$(@D),,cp $(EQUIV_SYNTH_NETLIST) $(@D)/in/net.v,0,proved)

equivalence-synth: $(EQUIV_DIR)/synth/proved
	@echo "synthesized netlist: $$(cat $<)"

# PLACED NETLIST
# The scan outputs now follow the chains, so they leave the reference and a copy
# of the netlist. The well taps have no logic pins and leave the copy too.
$(EQUIV_DIR)/place/proved: $(EQUIV_PLACE_DEF) $(EQUIV_SYNTH_NETLIST) $(EQUIV_RTL) $(EQUIV_FILES) \
  | $(EQUIV_DIR)/synth/proved
	@test -f $(EQUIV_PLACE_NETLIST) && test ! $(EQUIV_PLACE_DEF) -nt $(EQUIV_PLACE_NETLIST) \
	  || { echo "$(EQUIV_PLACE_NETLIST) is missing or older than $(EQUIV_PLACE_DEF)"; exit 1; }
	$(call equiv_run,$(@D),--remove-port scan_out, \
	  $(PYTHON) tools/equiv_netlist.py strip $(EQUIV_PLACE_NETLIST) $(@D)/in/net.v --top $(EQUIV_TOP) \
	    --port scan_out --cell TAPCELL_ASAP7_75t_R,0,proved)

equivalence: equivalence-synth $(EQUIV_DIR)/place/proved
	@echo "placed netlist: $$(cat $(EQUIV_DIR)/place/proved)"

# SELF-TEST
# The same job on a copy of the synthesized netlist with one inverted gate must
# find a difference (exit 1), and neither pass nor end without an answer.
$(EQUIV_DIR)/fault/refuted: $(EQUIV_SYNTH_NETLIST) $(EQUIV_RTL) $(EQUIV_FILES) | $(EQUIV_DIR)/synth/proved
	$(call equiv_run,$(@D),, \
	  $(PYTHON) tools/equiv_netlist.py invert $(EQUIV_SYNTH_NETLIST) $(@D)/in/net.v --top $(EQUIV_TOP) \
	    --prefix $(EQUIV_FAULT_REGISTER),1,refuted)

equivalence-test: equivalence-synth $(EQUIV_DIR)/fault/refuted
	@echo "inverted gate: $$(cat $(EQUIV_DIR)/fault/refuted)"

# REVISIONS
# The base's synthesized netlist against a revision's, with registers paired by
# name, gives the points whose logic the revision changed. The run must find a
# difference and list all of them. Flops that only the revision has are cut out
# first, their outputs made ports of both copies, so that every point that
# reads one differs.
EQUIV_DIFFERENCES := 500
# With four threads the same job now and then stopped at the first difference
# and left thousands of points undecided (one run in four here, and twice in a
# release build); with one it listed them all in every run and took as long,
# until release run r35 met it once with one thread too (eco_a: 1 difference,
# 3,883 points undecided, the list marked cut short). The job therefore runs
# up to three times, and only a run that exits 1 with its list marked complete
# gives the points; three cut lists fail the step.
EQUIV_DIFF_THREADS := 1
EQUIV_DIFF_ATTEMPTS := 3
equiv_revision_rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

build/%/synth/changed.txt: build/%/synth/eru.synth.v $(EQUIV_SYNTH_NETLIST) tools/equiv.mk tools/equiv_points.py
	rm -rf build/$*/equiv/diff
	mkdir -p build/$*/equiv/diff/in
	$(PYTHON) tools/equiv_netlist.py cut $< build/$*/equiv/diff/in/revision.v --top $(EQUIV_TOP) \
	  --base $(EQUIV_SYNTH_NETLIST) --base-out build/$*/equiv/diff/in/base.v
	{ echo "input_paths: [in/base.v, in/revision.v]"; \
	  echo "verilog_design1_top: $(EQUIV_TOP)"; \
	  echo "verilog_design2_top: $(EQUIV_TOP)"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk_core, clk_ahb]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_DIFF_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "max_reported_differences: $(EQUIV_DIFFERENCES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > build/$*/equiv/diff/job.yaml
	@for attempt in $$(seq $(EQUIV_DIFF_ATTEMPTS)); do \
	  ( cd $$(readlink -f build/$*/equiv/diff) && rm -f report.json && \
	    timeout $(EQUIV_TIMEOUT_S) $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	    echo "build/$*/equiv/diff: attempt $$attempt, exit $$status, $$(grep -m 1 'Verdict:' run.log | sed 's/.*Verdict: //')"; \
	    if [ $$status -ne 1 ]; then tail -5 run.log; echo "expected exit 1, a difference"; exit 2; fi ) || exit 1; \
	  if $(PYTHON) tools/equiv_points.py build/$*/equiv/diff/report.json > $@.tmp; then break; fi; \
	  rm -f $@.tmp; \
	done; \
	test -f $@.tmp || { echo "build/$*/equiv/diff: every list of differences was cut short"; exit 1; }
	mv $@.tmp $@
	@echo "$@: $$(grep -c . $@) changed points"

# A revision's final netlist against its patched RTL, scan outputs, taps and
# fill taken off as for the placed netlist.
EQUIV_PHYSICAL_CELLS := --cell TAPCELL_ASAP7_75t_R $(foreach vt,R L SL, \
  --cell FILLER_ASAP7_75t_$(vt) --cell FILLERxp5_ASAP7_75t_$(vt))
build/%/equiv/final/proved: build/%/flow/6_final.def build/%/synth/eru.synth.v build/%/src/design.json \
  $(EQUIV_FILES)
	@test -f build/$*/flow/6_final.v && test ! build/$*/flow/6_final.def -nt build/$*/flow/6_final.v \
	  || { echo "build/$*/flow/6_final.v is missing or older than its DEF"; exit 1; }
	$(call equiv_run,$(@D),--remove-port scan_out, \
	  $(PYTHON) tools/equiv_netlist.py strip build/$*/flow/6_final.v $(@D)/in/net.v --top $(EQUIV_TOP) \
	    --port scan_out $(EQUIV_PHYSICAL_CELLS),0,proved,$(call equiv_revision_rtl,build/$*/src/design.json),build/$*/synth/stages)

equivalence-%: build/%/equiv/final/proved build/%/equiv/eco/proved build/%/equiv/eco_fault/refuted
	@echo "$* final netlist against its RTL: $$(cat $<)"
	@echo "$* cone copy netlist against its synthesis: $$(cat build/$*/equiv/eco/proved)"
	@echo "$* cone copy with one inverted gate: $$(cat build/$*/equiv/eco_fault/refuted)"

# ECO NETLISTS
# Sign-off proves a revision's final netlist equal to the base's synthesized
# netlist with the revision's change applied (the cone copy, or the metal-only
# recipe's gates). That netlist is proved here equal to the revision's own
# synthesis, register by register with clock gates taken as enables, since an
# added flop may sit on a free clock leaf behind a hold mux, and the revision's
# synthesis (or final netlist) equal to its patched RTL.
.PRECIOUS: build/%/equiv/eco/proved build/%/equiv/eco_fault/refuted

# $(call equiv_eco_run,FOLDER,EXPECTED_EXIT,STAMP)
define equiv_eco_run
	@cd $$(readlink -f $(1)) || exit 1; \
	start=$$(date +%s); \
	timeout $(EQUIV_TIMEOUT_S) $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	verdict=$$(grep -m 1 'Verdict:' run.log | sed 's/.*Verdict: //'); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, $${verdict:-no verdict}"; \
	if [ $$status -ne $(2) ]; then tail -5 run.log; echo "$(1): expected exit $(2)"; exit 1; fi; \
	echo "$$verdict" > $(3)
endef

build/%/equiv/eco/proved: build/%/synth/eru.eco.v build/%/synth/eru.synth.v $(EQUIV_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/$*/synth/eru.synth.v $(@D)/in/revision.v
	cp build/$*/synth/eru.eco.v $(@D)/in/eco.v
	{ echo "input_paths: [in/revision.v, in/eco.v]"; \
	  echo "verilog_design1_top: $(EQUIV_TOP)"; \
	  echo "verilog_design2_top: $(EQUIV_TOP)"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "clock: [clk_core, clk_ahb]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(@D)/job.yaml
	$(call equiv_eco_run,$(@D),0,proved)

# The same proof of a cone copy with an inverted gate in front of one changed
# register must find a difference.
EQUIV_ECO_FAULT_eco_a := u_header.g_h1[3].part[61]
EQUIV_ECO_FAULT_eco_b := u_parser.length_waiting
build/%/equiv/eco_fault/refuted: build/%/synth/eru.eco.v build/%/synth/eru.synth.v $(EQUIV_FILES) \
  | build/%/equiv/eco/proved
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(PYTHON) tools/equiv_netlist.py invert build/$*/synth/eru.eco.v $(@D)/in/eco.v --top $(EQUIV_TOP) \
	  --prefix '$(EQUIV_ECO_FAULT_$*)'
	cp build/$*/synth/eru.synth.v $(@D)/in/revision.v
	cp build/$*/equiv/eco/job.yaml $(@D)/job.yaml
	$(call equiv_eco_run,$(@D),1,refuted)

build/eco_c/equiv/synth/proved: build/eco_c/synth/eru.synth.v build/eco_c/src/design.json $(EQUIV_FILES)
	$(call equiv_run,$(@D),,cp build/eco_c/synth/eru.synth.v $(@D)/in/net.v,0,proved,$(call equiv_revision_rtl,build/eco_c/src/design.json),build/eco_c/synth/stages)

# The same proof of a recipe with one wrong input must find a difference.
build/eco_c/equiv/fault/refuted: tests/cases/eco_c_fault.tsv build/eco_c/synth/eru.synth.v $(SYNTH_DIR)/eru.synth.v \
  scripts/spares_netlist.py $(EQUIV_FILES) | build/eco_c/equiv/eco/proved
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(PYTHON) scripts/spares_netlist.py tests/cases/eco_c_fault.tsv $(SYNTH_DIR)/eru.synth.v $(@D)/in/eco.v \
	  --flop-name '$(ECO_C_TRAP_REGISTER)'
	cp build/eco_c/synth/eru.synth.v $(@D)/in/revision.v
	sed 's/^threads: .*/threads: $(EQUIV_THREADS)/' build/eco_c/equiv/eco/job.yaml > $(@D)/job.yaml
	@cd $$(readlink -f $(@D)) || exit 1; \
	timeout $(EQUIV_TIMEOUT_S) $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	verdict=$$(grep -m 1 'Verdict:' run.log | sed 's/.*Verdict: //'); \
	echo "$(@D): exit $$status, $${verdict:-no verdict}"; \
	if [ $$status -ne 1 ]; then tail -5 run.log; echo "$(@D): expected exit 1, a difference"; exit 1; fi; \
	echo "$$verdict" > refuted

.PHONY: equivalence-eco_c
equivalence-eco_c: build/eco_c/equiv/synth/proved build/eco_c/equiv/eco/proved build/eco_c/equiv/fault/refuted
	@echo "eco_c synthesis against its RTL: $$(cat build/eco_c/equiv/synth/proved)"
	@echo "eco_c recipe netlist against its synthesis: $$(cat build/eco_c/equiv/eco/proved)"
	@echo "eco_c recipe with one wrong input: $$(cat build/eco_c/equiv/fault/refuted)"
