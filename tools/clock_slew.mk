# Clock-tree slew of the final layouts in laypnr's timer, every corner and mode

.PHONY: check-clock-slew check-clock-slew-eco check-clock-slew-metal check-bad-clock-slew

CLOCK_SLEW_LAYER ?= $(BUILD)/layer
CLOCK_SLEW_TOP ?= $(BUILD)/top
CLOCK_SLEW_ECO_LAYER ?= $(BUILD)/eco/layer
CLOCK_SLEW_ECO_TOP ?= $(BUILD)/eco/top
CLOCK_SLEW_LINES = ^(parasitics|corner|clock |clk|pclk|worst pins|  +[0-9.]+ ps|no |.* off the walk|CLOCK SLEW)
CLOCK_SLEW_STEMS = $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner)-$(mode)))

# clock_slew_run (design, parasitics, constraints, extra LEFs, extra Liberty),
# for the corner and mode named by the stem
clock_slew_corner = $(word 1,$(subst -, ,$*))
clock_slew_mode = $(word 2,$(subst -, ,$*))
clock_slew_run = env $(CHECK_LEFS) PLATFORM_DIR=$(CHECK_PLATFORM) \
  ADDITIONAL_LEFS="$(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(4)" \
  DESIGN_FILE=$(1) SPEF_FILE=$(2) SDC_FILES="$(3)" \
  CORNER=$(clock_slew_corner) SIGNOFF_MODE=$(clock_slew_mode) \
  LIB_FILES="$(LIBS_$(clock_slew_corner)) $(5)" \
  $(LAYPNR_CHECK) checks/clock_slew.tcl

LAYER_SLEW_SDC = constraints/demap_layer_io.sdc constraints/demap_layer$(SDC_TAG).sdc
TOP_SLEW_SDC = constraints/demap_top_io.sdc constraints/demap_top$(SDC_TAG).sdc

# Each run takes four threads, so the runs go one at a time.
.NOTPARALLEL: check-clock-slew check-clock-slew-eco check-clock-slew-metal

check-clock-slew: $(addprefix clock-slew-layer-,$(CLOCK_SLEW_STEMS)) $(addprefix clock-slew-top-,$(CLOCK_SLEW_STEMS))

clock-slew-layer-%: $(CLOCK_SLEW_LAYER)/final_def.spef
	$(call logged,clock_slew_layer_$*,$(call clock_slew_run,$(CLOCK_SLEW_LAYER)/final.def,$(CLOCK_SLEW_LAYER)/final_def.spef,$(LAYER_SLEW_SDC)),^CLOCK SLEW PASS,$(CLOCK_SLEW_LINES))

clock-slew-top-%: $(CLOCK_SLEW_TOP)/final_def.spef
	$(call logged,clock_slew_top_$*,$(call clock_slew_run,$(CLOCK_SLEW_TOP)/final.def,$(CLOCK_SLEW_TOP)/final_def.spef,$(TOP_SLEW_SDC),$(CLOCK_SLEW_LAYER)/views/demap_layer.lef,$(CLOCK_SLEW_LAYER)/views/demap_layer_$(clock_slew_corner).lib),^CLOCK SLEW PASS,$(CLOCK_SLEW_LINES))

# ECO revision
# The ECO top is the base top's layout around the ECO partition's views, so
# it takes the base top's parasitics.
check-clock-slew-eco: $(addprefix clock-slew-eco-layer-,$(CLOCK_SLEW_STEMS)) $(addprefix clock-slew-eco-top-,$(CLOCK_SLEW_STEMS))

clock-slew-eco-layer-%: $(CLOCK_SLEW_ECO_LAYER)/final_def.spef
	$(call logged,clock_slew_eco_layer_$*,$(call clock_slew_run,$(CLOCK_SLEW_ECO_LAYER)/final.def,$(CLOCK_SLEW_ECO_LAYER)/final_def.spef,$(LAYER_SLEW_SDC)),^CLOCK SLEW PASS,$(CLOCK_SLEW_LINES))

clock-slew-eco-top-%: $(CLOCK_SLEW_TOP)/final_def.spef
	$(call logged,clock_slew_eco_top_$*,$(call clock_slew_run,$(CLOCK_SLEW_ECO_TOP)/final.def,$(CLOCK_SLEW_TOP)/final_def.spef,$(TOP_SLEW_SDC),$(CLOCK_SLEW_ECO_LAYER)/views/demap_layer.lef,$(CLOCK_SLEW_ECO_LAYER)/views/demap_layer_$(clock_slew_corner).lib),^CLOCK SLEW PASS,$(CLOCK_SLEW_LINES))

# Metal revision
# Both levels have layouts and parasitics of their own.
CLOCK_SLEW_METAL_LAYER ?= $(BUILD)/metal/layer
CLOCK_SLEW_METAL_TOP ?= $(BUILD)/metal/top

check-clock-slew-metal: $(addprefix clock-slew-metal-layer-,$(CLOCK_SLEW_STEMS)) $(addprefix clock-slew-metal-top-,$(CLOCK_SLEW_STEMS))

clock-slew-metal-layer-%: $(CLOCK_SLEW_METAL_LAYER)/final_def.spef
	$(call logged,clock_slew_metal_layer_$*,$(call clock_slew_run,$(CLOCK_SLEW_METAL_LAYER)/final.def,$(CLOCK_SLEW_METAL_LAYER)/final_def.spef,$(LAYER_SLEW_SDC)),^CLOCK SLEW PASS,$(CLOCK_SLEW_LINES))

clock-slew-metal-top-%: $(CLOCK_SLEW_METAL_TOP)/final_def.spef
	$(call logged,clock_slew_metal_top_$*,$(call clock_slew_run,$(CLOCK_SLEW_METAL_TOP)/final.def,$(CLOCK_SLEW_METAL_TOP)/final_def.spef,$(TOP_SLEW_SDC),$(CLOCK_SLEW_METAL_LAYER)/views/demap_layer.lef,$(CLOCK_SLEW_METAL_LAYER)/views/demap_layer_$(clock_slew_corner).lib),^CLOCK SLEW PASS,$(CLOCK_SLEW_LINES))

# Bad inputs
# One BUFx2 clocks 32 flops, over the limit that the case's own SDC sets,
# and the clock_skew case sets no limit at all.
check-bad-clock-slew:
	$(call rejected,clock_slew_weak,env ADDITIONAL_LEFS= PLATFORM_DIR=$(CHECK_PLATFORM) \
	  DESIGN_FILE=$(CASES)/clock_slew_weak.v DESIGN_NAME=clock_slew_weak SDC_FILES=$(CASES)/clock_slew_weak.sdc \
	  CORNER=slow LIB_FILES="$(SLOW_LIBS)" CLOCK_SLEW_LIMIT= \
	  $(LAYPNR_CHECK) checks/clock_slew.tcl,CLOCK SLEW FAIL: clk: [0-9]+ pins over)
	$(call rejected,clock_slew_no_limit,env ADDITIONAL_LEFS= PLATFORM_DIR=$(CHECK_PLATFORM) \
	  DESIGN_FILE=$(CASES)/clock_skew.v DESIGN_NAME=clock_skew SDC_FILES=$(CASES)/clock_skew.sdc \
	  CORNER=slow LIB_FILES="$(SLOW_LIBS)" CLOCK_SLEW_LIMIT= \
	  $(LAYPNR_CHECK) checks/clock_slew.tcl,CLOCK SLEW FAIL: clk has no clock-path transition limit)
