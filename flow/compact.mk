# COMPACT DERIVATIVE
# eru_compact is the base's synthesized netlist and constraints on a smaller
# outline. The base's stage scripts run with the derivative's settings file in
# ERU_SETTINGS, which also points them at its own build folder.
COMPACT := eru_compact
COMPACT_DIR := build/$(COMPACT)/flow
COMPACT_SETTINGS := flow/settings_$(COMPACT).tcl
COMPACT_ENV := ERU_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_TIMES := $(COMPACT_DIR)/reports/stage_times.txt

# Runs one step of the derivative with its log, as timed does for the base.
define compact_timed
	@mkdir -p $(COMPACT_DIR)/reports
	@start=$$(date +%s); \
	$(COMPACT_ENV) $(2) > $(3) 2>&1 || { tail -30 $(3); echo "$(1) failed, see $(3)"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(COMPACT_TIMES)
endef

.PHONY: compact compact-place compact-early compact-band check-floorplan-compact hold-report-compact \
  check-spares-compact

compact: $(COMPACT_DIR)/6_final.def $(COMPACT_DIR)/6_final.gds $(COMPACT_DIR)/6_final.png
compact-place: $(COMPACT_DIR)/3_place.def

$(COMPACT_DIR)/2_floorplan.def: $(SYNTH_DIR)/eru.synth.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(COMPACT_SETTINGS)
	$(call compact_timed,floorplan,$(PNR) flow/floorplan.tcl,$(COMPACT_DIR)/2_floorplan.log)

$(COMPACT_DIR)/3_place.def: $(COMPACT_DIR)/2_floorplan.def $(PLACE_SCRIPTS) $(COMPACT_SETTINGS)
	$(call compact_timed,place,$(PNR) flow/place.tcl,$(COMPACT_DIR)/3_place.log)
	grep -E "GPL-1019|GPL-0047" $(COMPACT_DIR)/3_place.log > $(COMPACT_DIR)/reports/3_place_overflow.rpt

$(COMPACT_DIR)/4_cts.def: $(COMPACT_DIR)/3_place.def $(SDC_FILES) $(CTS_SCRIPTS) $(COMPACT_SETTINGS)
	$(call compact_timed,cts,$(PNR) flow/cts.tcl,$(COMPACT_DIR)/4_cts.log)

$(COMPACT_DIR)/5_route.def: $(COMPACT_DIR)/4_cts.def $(ROUTE_SCRIPTS) $(COMPACT_SETTINGS)
	$(call compact_timed,route,$(PNR) flow/route.tcl,$(COMPACT_DIR)/5_route.log)
	grep -E "GRT-|DRT-" $(COMPACT_DIR)/5_route.log > $(COMPACT_DIR)/reports/5_route_summary.rpt || true

$(COMPACT_DIR)/5_fix.def: $(COMPACT_DIR)/5_route.def $(SDC_FILES) $(FIX_SCRIPTS) $(COMPACT_SETTINGS)
	$(call compact_timed,fix func,FIX_MODE=func FIX_FROM=5_route FIX_TO=5_fix_func $(PNR) flow/fix.tcl,$(COMPACT_DIR)/5_fix_func.log)
	$(call compact_timed,fix shift,FIX_MODE=shift FIX_FROM=5_fix_func FIX_TO=5_fix $(PNR) flow/fix.tcl,$(COMPACT_DIR)/5_fix_shift.log)
	cat $(COMPACT_DIR)/reports/5_fix_func.rpt $(COMPACT_DIR)/reports/5_fix_shift.rpt

$(COMPACT_DIR)/6_final.def: $(COMPACT_DIR)/5_fix.def $(FINAL_SCRIPTS) $(COMPACT_SETTINGS)
	$(call compact_timed,final,$(PNR) flow/final.tcl,$(COMPACT_DIR)/6_final.log)

$(COMPACT_DIR)/6_final.gds: $(COMPACT_DIR)/6_final.def flow/gds.py
	$(call compact_timed,gds,$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd def_file=$< -rd top=eru \
	  -rd empty="fakeram.*" -rd out=$@,$(COMPACT_DIR)/6_final_gds.log)

$(COMPACT_DIR)/%.png: $(COMPACT_DIR)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen ERU_DEF=$< ERU_IMAGE=$@ $(OPENROAD) -exit -no_init flow/image.tcl > $(COMPACT_DIR)/$*_image.log 2>&1

# MACRO BAND AT GLOBAL ROUTE
# The placed derivative is routed globally, and the nets that cross each SRAM
# channel vertically are counted against the channel's tracks.
compact-band: $(COMPACT_DIR)/reports/band.rpt

$(COMPACT_DIR)/reports/band.rpt: $(COMPACT_DIR)/3_place.def flow/band.tcl scripts/band_channels.py $(COMPACT_SETTINGS)
	$(call compact_timed,band,$(PNR) flow/band.tcl,$(COMPACT_DIR)/band.log)
	$(PYTHON) scripts/band_channels.py $(COMPACT_DIR)/band.guide $(COMPACT_DIR)/3_place.def \
	  --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# CHECKS
compact-early: $(COMPACT_DIR)/3_place.def
	signoff run signoff/$(COMPACT).toml --early $< --out $(COMPACT_DIR)/early -j 4

check-floorplan-compact: $(COMPACT_DIR)/2_floorplan.def $(COMPACT_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) --floorplan $^

hold-report-compact: $(COMPACT_DIR)/reports/hold_buffers.rpt

$(COMPACT_DIR)/reports/hold_buffers.rpt: $(COMPACT_DIR)/6_final.def scripts/hold_buffers.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/hold_buffers.py $(COMPACT_DIR)/6_final.v > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

check-spares-compact: $(COMPACT_DIR)/6_final.def scripts/check_spares.py flow/settings.tcl $(COMPACT_SETTINGS)
	$(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
	  $(COMPACT_DIR)/6_final.def $(COMPACT_DIR)/6_final.v
