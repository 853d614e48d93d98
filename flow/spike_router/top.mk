# Top-level floorplan and placement

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD := $(TOP_ROOT)/build/spike_router
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_NETLIST := $(TOP_BUILD)/synth/1_synth.v
TOP_VIEWS := $(TOP_ROOT)/build/link_partition/views
TOP_SDC := $(TOP_ROOT)/constraints/spike_router.func.sdc
TOP_THREADS := 4

# Inputs that every stage reads, built first where flow.mk has a rule for them
TOP_BUILT_INPUTS := $(TOP_ROOT)/build/platform/ihp-sg13g2.stamp $(TOP_VIEWS)/link_partition.lef \
  $(TOP_VIEWS)/link_partition_slow.lib $(TOP_VIEWS)/link_partition_fast.lib
TOP_INPUTS := $(TOP_BUILT_INPUTS) $(TOP_CONFIG) $(TOP_SDC) $(TOP_ROOT)/flow/common/stage.mk \
  $(TOP_ROOT)/flow/common/open.tcl $(TOP_FLOW)/helpers.tcl

TOP_STAGE = $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/common/stage.mk \
  DESIGN_CONFIG=$(TOP_CONFIG) FLOW_SDC=$(TOP_SDC) SYNTH_NETLIST=$(TOP_NETLIST) NUM_CORES=$(TOP_THREADS)

# One stage: name, script, input, output, command prefix and extra stage arguments
# A stage reruns when the content of one of its inputs changes, never for a date alone.
define top_stage
$(TOP_BUILD)/stamps/$(1).sha256: $(3) $(TOP_BUILT_INPUTS) FORCE
	@bash $(TOP_ROOT)/flow/common/stamp.sh $$@ $(TOP_INPUTS) $(TOP_FLOW)/$(2) $(3)

$(4): $(TOP_BUILD)/stamps/$(1).sha256
	@rm -f $$@
	@$(5) $(TOP_STAGE) STAGE_SCRIPT=$(TOP_FLOW)/$(2) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  STAGE_LOG=$(TOP_BUILD)/logs/$(1).log $(6)
endef

$(eval $(call top_stage,2_1_floorplan,floorplan.tcl,$(TOP_NETLIST),$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_2_scan,scan.tcl,$(TOP_BUILD)/2_1_floorplan.odb,$(TOP_BUILD)/2_2_scan.odb))
$(eval $(call top_stage,2_3_grid,grid.tcl,$(TOP_BUILD)/2_2_scan.odb,$(TOP_BUILD)/2_3_grid.odb))
$(eval $(call top_stage,3_1_global_place,global_place.tcl,$(TOP_BUILD)/2_3_grid.odb,$(TOP_BUILD)/3_1_global_place.odb))
$(eval $(call top_stage,3_2_scan_chains,scan_chains.tcl,$(TOP_BUILD)/3_1_global_place.odb,$(TOP_BUILD)/3_2_scan_chains.odb))
$(eval $(call top_stage,3_3_detail_place,detail_place.tcl,$(TOP_BUILD)/3_2_scan_chains.odb,$(TOP_BUILD)/3_3_detail_place.odb))
$(eval $(call top_stage,3_4_timing,timing.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/reports/3_4_timing.rpt,,CORNERS=slow SCAN_FREE=0))
$(eval $(call top_stage,3_5_congestion,congestion.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/reports/3_5_congestion.rpt,,CORNERS=slow SCAN_FREE=0))
$(eval $(call top_stage,3_6_picture,picture.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/pictures/spike_router_placed.png,xvfb-run -a))

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
TOP_CTS_SETTINGS := CTS_CLUSTER_SIZE=8 CTS_CLUSTER_DIAMETER=100 CTS_BUF_DISTANCE=200 \
  CTS_BUF_LIST=sg13g2_buf_8 CTS_ROOT_BUF=sg13g2_buf_16 \
  MEMORY_CLOCK_CELL=sg13g2_buf_16 MEMORY_CLOCK_SPACING=400 MEMORY_CLOCK_LEAF_DELAY=0.25 MEMORY_TAP_RANGE=800 \
  MEMORY_CLOCK_DELAY_CELL=sg13g2_dlygate4sd1_1 \
  TREE_SETUP_MARGIN=0.1 HOLD_SLACK_MARGIN=0.05
$(eval $(call top_stage,4_1_clock_tree,clock_tree.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/4_1_clock_tree.odb,,$(TOP_CTS_SETTINGS)))

# Global route
# The trial route after placement found two nets of about 0.75 pF: the read data from u_link0
# into the crossing, and a memory capture flop into the error correction.
TOP_ROUTE_SETTINGS := ROUTE_ITERATIONS=10 ROUTE_CAP_MARGIN=20 ROUTE_SLEW_MARGIN=20 ROUTE_SETUP_MARGIN=0.1 HOLD_SLACK_MARGIN=0.05 \
  LONG_NET_DRIVERS="u_link0/cfg_rdata?25? u_local_lookup.u_table.captured?57?*/Q"
$(eval $(call top_stage,5_1_global_route,global_route.tcl,$(TOP_BUILD)/4_1_clock_tree.odb,$(TOP_BUILD)/5_1_global_route.odb,,$(TOP_ROUTE_SETTINGS)))

.PHONY: floorplan-top place-top congestion-top picture-top cts-top groute-top FORCE
floorplan-top: $(TOP_BUILD)/2_3_grid.odb
place-top: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_BUILD)/reports/3_4_timing.rpt
congestion-top: $(TOP_BUILD)/reports/3_5_congestion.rpt
picture-top: $(TOP_BUILD)/pictures/spike_router_placed.png
cts-top: $(TOP_BUILD)/4_1_clock_tree.odb
groute-top: $(TOP_BUILD)/5_1_global_route.odb
FORCE:
