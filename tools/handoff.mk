# Hand-off views of every revision and of the 1.2 GHz grade: copies of what
# sign-off judged, the top's abstract and timing models from laypnr, the
# constraints of each mode and corner from openroad, and a manifest of each
# folder

.PHONY: handoff-base handoff-eco handoff-metal handoff-1g2 check-handoff check-bad-handoff

HANDOFF_DIR := $(BUILD)/handoff
RUN ?= unrecorded

# Inputs are named from the checkout's root and not through $(BUILD), so
# that make finds no rule for them. A missing layout or sign-off report then
# stops the hand-off, and no layout is rebuilt after sign-off has judged it.
# HANDOFF_SIGNOFF moves the sign-off folder for a trial.
HANDOFF_SIGNOFF ?= build/signoff

spef_slow := SS
spef_typical := TT
spef_fast := FF
handoff_corners := slow typical fast
handoff_modes := func shift

# Revisions
# The ECO revision keeps the base top. Its DEF is a copy of the base one and
# is read with the ECO partition's abstract, and its netlist is the base top's.
base_layer := build/layer
base_layer_views := build/layer/views
base_layer_run := demap_layer
base_top_layout := build/top/final.odb
base_top_gds := build/top/final.gds
base_top_run := demap_top

eco_layer := build/eco/layer
eco_layer_views := build/eco/layer/views
eco_layer_run := demap_layer_eco
eco_top_layout := build/eco/top/final.def
eco_top_gds := build/eco/top/final.gds
eco_top_run := demap_top_eco
eco_top_env := TOP_DEF=$(eco_top_layout)

# The metal revision has a top of its own, read from its DEF like the ECO's.
metal_layer := build/metal/layer
metal_layer_views := build/metal/layer/views
metal_layer_run := demap_layer_metal
metal_top_layout := build/metal/top/final.def
metal_top_gds := build/metal/top/final.gds
metal_top_run := demap_top_metal
metal_top_env := TOP_DEF=$(metal_top_layout)

# The 1.2 GHz grade has both levels of its own in build/1g2, laid out and
# signed off against its own constraints (constraints/LEVEL_1g2.sdc). Its top
# is read from its database like the base one, with the grade's settings.
1g2_layer := build/1g2/layer
1g2_layer_views := build/1g2/layer/views
1g2_layer_run := demap_layer_1g2
1g2_top_layout := build/1g2/top/final.odb
1g2_top_gds := build/1g2/top/final.gds
1g2_top_run := demap_top_1g2
1g2_top_env := GRADE=1g2
1g2_sdc_tag := _1g2

base_top_netlist := build/top/final.v
base_top_spef := build/top/final.spef
eco_top_netlist := $(base_top_netlist)
eco_top_spef := $(base_top_spef)
metal_top_netlist := build/metal/top/final.v
metal_top_spef := build/metal/top/final.spef
1g2_top_netlist := build/1g2/top/final.v
1g2_top_spef := build/1g2/top/final.spef

# handoff_sdc_file (revision, level): the constraints that the revision was
# signed off against
handoff_sdc_file = constraints/$(2)$($(1)_sdc_tag).sdc

# Files of each folder
# Each entry is FILE=SOURCE, and a file made from several sources lists them
# joined by +. The manifest records the sources and holds each one that
# sign-off read to the checksum in its report.
handoff_signoff_copies = \
  $(foreach corner,$(handoff_corners),$(2)_$(corner).spef=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(spef_$(corner)).spef) \
  signoff_report.json=$(HANDOFF_SIGNOFF)/$(1)/report.json \
  signoff_console.log=$(HANDOFF_SIGNOFF)/$(1).console.log

handoff_copies_demap_layer = \
  demap_layer.gds=$($(1)_layer)/final.gds \
  demap_layer.lef=$($(1)_layer_views)/demap_layer.lef \
  demap_layer.v=$($(1)_layer)/final.v \
  $(foreach corner,$(handoff_corners),demap_layer_$(corner).lib=$($(1)_layer_views)/demap_layer_$(corner).lib) \
  $(call handoff_signoff_copies,$($(1)_layer_run),demap_layer)

