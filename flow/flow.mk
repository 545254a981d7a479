include tools/tools.mk

OPENROAD ?= openroad
PYTHON ?= python3
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/eru_func.sdc constraints/eru_shift.sdc constraints/eru_common.sdc constraints/eru_period.sdc
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/keepout.tcl flow/scan_swap.tcl flow/io_pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/checks.tcl tools/layout.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/settings.tcl flow/checks.tcl tools/layout.tcl flow/cts.tcl flow/clock_trunk.tcl \
  flow/scan_reorder.tcl
ROUTE_SCRIPTS := flow/settings.tcl flow/checks.tcl tools/layout.tcl flow/route.tcl
FIX_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/fix.tcl
FINAL_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/final.tcl
KLAYOUT ?= klayout
KIT := $(FLOW_HOME)/platforms/asap7
STAGE_TIMES := $(FLOW_DIR)/reports/stage_times.txt

# Runs one step with its log, notes its wall time, and shows the log's end if it fails.
define timed
	@mkdir -p $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(2) > $(3) 2>&1 || { tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
endef

.PHONY: synth floorplan place cts route fix gds final image early check-floorplan check-floorplan-test \
  hold-report hold-report-test link-report link-report-test check-spares check-spares-test clean-flow

# SYNTHESIS
synth: $(SYNTH_DIR)/eru.synth.v

$(SYNTH_DIR)/eru.synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call timed,synth,$(SYNTH) $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports constraints/eru_func.sdc $(RTL_FILES),$(SYNTH_DIR)/synth.log)

# FLOORPLAN, PINS, TAPS, GRID AND SCAN FLOPS
floorplan: $(FLOW_DIR)/2_floorplan.def

