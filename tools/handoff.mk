# Hand-off views of both revisions: copies of what sign-off judged, the top's
# abstract and timing models from laypnr, and a manifest of each folder

.PHONY: handoff-base handoff-eco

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

top_netlist := build/top/final.v
top_spef := build/top/final.spef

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
  demap_top.v=$(top_netlist) \
  $(call handoff_signoff_copies,$($(1)_top_run),demap_top)

handoff_made_demap_layer = \
  $(foreach mode,$(handoff_modes),demap_layer_$(mode).sdc=constraints/demap_layer_io.sdc+constraints/demap_layer.sdc)

handoff_made_demap_top = \
  $(foreach mode,$(handoff_modes),demap_top_$(mode).sdc=constraints/demap_top_io.sdc+constraints/demap_top.sdc) \
  demap_top.lef=$($(1)_top_layout) \
  $(foreach corner,$(handoff_corners),demap_top_$(corner).lib=$($(1)_top_layout)+$(top_spef)+$($(1)_layer_views)/demap_layer_$(corner).lib+constraints/demap_top.sdc)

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
# run, so both reports of the revision serve each folder.
define handoff_folder
.PHONY: handoff-$(1)-$(2)
handoff-$(1): handoff-$(1)-$(2)
handoff-$(1)-$(2): $(foreach entry,$(call handoff_copies_$(2),$(1)) $(call handoff_made_$(2),$(1)),$(HANDOFF_DIR)/$(1)/$(2)/$(call pair_file,$(entry))) \
    $(foreach run,$($(1)_layer_run) $($(1)_top_run),$(HANDOFF_SIGNOFF)/$(run)/report.json)
	python3 scripts/manifest.py $(HANDOFF_DIR)/$(1)/$(2) --run "$$(RUN)" \
	  $(foreach run,$($(1)_layer_run) $($(1)_top_run),--report $(HANDOFF_SIGNOFF)/$(run)/report.json) \
	  $(addprefix --copy ,$(call handoff_copies_$(2),$(1))) $(addprefix --made ,$(call handoff_made_$(2),$(1)))
endef

# Constraints of one mode
# Both modes read the same two files and differ in SIGNOFF_MODE, as the
# sign-off configurations give them, so each mode's file sets it first.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: constraints/$(2)_io.sdc constraints/$(2).sdc
	@mkdir -p $$(@D)
	{ echo "# $(2) constraints of mode $$*, written by make handoff from $$(word 1,$$^) and $$(word 2,$$^)"; \
	  echo "set ::env(SIGNOFF_MODE) $$*"; cat $$^; } > $$@
endef

# Top abstract and timing models
# Each corner's model is written in a session of its own, with that corner's
# partition view and the timing constraints without port drivers and loads.
handoff_top_env = $(PNR_ENV) $($(1)_top_env) \
  DESIGN_NAME=demap_top \
  ADDITIONAL_LEFS="$(SRAM_LEF) $($(1)_layer_views)/demap_layer.lef" \
  RESULTS_DIR=build/top \
  VIEWS_DIR=$(HANDOFF_DIR)/$(1)/demap_top \
  SPEF_FILE=$(top_spef) \
  SIGNOFF_MODE=func

define handoff_top_views
$(HANDOFF_DIR)/$(1)/demap_top/demap_top.lef: flow/top_views.tcl flow/common.tcl flow/top_settings.tcl \
    $($(1)_top_layout) $($(1)_layer_views)/demap_layer.lef
	$$(call laypnr_run,flow/top_views.tcl,top_lef,$$(call handoff_top_env,$(1)) VIEW=lef,$(HANDOFF_DIR)/$(1))

$(HANDOFF_DIR)/$(1)/demap_top/demap_top_%.lib: flow/top_views.tcl flow/common.tcl flow/top_settings.tcl \
    constraints/demap_top.sdc $($(1)_top_layout) $(top_spef) $($(1)_layer_views)/demap_layer_%.lib
	$$(call laypnr_run,flow/top_views.tcl,top_$$*,$$(call handoff_top_env,$(1)) VIEW=$$* \
	  VIEW_LIB_FILES="$$(LIBS_$$*) $($(1)_layer_views)/demap_layer_$$*.lib" VIEW_SDC_FILES=constraints/demap_top.sdc,$(HANDOFF_DIR)/$(1))
endef

# Rules of both revisions
handoff_inputs :=
define handoff_revision
$(foreach level,demap_layer demap_top, \
  $(foreach entry,$(call handoff_copies_$(level),$(1)), \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(level)/$(call pair_file,$(entry)),$(call pair_source,$(entry)))) \
    $(eval handoff_inputs += $(call pair_source,$(entry)))) \
  $(eval $(call handoff_sdc,$(1),$(level))) \
  $(eval $(call handoff_folder,$(1),$(level))))
$(eval $(call handoff_top_views,$(1)))
$(eval handoff_inputs += $($(1)_top_layout) $(top_spef))
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,eco))

# A missing input fails here with its name, since hand-off builds nothing
# that sign-off judges.
$(sort $(handoff_inputs)):
	@echo "handoff: $@ is missing; build the layouts and run make signoff first"
	@exit 1