handoff_copies_demap_top = \
  demap_top.gds=$($(1)_top_gds) \
  demap_top.v=$($(1)_top_netlist) \
  $(call handoff_signoff_copies,$($(1)_top_run),demap_top)

# handoff_sdc_sources (revision, level, corner): what a resolved SDC is
# written from. The top reads the partition's views from the folder of the
# same revision, which the manifest holds to the sign-off reports.
handoff_run = $($(1)_$(patsubst demap_%,%,$(2))_run)
handoff_sdc_sources = constraints/$(2)_io.sdc+$(call handoff_sdc_file,$(1),$(2))+$(HANDOFF_SIGNOFF)/$(call handoff_run,$(1),$(2))/layout/final.def+$(HANDOFF_SIGNOFF)/$(call handoff_run,$(1),$(2))/parasitics/$(spef_$(3)).spef$(if $(filter demap_top,$(2)),+$(HANDOFF_DIR)/$(1)/demap_layer/demap_layer.lef+$(HANDOFF_DIR)/$(1)/demap_layer/demap_layer_$(3).lib)

handoff_made_sdc = \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(2)_$(mode)_$(corner).sdc=$(call handoff_sdc_sources,$(1),$(2),$(corner))))

handoff_made_demap_layer = $(call handoff_made_sdc,$(1),demap_layer)

handoff_made_demap_top = \
  $(call handoff_made_sdc,$(1),demap_top) \
  demap_top.lef=$($(1)_top_layout) \
  $(foreach corner,$(handoff_corners),demap_top_$(corner).lib=$($(1)_top_layout)+$($(1)_top_spef)+$($(1)_layer_views)/demap_layer_$(corner).lib+$(call handoff_sdc_file,$(1),demap_top))

pair_file = $(firstword $(subst =, ,$(1)))
pair_source = $(lastword $(subst =, ,$(1)))

# handoff_copy (target, source)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# handoff_folder (revision, level): the folder's files, then its manifest,
# written afresh on every call. The partition's views are read by the top's
# run, so both reports of the revision serve each folder. Folders of earlier
# releases hold one unresolved SDC a mode, which the manifest would refuse as
# a file without a source, so those are removed first.
define handoff_folder
.PHONY: handoff-$(1)-$(2)
handoff-$(1): handoff-$(1)-$(2)
handoff-$(1)-$(2): $(foreach entry,$(call handoff_copies_$(2),$(1)) $(call handoff_made_$(2),$(1)),$(HANDOFF_DIR)/$(1)/$(2)/$(call pair_file,$(entry))) \
    $(foreach run,$($(1)_layer_run) $($(1)_top_run),$(HANDOFF_SIGNOFF)/$(run)/report.json)
	rm -f $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc)
	python3 scripts/manifest.py $(HANDOFF_DIR)/$(1)/$(2) --run "$$(RUN)" \
	  $(foreach run,$($(1)_layer_run) $($(1)_top_run),--report $(HANDOFF_SIGNOFF)/$(run)/report.json) \
	  $(addprefix --copy ,$(call handoff_copies_$(2),$(1))) $(addprefix --made ,$(call handoff_made_$(2),$(1)))
endef

# Constraints of one mode and corner
# Each is written by the timer from the layout and parasitics of the sign-off
# run, with the budgets resolved against the register nearest the mean clock
# arrival of that corner. That register differs between corners, so every
# corner has a session and a file of its own.
#
# openroad writes them, since sign-off resolves the budgets in openroad too,
# and reads the cell libraries that the sign-off run read (its copies of the
# kit's flop libraries have no conditions on the clock-gate arcs). laypnr's
# timer picked other registers, and so did openroad with the kit's own
# libraries in shift mode. Their late arrivals moved the partition's
# shift-mode setup slack by 2.8 and 1.8 ps against sign-off.
handoff_signoff_libs = $(foreach lib,$(2),$(firstword $(wildcard $(HANDOFF_SIGNOFF)/$(1)/liberty$(lib)) $(lib)))
handoff_sdc_libs = $(call handoff_signoff_libs,$(call handoff_run,$(1),$(2)),$(LIBS_$(3)))$(if $(filter demap_top,$(2)), $(HANDOFF_DIR)/$(1)/demap_layer/demap_layer_$(3).lib)
handoff_sdc_lefs = $(SRAM_LEF)$(if $(filter demap_top,$(2)), $(HANDOFF_DIR)/$(1)/demap_layer/demap_layer.lef)
HANDOFF_SDC_TIMEOUT ?= 1800

