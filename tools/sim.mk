SIM_DIR       ?= build/tb
SIM_PERIOD_NS ?= 1.0
SIM_THREADS   ?= 4
SIM_SEED      ?= 1

SIM_PACKAGES  := rtl/eru_pkg.sv $(wildcard rtl/eru_secded_pkg.sv)
SIM_RTL       := $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SIM_MODELS    := $(sort $(wildcard tb/models/*.sv))
# The credit probe reaches into the design, so the sign-off bench goes without it and these runs add it.
SIM_PROBE     := tb/eru_credit_probe.sv
SIM_BENCH     := model/eru_model_pkg.sv tb/eru_tb.sv $(SIM_PROBE)
SIM_CELLS     := $(SIM_DIR)/cells.sv
SIM_SOURCES   := $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) $(SIM_BENCH)

# The runs of design.json and the alternating run: test name, then its seed when it has one.
RUNS ?= workload stalls:3 exceptions tables ecc reset_core reset_ahb reset_both ahb model random:7 holes alternating

# Behavioural clock gate cell in place of the kit's, for runs outside sign-off, which takes its own from Liberty.
$(SIM_CELLS):
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# VERILATOR
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(SIM_THREADS) \
                   -CFLAGS -O1 --top-module eru_tb

$(SIM_DIR)/verilator/eru_tb: $(SIM_SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o ../eru_tb $(SIM_SOURCES) > $(@D)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(@D)/build.log; false)

.PHONY: sim-verilator sim-verilator-build
sim-verilator-build: $(SIM_DIR)/verilator/eru_tb

sim-verilator: $(SIM_DIR)/verilator/eru_tb
	@failed=0; \
	for run in $(RUNS); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  args="+test=$${run%%:*}"; case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/eru_tb +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/verilator/$$name.log | tail -1); \
	  printf '%-14s %-11s %6.2f s  %s\n' "$$run" "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $(SIM_DIR)/verilator/$$name.log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# CREDIT MONITOR CHECK
# The bench with the probe on a copy of the RTL whose crossbar keeps the report of a mark that returned its credit
# must fail in the credit monitor. Without the probe the bench must say once that the monitor did not run.
CREDIT_DIR     := $(SIM_DIR)/credit
CREDIT_BAD_RTL := $(CREDIT_DIR)/no_drop/rtl
CREDIT_TEST    := exceptions

# $(1): folder of the RTL, $(2): bench files, $(3): name of the build and its log
define credit_run
	mkdir -p $(CREDIT_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(CREDIT_DIR)/$(3)_obj -o ../$(3)_tb \
	  $(1)/eru_pkg.sv $(1)/eru_secded_pkg.sv $$(ls $(1)/*.sv | grep -v -e '/eru_pkg.sv$$' -e '/eru_secded_pkg.sv$$') \
	  $(SIM_MODELS) $(SIM_CELLS) $(2) > $(CREDIT_DIR)/$(3)_build.log 2>&1 \
	  || (grep -m 5 '%Error' $(CREDIT_DIR)/$(3)_build.log; false)
	$(CREDIT_DIR)/$(3)_tb +verilator+seed+1 +test=$(CREDIT_TEST) +period_ns=$(SIM_PERIOD_NS) > $(CREDIT_DIR)/$(3).log 2>&1; \
	  echo "exit $$?" >> $(CREDIT_DIR)/$(3).log
endef

.PHONY: check-credit-monitor-test
check-credit-monitor-test: $(SIM_CELLS)
	rm -rf $(CREDIT_BAD_RTL) && mkdir -p $(CREDIT_BAD_RTL) && cp rtl/*.sv $(CREDIT_BAD_RTL)/
	sed -i 's/s1_mark <= mark_pend & ~(in_valid & ~emit);/s1_mark <= mark_pend;/' $(CREDIT_BAD_RTL)/eru_xbar.sv
	@test "$$(diff rtl/eru_xbar.sv $(CREDIT_BAD_RTL)/eru_xbar.sv | grep -c '^<')" = 1 \
	  || (echo 'check-credit-monitor-test: the report drop to remove was not found'; false)
	$(call credit_run,$(CREDIT_BAD_RTL),$(SIM_BENCH),no_drop)
	$(call credit_run,rtl,$(filter-out $(SIM_PROBE),$(SIM_BENCH)),no_probe)
	@grep -E '^ERROR' $(CREDIT_DIR)/no_drop.log | head -3
	@grep -E '^credit (monitor not run|checks skipped)' $(CREDIT_DIR)/no_probe.log
	@failed=0; \
	if grep -qx 'BENCH FAIL' $(CREDIT_DIR)/no_drop.log \
	  && grep -q 'ERROR.*the crossbar reported a mark whose credit came back' $(CREDIT_DIR)/no_drop.log; then \
	  echo 'check-credit-monitor-test: the copy without the report drop fails in the credit monitor'; \
	else echo 'check-credit-monitor-test: the copy without the report drop was not caught, see $(CREDIT_DIR)/no_drop.log'; \
	  failed=1; fi; \
	if grep -qx 'BENCH PASS' $(CREDIT_DIR)/no_probe.log \
	  && [ "$$(grep -c "^credit monitor not run: the design's credit signals are not probed$$" $(CREDIT_DIR)/no_probe.log)" = 1 ] \
	  && grep -Eq '^credit checks skipped: [1-9][0-9]* edges, [1-9][0-9]* test checks$$' $(CREDIT_DIR)/no_probe.log; then \
	  echo 'check-credit-monitor-test: the bench without the probe runs and reports the monitor as not run'; \
	else echo 'check-credit-monitor-test: the bench without the probe did not report the monitor as not run, see $(CREDIT_DIR)/no_probe.log'; \
	  failed=1; fi; \
	[ $$failed = 0 ] && echo 'check-credit-monitor-test: PASS'

# POPPY
POPPY_FLAGS := --timescale 1ns/1ps --top eru_tb --build-threads $(SIM_THREADS)

$(SIM_DIR)/poppy/sources.f: $(SIM_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_SOURCES)) > $@

.PHONY: sim-poppy sim-poppy-random
sim-poppy sim-poppy-random: $(SIM_DIR)/poppy/sources.f
	@failed=0; \
	start_state=$(if $(filter sim-poppy-random,$@),"-initreg random:$(SIM_SEED)",); \
	for run in $(RUNS); do \
	  name=$$(echo $$run | tr ':' '_')$(if $(filter sim-poppy-random,$@),_random); \
	  args="+test=$${run%%:*}"; case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
	  start=$$(date +%s.%N); \
	  poppy sim $(POPPY_FLAGS) $$start_state --seed $(SIM_SEED) -f $(SIM_DIR)/poppy/sources.f $$args \
	    +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/poppy/$$name.log | tail -1); \
	  printf '%-14s %-11s %7.1f s\n' "$$run" "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# FOUR-STATE RESET CHECK
# The RTL starts from X, takes both resets at their minimum lengths and must drive known control outputs.
XCHECK_DIR     := $(SIM_DIR)/xcheck
XCHECK_FLAGS   := --timescale 1ns/1ps --top eru_xcheck_tb --build-threads $(SIM_THREADS) --seed $(SIM_SEED)
XCHECK_BAD_RTL := $(XCHECK_DIR)/no_reset/rtl
# A revision's patched copy passes its own folders.
XCHECK_RTL    ?= rtl
XCHECK_TB     ?= tb

# $(1): folder of the RTL, $(2): log
define xcheck_run
	mkdir -p $(dir $(2))
	{ printf '%s\n' $(abspath $(1)/eru_pkg.sv $(1)/eru_secded_pkg.sv); \
	  ls $(abspath $(1))/*.sv | grep -v -e '/eru_pkg.sv$$' -e '/eru_secded_pkg.sv$$'; \
	  printf '%s\n' $(abspath $(sort $(wildcard $(XCHECK_TB)/models/*.sv)) $(SIM_CELLS) $(XCHECK_TB)/eru_xcheck_tb.sv); \
	} > $(2:.log=.f)
	poppy sim $(XCHECK_FLAGS) -f $(2:.log=.f) > $(2) 2>&1; echo "exit $$?" >> $(2)
endef

.PHONY: check-xprop check-xprop-test
check-xprop: $(SIM_CELLS)
	$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR)/rtl.log)
	@grep -E '^(ERROR|resets|out_host)' $(XCHECK_DIR)/rtl.log | head -12
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/rtl.log && grep -qx 'exit 0' $(XCHECK_DIR)/rtl.log \
	  && echo 'check-xprop: PASS' || (echo 'check-xprop: FAIL, see $(XCHECK_DIR)/rtl.log'; false)

# The same bench on a copy of the RTL whose output valid register has lost its reset must fail.
check-xprop-test: check-xprop
	rm -rf $(XCHECK_BAD_RTL) && mkdir -p $(XCHECK_BAD_RTL) && cp rtl/*.sv $(XCHECK_BAD_RTL)/
	sed -i "/if (rst) begin/,/end else begin/{/port_valid <= 1'b0;/d}" $(XCHECK_BAD_RTL)/eru_egress.sv
	@test "$$(diff rtl/eru_egress.sv $(XCHECK_BAD_RTL)/eru_egress.sv | grep -c '^<')" = 1 \
	  || (echo 'check-xprop-test: the reset line to remove was not found'; false)
	$(call xcheck_run,$(XCHECK_BAD_RTL),$(XCHECK_DIR)/no_reset.log)
	@grep -E '^ERROR' $(XCHECK_DIR)/no_reset.log | head -3
	@grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/no_reset.log && ! grep -qx 'exit 0' $(XCHECK_DIR)/no_reset.log \
	  && echo 'check-xprop-test: PASS (the copy without the reset of port_valid fails)' \
	  || (echo 'check-xprop-test: FAIL, the copy without a reset was not caught, see $(XCHECK_DIR)/no_reset.log'; false)

# SCAN SHIFT CHECK
# Shifts a pattern through every chain of the stitched netlist with the kit's cell models and checks each
# chain's length and data.
SCAN_NETLIST ?= build/flow/3_place.v
SCAN_DIR     := $(SIM_DIR)/scan
SCAN_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FLAGS   := --timescale 1ns/1ps --top eru_scan_tb --build-threads $(SIM_THREADS) --seed $(SIM_SEED) -nospecify
SCAN_BREAK   := 12 200
SCAN_TB      ?= tb

# The kit's models cover the RVT cells only. The LVT and SLVT cells behave alike, so the copy that is simulated
# names the RVT cells instead. $(1): netlist, $(2): log
define scan_run
	mkdir -p $(dir $(2))
	test -s $(1) || (echo 'netlist $(1) is missing'; false)
	test -d $(SCAN_KIT) || (echo 'cell models $(SCAN_KIT) are missing'; false)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2:.log=.v)
	{ ls $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v; echo $(SCAN_KIT)/empty.v; \
	  printf '%s\n' $(abspath $(sort $(wildcard $(SCAN_TB)/models/*.sv)) $(2:.log=.v) $(SCAN_TB)/eru_scan_tb.sv); \
	} > $(2:.log=.f)
	{ counts=$$(python3 scripts/scan_domains.py $(1)) && echo "netlist $(1): $$counts" \
	  && poppy sim $(SCAN_FLAGS) -f $(2:.log=.f) $$counts; } > $(2) 2>&1; echo "exit $$?" >> $(2)
endef

.PHONY: check-scan check-scan-test
check-scan:
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.log)
	@grep -E '^(ERROR|netlist|chain 39)' $(SCAN_DIR)/netlist.log | head -8
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/netlist.log && grep -qx 'exit 0' $(SCAN_DIR)/netlist.log \
	  && echo 'check-scan: PASS' || (echo 'check-scan: FAIL, see $(SCAN_DIR)/netlist.log'; false)

# The same bench on two copies of the netlist with one chain damaged: cut open, and one flop left out.
check-scan-test: check-scan
	@for mode in cut skip; do \
	  python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_DIR)/$$mode.netlist.v $$mode $(SCAN_BREAK) || exit 1; \
	done
	$(call scan_run,$(SCAN_DIR)/cut.netlist.v,$(SCAN_DIR)/cut.log)
	$(call scan_run,$(SCAN_DIR)/skip.netlist.v,$(SCAN_DIR)/skip.log)
	@failed=0; for mode in cut skip; do \
	  grep -E '^ERROR' $(SCAN_DIR)/$$mode.log | head -2; \
	  if grep -qx 'SCAN FAIL' $(SCAN_DIR)/$$mode.log && ! grep -qx 'exit 0' $(SCAN_DIR)/$$mode.log; then \
	    echo "check-scan-test: the $$mode copy fails as it must"; \
	  else echo "check-scan-test: the $$mode copy was not caught, see $(SCAN_DIR)/$$mode.log"; failed=1; fi; \
	done; [ $$failed = 0 ] && echo 'check-scan-test: PASS'
