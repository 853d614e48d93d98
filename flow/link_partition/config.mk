# Link partition synthesis

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = link_partition
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# Sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/link_partition.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/link_partition.func.sdc

# Lookup table banks
MEMORY = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MEMORY).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(MEMORY).gds

# Corners
# Synthesis maps against the slow corner, where setup is judged.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl

# Floorplan
# The strip holds the height, and the width follows from the starting utilization.
export PARTITION_HEIGHT = 780
export PARTITION_UTILIZATION = 0.52
export BANK_MASTER = $(MEMORY)
export BANK_ORIENTATIONS = MX R0
export LOOKUP_CHANNEL = 90
export MACRO_HALO = 10
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal5
export NORTH_PINS = clk_router rst_router_n test_mode scan_en scan_in* scan_out* partition_index* \
                    port_enable* bus_* credit_* cfg_*
export SOUTH_PINS = link_*

# Power grid
export STRAP_WIDTH = 2.2
export STRAP_PITCH = 75.6
export BANK_STRAP_WIDTH = 2.0

# Placement
# Stages read the functional constraints with scan_en and test_mode left free.
export SCAN_FREE = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0.0
