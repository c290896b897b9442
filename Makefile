# Build, test and sign-off entry points. Tool-specific rules live in tools/.
SHELL := /bin/bash
export TMPDIR := /tmp
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build
SIGNOFF_CORES ?= 8

# Yosys, which the sign-off command runs to read the RTL for the mutant draw,
# crashed or dropped logic on the flattened top in some multithreaded reads,
# so it gets one thread, and a soft stack limit of 64 MB as a margin. The
# hard limit stays, since the command raises the stack of its benches itself.
SIGNOFF = ulimit -S -s 65536 && YOSYS_MAX_THREADS=1 signoff

# RELEASE=1 holds every level to the release bars, with nothing left open
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)

# RECORD=1 writes each run's figures into runs/signoff.csv, after a change
# that moves them
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)

# signoff_run (configuration, name): one level, its console output kept
# beside the run's folder, which the command empties
define signoff_run
	mkdir -p $(BUILD)/signoff
	set -o pipefail; $(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(2) 2>&1 \
	  | tee $(BUILD)/signoff/$(2).console.log
endef

.PHONY: all help signoff signoff-layer signoff-top signoff-eco signoff-checks handoff \
  signoff-1g2 signoff-layer-1g2 signoff-top-1g2 signoff-checks-1g2
all: help
help:
	@echo "make sim | model-test | synth-layer | synth-top | layer-finish | layer-views | top-gds | eco | metal | signoff | signoff-1g2 | handoff | check-handoff"

# Every level from the RTL to GDS, then the sign-off command one level at a
# time and the project's own checks, for every revision and the 1.2 GHz grade.
# Each step is a make call of its own. A failing step stops nothing after
# it, so one run shows every miss, and the target fails if any step failed.
signoff: STEPS = signoff-layer signoff-top signoff-eco signoff-metal signoff-checks signoff-1g2
signoff-1g2: STEPS = signoff-layer-1g2 signoff-top-1g2 signoff-checks-1g2

signoff signoff-1g2:
	@failed=0; \
	for step in $(STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; failed=1; }; \
	done; \
	exit $$failed

signoff-layer: layer-finish layer-views
	$(call signoff_run,signoff/demap_layer.toml,demap_layer)

signoff-top: layer-finish layer-views top-gds
	$(call signoff_run,signoff/demap_top.toml,demap_top)

# The profile-3 ECO: its layout on the routed base, then its own
# configurations, written from the base ones and the variant files
signoff-eco: layer-finish layer-views top-gds
	$(MAKE) --no-print-directory eco eco-top
	mkdir -p $(BUILD)/signoff-configs
	python3 scripts/variant_config.py signoff/demap_layer.toml signoff/demap_layer_eco.toml \
	  demap_layer demap_layer-eco $(BUILD)/signoff-configs/demap_layer_eco.toml
	python3 scripts/variant_config.py signoff/demap_top.toml signoff/demap_top_eco.toml \
	  demap_top demap_top-eco $(BUILD)/signoff-configs/demap_top_eco.toml
	$(call signoff_run,$(BUILD)/signoff-configs/demap_layer_eco.toml,demap_layer_eco)
	$(call signoff_run,$(BUILD)/signoff-configs/demap_top_eco.toml,demap_top_eco)

# The metal revision: the fix on the routed base of both levels, then its
# configurations, written like the ECO's
signoff-metal: layer-finish layer-views top-gds
	$(MAKE) --no-print-directory metal-synth metal
	mkdir -p $(BUILD)/signoff-configs
	python3 scripts/variant_config.py signoff/demap_layer.toml signoff/demap_layer_metal.toml \
	  demap_layer demap_layer-metal $(BUILD)/signoff-configs/demap_layer_metal.toml
	python3 scripts/variant_config.py signoff/demap_top.toml signoff/demap_top_metal.toml \
	  demap_top demap_top-metal $(BUILD)/signoff-configs/demap_top_metal.toml
	$(call signoff_run,$(BUILD)/signoff-configs/demap_layer_metal.toml,demap_layer_metal)
	$(call signoff_run,$(BUILD)/signoff-configs/demap_top_metal.toml,demap_top_metal)

# Own checks of the layouts of one build, run on the base layouts and on
# the grade's alike
OWN_CHECKS = check-scan-layer check-scan-top check-xprop check-slvt check-spares check-hold-buffers check-clocks check-flat \
  check-clock-slew check-bad check-bad-layout

signoff-checks: layer-finish top-gds eco-layer eco-views eco-top metal
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) \
	  check-scan-layer-eco check-scan-top-eco check-xprop-eco check-slvt-eco check-spares-eco check-hold-buffers-eco \
	  check-clocks-eco check-flat-eco \
	  check-scan-layer-metal check-scan-top-metal check-xprop-metal check-slvt-metal check-spares-metal check-hold-buffers-metal \
	  check-clocks-metal check-flat-metal \
	  check-clock-slew-eco check-clock-slew-metal check-bad-layout-metal check-bad-clock-slew

# The 1.2 GHz grade: its two levels to GDS in build/1g2, then the sign-off
# command on each and the own checks on its layouts. The partition goes
# first, because the top's levels check reads its run from build/signoff.
signoff-layer-1g2:
	$(MAKE) $(GRADE_FLAGS) layer-finish layer-views
	$(call signoff_run,signoff/demap_layer_1g2.toml,demap_layer_1g2)

signoff-top-1g2:
	$(MAKE) $(GRADE_FLAGS) layer-finish layer-views top-gds
	$(call signoff_run,signoff/demap_top_1g2.toml,demap_top_1g2)

signoff-checks-1g2:
	$(MAKE) $(GRADE_FLAGS) layer-finish top-gds
	$(MAKE) $(GRADE_FLAGS) -k $(OWN_CHECKS) check-reset-order

# Hand-off views of every revision and of the 1.2 GHz grade, from the
# layouts and the sign-off runs already in build/. It runs no sign-off and
# fails where a report is missing. Each folder is then timed afresh from its
# own files.
handoff: handoff-base handoff-eco handoff-metal handoff-1g2
	$(MAKE) --no-print-directory check-handoff check-bad-handoff

# The 1.2 GHz grade: the base function at 833 ps on layouts of its own in
# build/1g2, made by the same rules with the grade's constraints, layout
# settings and a patched copy of rtl/. Any target runs there as grade-TARGET.
# GRADE is empty for the 1.0 GHz grade.
GRADE ?=
SDC_TAG := $(if $(GRADE),_$(GRADE))
# clk period of the own simulations, in ns
CLK_PERIOD_NS := $(if $(GRADE),0.833,1)
RTL_STAMP := $(if $(GRADE),$(BUILD)/rtl/.patched)
grade_rtl = $(if $(GRADE),$(patsubst rtl/%,$(BUILD)/rtl/%,$(1)),$(1))
GRADE_BUILD := $(BUILD)/1g2

# $(MAKE) stays in the recipes, so that make -n runs the grade's make too.
GRADE_FLAGS = --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1g2

grade-%:
	$(MAKE) $(GRADE_FLAGS) $*

ifneq ($(GRADE),)
$(BUILD)/rtl/.patched: grade/$(GRADE).patch $(wildcard rtl/*/*.sv)
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)
	cp -r rtl $(BUILD)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD) < grade/$(GRADE).patch
	touch $@
	find $(BUILD)/rtl -name '*.sv' -exec touch -r $@ {} +

$(BUILD)/rtl/%.sv: $(BUILD)/rtl/.patched
	@test -f $@
endif

-include tools/*.mk
-include model/model.mk
-include tb/sim.mk
