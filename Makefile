# Build, test and sign-off entry points. Tool-specific rules live in tools/.
SHELL := /bin/bash
export TMPDIR := /tmp
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help
all: help
help:
	@echo "make sim | sim-poppy | model-test | synth-layer | synth-top | layer-place | check | signoff"

-include tools/*.mk
-include model/model.mk
-include tb/sim.mk
