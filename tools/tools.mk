# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# $(SYNTH) NETLIST STAGES_DIR REPORT_DIR SDC RTL...
SYNTH = $(GATESYN) tools/synth.tcl
# $(PNR) STAGE.tcl, run from the project's root
PNR = $(LAYPNR) -exit
# $(SIM) -f FILES.f --top TOP --seed N
SIM = $(POPPY) sim
# $(EQUIV) JOB.yaml
EQUIV = $(EQCHECK) --config

.PHONY: tool-check equivalence

tool-check:
	$(GATESYN) --version
	$(LAYPNR) -version
	$(POPPY) --version
	$(EQCHECK) --version

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL, with scan_en held
# low and the scan outputs, which the RTL ties low, taken off both. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in the
# build folder's real path with its inputs one folder below.
EQUIV_DIR = build/flow/equiv
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_2048x39.lib
comma := ,
empty :=
space := $(empty) $(empty)

equivalence: build/flow/3_place.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top eru $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's/,\n\s*scan_out\)/)/; s/\n\s*scan_out,//; s/output \[39:0\] scan_out;/wire [39:0] scan_out;/' \
	  build/flow/3_place.v > $(EQUIV_DIR)/in/net.v
	cp -r build/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: eru" "verilog_design2_top: eru" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [clk_core, clk_ahb]" \
	  "control_rule: off" "constants: {scan_en: 0}" "hints: ['in/stages']" "threads: 4" \
	  "budget_wall_s: 1200" "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -o "Verdict: .*" $(EQUIV_DIR)/run.log | cut -c1-120
