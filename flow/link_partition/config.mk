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
# The outline is the one frozen at RTL freeze, sized from a starting utilization of 52%.
export PARTITION_HEIGHT = 780
export PARTITION_WIDTH = 1536.96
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

# Scan chains
# Each chain ends in a latch that is open while the clock is low. The band is the height of one
# pass of a chain across its half strip.
export SCAN_CHAINS = 8
export SCAN_BAND = 30
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_NO_END = *first_stage*

# Placement
# Stages read the functional constraints with scan_en and test_mode left free.
export SCAN_FREE = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0.0

# Spare cells
# Sixteen groups of fourteen cells, about 1% of the placed cells, spread over the logic after
# global placement (Spike router plan, Spare cells).
export SPARE_AREAS = core 16

# Clock tree
# Liberty's fanout limit of 8 binds the tree as well. The early branch to the banks takes a
# repeater every 400 um, which puts them about 1 ns ahead of the flops at the slow corner.
# The platform's clock wire (2.49 ohm and 0.145 fF a um) put release 1.3's registers 0.016 ns late
# at slow and 0.067 ns late at fast against its routed extraction, and the banks 0.066 and 0.094 ns
# late; 1.0 ohm and 0.16 fF a um put them within 0.014 and 0.022 ns (runs/link_partition/clock_tree_power.rst).
export CLOCK_WIRE_RC = 1.0E-03 1.6E-04
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_EXTRA_ARGS =
# The builder puts its root cell on every level above the leaves, sg13g2_buf_16 in release 1.3
# (448 of a partition's 736 buffers). Each buffer then takes the smallest of these cells that
# holds CLOCK_SLEW_LIMIT at its sinks at slow, which keeps register clock pins within 150 ps at
# typical; on release 1.3's netlist the tree stage's estimate fell from 8.67 to 6.56 mW a
# partition (runs/link_partition/clock_tree_power.rst).
export CLOCK_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export BANK_CLOCK_CELL = sg13g2_buf_16
export BANK_CLOCK_SPACING = 400
# The banks' input hold is met only by the early branch, so the flops around the banks stay this
# far behind them (ns, slow and fast)
export BANK_LEAD_SLOW = 0.87
export BANK_LEAD_FAST = 0.30

# Timing repair after the tree
# Setup keeps a margin for the loss between placement and global routing: the placement estimate
# read release 1.2's worst 100 endpoints at least 0.30 ns better than global route's fitted one.
# Hold keeps 0.06 ns, the fitted estimate's optimism on 99 of them, and 0.02 ns more
# (runs/link_partition/estimate_calibration.rst). Register clock pins
# whose slew at the slow corner passes the limit get a buffer for each group of rows (a gap of
# over 100 um, such as a bank, starts a new group), which keeps them within 150 ps at the typical
# corner.
export TREE_SETUP_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.08
export CLOCK_SLEW_LIMIT = 0.2
export CLOCK_GROUP_GAP = 100

# Routing
# Fill cells go in before detailed routing, and without decap cells, which break Metal1 spacing
# on this kit. Repair at global routing keeps setup, capacitance and slew margins (ns and %) for
# what its estimates miss against extraction. With the fitted wire table, 86 of release 1.2's
# worst 100 endpoints read within 0.10 ns of their routed slack, so setup keeps 0.10 ns and
# 0.05 ns more; the other 14, lookup paths whose long nets carry more coupling than their
# layer's mean, are left to the routed repair.
export ROUTE_SETUP_MARGIN = 0.15
# No layer runs upright over a bank, so a net between the lookup channel and the rows north of the
# upper bank goes round the banks' east end on Metal2 and Metal4. On release 1.3's netlist 26 such
# nets found no room there and global route stopped with 702 overflows; reserving 5% of Metal4,
# which carries 15% of the demand, in place of 15% routed them all (runs/link_partition/clock_tree_power.rst).
export METAL4_ADJUSTMENT = 0.05
export ROUTE_CAP_MARGIN = 20
export ROUTE_SLEW_MARGIN = 20
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export ANTENNA_ROUNDS = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Routed repair
# The ECO stage works on extracted wires. It gives a stronger driver to each signal net over 90%
# of Liberty's capacitance limit and the constraints' slew limit (0.3 pF and 0.75 ns), upsizes cells a step at a time
# until every endpoint has the setup margin, and delays the data into endpoints within the hold
# margin.
export ECO_CAP_LIMIT = 0.27
export ECO_SLEW_LIMIT = 0.675
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.03
export ECO_STEPS = 20
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
# The first round sizes cells down where every path through them keeps the fill keep-out
# threshold (0.4 ns) plus the largest setup loss that fill was seen to cause on a path just above
# it (0.44 ns), and the loads' slew stays within the constraints' 0.75 ns less a margin.
export ECO_SIZE_DOWN_MARGIN = 0.84
export ECO_SIZE_DOWN_SLEW = 0.7
export SPLIT_BUFFER = sg13g2_buf_4

# Routed parasitics
# The extraction rules are nominal only. The slow corner takes 1.12 times their capacitance and
# the fast corner 0.88 times, as the signoff extraction does.
export RC_FACTORS = slow 1.12 typ 1.0 fast 0.88
