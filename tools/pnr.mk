# Layout of demap_layer and demap_top: laypnr runs the stages in flow/, and
# openroad draws the pictures from DEF, since it cannot read laypnr's .odb.

.PHONY: layer-floorplan layer-place layer-report layer-check layer-check-bad \
        ci-layer-place ci-layer-check ci-layer-check-bad \
        layer-cts layer-route layer-finish layer-views layer-image

FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 4
PNR_TIMEOUT ?= 3600

LAYER_DIR := $(BUILD)/layer
LAYER_NETLIST := $(BUILD)/synth/demap_layer/synth.v
LAYER_SDC := constraints/demap_layer_io.sdc constraints/demap_layer$(SDC_TAG).sdc
LAYER_TIMING_SDC := constraints/demap_layer$(SDC_TAG).sdc

TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(ASAP7)/lef/fakeram_256x64.lef

# SLOW_LIBS comes from synth.mk, so both steps time against the same views.
# The other corners take the same flavours, and the SRAM's one typical view.
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) \
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(NLDM)/fakeram_256x64.lib
FAST_LIBS = $(strip $(call corner_libs,FF))
TYPICAL_LIBS = $(strip $(call corner_libs,TT))

PNR_ENV = PLATFORM_DIR=$(ASAP7) \
  TECH_LEF=$(TECH_LEF) \
  SC_LEF="$(SC_LEF)" \
  LIB_FILES="$(SLOW_LIBS)" \
  MAKE_TRACKS=$(ASAP7)/openRoad/make_tracks.tcl \
  $(if $(GRADE),GRADE=$(GRADE))

LAYER_ENV = $(PNR_ENV) \
  DESIGN_NAME=demap_layer \
  ADDITIONAL_LEFS="$(SRAM_LEF)" \
  SYNTH_NETLIST_FILES=$(LAYER_NETLIST) \
  SDC_FILES="$(LAYER_SDC)" \
  RESULTS_DIR=$(LAYER_DIR) \
  REPORTS_DIR=$(LAYER_DIR)/reports \
  SLOW_LIB_FILES="$(SLOW_LIBS)" \
  FAST_LIB_FILES="$(FAST_LIBS)" \
  RCX_RULES=$(ASAP7)/rcx_patterns.rules \
  PRE_CTS_TCL=tools/laypnr_pre_cts.tcl \
  HOLD_REPAIR_TCL=tools/laypnr_hold_repair.tcl \
  POST_ROUTE_TCL=tools/laypnr_post_route.tcl

LAYER_ABSTRACT := $(LAYER_DIR)/demap_layer.lef

# One stage: $(1) script, $(2) log name, $(3) environment, $(4) build folder
define laypnr_run
	@mkdir -p $(4)/logs
	@echo "laypnr $(1) > $(4)/logs/$(2).log"
	@env $(3) timeout $(PNR_TIMEOUT) laypnr -threads $(PNR_THREADS) -no_init -exit $(1) \
	  > $(4)/logs/$(2).log 2>&1 || { tail -40 $(4)/logs/$(2).log; exit 1; }
	@grep -E '^\[(WARNING|ERROR) (STA|ODB|PDN|TAP|PPL|MPL|GPL|DPL|RSZ)-' $(4)/logs/$(2).log || true
endef
laypnr_stage = $(call laypnr_run,$(1),$(2),$(LAYER_ENV),$(LAYER_DIR))

LAYER_COMMON := flow/common.tcl flow/layer_settings.tcl tools/laypnr_hold_repair.tcl $(if $(GRADE),flow/layer_settings_$(GRADE).tcl)

layer-floorplan: $(LAYER_DIR)/3_pdn.odb
layer-place: $(LAYER_DIR)/5_place.odb
layer-report: $(LAYER_DIR)/reports/summary.txt $(LAYER_DIR)/reports/demap_layer_placed.png

$(LAYER_DIR)/1_floorplan.odb: flow/layer_floorplan.tcl $(LAYER_COMMON) $(LAYER_NETLIST) $(LAYER_SDC)
	$(call laypnr_stage,flow/layer_floorplan.tcl,1_floorplan)

