# Layout of demap_top: laypnr runs the stages in flow/top_*.tcl on the
# partition's routed abstract and timing views, and openroad draws the
# picture from DEF.

.PHONY: top-floorplan top-place top-report top-cts top-route top-finish top-gds top-image top-timing

TOP_DIR := $(BUILD)/top
TOP_NETLIST := $(BUILD)/synth/demap_top/synth.v
TOP_SDC := constraints/demap_top_io.sdc constraints/demap_top$(SDC_TAG).sdc
TOP_COMMON := flow/common.tcl flow/top_settings.tcl tools/laypnr_hold_repair.tcl $(if $(GRADE),flow/top_settings_$(GRADE).tcl)

# The partition as the top sees it
TOP_LAYER_LEF := $(LAYER_VIEWS)/demap_layer.lef
TOP_LAYER_SLOW := $(LAYER_VIEWS)/demap_layer_slow.lib
TOP_LAYER_FAST := $(LAYER_VIEWS)/demap_layer_fast.lib
TOP_LAYER_GDS := $(LAYER_DIR)/final.gds
TOP_VIEWS := $(TOP_LAYER_LEF) $(TOP_LAYER_SLOW) $(TOP_LAYER_FAST)

TOP_ENV = $(PNR_ENV) \
  DESIGN_NAME=demap_top \
  ADDITIONAL_LEFS="$(SRAM_LEF) $(TOP_LAYER_LEF)" \
  LIB_FILES="$(SLOW_LIBS) $(TOP_LAYER_SLOW)" \
  SLOW_LIB_FILES="$(SLOW_LIBS) $(TOP_LAYER_SLOW)" \
  FAST_LIB_FILES="$(FAST_LIBS) $(TOP_LAYER_FAST)" \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  SDC_FILES="$(TOP_SDC)" \
  RESULTS_DIR=$(TOP_DIR) \
  REPORTS_DIR=$(TOP_DIR)/reports \
  RCX_RULES=$(ASAP7)/rcx_patterns.rules \
  PRE_CTS_TCL=tools/laypnr_pre_cts.tcl \
  HOLD_REPAIR_TCL=tools/laypnr_hold_repair.tcl \
  PRE_REPAIR_TCL=tools/laypnr_pre_repair.tcl \
  POST_ROUTE_TCL=tools/laypnr_post_route.tcl

top_stage = $(call laypnr_run,$(1),$(2),$(TOP_ENV) $(3),$(TOP_DIR))

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/5_place.odb
top-report: $(TOP_DIR)/reports/summary.txt
top-cts: $(TOP_DIR)/6_cts.odb
top-route: $(TOP_DIR)/8_route.odb
top-finish: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/final.gds
top-image: $(TOP_DIR)/reports/demap_top_routed.png

$(TOP_DIR)/1_floorplan.odb: flow/top_floorplan.tcl flow/top_pins.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(if $(GRADE),flow/top_floorplan_$(GRADE).tcl)
	$(call top_stage,flow/top_floorplan.tcl,1_floorplan)

$(TOP_DIR)/2_scan_swap.odb: flow/top_scan_swap.tcl $(TOP_COMMON) $(TOP_DIR)/1_floorplan.odb
	$(call top_stage,flow/top_scan_swap.tcl,2_scan_swap)

$(TOP_DIR)/3_pdn.odb: flow/top_pdn.tcl $(TOP_COMMON) $(TOP_DIR)/2_scan_swap.odb
	$(call top_stage,flow/top_pdn.tcl,3_pdn)

$(TOP_DIR)/4_scan_stitch.odb: flow/top_scan_stitch.tcl flow/spares.tcl flow/scan_order.tcl $(TOP_COMMON) $(TOP_DIR)/3_pdn.odb
	$(call top_stage,flow/top_scan_stitch.tcl,4_scan_stitch)

$(TOP_DIR)/5_place.odb: flow/top_place.tcl tools/laypnr_pre_repair.tcl $(TOP_COMMON) $(TOP_DIR)/4_scan_stitch.odb
	$(call top_stage,flow/top_place.tcl,5_place)

# A constraint that matches nothing is only a warning to the timer, so the
# report stage fails on it here.
$(TOP_DIR)/reports/summary.txt: flow/top_report.tcl $(TOP_COMMON) $(TOP_DIR)/5_place.odb
	$(call top_stage,flow/top_report.tcl,5_report)
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(TOP_DIR)/logs/5_report.log; then \
	  rm -f $@; echo "constraints that match nothing"; exit 1; fi
	@cat $@

