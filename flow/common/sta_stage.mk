# One OpenSTA stage with a design's settings
# A stage that times the netlists of two levels runs in OpenSTA, because openroad links the
# netlists into one flat database, where the partitions' parasitics find no instance (STA-0276).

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

.PHONY: run
run:
	@mkdir -p $(dir $(STAGE_OUTPUT)) $(dir $(STAGE_LOG))
	@echo "stage: $(notdir $(STAGE_SCRIPT)) -> $(STAGE_OUTPUT)"
	sta -no_init -no_splash -exit -threads $(NUM_CORES) $(STAGE_SCRIPT) 2>&1 | tee $(STAGE_LOG) \
	  | { grep --line-buffered -E '^(stage|views)[a-z ]*:|ERROR|Error' || true; }
	@test -s $(STAGE_OUTPUT) || (echo "stage: FAIL, $(STAGE_OUTPUT) was not written"; exit 1)