# handoff_sdc (revision, level, mode, corner)
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: flow/handoff_sdc.tcl flow/common.tcl $(subst +, ,$(call handoff_sdc_sources,$(1),$(2),$(4)))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@echo "openroad flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3)_$(4).log"
	@env $$(PNR_ENV) DESIGN_NAME=$(2) \
	  LIB_FILES="$$(call handoff_sdc_libs,$(1),$(2),$(4))" ADDITIONAL_LEFS="$$(call handoff_sdc_lefs,$(1),$(2))" \
	  DESIGN_DEF=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(1),$(2))/layout/final.def \
	  SPEF_FILE=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(1),$(2))/parasitics/$(spef_$(4)).spef \
	  SDC_FILES="constraints/$(2)_io.sdc $(call handoff_sdc_file,$(1),$(2))" SIGNOFF_MODE=$(3) VIEW_CORNER=$(4) SDC_OUT=$$@ \
	  timeout $$(HANDOFF_SDC_TIMEOUT) openroad -threads 1 -no_init -no_splash -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3)_$(4).log 2>&1 || { tail -40 $(HANDOFF_DIR)/$(1)/logs/sdc_$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
endef

# Top abstract and timing models
# Each corner's model is written in a session of its own, with that corner's
# partition view and the timing constraints without port drivers and loads.
handoff_top_env = $(PNR_ENV) $($(1)_top_env) \
  DESIGN_NAME=demap_top \
  ADDITIONAL_LEFS="$(SRAM_LEF) $($(1)_layer_views)/demap_layer.lef" \
  RESULTS_DIR=$(patsubst %/,%,$(dir $($(1)_top_layout))) \
  VIEWS_DIR=$(HANDOFF_DIR)/$(1)/demap_top \
  SPEF_FILE=$($(1)_top_spef) \
  SIGNOFF_MODE=func

define handoff_top_views
$(HANDOFF_DIR)/$(1)/demap_top/demap_top.lef: flow/top_views.tcl flow/common.tcl flow/top_settings.tcl \
    $($(1)_top_layout) $($(1)_layer_views)/demap_layer.lef
	$$(call laypnr_run,flow/top_views.tcl,top_lef,$$(call handoff_top_env,$(1)) VIEW=lef,$(HANDOFF_DIR)/$(1))

$(HANDOFF_DIR)/$(1)/demap_top/demap_top_%.lib: flow/top_views.tcl flow/common.tcl flow/top_settings.tcl \
    $(call handoff_sdc_file,$(1),demap_top) $($(1)_top_layout) $($(1)_top_spef) $($(1)_layer_views)/demap_layer_%.lib
	$$(call laypnr_run,flow/top_views.tcl,top_$$*,$$(call handoff_top_env,$(1)) VIEW=$$* \
	  VIEW_LIB_FILES="$$(LIBS_$$*) $($(1)_layer_views)/demap_layer_$$*.lib" \
	  VIEW_SDC_FILES=$(call handoff_sdc_file,$(1),demap_top),$(HANDOFF_DIR)/$(1))
endef

# Rules of every revision
handoff_inputs :=
define handoff_revision
$(foreach level,demap_layer demap_top, \
  $(foreach entry,$(call handoff_copies_$(level),$(1)), \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(level)/$(call pair_file,$(entry)),$(call pair_source,$(entry)))) \
    $(eval handoff_inputs += $(call pair_source,$(entry)))) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
    $(eval $(call handoff_sdc,$(1),$(level),$(mode),$(corner))))) \
  $(eval handoff_inputs += $(HANDOFF_SIGNOFF)/$(call handoff_run,$(1),$(level))/layout/final.def) \
  $(eval $(call handoff_folder,$(1),$(level))))
