# One stage with a design's settings
# A stage runs in openroad, or in OpenSTA with STAGE_TOOL=sta: a stage that times the netlists of
# two levels runs there, because openroad links the netlists into one flat database, where the
# partitions' parasitics find no instance (STA-0276).

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR = $(abspath $(dir $(STAGE_SCRIPT)))

include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

export FLOW_SDC ?= $(SDC_FILE)
export NUM_CORES ?= 8
export STAGE_INPUT
export STAGE_OUTPUT
export SYNTH_NETLIST
STAGE_TOOL ?= openroad
STAGE_LINES := grep --line-buffered -E '^(stage|floorplan|scan|spares|grid|place|timing|views|check)[a-z ]*:|ERROR|Error' || true

.PHONY: run
run:
	@mkdir -p $(dir $(STAGE_OUTPUT)) $(dir $(STAGE_LOG))
	@echo "stage: $(notdir $(STAGE_SCRIPT)) -> $(STAGE_OUTPUT)"
ifeq ($(STAGE_TOOL),sta)
	sta -no_init -no_splash -exit -threads $(NUM_CORES) $(STAGE_SCRIPT) 2>&1 | tee $(STAGE_LOG) \
	  | { $(STAGE_LINES); }
else
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(STAGE_LOG) $(STAGE_SCRIPT) \
	  | { $(STAGE_LINES); }
endif
	@test -s $(STAGE_OUTPUT) || (echo "stage: FAIL, $(STAGE_OUTPUT) was not written"; exit 1)
