# Top-level floorplan and placement

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD := $(TOP_ROOT)/build/spike_router
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_NETLIST := $(TOP_BUILD)/synth/1_synth.v
TOP_VIEWS := $(TOP_ROOT)/build/link_partition/views
TOP_SDC := $(TOP_ROOT)/constraints/spike_router.func.sdc
TOP_THREADS := 12

# Inputs that every stage reads, built first where flow.mk has a rule for them
TOP_BUILT_INPUTS := $(TOP_ROOT)/build/platform/ihp-sg13g2.stamp $(TOP_VIEWS)/link_partition.lef \
  $(TOP_VIEWS)/link_partition_slow.lib $(TOP_VIEWS)/link_partition_typ.lib $(TOP_VIEWS)/link_partition_fast.lib
TOP_INPUTS := $(TOP_BUILT_INPUTS) $(TOP_CONFIG) $(TOP_SDC) $(TOP_ROOT)/flow/common/stage.mk \
  $(TOP_ROOT)/flow/common/open.tcl $(TOP_ROOT)/flow/common/edits.tcl $(TOP_FLOW)/helpers.tcl $(TOP_FLOW)/wire_rc.tcl \
  $(TOP_ROOT)/flow/common/layer_rc.tcl

TOP_STAGE_ARGS = DESIGN_CONFIG=$(TOP_CONFIG) FLOW_SDC=$(TOP_SDC) SYNTH_NETLIST=$(TOP_NETLIST) NUM_CORES=$(TOP_THREADS)
TOP_STAGE = $(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/common/stage.mk $(TOP_STAGE_ARGS)
TOP_STA_STAGE = $(TOP_STAGE) STAGE_TOOL=sta

# One stage: name, script, input, output, command prefix, extra stage arguments, extra inputs, and
# the stage's tool when it is not openroad (TOP_STA_STAGE)
# A stage reruns when the content of one of its inputs or its arguments changes, never for a
# date alone. Extra inputs are prerequisites too, so that one that a stage of its own writes
# (the global route's worst paths, a round's extraction) is brought up to date first. A script
# named without a folder is the top's own; the routed stages run the partition's scripts, named
# by their path under flow/.
top_script = $(if $(findstring /,$(1)),$(TOP_ROOT)/flow/$(1),$(TOP_FLOW)/$(1))
define top_stage
$(TOP_BUILD)/stamps/$(1).sha256: $(3) $(7) $(TOP_BUILT_INPUTS) FORCE
	@STAMP_TEXT='$(6)' bash $(TOP_ROOT)/flow/common/stamp.sh $$@ $(TOP_INPUTS) $(call top_script,$(2)) $(3) $(7)

$(4): $(TOP_BUILD)/stamps/$(1).sha256
	@rm -f $$@
	@$(5) $(or $(8),$(TOP_STAGE)) STAGE_SCRIPT=$(call top_script,$(2)) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  STAGE_LOG=$(TOP_BUILD)/logs/$(1).log $(6)
endef

$(eval $(call top_stage,2_1_floorplan,floorplan.tcl,$(TOP_NETLIST),$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_2_scan,scan.tcl,$(TOP_BUILD)/2_1_floorplan.odb,$(TOP_BUILD)/2_2_scan.odb,,,$(TOP_ROOT)/flow/common/scan_replace.tcl))
$(eval $(call top_stage,2_3_grid,grid.tcl,$(TOP_BUILD)/2_2_scan.odb,$(TOP_BUILD)/2_3_grid.odb))
$(eval $(call top_stage,3_1_global_place,global_place.tcl,$(TOP_BUILD)/2_3_grid.odb,$(TOP_BUILD)/3_1_global_place.odb))
$(eval $(call top_stage,3_1_spares,common/spares.tcl,$(TOP_BUILD)/3_1_global_place.odb,$(TOP_BUILD)/3_1_spares.odb))
$(eval $(call top_stage,3_2_scan_chains,scan_chains.tcl,$(TOP_BUILD)/3_1_spares.odb,$(TOP_BUILD)/3_2_scan_chains.odb,,,$(TOP_ROOT)/flow/common/scan_end.tcl))
$(eval $(call top_stage,3_3_detail_place,detail_place.tcl,$(TOP_BUILD)/3_2_scan_chains.odb,$(TOP_BUILD)/3_3_detail_place.odb,,,$(TOP_FLOW)/fanout_tree.tcl))
$(eval $(call top_stage,3_4_timing,timing.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/reports/3_4_timing.rpt,,CORNERS=slow SCAN_FREE=0))
$(eval $(call top_stage,3_5_congestion,congestion.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/reports/3_5_congestion.rpt,,CORNERS=slow SCAN_FREE=0,$(TOP_FLOW)/routing_layers.tcl))
$(eval $(call top_stage,3_6_picture,picture.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/pictures/spike_router_placed.png,xvfb-run -a))

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# Clusters of 50 um with balanced levels left 0.544 ns of skew among the top's flops at slow,
# against 0.620 ns with 100 um clusters, the same placement (runs/spike_router/clock_tree_spine.rst).
# The memories' branch is planned from a tap MEMORY_CLOCK_LEAF_DELAY ahead of its target, and its
# delay cells make up for a tap that is too early. Planned 0.25 ns ahead, the branch came 0.20 to
# 0.26 ns late (with and without the sizing below) and the memories' lead fell under its floor.
# The top's buffers keep the builder's cells (CLOCK_SIZES empty): sized by level to the smallest
# cell that held 0.2 ns on the placement estimate, the tree's root took sg13g2_buf_4 on a net that
# routed at 0.42 pF, its next level switched 0.87 ns late, and the routed top read setup -1.28 ns
# and hold -0.70 ns at slow among its own registers, against -0.46 ns and +0.014 ns for the
# builder's cells on release 1.3's route. The partitions keep their sizing, which closed.
TOP_CTS_SETTINGS := CTS_CLUSTER_SIZE=8 CTS_CLUSTER_DIAMETER=50 CTS_BUF_DISTANCE=200 CTS_EXTRA_ARGS=-balance_levels \
  CTS_BUF_LIST=sg13g2_buf_8 CTS_ROOT_BUF=sg13g2_buf_16 \
  MEMORY_CLOCK_CELL=sg13g2_buf_16 MEMORY_CLOCK_SPACING=400 MEMORY_CLOCK_LEAF_DELAY=0.5 MEMORY_TAP_RANGE=800 \
  MEMORY_CLOCK_DELAY_CELL=sg13g2_dlygate4sd1_1 \
  GATE_BALANCE_CELL=sg13g2_buf_4 GATE_BALANCE_STEP=0.1 PARTITION_CLOCK_CELL=sg13g2_buf_8 \
  CLOCK_SIZES="" CLOCK_SLEW_LIMIT=0.2 PARTITION_BALANCE_CELL=sg13g2_buf_2 PARTITION_BALANCE_STEP=0.07 BANK_LEAD_SLOW=0.87 BANK_LEAD_FAST=0.30 TREE_SETUP_MARGIN=0.3 HOLD_SLACK_MARGIN=0.08
# The tree builder balances the top's registers against the partitions' insertion delay, which
# the view gives to the latest register inside. The clock tree stage reads a copy of the views
# whose insertion is that of the partition's mean register (flow/spike_router/cts_views.py), so
# that the top's registers and the partitions' share one mean clock arrival, from which the
# port budgets of both levels count (P27). Balanced to the latest register, the top's registers
# came 0.87 ns after the partitions' mean at slow.
TOP_CTS_VIEWS := $(TOP_BUILD)/cts_views
TOP_CTS_VIEW_FILES := $(foreach corner,slow typ fast,$(TOP_CTS_VIEWS)/link_partition_$(corner).lib) $(TOP_CTS_VIEWS)/link_partition.lef
$(foreach corner,slow typ fast,$(eval $(TOP_CTS_VIEWS)/link_partition_$(corner).lib: $(TOP_VIEWS)/link_partition_$(corner).lib \
  $(TOP_ROOT)/build/link_partition/reports/6_3_timing_func_$(corner).rpt $(TOP_FLOW)/cts_views.py ; \
	@mkdir -p $$(@D) && python3 $(TOP_FLOW)/cts_views.py $$(word 1,$$^) $$(word 2,$$^) $$@))
$(TOP_CTS_VIEWS)/link_partition.lef: $(TOP_VIEWS)/link_partition.lef
	@mkdir -p $(@D) && cp $< $@
# The tree is balanced against the partitions' insertion delay, which only the views of the routed
# partition give. Make reads LP_VIEWS_FROM when it starts, so a run that routes the partition
# and the top in one invocation would build the top on the placed partition's views.
ifeq ($(LP_VIEWS_FROM),placed)
$(TOP_BUILD)/4_1_clock_tree.odb: top-needs-routed-views
endif
.PHONY: top-needs-routed-views
top-needs-routed-views:
	@echo "top: FAIL, the partition's views come from its placed database; run make routed-partition, then make views-partition"
	@exit 1
$(eval $(call top_stage,4_1_clock_tree,clock_tree.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_BUILD)/4_1_clock_tree.odb,,$(TOP_CTS_SETTINGS) PARTITION_VIEWS=$(TOP_CTS_VIEWS),$(TOP_CTS_VIEW_FILES) $(TOP_ROOT)/flow/common/clock_sizing.tcl $(TOP_ROOT)/flow/common/bank_lead.tcl $(TOP_FLOW)/routing_layers.tcl))

