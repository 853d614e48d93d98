# One openroad stage with a design's settings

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

.PHONY: run
run:
	@mkdir -p $(dir $(STAGE_OUTPUT)) $(dir $(STAGE_LOG))
	@echo "stage: $(notdir $(STAGE_SCRIPT)) -> $(STAGE_OUTPUT)"
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(STAGE_LOG) $(STAGE_SCRIPT) \
	  | { grep --line-buffered -E '^(stage|floorplan|scan|grid|place|timing|views|check)[a-z ]*:|ERROR|Error' || true; }
	@test -s $(STAGE_OUTPUT) || (echo "stage: FAIL, $(STAGE_OUTPUT) was not written"; exit 1)
