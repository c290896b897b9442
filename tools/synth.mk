# Synthesis (gatesyn) and equivalence (eqcheck) for demap_layer and demap_top

.PHONY: synth-layer synth-top eqcheck-layer eqcheck-top

FLOW_HOME ?= /opt/orfs/flow
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR := $(BUILD)/synth

# Slow corner in three flavours. LVT comes first and sets the units (ps, fF),
# and the SRAM view, in ns and pF, comes last.
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
               $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(NLDM)/fakeram_256x64.lib
SLOW_LIBS := $(strip $(SLOW_LIBS))

# Sources, the shared package first
COMMON_RTL := rtl/common/demap_pkg.sv $(filter-out rtl/common/demap_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
# The reset synchronizer serves the top alone, so the partition's netlist
# does not wait on it.
LAYER_RTL := $(filter-out rtl/common/reset_sync.sv,$(COMMON_RTL)) $(sort $(wildcard rtl/layer/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/layer/*.sv)) $(sort $(wildcard rtl/top/*.sv))
LAYER_SYNTH_SDC := constraints/demap_layer_io.sdc constraints/demap_layer$(SDC_TAG).sdc
TOP_SYNTH_SDC := constraints/demap_top_io.sdc constraints/demap_top$(SDC_TAG).sdc

# Synthesis: (top, sources[, constraints])
define gatesyn_run
	mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" $(if $(3),SYNTH_SDC="$(3)") timeout 3600 gatesyn tools/synth.tcl $(1) $(@D) $(2) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(@D)/synth.log
endef

synth-layer: $(SYNTH_DIR)/demap_layer/synth.v
synth-top: $(SYNTH_DIR)/demap_top/synth.v

$(SYNTH_DIR)/demap_layer/synth.v: tools/synth.tcl $(LAYER_SYNTH_SDC) $(call grade_rtl,$(LAYER_RTL)) $(RTL_STAMP)
	$(call gatesyn_run,demap_layer,$(call grade_rtl,$(LAYER_RTL)),$(if $(GRADE),$(LAYER_SYNTH_SDC)))

$(SYNTH_DIR)/demap_top/synth.v: tools/synth.tcl $(TOP_SYNTH_SDC) $(call grade_rtl,$(TOP_RTL)) $(RTL_STAMP)
	$(call gatesyn_run,demap_top,$(call grade_rtl,$(TOP_RTL)),$(if $(GRADE),$(TOP_SYNTH_SDC)))

# Equivalence of the synthesis netlist with the RTL. eqcheck refuses a path
# through a link and inputs in its own folder, so it runs in the real build
# folder with its inputs in in/.
EQ_DIR = $(realpath $(BUILD))/eqcheck
comma := ,
space := $(subst x, ,x)
EQ_LIBS := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

define eqcheck_run
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	timeout 1800 gatesyn ref --top $(1) $(3) --ignore-assertions $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $(EQ_DIR)/$(1)/in/findings.txt -o $(EQ_DIR)/$(1)/in/ref.v $(2)
	cp $(SYNTH_DIR)/$(1)/synth.v $(EQ_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/$(1)/stages $(EQ_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBS)|" $(4) > $(EQ_DIR)/$(1)/job.yaml
	cd $(EQ_DIR)/$(1) && timeout 7500 eqcheck --config job.yaml
endef

eqcheck-layer: $(SYNTH_DIR)/demap_layer/synth.v
	$(call eqcheck_run,demap_layer,$(call grade_rtl,$(LAYER_RTL)),,tools/eqcheck_layer.yaml)

eqcheck-top: $(SYNTH_DIR)/demap_top/synth.v
	$(call eqcheck_run,demap_top,$(call grade_rtl,$(TOP_RTL)),--blackbox demap_layer,tools/eqcheck_top.yaml)