# Global route
# The trial route after placement found two nets of about 0.75 pF: the read data from u_link0
# into the crossing, and a memory capture flop into the error correction.
TOP_ROUTE_SETTINGS := ROUTE_ITERATIONS=30 ROUTE_CAP_MARGIN=20 ROUTE_SLEW_MARGIN=20 ROUTE_SETUP_MARGIN=0.05 HOLD_SLACK_MARGIN=0.08 ROUTE_LAYER_ARGS= \
  LONG_NET_DRIVERS="u_link0/cfg_rdata?25? u_local_lookup.u_table.captured?57?*/Q"
# Global route runs at eight threads, as its run with the setup repair that removes no buffer did
$(eval $(call top_stage,5_1_global_route,global_route.tcl,$(TOP_BUILD)/4_1_clock_tree.odb,$(TOP_BUILD)/5_1_global_route.odb,,$(TOP_ROUTE_SETTINGS) NUM_CORES=8,$(TOP_FLOW)/routing_layers.tcl))

# Detailed route, routed repair and the final database
# These are the partition's scripts with the top's settings, except the routed repair, which is
# the top's own (flow/spike_router/eco.tcl), which times the extracted wires of the route. They keep
# twelve threads whatever THREADS says, as the top's other stages do: the top runs alone once the
# partition is routed. A rerun at the same thread count has not always routed alike: the rounds
# built again from 629776e's flow at eight threads read other figures than the recorded run
# (runs/spike_router/route_finish.rst).
TOP_ROUTE_THREADS := NUM_CORES=12
TOP_FINAL := $(TOP_BUILD)/final
TOP_PARTITION_FLOW := $(TOP_ROOT)/flow/link_partition
TOP_MODES := func shift
TOP_CORNERS := slow typ fast
$(eval $(call top_stage,5_2_detail_route,link_partition/detail_route.tcl,$(TOP_BUILD)/5_1_global_route.odb,$(TOP_BUILD)/5_2_detail_route.odb,,$(TOP_ROUTE_THREADS),$(TOP_PARTITION_FLOW)/antennas.tcl $(TOP_PARTITION_FLOW)/extract.tcl $(TOP_PARTITION_FLOW)/slack.tcl))
# Ten worst setup endpoints at global route, timed again on the routed layout's extraction
$(eval $(call top_stage,5_1_estimate,estimate.tcl,$(TOP_BUILD)/5_1_global_route.odb,$(TOP_BUILD)/reports/5_1_worst_paths.txt,,CORNERS=slow ESTIMATE_SOURCE=groute $(TOP_ROUTE_SETTINGS),$(TOP_FLOW)/routing_layers.tcl))
$(eval $(call top_stage,5_2_estimate,estimate.tcl,$(TOP_BUILD)/5_2_detail_route.odb,$(TOP_BUILD)/reports/5_2_estimate.rpt,,CORNERS=slow ESTIMATE_SOURCE=extracted ESTIMATE_SPEF=$(TOP_BUILD)/reports/5_2_route_,$(TOP_BUILD)/reports/5_1_worst_paths.txt $(TOP_BUILD)/reports/5_2_route_slow.spef $(TOP_FLOW)/routing_layers.tcl))
TOP_ECO_INPUTS := $(TOP_ROOT)/flow/common/size_down.tcl $(TOP_FLOW)/routing_layers.tcl $(TOP_PARTITION_FLOW)/extract.tcl $(TOP_PARTITION_FLOW)/antennas.tcl $(TOP_PARTITION_FLOW)/slack.tcl
# Routed repair rounds that resize cells for setup and add hold buffers
# A round that repaired drive, setup and hold together made the spine stage's first route worse
# once its changed nets were routed and extracted (-0.523 to -0.830 ns at slow). A round that
# only resized cells and swapped pins took that layout from -0.923 to -0.524 ns, against
# -0.323 ns on its estimate (runs/spike_router/route_sizing.rst).
# The routed stages read their constraints through extracted_sdc.tcl, so that the port budgets
# count from the register that is nearest the mean on the extracted wires, as in signoff (P26).
TOP_EXTRACTED_SDC := FLOW_SDC=$(TOP_ROOT)/flow/common/extracted_sdc.tcl
# One round: name, input database, prefix of that database's extraction, the round's settings,
# and any script of its own
top_eco = $(eval $(call top_stage,$(1),eco.tcl,$(2),$(TOP_BUILD)/$(1).odb,,$(TOP_ROUTE_THREADS) $(TOP_ROUTE_SETTINGS) MAX_FANOUT=8 $(4) ECO_NAME=$(1) ECO_SPEF=$(3) $(TOP_EXTRACTED_SDC) MODE_SDC=$(TOP_SDC) SDC_SPEF=$(3),$(TOP_ECO_INPUTS) $(TOP_ROOT)/flow/common/extracted_sdc.tcl $(foreach corner,$(TOP_CORNERS),$(3)$(corner).spef) $(5)))
# The top's cells are not sized down (ECO_SIZE_DOWN stays 0): on the routed top of 34031f3 the
# round took 3,897 of 4,147 candidates down, each judged on its nets before they were estimated
# again, and its estimate then read -9.696 ns at slow (runs/spike_router/route_row_detours.rst).
$(call top_eco,5_3_eco,$(TOP_BUILD)/5_2_detail_route.odb,$(TOP_BUILD)/reports/5_2_route_,ECO_REPAIR=size ECO_PIN_BUFFER_CELL=sg13g2_buf_8)
# A drive round for what the sizing round leaves: clock buffers that drive a register clock pin
# over 150 ps at typical (signoff's clocks check, here with 10 ps of margin), and nets over the
# constraints' 0.75 ns transition at any corner, buffered beside their driver
$(call top_eco,5_4_eco,$(TOP_BUILD)/5_3_eco.odb,$(TOP_BUILD)/reports/5_3_eco_,ECO_REPAIR=drive ECO_CLOCK_SIZES="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" ECO_CLOCK_PIN_SLEW=0.14 ECO_MAX_SLEW=0.75 ECO_SLEW_BUFFER=sg13g2_buf_4)
$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/5_3_eco_$(corner).spef): $(TOP_BUILD)/5_3_eco.odb
# A finishing round (flow/spike_router/eco_finish.tcl): a clock buffer beside each register
# clock pin still over 140 ps at typical, a buffer halfway along each net still over the slew
# limit, faster cells for global route's hold cells on paths that miss setup where hold allows, and a
# sizing pass. On the top of dfcde8c the drive round left one register pin at 244 ps, 16 pins
# over their slew limit and setup at -0.862 ns, whose worst path carried four hold cells.
$(call top_eco,5_5_eco,$(TOP_BUILD)/5_4_eco.odb,$(TOP_BUILD)/reports/5_4_eco_,ECO_REPAIR=finish ECO_CLOCK_PIN_SLEW=0.14 ECO_CLOCK_PIN_BUFFER=sg13g2_buf_8 ECO_MAX_SLEW=0.70 ECO_MEMORY_PIN_SLEW=0.55 ECO_SLEW_BUFFER=sg13g2_buf_8 ECO_UNHOLD_MARGIN=0.1 ECO_HOLD_CELLS="sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1",$(TOP_FLOW)/eco_finish.tcl)
$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/5_4_eco_$(corner).spef): $(TOP_BUILD)/5_4_eco.odb
# A second finishing round that first swaps the clock drivers of gates whose registers miss setup
# (flow/spike_router/eco_skew.tcl), and sizes to a 0.3 ns margin: the first round's sizing read
# -0.008 ns on its estimate and -0.285 ns once its nets were routed and extracted, and the local
# merge's slot 3 stood 0.72 ns early at its store registers against its arrival registers.
# It judges its sizing in a session whose timing, after its swaps of clock drivers, is not the
# layout's (-9.088 ns in its own summary at 7d93a1a). Its routed result has varied: -0.285 to
# -0.446 ns in the run recorded at 7d93a1a, -0.343 to -0.107 ns when built again from 629776e.
$(call top_eco,5_6_eco,$(TOP_BUILD)/5_5_eco.odb,$(TOP_BUILD)/reports/5_5_eco_,ECO_REPAIR=finish ECO_SETUP_MARGIN=0.3 ECO_SKEW_GATE=sg13g2_slgcp_1 ECO_SKEW_CELLS="sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1" ECO_CLOCK_PIN_SLEW=0.14 ECO_CLOCK_PIN_BUFFER=sg13g2_buf_8 ECO_MAX_SLEW=0.70 ECO_MEMORY_PIN_SLEW=0.55 ECO_SLEW_BUFFER=sg13g2_buf_8 ECO_UNHOLD_MARGIN=0.1 ECO_HOLD_CELLS="sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1",$(TOP_FLOW)/eco_finish.tcl $(TOP_FLOW)/eco_skew.tcl)
$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/5_5_eco_$(corner).spef): $(TOP_BUILD)/5_5_eco.odb
$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/5_6_eco_$(corner).spef): $(TOP_BUILD)/5_6_eco.odb
# A round judged on the route's own extraction (flow/spike_router/eco_routed.tcl), after the second
# finishing round: it only swaps masters, off the clock nets, so every net keeps its extracted
# parasitics while the round times its changes, and the routed and extracted result came within
# 4 to 20 ps of its own timing in its trials (runs/spike_router/route_finish.rst).
$(eval $(call top_stage,5_7_eco,eco_routed.tcl,$(TOP_BUILD)/5_6_eco.odb,$(TOP_BUILD)/5_7_eco.odb,,$(TOP_ROUTE_THREADS) $(TOP_ROUTE_SETTINGS) ECO_NAME=5_7_eco ECO_SPEF=$(TOP_BUILD)/reports/5_6_eco_ $(TOP_EXTRACTED_SDC) MODE_SDC=$(TOP_SDC) SDC_SPEF=$(TOP_BUILD)/reports/5_6_eco_ ECO_SETUP_MARGIN=0.15 ECO_PASSES=4 ECO_ROOM=20 ECO_MAX_MOVE=5 ECO_HOLD_FLOOR=0.05 ECO_UNHOLD_MARGIN=0.1 ECO_HOLD_CELLS="sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1",$(TOP_ECO_INPUTS) $(TOP_ROOT)/flow/common/extracted_sdc.tcl $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/5_6_eco_$(corner).spef)))
$(eval $(call top_stage,6_1_final,link_partition/final.tcl,$(TOP_BUILD)/5_7_eco.odb,$(TOP_FINAL)/final.odb,,$(TOP_ROUTE_THREADS),$(TOP_PARTITION_FLOW)/extract.tcl))
$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call top_stage,6_3_timing_$(mode)_$(corner),link_partition/final_timing.tcl,$(TOP_FINAL)/final.odb,$(TOP_BUILD)/reports/6_3_timing_$(mode)_$(corner).rpt,,CORNERS=$(corner) SCAN_FREE=0 $(TOP_EXTRACTED_SDC) MODE_SDC=$(TOP_ROOT)/constraints/spike_router.$(mode).sdc SDC_SPEF=$(TOP_FINAL)/final_,$(TOP_ROOT)/constraints/spike_router.$(mode).sdc $(TOP_ROOT)/flow/common/extracted_sdc.tcl $(TOP_FINAL)/final_$(corner).spef))))
$(eval $(call top_stage,6_4_picture,link_partition/picture.tcl,$(TOP_FINAL)/final.odb,$(TOP_BUILD)/pictures/spike_router.png,xvfb-run -a,PICTURE_RESOLUTION=2.0))