$(TOP_DIR)/6_cts.odb: flow/top_cts.tcl flow/scan_order.tcl tools/laypnr_pre_cts.tcl tools/laypnr_pre_repair.tcl $(TOP_COMMON) $(TOP_DIR)/5_place.odb flow/top_cts_steps.tcl
	$(call top_stage,flow/top_cts.tcl,6_cts)

# The 1.2 GHz grade takes the hold buffers behind the data inputs out after
# the global route's repair (flow/top_port_hold.tcl), in the same database.
$(TOP_DIR)/7_global_route.odb: flow/top_route.tcl tools/laypnr_pre_repair.tcl $(TOP_COMMON) $(TOP_DIR)/6_cts.odb $(if $(GRADE),flow/top_port_hold.tcl)
	$(call top_stage,flow/top_route.tcl,7_global_route,ROUTE_STEP=global)
	$(if $(GRADE),$(call top_stage,flow/top_port_hold.tcl,7_port_hold))

$(TOP_DIR)/8_route.odb: flow/top_route.tcl tools/laypnr_post_route.tcl $(TOP_COMMON) $(TOP_DIR)/7_global_route.odb
	$(call top_stage,flow/top_route.tcl,8_route,ROUTE_STEP=detailed)

# A speed grade extracts the final DEF as sign-off does, and swaps
# thresholds on the paths that that extraction finds short (flow/vt_eco.tcl).
$(TOP_DIR)/final.def: flow/top_finish.tcl $(TOP_COMMON) $(TOP_DIR)/8_route.odb $(if $(GRADE),flow/extract.tcl flow/vt_eco.tcl)
	$(call top_stage,flow/top_finish.tcl,9_finish)
	$(if $(GRADE),$(call top_stage,flow/vt_eco.tcl,9_vt_eco,LEVEL=top))
	@cat $(TOP_DIR)/reports/final_timing.txt

$(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.def

# GDS from the final DEF, the cells and partitions kept as instances of
# their own layouts. The SRAMs inside the partitions have no layout.
$(TOP_DIR)/final.gds: flow/def_to_gds.py $(TOP_DIR)/final.def $(TOP_LAYER_GDS)
	@echo "klayout flow/def_to_gds.py > $(TOP_DIR)/logs/10_gds.log"
	@timeout 1800 python3 flow/def_to_gds.py --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TOP_LAYER_LEF) --gds $(SC_GDS) $(TOP_LAYER_GDS) \
	  --def $(TOP_DIR)/final.def --top demap_top --black-box fakeram_256x64 --out $@ \
	  > $(TOP_DIR)/logs/10_gds.log 2>&1 || { rm -f $@; tail -20 $(TOP_DIR)/logs/10_gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/10_gds.log

$(TOP_DIR)/reports/demap_top_routed.png: flow/top_finish.tcl $(TOP_DIR)/final.def
	@mkdir -p $(@D)
	@rm -f $@
	@echo "openroad flow/top_finish.tcl > $@"
	@env $(TOP_ENV) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen timeout 900 \
	  openroad -threads $(PNR_THREADS) -no_init -no_splash -exit flow/top_finish.tcl \
	  > $(TOP_DIR)/logs/9_image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/9_image.log; exit 1; }
	@test -s $@ || { tail -20 $(TOP_DIR)/logs/9_image.log; exit 1; }

# Hold buffers of both levels by the path that each repairs, the stage that
# added it and the clock arrivals at FF in shift mode
HOLD_STUDY := $(BUILD)/holdstudy
.PHONY: hold-study

hold-study: $(LAYER_DIR)/final.def $(TOP_DIR)/final.def
	@mkdir -p $(HOLD_STUDY)/layer $(HOLD_STUDY)/top
	env $(LAYER_ENV) SIGNOFF_MODE=shift HOLD_STUDY_DIR=$(HOLD_STUDY)/layer timeout 1800 \
	  laypnr -threads 4 -no_init -exit scripts/hold_paths.tcl > $(HOLD_STUDY)/layer/paths.log 2>&1
	python3 scripts/hold_table.py --study $(HOLD_STUDY)/layer --layout $(LAYER_DIR)
	env $(TOP_ENV) SIGNOFF_MODE=shift HOLD_STUDY_DIR=$(HOLD_STUDY)/top timeout 1800 \
	  laypnr -threads 4 -no_init -exit scripts/hold_paths.tcl > $(HOLD_STUDY)/top/paths.log 2>&1
	python3 scripts/hold_table.py --study $(HOLD_STUDY)/top --layout $(TOP_DIR)