$(eval $(call handoff_top_views,$(1)))
$(eval handoff_inputs += $($(1)_top_layout) $($(1)_top_spef))
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,eco))
$(eval $(call handoff_revision,metal))
$(eval $(call handoff_revision,1g2))

# A missing input fails here with its name, since hand-off builds nothing
# that sign-off judges.
$(sort $(handoff_inputs)):
	@echo "handoff: $@ is missing; build the layouts and run make signoff first"
	@exit 1

# Timing of the delivered folders
# Each folder is timed from its own netlist, SPEF and constraints with the
# kit's Liberty, and must give the worst setup (SS) and hold (FF) of each
# mode within 1 ps of its sign-off report.
#
# OpenSTA times them, as sign-off does. laypnr's timer takes the early
# clock arrival at a port delay's reference register for a setup check,
# where OpenSTA takes the late one, and read the port-limited slacks 13 to
# 29 ps lower (release 1.0.1). The kit's flop libraries put a condition on
# the clock gate's arc, and OpenSTA passes no edge through a gate whose
# test enable is held at 1, which left the gated registers untimed in shift
# mode. The check reads copies of those libraries without that condition,
# as sign-off does with its own copies.
HANDOFF_TIMING_LINES = ^(mode|func|shift|HANDOFF)
HANDOFF_LIBERTY := $(BUILD)/handoff-liberty
handoff_unconditioned = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0 || { echo "$<: no clock-gate condition found"; rm -f $@; exit 1; }

# SLOW_LIBS comes later from synth.mk, so the prerequisites below take
# secondary expansion.
HANDOFF_TIMING_LIBS = $(call handoff_unconditioned,$(SLOW_LIBS) $(FAST_LIBS))

handoff_timing = env HANDOFF_FOLDER=$(1) PARTITION_FOLDER=$(dir $(1))demap_layer \
  SLOW_LIB_FILES="$(call handoff_unconditioned,$(SLOW_LIBS))" FAST_LIB_FILES="$(call handoff_unconditioned,$(FAST_LIBS))" \
  timeout $(CHECK_TIMEOUT) sta -no_init -exit checks/handoff_timing.tcl

# check_handoff (revision, level)
define check_handoff
.PHONY: check-handoff-$(1)-$(2)
check-handoff: check-handoff-$(1)-$(2)
check-handoff-$(1)-$(2): $$$$(HANDOFF_TIMING_LIBS)
	$$(call logged,handoff_$(1)_$(2),$$(call handoff_timing,$(HANDOFF_DIR)/$(1)/$(2)),^HANDOFF TIMING PASS,$$(HANDOFF_TIMING_LINES))
endef
$(foreach revision,base eco metal 1g2,$(foreach level,demap_layer demap_top,$(eval $(call check_handoff,$(revision),$(level)))))

# A copy of the base partition's folder whose functional clock at SS is cut
# by 10%, which costs about 100 ps of setup slack
HANDOFF_BAD = $(CHECK_DIR)/bad/handoff_period_cut/demap_layer

check-bad-handoff: $$(HANDOFF_TIMING_LIBS)
	$(call rejected,handoff_period_cut,rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && \
	  for file in $(abspath $(HANDOFF_DIR))/base/demap_layer/*; do ln -s $$file $(HANDOFF_BAD)/; done && \
	  rm $(HANDOFF_BAD)/demap_layer_func_slow.sdc && \
	  sed -f tests/cases/handoff_period_cut.sed $(HANDOFF_DIR)/base/demap_layer/demap_layer_func_slow.sdc > $(HANDOFF_BAD)/demap_layer_func_slow.sdc && \
	  $(call handoff_timing,$(HANDOFF_BAD)),HANDOFF TIMING FAIL: .* differs from its sign-off report)