$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/5_2_route_$(corner).spef): $(TOP_BUILD)/5_2_detail_route.odb
$(TOP_FINAL)/final.def $(TOP_FINAL)/final.v $(TOP_FINAL)/final_slow.spef $(TOP_FINAL)/final_typ.spef \
  $(TOP_FINAL)/final_fast.spef: $(TOP_FINAL)/final.odb

# The top's GDS holds the partitions' GDS as well as the cells' and memories'
$(eval $(call stream_gds,spike_router,$(TOP_BUILD),$(LP_GDS_INPUTS) $(TOP_VIEWS)/link_partition.gds,$(LP_LEFS) $(TOP_VIEWS)/link_partition.lef))
# The top's fill keeps clear of the bus band over the partitions, where the spine stages are
$(TOP_BUILD)/reports/3_1_regions.txt: $(TOP_BUILD)/3_1_global_place.odb
$(eval $(call fill_gds,spike_router,$(TOP_BUILD),$(TOP_STAGE),FILL_BUS_REGIONS=$(TOP_BUILD)/reports/3_1_regions.txt FILL_BUS_REGION_NAMES="spine*" FILL_BUS_MASTER=link_partition $(TOP_EXTRACTED_SDC) MODE_SDC=$(TOP_SDC) SDC_SPEF=$(TOP_FINAL)/final_,$(TOP_BUILD)/reports/3_1_regions.txt $(TOP_ROOT)/flow/common/extracted_sdc.tcl))

