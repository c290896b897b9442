# Reference model self-test

MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := model/demap_model_pkg.sv model/model_selftest.sv
MODEL_SUMMARY := '^[0-9]+ passed, 0 failed$$'

.PHONY: model-test model-test-4state model-test-verilator

model-test: model-test-4state model-test-verilator

# The four-state simulator's command comes from tools/ as the function
# four_state_sim (top, sources), so that this file names no simulator.
model-test-4state: $(MODEL_SOURCES)
	$(if $(value four_state_sim),,$(error four_state_sim is not defined by any make include in tools/))
	mkdir -p $(MODEL_DIR)
	timeout 600 $(call four_state_sim,model_selftest,$(MODEL_SOURCES)) > $(MODEL_DIR)/4state.log 2>&1; \
	  status=$$?; grep -E '^FAIL|passed,' $(MODEL_DIR)/4state.log; exit $$status
	grep -Eq $(MODEL_SUMMARY) $(MODEL_DIR)/4state.log

model-test-verilator: $(MODEL_SOURCES)
	rm -rf $(MODEL_DIR)/verilator
	mkdir -p $(MODEL_DIR)
	timeout 900 verilator --binary --timing -j 4 --top-module model_selftest -Mdir $(MODEL_DIR)/verilator \
	  $(MODEL_SOURCES) > $(MODEL_DIR)/verilator_build.log 2>&1 || { tail -20 $(MODEL_DIR)/verilator_build.log; exit 1; }
	timeout 600 $(MODEL_DIR)/verilator/Vmodel_selftest > $(MODEL_DIR)/verilator.log 2>&1; \
	  status=$$?; grep -E '^FAIL|passed,' $(MODEL_DIR)/verilator.log; exit $$status
	grep -Eq $(MODEL_SUMMARY) $(MODEL_DIR)/verilator.log
