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

.PHONY: tool-check

tool-check:
	$(GATESYN) --version
	$(LAYPNR) -version
	$(POPPY) --version
	$(EQCHECK) --version