$(LAYER_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(LAYER_COMMON) $(LAYER_DIR)/1_floorplan.odb
	$(call laypnr_stage,flow/scan_swap.tcl,2_scan_swap)

$(LAYER_DIR)/3_pdn.odb: flow/layer_pdn.tcl $(LAYER_COMMON) $(LAYER_DIR)/2_scan_swap.odb
	$(call laypnr_stage,flow/layer_pdn.tcl,3_pdn)

$(LAYER_DIR)/4_scan_stitch.odb: flow/scan_stitch.tcl flow/spares.tcl flow/scan_order.tcl $(LAYER_COMMON) $(LAYER_DIR)/3_pdn.odb
	$(call laypnr_stage,flow/scan_stitch.tcl,4_scan_stitch)

$(LAYER_DIR)/5_place.odb: flow/layer_place.tcl $(LAYER_COMMON) $(LAYER_DIR)/4_scan_stitch.odb
	$(call laypnr_stage,flow/layer_place.tcl,5_place)

$(LAYER_DIR)/5_place.def $(LAYER_ABSTRACT): $(LAYER_DIR)/5_place.odb

# A constraint that matches nothing is only a warning to the timer, so the
# report stage fails on it here.
$(LAYER_DIR)/reports/summary.txt: flow/layer_report.tcl $(LAYER_COMMON) $(LAYER_DIR)/5_place.odb
	$(call laypnr_stage,flow/layer_report.tcl,6_report)
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LAYER_DIR)/logs/6_report.log; then \
	  rm -f $@; echo "constraints that match nothing"; exit 1; fi
	@cat $@

$(LAYER_DIR)/reports/demap_layer_placed.png: flow/layer_report.tcl $(LAYER_DIR)/5_place.def
	@mkdir -p $(@D)
	@rm -f $@
	@echo "openroad flow/layer_report.tcl > $@"
	@env $(LAYER_ENV) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -threads $(PNR_THREADS) -no_init -no_splash -exit flow/layer_report.tcl \
	  > $(LAYER_DIR)/logs/6_image.log 2>&1 || { tail -20 $(LAYER_DIR)/logs/6_image.log; exit 1; }
	@test -s $@ || { tail -20 $(LAYER_DIR)/logs/6_image.log; exit 1; }

# Floorplan check on the placed layout, and once on a layout with a pin
# moved to the north edge, where it must fail.
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --settings flow/layer_settings.tcl \
  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

layer-check: $(LAYER_DIR)/5_place.def
	$(CHECK_FLOORPLAN) --def $<

layer-check-bad: $(LAYER_DIR)/5_place.def
	mkdir -p $(LAYER_DIR)/tests
	python3 tests/cases/pin_on_north_edge.py $< $(LAYER_DIR)/tests/pin_on_north_edge.def
	if $(CHECK_FLOORPLAN) --def $(LAYER_DIR)/tests/pin_on_north_edge.def > $(LAYER_DIR)/tests/pin_on_north_edge.log 2>&1; then \
	  echo "floorplan check passed a pin on the north edge"; exit 1; fi
	grep -E '^FAIL pins' $(LAYER_DIR)/tests/pin_on_north_edge.log

# Clock tree, routing and finish
# The detailed route fails on any violation left, and the global route on
# any overflow.
layer-cts: $(LAYER_DIR)/6_cts.odb
layer-route: $(LAYER_DIR)/8_route.odb
layer-finish: $(LAYER_DIR)/final.gds
layer-image: $(LAYER_DIR)/reports/demap_layer_routed.png

$(LAYER_DIR)/6_cts.odb: flow/layer_cts.tcl flow/scan_order.tcl flow/metal_settings.tcl tools/laypnr_pre_cts.tcl $(LAYER_COMMON) $(LAYER_DIR)/5_place.odb
	$(call laypnr_stage,flow/layer_cts.tcl,6_cts)

$(LAYER_DIR)/7_global_route.odb: flow/layer_route.tcl $(LAYER_COMMON) $(LAYER_DIR)/6_cts.odb
	$(call laypnr_run,flow/layer_route.tcl,7_global_route,$(LAYER_ENV) ROUTE_STEP=global,$(LAYER_DIR))