$(eval $(call final_withdrawn,$(TOP_BUILD)))

# Hand-off views of the block
# Each corner's timing view is written in an OpenSTA session of its own, from the final netlists
# and parasitics of the top and the partition, with the functional constraints without driving
# cells (flow/spike_router/views.tcl). The abstract comes from the final database.
TOP_HANDOFF := $(TOP_ROOT)/build/handoff
TOP_VIEW_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/spike_router_$(corner).lib)
$(foreach corner,$(TOP_CORNERS),$(eval $(call top_stage,7_views_$(corner),views.tcl,$(TOP_FINAL)/final.v,$(TOP_BUILD)/views/spike_router_$(corner).lib,,CORNERS=$(corner) SCAN_FREE=0 PARTITION_FINAL=$(LP_FINAL),$(TOP_FINAL)/final_$(corner).spef $(LP_FINAL)/final.v $(LP_FINAL)/final_$(corner).spef,$(TOP_STA_STAGE))))
$(eval $(call top_stage,7_abstract,abstract.tcl,$(TOP_FINAL)/final.odb,$(TOP_BUILD)/views/spike_router.lef,,CORNERS=slow SCAN_FREE=0,$(TOP_ROOT)/flow/common/abstract_pins.tcl $(TOP_ROOT)/flow/common/antenna_areas.py))

