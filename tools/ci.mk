# Continuous-integration steps that call the sign-off command, the
# equivalence checker and the layout's outputs

.PHONY: ci-bench-layer ci-bench-top ci-bench-1g2 ci-layer-equiv ci-early-layer ci-early-top

SIGNOFF_JOBS ?= 8

# sign-off's source-only groups, coverage included; each run gets its own
# folder, which it empties
ci-bench-layer:
	$(SIGNOFF) run signoff/demap_layer.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_layer_bench

ci-bench-top:
	$(SIGNOFF) run signoff/demap_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_bench

ci-early-layer: layer-place
	$(SIGNOFF) run signoff/demap_layer.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/layer/5_place.def --out $(BUILD)/signoff/ci_layer_early

ci-early-top: $(BUILD)/synth/demap_top/synth.v
	$(SIGNOFF) run signoff/demap_top.toml -j $(SIGNOFF_JOBS) --early $(SYNTH_DIR)/demap_top/synth.v --out $(BUILD)/signoff/ci_top_early

# The placed netlist against the RTL. Scan is held off, and the scan outputs,
# which the RTL ties low, are taken off both sides.
ci-layer-equiv: layer-place $(BUILD)/synth/demap_layer/synth.v
	rm -rf $(EQ_DIR)/demap_layer_placed
	mkdir -p $(EQ_DIR)/demap_layer_placed/in
	timeout 1800 gatesyn ref --top demap_layer --ignore-assertions $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/demap_layer_placed/in/findings.txt \
	  -o $(EQ_DIR)/demap_layer_placed/in/ref.v $(LAYER_RTL)
	python3 tools/drop_output.py scan_out < $(BUILD)/layer/5_place.v > $(EQ_DIR)/demap_layer_placed/in/net.v
	cp -r $(SYNTH_DIR)/demap_layer/stages $(EQ_DIR)/demap_layer_placed/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBS)|" tools/eqcheck_layer_placed.yaml > $(EQ_DIR)/demap_layer_placed/job.yaml
	cd $(EQ_DIR)/demap_layer_placed && timeout 3600 eqcheck --config job.yaml

# The 1.2 GHz grade's bench on its patched RTL, at its own clock
ci-bench-1g2:
	$(MAKE) $(GRADE_FLAGS) $(GRADE_BUILD)/rtl/.patched
	$(SIGNOFF) run signoff/demap_top_1g2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci_top_1g2_bench