$(FLOW_DIR)/2_floorplan.def: $(SYNTH_DIR)/eru.synth.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS)
	$(call timed,floorplan,$(PNR) flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

# PLACEMENT, SCAN CHAINS AND REPAIR
place: $(FLOW_DIR)/3_place.def

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/2_floorplan.def $(PLACE_SCRIPTS)
	$(call timed,place,$(PNR) flow/place.tcl,$(FLOW_DIR)/3_place.log)
	grep -E "GPL-1019|GPL-0047" $(FLOW_DIR)/3_place.log > $(FLOW_DIR)/reports/3_place_overflow.rpt

# CLOCK TREES, SRAM CLOCKS AND REPAIR
cts: $(FLOW_DIR)/4_cts.def

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/3_place.def $(SDC_FILES) $(CTS_SCRIPTS)
	$(call timed,cts,$(PNR) flow/cts.tcl,$(FLOW_DIR)/4_cts.log)

# GLOBAL AND DETAILED ROUTING
route: $(FLOW_DIR)/5_route.def

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/4_cts.def $(ROUTE_SCRIPTS)
	$(call timed,route,$(PNR) flow/route.tcl,$(FLOW_DIR)/5_route.log)
	grep -E "GRT-|DRT-" $(FLOW_DIR)/5_route.log > $(FLOW_DIR)/reports/5_route_summary.rpt || true

# LAST HOLD AND REMOVAL MISSES ON THE ROUTED LAYOUT
fix: $(FLOW_DIR)/5_fix.def

# One session for each mode, the functional mode first.
$(FLOW_DIR)/5_fix.def: $(FLOW_DIR)/5_route.def $(SDC_FILES) $(FIX_SCRIPTS)
	$(call timed,fix func,FIX_MODE=func FIX_FROM=5_route FIX_TO=5_fix_func $(PNR) flow/fix.tcl,$(FLOW_DIR)/5_fix_func.log)
	$(call timed,fix shift,FIX_MODE=shift FIX_FROM=5_fix_func FIX_TO=5_fix $(PNR) flow/fix.tcl,$(FLOW_DIR)/5_fix_shift.log)
	cat $(FLOW_DIR)/reports/5_fix_func.rpt $(FLOW_DIR)/reports/5_fix_shift.rpt

# FILL AND FINAL DATABASE
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_fix.def $(FINAL_SCRIPTS)
	$(call timed,final,$(PNR) flow/final.tcl,$(FLOW_DIR)/6_final.log)

# GDS
# The fakeram macros have no layout in the kit and stay empty cells.
GDS_CELLS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(foreach lef,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
  fakeram7_2048x39.lef,$(KIT)/lef/$(lef))

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	$(call timed,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd def_file=$< -rd top=eru \
	  -rd empty="fakeram.*" -rd out=$@,$(FLOW_DIR)/6_final_gds.log)

final: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png

# PICTURE
image: $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen ERU_DEF=$< ERU_IMAGE=$@ $(OPENROAD) -exit -no_init flow/image.tcl > $(FLOW_DIR)/$*_image.log 2>&1

# CHECKS
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/eru.toml --early $< --out $(FLOW_DIR)/early -j 4

check-floorplan: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $^

# The check must reject every case for the reason that the case's '# expect:'
# line gives. A case for a derivative names its settings file on a '# settings:'
# line. Its verdict on the design itself is check-floorplan.
check-floorplan-test:
	@mkdir -p $(FLOW_DIR)
	@for case in tests/cases/floorplan_*.def; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  level=$$(sed -n 's/^# settings: //p' $$case); \
	  settings=$${level:+--settings flow/settings.tcl --settings $$level}; \
	  if $(PYTHON) scripts/check_floorplan.py $$settings $$case > $(FLOW_DIR)/case.log 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(FLOW_DIR)/case.log; then \
	    cat $(FLOW_DIR)/case.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done

# SPARE CELLS
# The spare groups of the final layout against their plan: the cells of each
# group, their reach over the datapath, tied inputs, open outputs, and the
# flops on free clock leaves and scan chains.
check-spares: $(FLOW_DIR)/6_final.def scripts/check_spares.py flow/settings.tcl
	$(PYTHON) scripts/check_spares.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v

# The check must accept the good case and reject every other case for the
# reason that its '# expect:' or '// expect:' line gives. A case stands in for
# the good case's DEF or its netlist. The cases have no SRAM band, so they take
# the compact derivative's settings, which give the channels no spares.
SPARES_CASE_SETTINGS := --settings flow/settings.tcl --settings flow/settings_eru_compact.tcl
SPARES_CASE_LOG := $(FLOW_DIR)/spares_case.log
check-spares-test:
	@mkdir -p $(FLOW_DIR)
	@$(PYTHON) scripts/check_spares.py $(SPARES_CASE_SETTINGS) tests/cases/spares_good.def tests/cases/spares_good.v \
	  > $(SPARES_CASE_LOG) 2>&1 || { cat $(SPARES_CASE_LOG); echo "tests/cases/spares_good: rejected"; exit 1; }
	@echo "tests/cases/spares_good: accepted"
	@for case in $(filter-out %_good.def %_good.v,$(wildcard tests/cases/spares_*.def tests/cases/spares_*.v)); do \
	  def=tests/cases/spares_good.def; netlist=tests/cases/spares_good.v; \
	  case $$case in *.def) def=$$case ;; *) netlist=$$case ;; esac; \
	  expect=$$(sed -n -e 's/^# expect: //p' -e 's|^// expect: ||p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$case: no expect line"; exit 1; fi; \
	  if $(PYTHON) scripts/check_spares.py $(SPARES_CASE_SETTINGS) $$def $$netlist > $(SPARES_CASE_LOG) 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep "^FAIL " $(SPARES_CASE_LOG) | grep -qF "$$expect"; then \
	    cat $(SPARES_CASE_LOG); echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
	@for case in $(wildcard tests/cases/spares_used_*.rpt); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(PYTHON) scripts/check_spares.py $(SPARES_CASE_SETTINGS) --used $$case tests/cases/spares_good.def \
	      tests/cases/spares_good.v > $(SPARES_CASE_LOG) 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep "^FAIL " $(SPARES_CASE_LOG) | grep -qF "$$expect"; then \
	    cat $(SPARES_CASE_LOG); echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done

# HOLD BUFFERS
# Counts the buffers that hold repair left in the final netlist, by the paths they pad.
hold-report: $(FLOW_DIR)/reports/hold_buffers.rpt

# The final stage writes the netlist beside its DEF.
$(FLOW_DIR)/reports/hold_buffers.rpt: $(FLOW_DIR)/6_final.def scripts/hold_buffers.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/hold_buffers.py $(FLOW_DIR)/6_final.v > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# SCAN LINKS BY CLOCK GATE
# The scan chain links of each level's final netlist and their hold buffers,
# by how the two flops of a link are clocked: the same leaf, the same clock
# gate, or different gates, with the parts of each class's hold checks at the
# fast corner. A report for comparing layouts, not a check.
LINK_LEVELS := $(FLOW_DIR) build/eru_compact/flow build/eru_fast/flow
LINK_ENV_build/eru_compact/flow = $(COMPACT_ENV)
LINK_ENV_build/eru_fast/flow = $(FAST_ENV)
link-report: $(LINK_LEVELS:%=%/reports/link_gates.rpt)
.PRECIOUS: %/reports/link_paths.tsv

%/reports/link_paths.tsv: %/6_final.def flow/link_timing.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(LINK_ENV_$*) $(PNR) flow/link_timing.tcl > $*/link_paths.log 2>&1 \
	  || { tail -20 $*/link_paths.log; exit 1; }
	tail -1 $*/link_paths.log

%/reports/link_gates.rpt: %/reports/link_paths.tsv scripts/link_gates.py scripts/hold_buffers.py
	$(PYTHON) scripts/link_gates.py $*/6_final.v --paths $< > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The link report must reject each case for the reason that its '// expect:'
# line gives, or that the recipe gives for a path table, and read the good
# table of its small netlist back.
LINK_CASE_LOG := $(FLOW_DIR)/link_case.log
link-report-test:
	@mkdir -p $(FLOW_DIR)
	@for case in tests/cases/links_*.v tests/cases/hold_unparsed.v; do \
	  expect=$$(sed -n 's|^// expect: ||p' $$case); \
	  if $(PYTHON) scripts/link_gates.py $$case > $(LINK_CASE_LOG) 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL .*$$expect" $(LINK_CASE_LOG); then \
	    cat $(LINK_CASE_LOG); echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
	@for pair in "links_paths_unparsed.tsv:unparsed line" "links_paths_missing.tsv:no hold path" \
	    "links_paths_start.tsv:no port or instance"; do \
	  table=tests/cases/$${pair%%:*}; expect=$${pair#*:}; \
	  if $(PYTHON) scripts/link_gates.py tests/cases/link_netlist.v --paths $$table > $(LINK_CASE_LOG) 2>&1; then \
	    echo "$$table: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL .*$$expect" $(LINK_CASE_LOG); then \
	    cat $(LINK_CASE_LOG); echo "$$table: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$table: rejected ($$expect)"; \
	done
	@$(PYTHON) scripts/link_gates.py tests/cases/link_netlist.v --paths tests/cases/link_paths.tsv > $(LINK_CASE_LOG) 2>&1 \
	  || { cat $(LINK_CASE_LOG); echo "link_paths.tsv: rejected"; exit 1; }
	@grep -Eq "^same gate +20.0 +-5.0 +15.0 +6.0 +30.0 +20.0 +-1.0 +11.0$$" $(LINK_CASE_LOG) \
	  || { cat $(LINK_CASE_LOG); echo "link_paths.tsv: not the parts of its one link's hold check"; exit 1; }
	@grep -Eq "^from a port +1 +1$$" $(LINK_CASE_LOG) \
	  || { cat $(LINK_CASE_LOG); echo "link_paths.tsv: not one buffered path from a port"; exit 1; }
	@echo "tests/cases/link_paths.tsv: one link under the same gate and one buffered path from a port, read back"

# The count must reject every case for the reason that its '// expect:' line gives.
hold-report-test:
	@mkdir -p $(FLOW_DIR)
	@for case in tests/cases/hold_*.v; do \
	  expect=$$(sed -n 's|^// expect: ||p' $$case); \
	  if $(PYTHON) scripts/hold_buffers.py $$case > $(FLOW_DIR)/hold_case.log 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL .*$$expect" $(FLOW_DIR)/hold_case.log; then \
	    cat $(FLOW_DIR)/hold_case.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
