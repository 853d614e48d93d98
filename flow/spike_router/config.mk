# Spike router top level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = spike_router
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# Sources
# The partitions are synthesized as black boxes and read back as their placed views.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/spike_router.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = link_partition
export SDC_FILE = $(PROJECT_ROOT)/constraints/spike_router.func.sdc

# Memories and partition views
MEMORY = RM_IHPSG13_1P_512x64_c2_bm_bist
PARTITION_VIEWS = $(PROJECT_ROOT)/build/link_partition/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MEMORY).lef $(PARTITION_VIEWS)/link_partition.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(MEMORY).gds

# Corners
# Synthesis maps against the slow corner and needs no partition view. Typical is repaired too,
# because the port budgets follow the tree at each corner: with slow and fast alone, the first
# pass met output hold at both and missed it at typical (link3_tx_data[10], -0.024 ns).
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/link_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/link_partition_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib \
                       $(PARTITION_VIEWS)/link_partition_typ.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# Routing layers
# The top routes signals up to TopMetal1, and TopMetal2 carries only the reticle's power.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/spike_router/routing_layers.tcl

# Placement
# Stages read the functional constraints with scan_en and test_mode left free. Long nets get a
# repeater at least every 1,200 um, the segment derived from the spine's extracted wires
# (Spike router plan, Repeated bus wire).
export REPEATER_SPACING = 1200
# Nets of more than 32 sinks get a tree of eight-way buffers before repair.
export FANOUT_TREE_CELL = sg13g2_buf_8
export FANOUT_TREE_LIMIT = 32
export SCAN_FREE = 1
export PLACE_DENSITY = 0.60

# Spare cells
# Groups of fourteen cells in each placement region, by its logic, three along each spine stage
# (Spike router plan, Spare cells).
export SPARE_AREAS = local 7 lookup 4 config 2 spine0 3 spine1 3 spine2 3 spine3 3

# Routing
# Detailed routing, the final database and its timing are the partition's own scripts
# (flow/link_partition), run with these settings. Fill goes in before detailed routing, without decap cells.
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export ANTENNA_ROUNDS = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export BANK_MASTER = $(MEMORY)

# Routed repair
# The top's own stage (flow/spike_router/eco.tcl) runs the resizer on extracted wires, to these
# setup and hold margins (ns); its drive margins are those of the global route stage.
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.03
# The first routed round sizes cells down where every path through them keeps the fill keep-out
# threshold (0.4 ns) plus the largest setup loss that fill was seen to cause on a path just above
# it (0.44 ns); the other rounds leave sizes to repair.
export ECO_SIZE_DOWN = 0
export ECO_SIZE_DOWN_MARGIN = 0.84
export ECO_SIZE_DOWN_SLEW = 0.7

# Routed parasitics
# The slow corner takes 1.12 times the nominal rules' capacitance and the fast corner 0.88 times,
# as the signoff extraction does.
export RC_FACTORS = slow 1.12 typ 1.0 fast 0.88