# Each mode's constraints as plain SDC, written by OpenSTA from the final database at the slow
# corner, where they are read on the extraction as the routed timing reads them. The port delays
# count from the register that at_mean_arrival chose there, named by -reference_pin.
TOP_HANDOFF_SDC := $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/views/spike_router.$(mode).sdc)
$(foreach mode,$(TOP_MODES),$(eval $(call top_stage,7_sdc_$(mode),handoff_sdc.tcl,$(TOP_FINAL)/final.odb,$(TOP_BUILD)/views/spike_router.$(mode).sdc,,CORNERS=slow SCAN_FREE=0 $(TOP_EXTRACTED_SDC) MODE_SDC=$(TOP_ROOT)/constraints/spike_router.$(mode).sdc SDC_SPEF=$(TOP_FINAL)/final_,$(TOP_ROOT)/constraints/spike_router.$(mode).sdc $(TOP_ROOT)/flow/common/extracted_sdc.tcl $(TOP_FINAL)/final_slow.spef)))
# The hand-off check reads each SDC in an OpenSTA session of its own, on the package's netlists and
# these cells and memories
TOP_HANDOFF_LIBS := $(LP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LP_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Gather the views into one folder with a list of their checksums: package folder, the top's and
# the partition's build folders, and the views of the partition that the top reads
# The block's GDS holds the partitions; its netlist and SPEF need the partition's own beside them.
define handoff_package
	rm -rf $(1)
	mkdir -p $(1)/gds $(1)/lef $(1)/lib $(1)/netlist $(1)/spef $(1)/sdc
	cp $(2)/final/final.gds $(1)/gds/spike_router.gds
	cp $(2)/views/spike_router.lef $(1)/lef/
	cp $(foreach corner,$(TOP_CORNERS),$(2)/views/spike_router_$(corner).lib) $(1)/lib/
	cp $(2)/final/final.v $(1)/netlist/spike_router.v
	cp $(3)/final/final.v $(1)/netlist/link_partition.v
	$(foreach corner,$(TOP_CORNERS),cp $(2)/final/final_$(corner).spef $(1)/spef/spike_router_$(corner).spef;)
	$(foreach corner,$(TOP_CORNERS),cp $(3)/final/final_$(corner).spef $(1)/spef/link_partition_$(corner).spef;)
	cp $(foreach mode,$(TOP_MODES),$(2)/views/spike_router.$(mode).sdc) $(1)/sdc/
	cp $(TOP_ROOT)/handoff/spike_router.pins $(1)/
	cd $(1) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(1)/MANIFEST) files in $(1)"
	python3 $(TOP_ROOT)/scripts/check_handoff.py --package $(1) --top spike_router \
	  --def $(2)/final/final.def --odb $(2)/final/final.odb --report $(2)/signoff_full/report.json \
	  --gds-key $(patsubst $(TOP_ROOT)/%,%,$(2))/final/final.gds --odb-key $(patsubst $(TOP_ROOT)/%,%,$(2))/final/final.odb \
	  $(foreach lef,$(filter-out %/sg13g2_tech.lef,$(LP_LEFS)),--cell-lef $(lef)) \
	  --block $(3)/final/final.def $(4)/link_partition.lef \
	  --modes "$(TOP_MODES)" $(foreach lib,$(TOP_HANDOFF_LIBS),--liberty $(lib)) --budgets $(TOP_ROOT)/signoff/spike_router.toml \
	  --constraints $(TOP_ROOT)/constraints --out $(2)/logs/handoff_sdc
