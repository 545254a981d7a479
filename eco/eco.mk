# ECO REVISIONS
# A revision is a folder eco/REV with patches against the frozen sources. Its
# copy of the sources, its synthesis and its layout go to build/REV, and the
# base in build/flow stays as it is.
.SECONDEXPANSION:

# A metal-only revision takes spare cells on the base's routed layout instead
# of added cells, by a stage of its own.
METAL_REVISIONS := eco_c
ECO_REVISIONS := $(filter-out $(METAL_REVISIONS),$(patsubst eco/%/,%,$(sort $(dir $(wildcard eco/*/*.patch)))))
ECO_COPIED := $(shell find rtl tb model constraints -type f) doc/interface.rst design.json
ECO_BUDGET := 500
ECO_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/eco.tcl flow/eco_timing.tcl flow/fix.tcl scripts/eco_cone.py
eco_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Every step of a revision is kept, though make reaches it by a chain of patterns.
.PRECIOUS: build/%/src/design.json build/%/synth/eru.synth.v build/%/synth/changed.txt build/%/flow/6_final.def \
  build/%/flow/6_final.gds build/%/flow/6_final.png build/%/flow/reports/eco_count.rpt \
  build/%/equiv/final/proved build/%/synth/eru.eco.v

.PHONY: $(ECO_REVISIONS) $(addprefix check-,$(ECO_REVISIONS)) eco-count-test

# PATCHED SOURCES
# The patches of a revision apply in name order to a copy of rtl/, tb/,
# model/, constraints/, the specification and design.json, whose paths then
# point into the copy.
build/%/src/design.json: $$(sort $$(wildcard eco/$$*/*.patch)) $(ECO_COPIED) scripts/eco_design.py
	rm -rf build/$*/src
	mkdir -p build/$*/src/doc
	cp -r rtl tb model constraints design.json build/$*/src/
	cp doc/interface.rst build/$*/src/doc/
	@for patch in $(sort $(wildcard eco/$*/*.patch)); do \
	  echo "patch $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -s -d build/$*/src -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $@ build/$*/src

# The patched constraints, which the revision's sign-off and hand-off views read
$(foreach revision,$(ECO_REVISIONS) $(METAL_REVISIONS),$(eval \
  $(addprefix build/$(revision)/src/constraints/,eru_func.sdc eru_shift.sdc eru_common.sdc eru_period.sdc): \
  build/$(revision)/src/design.json ;))

# SYNTHESIS OF THE PATCHED RTL
build/%/synth/eru.synth.v: build/%/src/design.json tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) $@ $(@D)/stages $(@D)/reports build/$*/src/constraints/eru_func.sdc $(call eco_files,$<) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# ECO STAGE
# The equivalence run of the base's synthesis against the revision's names the
# points whose logic changed (changed.txt). Their cones are copied from the
# revision's synthesis into the base's routed database. The ECO's own hold
# repair works on estimated wires, so the fix stage then mends hold on the
# extracted wires of the routed revision, one mode a session, as for the base.
build/%/flow/6_final.def: build/%/synth/eru.synth.v build/%/synth/changed.txt $(SYNTH_DIR)/eru.synth.v \
  $(FLOW_DIR)/6_final.def $(ECO_SCRIPTS)
	mkdir -p $(@D)/reports
	$(PYTHON) scripts/eco_cone.py $(SYNTH_DIR)/eru.synth.v $< --points build/$*/synth/changed.txt \
	  --prefix $* --max-cells $(ECO_BUDGET) --out $(@D)/cone.tcl --report $(@D)/reports/eco_cone.rpt
	ECO_REVISION=$* $(PNR) flow/eco.tcl > $(@D)/6_eco.log 2>&1 \
	  || { tail -30 $(@D)/6_eco.log; echo "ECO stage failed, see $(@D)/6_eco.log"; exit 1; }
	FIX_REVISION=$* FIX_MODE=func FIX_FROM=6_eco FIX_TO=6_eco_fix_func $(PNR) flow/fix.tcl > $(@D)/6_fix_func.log 2>&1 \
	  || { tail -30 $(@D)/6_fix_func.log; echo "fix stage failed, see $(@D)/6_fix_func.log"; exit 1; }
	FIX_REVISION=$* FIX_MODE=shift FIX_FROM=6_eco_fix_func FIX_TO=6_final $(PNR) flow/fix.tcl > $(@D)/6_fix_shift.log 2>&1 \
	  || { tail -30 $(@D)/6_fix_shift.log; echo "fix stage failed, see $(@D)/6_fix_shift.log"; exit 1; }
	cat $(@D)/reports/5_fix_func.rpt $(@D)/reports/5_fix_shift.rpt
	@for layout in base final; do \
	  ECO_REVISION=$* ECO_LAYOUT=$$layout $(PNR) flow/eco_timing.tcl > $(@D)/6_eco_timing_$$layout.log 2>&1 \
	    || { tail -30 $(@D)/6_eco_timing_$$layout.log; exit 1; }; \
	done
	@grep -h -E 'slack \(|^worst' $(@D)/reports/eco_paths_base.rpt $(@D)/reports/eco_paths_final.rpt

build/%/flow/6_final.gds: build/%/flow/6_final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd def_file=$< -rd top=eru \
	  -rd empty="fakeram.*" -rd out=$@ > $(@D)/6_final_gds.log 2>&1 \
	  || { tail -30 $(@D)/6_final_gds.log; exit 1; }

build/%/flow/6_final.png: build/%/flow/6_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen ERU_DEF=$< ERU_IMAGE=$@ $(OPENROAD) -exit -no_init flow/image.tcl \
	  > $(@D)/6_final_image.log 2>&1

# The revision's netlist for sign-off: the base's synthesized netlist with the
# same cone copy as the stage's, so that the key hash keeps the base's
# structure on both sides of the sign-off's proof.
build/%/synth/eru.eco.v: build/%/synth/eru.synth.v build/%/synth/changed.txt $(SYNTH_DIR)/eru.synth.v \
  scripts/eco_cone.py
	$(PYTHON) scripts/eco_cone.py $(SYNTH_DIR)/eru.synth.v $< --points build/$*/synth/changed.txt \
	  --prefix $* --max-cells $(ECO_BUDGET) --netlist $@ > $(@D)/eco_netlist.log \
	  || { cat $(@D)/eco_netlist.log; exit 1; }
	@tail -1 $(@D)/eco_netlist.log

$(ECO_REVISIONS): %: build/%/flow/6_final.gds build/%/flow/6_final.png build/%/synth/eru.eco.v

# OWN CHECKS ON A REVISION
# Instances added and moved against the budget, scan shift through every chain,
# the four-state reset check on the patched RTL, the floorplan check and the spare check.
build/%/flow/reports/eco_count.rpt: build/%/flow/6_final.def scripts/eco_count.py
	$(PYTHON) scripts/eco_count.py $(FLOW_DIR)/6_final.def $< --budget $(ECO_BUDGET) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(addprefix check-,$(ECO_REVISIONS)): check-%: build/%/flow/reports/eco_count.rpt
	@failed=""; \
	sed -n '1,/^$$/p' $<; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/$*/flow/6_final.v SIM_DIR=build/$*/tb \
	  SCAN_TB=build/$*/src/tb || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-xprop SIM_DIR=build/$*/tb XCHECK_RTL=build/$*/src/rtl \
	  XCHECK_TB=build/$*/src/tb || failed="$$failed check-xprop"; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_floorplan.def build/$*/flow/6_final.def \
	  || failed="$$failed check-floorplan"; \
	$(PYTHON) scripts/check_spares.py build/$*/flow/6_final.def build/$*/flow/6_final.v \
	  || failed="$$failed check-spares"; \
	if [ -n "$$failed" ]; then echo "$*: failed:$$failed"; exit 1; fi; echo "$*: own checks PASS"

# The count must pass the start case against itself and reject the case that
# adds and moves one instance more than the budget.
eco-count-test:
	@mkdir -p build
	$(PYTHON) scripts/eco_count.py tests/cases/eco_count_start.def tests/cases/eco_count_start.def \
	  --budget $(ECO_BUDGET)
	@expect=$$(sed -n 's/^# expect: //p' tests/cases/eco_count_over.def); \
	if $(PYTHON) scripts/eco_count.py tests/cases/eco_count_start.def tests/cases/eco_count_over.def \
	    --budget $(ECO_BUDGET) > build/eco_count_case.log 2>&1; then \
	  cat build/eco_count_case.log; echo "eco-count-test: the case over the budget was accepted"; exit 1; \
	fi; \
	grep -qF "$$expect" build/eco_count_case.log \
	  || { cat build/eco_count_case.log; echo "eco-count-test: failed without '$$expect'"; exit 1; }; \
	echo "tests/cases/eco_count_over.def: rejected ($$expect)"

# METAL-ONLY ECO C
# The stage connects spare cells on the base's routed database as the recipe
# says (flow/eco_c.tcl), then routes the changed nets alone with every other
# wire held and splices them into the patched DEF (flow/eco_route.tcl). The
# database and the netlist of the final layout are read back from its DEF.
ECO_C_DIR := build/eco_c/flow
ECO_C_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/eco_c.tcl flow/eco_route.tcl flow/eco_final.tcl \
  scripts/def_splice.py eco/eco_c/spares.tsv

.PHONY: eco_c check-eco_c eco-c-recipe-test

$(ECO_C_DIR)/6_final.def: $(FLOW_DIR)/6_final.def $(ECO_C_SCRIPTS)
	mkdir -p $(@D)/reports
	ECO_REVISION=eco_c $(PNR) flow/eco_c.tcl > $(@D)/6_eco.log 2>&1 \
	  || { tail -30 $(@D)/6_eco.log; echo "ECO c stage failed, see $(@D)/6_eco.log"; exit 1; }
	ECO_ROUTE_DEF=$(@D)/6_eco.def ECO_ROUTE_NETS=$(@D)/eco_nets.txt ECO_ROUTE_OUT=$(@D)/6_routed.def \
	  ECO_ROUTE_BASE=$(FLOW_DIR)/6_final.def PYTHON=$(PYTHON) $(PNR) flow/eco_route.tcl > $(@D)/6_eco_route.log 2>&1 \
	  || { tail -30 $(@D)/6_eco_route.log; echo "ECO c routing failed, see $(@D)/6_eco_route.log"; exit 1; }
	ERU_DEF=$(@D)/6_routed.def ERU_OUT=$(@D)/6_final $(PNR) flow/eco_final.tcl > $(@D)/6_final.log 2>&1 \
	  || { tail -30 $(@D)/6_final.log; exit 1; }
	cp $(@D)/6_routed.def $@
	cat $(@D)/reports/eco_spares.rpt $(@D)/reports/eco_route_layers.rpt

# Sign-off also reads the patched sources and the recipe netlist.
eco_c: $(ECO_C_DIR)/6_final.gds $(ECO_C_DIR)/6_final.png build/eco_c/synth/eru.eco.v build/eco_c/src/design.json

# The revision's netlist for sign-off: the base's synthesized netlist with the
# recipe's gates, whose flop is named as the patched synthesis names the trap
# bit, so that each proof pairs them.
ECO_C_TRAP_REGISTER := u_ctx.g_group[0].group_q[13]$$_DFF_P_
build/eco_c/synth/eru.eco.v: $(SYNTH_DIR)/eru.synth.v eco/eco_c/spares.tsv scripts/spares_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/spares_netlist.py eco/eco_c/spares.tsv $< $@ --flop-name '$(ECO_C_TRAP_REGISTER)'

# Own checks of the metal-only revision: no cell added, removed, moved or
# resized, the spare check with the used spares listed, scan shift, the
# four-state reset check on the patched RTL and the floorplan check.
check-eco_c: $(ECO_C_DIR)/6_final.def build/eco_c/src/design.json scripts/eco_count.py scripts/check_spares.py
	@failed=""; \
	$(PYTHON) scripts/eco_count.py $(FLOW_DIR)/6_final.def $< --budget 0 > $(ECO_C_DIR)/reports/eco_count.rpt \
	  || failed="$$failed eco-count"; \
	sed -n '1,/^$$/p' $(ECO_C_DIR)/reports/eco_count.rpt; \
	$(PYTHON) scripts/check_spares.py --used $(ECO_C_DIR)/reports/eco_spares.rpt $< $(ECO_C_DIR)/6_final.v \
	  || failed="$$failed check-spares"; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_C_DIR)/6_final.v SIM_DIR=build/eco_c/tb \
	  SCAN_TB=build/eco_c/src/tb || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-xprop SIM_DIR=build/eco_c/tb XCHECK_RTL=build/eco_c/src/rtl \
	  XCHECK_TB=build/eco_c/src/tb || failed="$$failed check-xprop"; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_floorplan.def $< \
	  || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "eco_c: failed:$$failed"; exit 1; fi; echo "eco_c: own checks PASS"

# A recipe that names a net the base lacks, or a load on another net, must stop
# the stage.
eco-c-recipe-test:
	@for case in tests/cases/eco_c_spares_*.tsv; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(PYTHON) scripts/spares_netlist.py $$case $(SYNTH_DIR)/eru.synth.v build/eco_c_case.v > build/eco_c_case.log 2>&1; then \
	    echo "$$case: accepted, should fail with '$$expect'"; exit 1; \
	  fi; \
	  grep -qF "$$expect" build/eco_c_case.log || { cat build/eco_c_case.log; echo "$$case: failed without '$$expect'"; exit 1; }; \
	  echo "$$case: rejected ($$expect)"; \
	done

# Hold buffers of the revision, which takes none of its own
.PHONY: hold-report-eco_c
hold-report-eco_c: $(ECO_C_DIR)/reports/hold_buffers.rpt

$(ECO_C_DIR)/reports/hold_buffers.rpt: $(ECO_C_DIR)/6_final.def scripts/hold_buffers.py
	$(PYTHON) scripts/hold_buffers.py $(ECO_C_DIR)/6_final.v > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