$(LAYER_DIR)/8_route.odb: flow/layer_route.tcl tools/laypnr_post_route.tcl $(LAYER_COMMON) $(LAYER_DIR)/7_global_route.odb
	$(call laypnr_run,flow/layer_route.tcl,8_route,$(LAYER_ENV) ROUTE_STEP=detailed,$(LAYER_DIR))

# A speed grade extracts the final DEF as sign-off does, and swaps
# thresholds on the paths that that extraction finds short (flow/vt_eco.tcl).
$(LAYER_DIR)/final.def: flow/layer_finish.tcl $(LAYER_COMMON) $(LAYER_DIR)/8_route.odb $(if $(GRADE),flow/extract.tcl flow/vt_eco.tcl)
	$(call laypnr_stage,flow/layer_finish.tcl,9_finish)
	$(if $(GRADE),$(call laypnr_run,flow/vt_eco.tcl,9_vt_eco,$(LAYER_ENV) LEVEL=layer,$(LAYER_DIR)))
	@cat $(LAYER_DIR)/reports/final_timing.txt

$(LAYER_DIR)/final.odb $(LAYER_DIR)/final.v $(LAYER_DIR)/final.spef: $(LAYER_DIR)/final.def

# GDS from the final DEF with the platform's layer map, the cells kept as
# instances of the kit's layouts. The SRAM has no layout and stays a black box.
SC_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYER_DIR)/final.gds: flow/def_to_gds.py $(LAYER_DIR)/final.def
	@echo "klayout flow/def_to_gds.py > $(LAYER_DIR)/logs/10_gds.log"
	@timeout 1200 python3 flow/def_to_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --gds $(SC_GDS) --def $(LAYER_DIR)/final.def \
	  --top demap_layer --black-box fakeram_256x64 --out $@ \
	  > $(LAYER_DIR)/logs/10_gds.log 2>&1 || { rm -f $@; tail -20 $(LAYER_DIR)/logs/10_gds.log; exit 1; }
	@tail -1 $(LAYER_DIR)/logs/10_gds.log

$(LAYER_DIR)/reports/demap_layer_routed.png: flow/layer_finish.tcl $(LAYER_DIR)/final.def
	@mkdir -p $(@D)
	@rm -f $@
	@echo "openroad flow/layer_finish.tcl > $@"
	@env $(LAYER_ENV) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -threads $(PNR_THREADS) -no_init -no_splash -exit flow/layer_finish.tcl \
	  > $(LAYER_DIR)/logs/9_image.log 2>&1 || { tail -20 $(LAYER_DIR)/logs/9_image.log; exit 1; }
	@test -s $@ || { tail -20 $(LAYER_DIR)/logs/9_image.log; exit 1; }

# Views for the top
# The abstract, and a timing model of each corner written in a session of its
# own, from the timing constraints alone: the port drivers of the other file
# would count into every arc of the model.
LAYER_VIEWS := $(LAYER_DIR)/views
LIBS_slow = $(SLOW_LIBS)
LIBS_typical = $(TYPICAL_LIBS)
LIBS_fast = $(FAST_LIBS)

layer-views: $(LAYER_VIEWS)/demap_layer.lef $(foreach corner,slow typical fast,$(LAYER_VIEWS)/demap_layer_$(corner).lib)

$(LAYER_VIEWS)/demap_layer.lef: flow/layer_views.tcl $(LAYER_COMMON) $(LAYER_DIR)/final.def
	$(call laypnr_run,flow/layer_views.tcl,10_view_lef,$(LAYER_ENV) VIEW=lef VIEWS_DIR=$(LAYER_VIEWS),$(LAYER_DIR))

$(LAYER_VIEWS)/demap_layer_%.lib: flow/layer_views.tcl $(LAYER_COMMON) $(LAYER_TIMING_SDC) $(LAYER_DIR)/final.def
	$(call laypnr_run,flow/layer_views.tcl,10_view_$*,$(LAYER_ENV) VIEW=$* VIEWS_DIR=$(LAYER_VIEWS) \
	  VIEW_LIB_FILES="$(LIBS_$*)" VIEW_SDC_FILES=$(LAYER_TIMING_SDC),$(LAYER_DIR))

ci-layer-place: layer-place layer-report
ci-layer-check: layer-check
ci-layer-check-bad: layer-check-bad
