# Testbench runs of demap_top in Verilator and in the four-state simulator

SIM_DIR := $(BUILD)/sim

# one run for each entry; the sign-off configuration lists the same ones
SIM_RUNS := workload mixed shared_sram reload disable reset registers framing thresholds random sequence pressure

SIM_SOURCES := rtl/common/demap_pkg.sv \
               $(filter-out rtl/common/demap_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
               $(sort $(wildcard rtl/layer/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv)) \
               model/demap_model_pkg.sv \
               $(sort $(wildcard tb/*.sv)) \
               $(sort $(wildcard tb/models/*.sv))

SIM_BINARY := $(SIM_DIR)/verilator/demap_tb

.PHONY: sim sim-build sim-4state

$(SIM_DIR)/bench.f: $(SIM_SOURCES) tb/sim.mk
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_SOURCES) > $@

$(SIM_BINARY): $(SIM_DIR)/bench.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module demap_tb --Mdir $(SIM_DIR)/verilator -j 4 -o demap_tb -f $(SIM_DIR)/bench.f \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { tail -40 $(SIM_DIR)/verilator_build.log; exit 1; }

sim-build: $(SIM_BINARY)

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
define sim_judge
  if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL $(2) ($$(grep -m1 'BENCH FAIL' $(1)))"; failed=$$((failed + 1)); \
  else \
    echo "pass $(2)"; \
  fi
endef

sim: $(SIM_BINARY)
	@failed=0; \
	rm -f $(SIM_DIR)/times.txt; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +test=$$run +period_ns=1 > $(SIM_DIR)/$$run.log 2>&1; \
	  awk -v run=$$run -v start=$$start -v end=$$(date +%s.%N) \
	    'BEGIN { printf "%s %.2f s\n", run, end - start }' >> $(SIM_DIR)/times.txt; \
	  $(call sim_judge,$(SIM_DIR)/$$run.log,$$run); \
	done; \
	[ $$failed -eq 0 ]

sim-4state: $(SIM_DIR)/bench.f
	@failed=0; \
	mkdir -p $(SIM_DIR)/4state; \
	for run in $(SIM_RUNS); do \
	  $(call four_state_bench,$(SIM_DIR)/bench.f,demap_tb,$(SIM_DIR)/4state) \
	    +test=$$run +period_ns=1 > $(SIM_DIR)/$$run.4state.log 2>&1; \
	  $(call sim_judge,$(SIM_DIR)/$$run.4state.log,$$run); \
	done; \
	[ $$failed -eq 0 ]
