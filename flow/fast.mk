# SPEED GRADE
# eru_fast is the base's synthesized netlist, outline and pins, laid out for
# the 1.2 GHz core clock. The base's stage scripts run with the speed grade's
# settings file in ERU_SETTINGS, which sets the core period and its own build
# folder.
FAST := eru_fast
FAST_DIR := build/$(FAST)/flow
FAST_SETTINGS := flow/settings_$(FAST).tcl
FAST_ENV := ERU_SETTINGS=$(FAST_SETTINGS)
FAST_TIMES := $(FAST_DIR)/reports/stage_times.txt

# Runs one step of the speed grade with its log, as timed does for the base.
define fast_timed
	@mkdir -p $(FAST_DIR)/reports
	@start=$$(date +%s); \
	$(FAST_ENV) $(2) > $(3) 2>&1 || { tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FAST_TIMES)
endef

.PHONY: fast fast-place fast-early check-floorplan-fast hold-report-fast check-spares-fast

fast: $(FAST_DIR)/6_final.def $(FAST_DIR)/6_final.gds $(FAST_DIR)/6_final.png
fast-place: $(FAST_DIR)/3_place.def

$(FAST_DIR)/2_floorplan.def: $(SYNTH_DIR)/eru.synth.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(FAST_SETTINGS)
	$(call fast_timed,floorplan,$(PNR) flow/floorplan.tcl,$(FAST_DIR)/2_floorplan.log)

$(FAST_DIR)/3_place.def: $(FAST_DIR)/2_floorplan.def $(PLACE_SCRIPTS) $(FAST_SETTINGS)
	$(call fast_timed,place,$(PNR) flow/place.tcl,$(FAST_DIR)/3_place.log)
	grep -E "GPL-1019|GPL-0047" $(FAST_DIR)/3_place.log > $(FAST_DIR)/reports/3_place_overflow.rpt

$(FAST_DIR)/4_cts.def: $(FAST_DIR)/3_place.def $(SDC_FILES) $(CTS_SCRIPTS) $(FAST_SETTINGS)
	$(call fast_timed,cts,$(PNR) flow/cts.tcl,$(FAST_DIR)/4_cts.log)

$(FAST_DIR)/5_route.def: $(FAST_DIR)/4_cts.def $(ROUTE_SCRIPTS) $(FAST_SETTINGS)
	$(call fast_timed,route,$(PNR) flow/route.tcl,$(FAST_DIR)/5_route.log)
	grep -E "GRT-|DRT-" $(FAST_DIR)/5_route.log > $(FAST_DIR)/reports/5_route_summary.rpt || true

$(FAST_DIR)/5_fix.def: $(FAST_DIR)/5_route.def $(SDC_FILES) $(FIX_SCRIPTS) $(FAST_SETTINGS)
	$(call fast_timed,fix func,FIX_MODE=func FIX_FROM=5_route FIX_TO=5_fix_func $(PNR) flow/fix.tcl,$(FAST_DIR)/5_fix_func.log)
	$(call fast_timed,fix shift,FIX_MODE=shift FIX_FROM=5_fix_func FIX_TO=5_fix $(PNR) flow/fix.tcl,$(FAST_DIR)/5_fix_shift.log)
	cat $(FAST_DIR)/reports/5_fix_func.rpt $(FAST_DIR)/reports/5_fix_shift.rpt

$(FAST_DIR)/6_final.def: $(FAST_DIR)/5_fix.def $(FINAL_SCRIPTS) $(FAST_SETTINGS)
	$(call fast_timed,final,$(PNR) flow/final.tcl,$(FAST_DIR)/6_final.log)

$(FAST_DIR)/6_final.gds: $(FAST_DIR)/6_final.def flow/gds.py
	$(call fast_timed,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd def_file=$< -rd top=eru \
	  -rd empty="fakeram.*" -rd out=$@,$(FAST_DIR)/6_final_gds.log)

$(FAST_DIR)/%.png: $(FAST_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen ERU_DEF=$< ERU_IMAGE=$@ $(OPENROAD) -exit -no_init flow/image.tcl > $(FAST_DIR)/$*_image.log 2>&1

# CHECKS
fast-early: $(FAST_DIR)/3_place.def
	signoff run signoff/$(FAST).toml --early $< --out $(FAST_DIR)/early -j 4

check-floorplan-fast: $(FAST_DIR)/2_floorplan.def $(FAST_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --settings $(FAST_SETTINGS) --floorplan $^

hold-report-fast: $(FAST_DIR)/reports/hold_buffers.rpt

$(FAST_DIR)/reports/hold_buffers.rpt: $(FAST_DIR)/6_final.def scripts/hold_buffers.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/hold_buffers.py $(FAST_DIR)/6_final.v > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

check-spares-fast: $(FAST_DIR)/6_final.def scripts/check_spares.py flow/settings.tcl $(FAST_SETTINGS)
	$(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --settings $(FAST_SETTINGS) \
	  $(FAST_DIR)/6_final.def $(FAST_DIR)/6_final.v

# DROP-IN CHECK
# The speed grade stands in the base's place, so its abstract's size and pin
# shapes and its pin order must equal the base's committed ones.
DROPIN_BASE := views/eru/eru.lef views/eru/eru.pins.csv
DROPIN_CASES := build/$(FAST)/dropin_cases

.PHONY: check-dropin-fast check-dropin-test
check-dropin-fast: $(HANDOFF_DIR)/$(FAST)/$(FAST).lef $(HANDOFF_DIR)/$(FAST)/$(FAST).pins.csv scripts/dropin_check.py
	$(PYTHON) scripts/dropin_check.py $(DROPIN_BASE) $(HANDOFF_DIR)/$(FAST)/$(FAST).lef $(HANDOFF_DIR)/$(FAST)/$(FAST).pins.csv

# The committed views must pass, and each damaged copy (tests/cases/dropin_*.sed)
# must fail for the reason that its '# expect:' line gives.
check-dropin-test: scripts/dropin_check.py
	$(PYTHON) scripts/dropin_check.py $(DROPIN_BASE) views/$(FAST)/$(FAST).lef views/$(FAST)/$(FAST).pins.csv
	@mkdir -p $(DROPIN_CASES)
	@for case in tests/cases/dropin_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  view=$$(sed -n 's/^# view: //p' $$case); \
	  lef=views/$(FAST)/$(FAST).lef; pins=views/$(FAST)/$(FAST).pins.csv; \
	  damaged=$(DROPIN_CASES)/$$name$$view; \
	  sed -f $$case views/$(FAST)/$(FAST)$$view > $$damaged; \
	  if cmp -s views/$(FAST)/$(FAST)$$view $$damaged; then echo "$$case: changed nothing"; exit 1; fi; \
	  case $$view in .lef) lef=$$damaged ;; .pins.csv) pins=$$damaged ;; *) echo "$$case: no view"; exit 1 ;; esac; \
	  if $(PYTHON) scripts/dropin_check.py $(DROPIN_BASE) $$lef $$pins > $(DROPIN_CASES)/$$name.log 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  if ! grep -qF "FAIL $$expect" $(DROPIN_CASES)/$$name.log; then \
	    cat $(DROPIN_CASES)/$$name.log; echo "$$case: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: rejected ($$expect)"; \
	done
