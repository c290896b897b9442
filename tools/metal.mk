# Metal revision of both levels: patched RTL copy, gatesyn of both levels,
# the bench in Verilator and Poppy, the metal-only fix with laypnr on the
# routed base layouts, views, and eqcheck of the fixed partition

.PHONY: metal-rtl metal-synth metal-bench metal-bench-4state metal-bench-bad

METAL_DIR := $(BUILD)/metal
METAL_PATCHES := eco/metal.patch
METAL_TIMEOUT ?= 3600

# Patched copy of the whole of rtl/; a hunk that no longer fits stops the rule
METAL_RTL_STAMP := $(METAL_DIR)/rtl/.patched
metal_rtl = $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(1))

metal-rtl: $(METAL_RTL_STAMP)

$(METAL_RTL_STAMP): $(METAL_PATCHES) $(wildcard rtl/*/*.sv)
	rm -rf $(METAL_DIR)/rtl
	mkdir -p $(METAL_DIR)
	cp -r rtl $(METAL_DIR)/rtl
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_DIR) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched levels with the base script and constraints. The
# layout is not built from these: they are the references that the fixed
# layouts are proved against.
METAL_SYNTH_LAYER := $(METAL_DIR)/synth/demap_layer/synth.v
METAL_SYNTH_TOP := $(METAL_DIR)/synth/demap_top/synth.v

metal-synth: $(METAL_SYNTH_LAYER) $(METAL_SYNTH_TOP)

$(METAL_SYNTH_LAYER): tools/synth.tcl constraints/demap_layer.sdc constraints/demap_layer_io.sdc $(METAL_RTL_STAMP)
	$(call gatesyn_run,demap_layer,$(call metal_rtl,$(LAYER_RTL)))

$(METAL_SYNTH_TOP): tools/synth.tcl constraints/demap_top.sdc constraints/demap_top_io.sdc $(METAL_RTL_STAMP)
	$(call gatesyn_run,demap_top,$(call metal_rtl,$(TOP_RTL)))

# Bench
# +metal switches the model to the metal revision. Every run goes through the
# patched RTL with it, in Verilator as sign-off runs it and in Poppy.
METAL_SIM := $(METAL_DIR)/sim
METAL_BENCH_RUNS = $(SIM_RUNS)

$(METAL_SIM)/metal/bench.f: $(METAL_RTL_STAMP) $$(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(call metal_rtl,$(TOP_RTL)) $(BENCH_FILES) > $@

$(METAL_SIM)/base/bench.f: $$(TOP_RTL) $$(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(BENCH_FILES) > $@

$(METAL_SIM)/%/demap_tb: $(METAL_SIM)/%/bench.f
	rm -rf $(@D)/obj
	timeout $(METAL_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module demap_tb --Mdir $(@D)/obj -j 4 -o ../demap_tb -f $< \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

metal_verilator_run = timeout 600 $(METAL_SIM)/$(1)/demap_tb $(2) +period_ns=1
metal_four_state_run = timeout 600 poppy sim -f $(METAL_SIM)/$(1)/bench.f --top demap_tb --timescale 1ns/1ps \
  --cache $(METAL_SIM)/$(1)/cache $(2) +period_ns=1

metal-bench: $(METAL_SIM)/metal/demap_tb
	@failed=0; \
	for run in $(METAL_BENCH_RUNS); do \
	  $(call bench_judge,$(call metal_verilator_run,metal,+test=$$run +metal),$(METAL_SIM)/metal/$$run.log) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

metal-bench-4state: $(METAL_SIM)/metal/bench.f
	@failed=0; \
	for run in $(METAL_BENCH_RUNS); do \
	  $(call bench_judge,$(call metal_four_state_run,metal,+test=$$run +metal),$(METAL_SIM)/metal/$$run.4state.log) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Each revision's bench must reject the other revision's RTL on a block word
# or on ID, not on anything else.
metal-bench-bad: $(METAL_SIM)/metal/bench.f $(METAL_SIM)/base/bench.f
	@for case in "base +metal" "metal "; do \
	  set -- $$case; log=$(METAL_SIM)/$$1/mixed_other.4state.log; \
	  if $(call bench_judge,$(call metal_four_state_run,$$1,+test=mixed $$2),$$log); then \
	    echo "the bench of the other revision passed the $$1 RTL"; exit 1; fi; \
	  grep -m1 -E 'BENCH FAIL .* (got [0-9a-f_]+|register 000 reads [0-9a-f]+), expected' $$log || { echo "$$1 RTL failed for another reason"; exit 1; }; \
	done

# Metal-only fix
# Each level: the spare map on the routed base database (edit), a scratch
# route of the touched nets with every other wire held (route), the routed
# nets spliced into the edited DEF (final.def), then the database, netlist,
# parasitics and timing (finish), GDS and views.
.PHONY: metal-layer metal-views metal-top metal metal-equiv

METAL_LAYER_DIR := $(METAL_DIR)/layer
METAL_TOP_DIR := $(METAL_DIR)/top
METAL_VIEWS := $(METAL_LAYER_DIR)/views
METAL_COMMON := flow/common.tcl flow/metal_settings.tcl

METAL_LAYER_ENV = $(LAYER_ENV) RESULTS_DIR=$(METAL_LAYER_DIR) REPORTS_DIR=$(METAL_LAYER_DIR)/reports METAL_LEVEL=layer
METAL_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(METAL_TOP_DIR) REPORTS_DIR=$(METAL_TOP_DIR)/reports METAL_LEVEL=top \
  ADDITIONAL_LEFS="$(SRAM_LEF) $(METAL_VIEWS)/demap_layer.lef" \
  LIB_FILES="$(SLOW_LIBS) $(METAL_VIEWS)/demap_layer_slow.lib" \
  SLOW_LIB_FILES="$(SLOW_LIBS) $(METAL_VIEWS)/demap_layer_slow.lib" \
  FAST_LIB_FILES="$(FAST_LIBS) $(METAL_VIEWS)/demap_layer_fast.lib"

# metal_stages (level, folder, name of the environment, base folder, more
# inputs of the last step): the four steps of one level, each a rule of its
# own. The environment is expanded when a recipe runs, since the includes
# that define its parts come after this one.
define metal_stages
$(2)/metal_edit.def: flow/metal_edit.tcl $(METAL_COMMON) $(4)/final.odb
	rm -rf $(2)/reports
	$$(call laypnr_run,flow/metal_edit.tcl,metal_edit,$$($(3)) METAL_BASE=$(4)/final.odb,$(2))
	@cat $(2)/reports/metal_edit.txt

$(2)/metal_route.def: flow/metal_route.tcl $(METAL_COMMON) $(5) $(2)/metal_edit.def
	$$(call laypnr_run,flow/metal_route.tcl,metal_route,$$($(3)),$(2))
	@grep -E 'held .* nets|GRT-0018|DRT-0199' $(2)/logs/metal_route.log | tail -3

$(2)/final.def: flow/def_splice.py $(2)/metal_route.def
	python3 flow/def_splice.py $(2)/metal_edit.def $(2)/metal_route.def $(2)/reports/metal_nets.txt $$@

$(2)/final.odb $(2)/final.v $(2)/final.spef &: flow/metal_finish.tcl flow/$(1)_settings.tcl $(5) $(2)/final.def
	$$(call laypnr_run,flow/metal_finish.tcl,metal_finish,$$($(3)),$(2))
	@paste -d '\n' $(4)/reports/final_timing.txt $(2)/reports/final_timing.txt | sed -e '1~2s/^/base  /' -e '2~2s/^/metal /'
endef

$(eval $(call metal_stages,layer,$(METAL_LAYER_DIR),METAL_LAYER_ENV,$(BUILD)/layer,))
$(eval $(call metal_stages,top,$(METAL_TOP_DIR),METAL_TOP_ENV,$(BUILD)/top,$(addprefix $(METAL_VIEWS)/,demap_layer.lef demap_layer_slow.lib demap_layer_fast.lib)))

metal-layer: $(METAL_LAYER_DIR)/final.spef $(METAL_LAYER_DIR)/final.gds
metal-top: $(METAL_TOP_DIR)/final.spef $(METAL_TOP_DIR)/final.gds

$(METAL_LAYER_DIR)/final.gds: flow/def_to_gds.py $(METAL_LAYER_DIR)/final.def
	@echo "klayout flow/def_to_gds.py > $(METAL_LAYER_DIR)/logs/gds.log"
	@timeout 1200 python3 flow/def_to_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --gds $(SC_GDS) --def $(METAL_LAYER_DIR)/final.def \
	  --top demap_layer --black-box fakeram_256x64 --out $@ \
	  > $(METAL_LAYER_DIR)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(METAL_LAYER_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(METAL_LAYER_DIR)/logs/gds.log

# Views for the top, by the base's script, one corner a session
metal_view_env = $(LAYER_ENV) RESULTS_DIR=$(METAL_LAYER_DIR) REPORTS_DIR=$(METAL_LAYER_DIR)/reports VIEWS_DIR=$(METAL_VIEWS)

metal-views: $(METAL_VIEWS)/demap_layer.lef $(foreach corner,slow typical fast,$(METAL_VIEWS)/demap_layer_$(corner).lib)

$(METAL_VIEWS)/demap_layer.lef: flow/layer_views.tcl $(METAL_LAYER_DIR)/final.odb
	$(call laypnr_run,flow/layer_views.tcl,view_lef,$(metal_view_env) VIEW=lef,$(METAL_LAYER_DIR))

$(METAL_VIEWS)/demap_layer_%.lib: flow/layer_views.tcl constraints/demap_layer.sdc $(METAL_LAYER_DIR)/final.spef
	$(call laypnr_run,flow/layer_views.tcl,view_$*,$(metal_view_env) VIEW=$* \
	  VIEW_LIB_FILES="$(LIBS_$*)" VIEW_SDC_FILES=constraints/demap_layer.sdc,$(METAL_LAYER_DIR))

$(METAL_TOP_DIR)/final.gds: flow/def_to_gds.py $(METAL_TOP_DIR)/final.def $(METAL_LAYER_DIR)/final.gds $(METAL_VIEWS)/demap_layer.lef
	@mkdir -p $(@D)/logs
	@echo "klayout flow/def_to_gds.py > $(@D)/logs/gds.log"
	@timeout 1800 python3 flow/def_to_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(METAL_VIEWS)/demap_layer.lef --gds $(SC_GDS) $(METAL_LAYER_DIR)/final.gds \
	  --def $(METAL_TOP_DIR)/final.def --top demap_top --black-box fakeram_256x64 --out $@ \
	  > $(@D)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/gds.log; exit 1; }
	@tail -1 $(@D)/logs/gds.log

metal: metal-layer metal-views metal-top

# Pictures of the changed regions, drawn from the final DEFs with KLayout
.PHONY: metal-images
metal-images: $(METAL_LAYER_DIR)/reports/metal_fix.png $(METAL_TOP_DIR)/reports/metal_fix.png

$(METAL_DIR)/%/reports/metal_fix.png: scripts/metal_picture.py $(METAL_DIR)/%/final.def
	$(PYTHON_EXE) scripts/metal_picture.py --def $(METAL_DIR)/$*/final.def --nets $(METAL_DIR)/$*/reports/metal_nets.txt \
	  --lef $(SC_LEF) $(SRAM_LEF) $(if $(filter top,$*),$(METAL_VIEWS)/demap_layer.lef) --out $@
