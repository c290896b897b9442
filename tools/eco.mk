# Profile-3 ECO of demap_layer: patched RTL copy, gatesyn, Verilator bench,
# laypnr on the routed partition, views, and eqcheck of the ECO netlist

.PHONY: eco-rtl eco-synth eco-bench eco-bench-4state eco-bench-bad eco-dry-run eco-cones eco-layer eco-views eco-equiv eco-equiv-dry eco-equiv-bad eco-top eco

# This file is read ahead of synth.mk and pnr.mk, so their lists appear only
# in recipes and in rules that use secondary expansion.
.SECONDEXPANSION:

ECO_DIR := $(BUILD)/eco
ECO_PATCHES := eco/profile3.patch
ECO_TIMEOUT ?= 3600

# Patched copy
# Every file under rtl/ is copied, so the top's RTL in the copy is the
# frozen one. A hunk that no longer fits exactly stops the rule.
ECO_RTL_STAMP := $(ECO_DIR)/rtl/.patched
eco_rtl = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(1))

eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP): $(ECO_PATCHES) $(wildcard rtl/*/*.sv)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched partition, with the base script and constraints
ECO_SYNTH := $(ECO_DIR)/synth/demap_layer/synth.v

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): tools/synth.tcl constraints/demap_layer.sdc constraints/demap_layer_io.sdc $(ECO_RTL_STAMP)
	$(call gatesyn_run,demap_layer,$(call eco_rtl,$(LAYER_RTL)))

# Bench
# The bench's +eco switches its model to the profile-3 rule. Every run of
# the bench goes through the patched RTL with it, in Verilator as sign-off
# runs it and in Poppy. The runs that must fail take the base RTL too.
ECO_BENCH_RUNS = $(SIM_RUNS)
ECO_SIM := $(ECO_DIR)/sim
BENCH_FILES = model/demap_model_pkg.sv $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.sv))

$(ECO_SIM)/eco/bench.f: $(ECO_RTL_STAMP) $$(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(call eco_rtl,$(TOP_RTL)) $(BENCH_FILES) > $@

$(ECO_SIM)/base/bench.f: $$(TOP_RTL) $$(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(BENCH_FILES) > $@

$(ECO_SIM)/%/demap_tb: $(ECO_SIM)/%/bench.f
	rm -rf $(@D)/obj
	timeout $(ECO_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module demap_tb --Mdir $(@D)/obj -j 4 -o ../demap_tb -f $< \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

verilator_run = timeout 600 $(ECO_SIM)/$(1)/demap_tb $(2) +period_ns=1
four_state_run = timeout 600 poppy sim -f $(ECO_SIM)/$(1)/bench.f --top demap_tb --timescale 1ns/1ps \
  --cache $(ECO_SIM)/$(1)/cache $(2) +period_ns=1

# bench_judge (command, log): a run passes when its last line is BENCH PASS
# and no line says BENCH FAIL
define bench_judge
$(1) > $(2) 2>&1; \
	if grep -q 'BENCH FAIL' $(2) || [ "$$(grep -v '^- ' $(2) | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "FAIL $(notdir $(2)) ($$(grep -m1 'BENCH FAIL' $(2)))"; false; \
	else \
	  echo "pass $(notdir $(2))"; \
	fi
endef

eco-bench: $(ECO_SIM)/eco/demap_tb
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  $(call bench_judge,$(call verilator_run,eco,+test=$$run +eco),$(ECO_SIM)/eco/$$run.log) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

eco-bench-4state: $(ECO_SIM)/eco/bench.f
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  $(call bench_judge,$(call four_state_run,eco,+test=$$run +eco),$(ECO_SIM)/eco/$$run.4state.log) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Each revision's bench must reject the other revision's RTL on a block
# word, not on anything else.
eco-bench-bad: $(ECO_SIM)/eco/bench.f $(ECO_SIM)/base/bench.f
	@for case in "base +eco" "eco "; do \
	  set -- $$case; log=$(ECO_SIM)/$$1/mixed_other.4state.log; \
	  if $(call bench_judge,$(call four_state_run,$$1,+test=mixed $$2),$$log); then \
	    echo "the bench of the other revision passed the $$1 RTL"; exit 1; fi; \
	  grep -m1 -E 'BENCH FAIL .* got [0-9a-f_]+, expected' $$log || { echo "$$1 RTL failed for another reason"; exit 1; }; \
	done

# Layout ECO
# The cones are matched against the netlist of the base layout that they
# go into. The dry run takes the placed partition, the ECO the routed one.
# Both are timed before and after in the same way.
ECO_LAYER_DIR := $(ECO_DIR)/layer
ECO_DRY_DIR := $(ECO_DIR)/dry
ECO_DRY_BASE ?= $(BUILD)/layer/5_place

eco_cones = timeout 600 tclsh flow/eco_cones.tcl $(1) $(ECO_SYNTH) $(2) $(SC_LEF) $(SRAM_LEF)
eco_layer_env = $(LAYER_ENV) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports ECO_BASE=$(2) ECO_CONES=$(1)/cones.txt
eco_timing = $(call laypnr_run,flow/eco_timing.tcl,$(2)_timing,$(LAYER_ENV) TIMING_DB=$(1) TIMING_OUT=$(3)/reports/$(2),$(3))

eco-dry-run: $(ECO_SYNTH) $(ECO_DRY_BASE).odb
	rm -rf $(ECO_DRY_DIR)
	mkdir -p $(ECO_DRY_DIR)
	$(call eco_cones,$(ECO_DRY_BASE).v,$(ECO_DRY_DIR)/cones.txt)
	$(call laypnr_run,flow/eco_layer.tcl,eco_place,$(call eco_layer_env,$(ECO_DRY_DIR),$(ECO_DRY_BASE).odb),$(ECO_DRY_DIR))
	$(call eco_timing,$(ECO_DRY_BASE).odb,base,$(ECO_DRY_DIR))
	$(call eco_timing,$(ECO_DRY_DIR)/eco_place.odb,eco,$(ECO_DRY_DIR))
	@cat $(ECO_DRY_DIR)/reports/eco_summary.txt $(ECO_DRY_DIR)/reports/base.txt $(ECO_DRY_DIR)/reports/eco.txt

eco-cones: $(ECO_LAYER_DIR)/cones.txt
eco-layer: $(ECO_LAYER_DIR)/reports/eco.txt $(ECO_LAYER_DIR)/final.gds

$(ECO_LAYER_DIR)/cones.txt: flow/eco_cones.tcl flow/eco_settings.tcl $(ECO_SYNTH) $$(LAYER_DIR)/final.v
	mkdir -p $(@D)
	$(call eco_cones,$(LAYER_DIR)/final.v,$@)

$(addprefix $(ECO_LAYER_DIR)/final.,def odb v spef) &: flow/eco_layer.tcl flow/eco_settings.tcl $$(LAYER_COMMON) \
    $(ECO_LAYER_DIR)/cones.txt $$(LAYER_DIR)/final.odb
	$(call laypnr_run,flow/eco_layer.tcl,eco_route,$(call eco_layer_env,$(ECO_LAYER_DIR),$(LAYER_DIR)/final.odb),$(ECO_LAYER_DIR))
	@cat $(ECO_LAYER_DIR)/reports/eco_summary.txt

$(ECO_LAYER_DIR)/reports/base.txt: flow/eco_timing.tcl $$(LAYER_DIR)/final.odb $$(LAYER_DIR)/final.spef
	$(call eco_timing,$(LAYER_DIR)/final.odb,base,$(ECO_LAYER_DIR))

$(ECO_LAYER_DIR)/reports/eco.txt: flow/eco_timing.tcl $(ECO_LAYER_DIR)/final.spef $(ECO_LAYER_DIR)/reports/base.txt
	$(call eco_timing,$(ECO_LAYER_DIR)/final.odb,eco,$(ECO_LAYER_DIR))
	@paste -d '\n' $(ECO_LAYER_DIR)/reports/base.txt $(ECO_LAYER_DIR)/reports/eco.txt | sed -e '1~2s/^/base /' -e '2~2s/^/eco  /'

# GDS as for the base
$(ECO_LAYER_DIR)/final.gds: flow/def_to_gds.py $(ECO_LAYER_DIR)/final.def
	@echo "klayout flow/def_to_gds.py > $(ECO_LAYER_DIR)/logs/gds.log"
	@timeout 1200 python3 flow/def_to_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --gds $(SC_GDS) --def $(ECO_LAYER_DIR)/final.def \
	  --top demap_layer --black-box fakeram_256x64 --out $@ \
	  > $(ECO_LAYER_DIR)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_LAYER_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_LAYER_DIR)/logs/gds.log

# Views for the top, by the base's script on the ECO layout
ECO_VIEWS := $(ECO_LAYER_DIR)/views
eco_view_env = $(LAYER_ENV) RESULTS_DIR=$(ECO_LAYER_DIR) REPORTS_DIR=$(ECO_LAYER_DIR)/reports VIEWS_DIR=$(ECO_VIEWS)

eco-views: $(ECO_VIEWS)/demap_layer.lef $(foreach corner,slow typical fast,$(ECO_VIEWS)/demap_layer_$(corner).lib)

$(ECO_VIEWS)/demap_layer.lef: flow/layer_views.tcl $(ECO_LAYER_DIR)/final.def
	$(call laypnr_run,flow/layer_views.tcl,view_lef,$(eco_view_env) VIEW=lef,$(ECO_LAYER_DIR))

$(ECO_VIEWS)/demap_layer_%.lib: flow/layer_views.tcl constraints/demap_layer.sdc $(ECO_LAYER_DIR)/final.def
	$(call laypnr_run,flow/layer_views.tcl,view_$*,$(eco_view_env) VIEW=$* \
	  VIEW_LIB_FILES="$(LIBS_$*)" VIEW_SDC_FILES=constraints/demap_layer.sdc,$(ECO_LAYER_DIR))

# Equivalence of an ECO netlist with the patched RTL
# Scan is held off, and the scan outputs, which the RTL ties low, come off
# both sides. The job is the partition's, with the test controls held.
ECO_EQ_DIR = $(realpath $(BUILD))/eco/eqcheck

# eco_eqcheck_inputs (job, netlist) lays out the job's folder
define eco_eqcheck_inputs
	rm -rf $(ECO_EQ_DIR)/$(1)
	mkdir -p $(ECO_EQ_DIR)/$(1)/in
	timeout 1800 gatesyn ref --top demap_layer --ignore-assertions $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(ECO_EQ_DIR)/$(1)/in/findings.txt \
	  -o $(ECO_EQ_DIR)/$(1)/in/ref.v $(call eco_rtl,$(LAYER_RTL))
	perl -0pe 's/\n\s*scan_out,// or die "no scan_out port\n"; s/^(\s*)output(\s+\[3:0\]\s+scan_out;)/$$1wire$$2/m or die "no scan_out output\n"' \
	  $(2) > $(ECO_EQ_DIR)/$(1)/in/net.v
	cp -r $(ECO_DIR)/synth/demap_layer/stages $(ECO_EQ_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBS)|" tools/eqcheck_layer.yaml > $(ECO_EQ_DIR)/$(1)/job.yaml
	echo "constants: {scan_en: 0, test_mode: 0}" >> $(ECO_EQ_DIR)/$(1)/job.yaml
endef
eco_eqcheck_run = cd $(ECO_EQ_DIR)/$(1) && timeout 7500 eqcheck --config job.yaml

eco-equiv: $(ECO_LAYER_DIR)/final.v $(ECO_SYNTH)
	$(call eco_eqcheck_inputs,layer,$(ECO_LAYER_DIR)/final.v)
	$(call eco_eqcheck_run,layer)

eco-equiv-dry: $(ECO_SYNTH)
	$(call eco_eqcheck_inputs,dry,$(ECO_DRY_DIR)/eco_place.v)
	$(call eco_eqcheck_run,dry)

# The base placement against the patched RTL must fail.
eco-equiv-bad: $(ECO_SYNTH) $(ECO_DRY_BASE).v
	$(call eco_eqcheck_inputs,bad,$(ECO_DRY_BASE).v)
	@if ( $(call eco_eqcheck_run,bad) ) > $(ECO_EQ_DIR)/bad/run.log 2>&1; then \
	  echo "the equivalence job passed the base netlist against the patched RTL"; exit 1; fi
	@grep -m1 'Verdict' $(ECO_EQ_DIR)/bad/run.log

# Top with the ECO partition
# The top's layout stays as it is. Its DEF is copied for the ECO revision,
# so that sign-off can hold it against the base, and its GDS takes the ECO
# partition's layout in place of the base one.
ECO_TOP_DIR := $(ECO_DIR)/top

eco-top: $(ECO_TOP_DIR)/final.gds

$(ECO_TOP_DIR)/final.def: $$(TOP_DIR)/final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/final.gds: flow/def_to_gds.py $(ECO_TOP_DIR)/final.def $(ECO_LAYER_DIR)/final.gds $(ECO_VIEWS)/demap_layer.lef
	@mkdir -p $(@D)/logs
	@echo "klayout flow/def_to_gds.py > $(@D)/logs/gds.log"
	@timeout 1800 python3 flow/def_to_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(ECO_VIEWS)/demap_layer.lef --gds $(SC_GDS) $(ECO_LAYER_DIR)/final.gds \
	  --def $(ECO_TOP_DIR)/final.def --top demap_top --black-box fakeram_256x64 --out $@ \
	  > $(@D)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/gds.log; exit 1; }
	@tail -1 $(@D)/logs/gds.log

# Everything of the ECO revision that the layout gives
eco: eco-layer eco-views eco-equiv