endef

handoff: final-top $(TOP_VIEW_LIBS) $(TOP_BUILD)/views/spike_router.lef $(TOP_HANDOFF_SDC) $(LP_VIEWS) $(TOP_FINAL)/final.def
	$(call handoff_package,$(TOP_HANDOFF),$(TOP_BUILD),$(LP_BUILD),$(TOP_VIEWS))

.PHONY: handoff floorplan-top place-top congestion-top picture-top cts-top groute-top route-top final-top \
  picture-final-top signoff-top FORCE
floorplan-top: $(TOP_BUILD)/2_3_grid.odb
place-top: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_BUILD)/reports/3_4_timing.rpt
congestion-top: $(TOP_BUILD)/reports/3_5_congestion.rpt
picture-top: $(TOP_BUILD)/pictures/spike_router_placed.png
cts-top: $(TOP_BUILD)/4_1_clock_tree.odb
groute-top: $(TOP_BUILD)/5_1_global_route.odb
route-top: $(TOP_BUILD)/5_2_detail_route.odb $(TOP_BUILD)/reports/5_2_estimate.rpt
final-top: $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.gds $(TOP_BUILD)/reports/6_1_final_withdrawn.txt $(TOP_BUILD)/reports/5_2_estimate.rpt \
  $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/6_3_timing_$(mode)_$(corner).rpt))
picture-final-top: $(TOP_BUILD)/pictures/spike_router.png

# Whole signoff run of the routed top
signoff-top: final-top
	cd $(TOP_ROOT) && signoff run signoff/spike_router.toml -j 8 $(if $(RECORD),--record) --out $(TOP_BUILD)/signoff_full
FORCE:
