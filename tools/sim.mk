SIM_DIR       ?= build/tb
SIM_PERIOD_NS ?= 1.0
SIM_THREADS   ?= 4
SIM_SEED      ?= 1

SIM_PACKAGES  := rtl/eru_pkg.sv $(wildcard rtl/eru_secded_pkg.sv)
SIM_RTL       := $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SIM_MODELS    := $(sort $(wildcard tb/models/*.sv))
SIM_BENCH     := model/eru_model_pkg.sv $(sort $(wildcard tb/*.sv))
SIM_CELLS     := $(SIM_DIR)/cells.sv
SIM_SOURCES   := $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) $(SIM_BENCH)

# The runs of design.json: test name, then its seed when it has one.
RUNS ?= workload stalls:3 exceptions tables ecc reset_core reset_ahb reset_both ahb model random:7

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
