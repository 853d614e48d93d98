# Technology, synthesis and partition flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build
FLOW_THREADS := $(or $(THREADS),8)
STAMP := bash $(FLOW_ROOT)/flow/common/stamp.sh
PLATFORM_STAMP := $(FLOW_BUILD)/platform/ihp-sg13g2.stamp
PLATFORM_LIB := $(FLOW_BUILD)/platform/ihp-sg13g2/lib

.PHONY: platform synth-partition floorplan-partition place-partition timing-partition views-partition \
  cts-partition route-partition routed-partition final-partition picture-partition signoff-partition ci-partition check-floorplan \
  early-partition synth-top early-top check-faults FORCE

FORCE:

# Technology set-up
# The script keeps its own stamp of the kit's content and rebuilds only when it changes.
platform:
	@bash $(FLOW_ROOT)/flow/platform/setup.sh

$(PLATFORM_STAMP): platform

# Synthesis of one level: name, configuration, build folder, design file, a prerequisite of its
# sources, and the folder that the design file's paths count from (the checkout's by default)
# ORFS is started afresh whenever the content of an input changes, then the netlist is counted
# and checked for the withdrawn memory before it is published.
design_sources = $(addprefix $(or $(2),$(FLOW_ROOT))/,$(shell python3 -c 'import json, os; path = "$(1)"; print(" ".join(json.load(open(path))["files"]) if os.path.exists(path) else "")'))
define synthesis
$(3)/stamps/synth.sha256: $(PLATFORM_STAMP) $(5) FORCE
	@$$(STAMP) $$@ $(call design_sources,$(4),$(6)) $(4) $(2) \
	  $(FLOW_ROOT)/constraints/$(1).func.sdc $(PLATFORM_STAMP)

$(3)/synth/1_synth.v: $(3)/stamps/synth.sha256
	@rm -f $$@
	@mkdir -p $(3)/synth
	@echo "synth: $(1) from $(notdir $(4))"
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(2) \
	  WORK_HOME=$(3)/synth VERILOG_FILES="$(call design_sources,$(4),$(6))" clean_synth
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(2) \
	  WORK_HOME=$(3)/synth NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(call design_sources,$(4),$(6))" \
	  $(3)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  > $(3)/synth/synth.log 2>&1 || (tail -30 $(3)/synth/synth.log; exit 1)
	python3 $(FLOW_ROOT)/scripts/synth_cells.py $(3)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib | tee $(3)/synth/cells.rpt
	python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(3)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	bash $(FLOW_ROOT)/scripts/check_clock_gates.sh \
	  $(3)/synth/results/ihp-sg13g2/$(1)/base/1_1_yosys_canonicalize.rtlil \
	  $(3)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(1)
	cp $(3)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@
endef

$(eval $(call synthesis,link_partition,$(FLOW_ROOT)/flow/link_partition/config.mk,$(FLOW_BUILD)/link_partition,$(FLOW_ROOT)/designs/link_partition.json))
$(eval $(call synthesis,spike_router,$(FLOW_ROOT)/flow/spike_router/config.mk,$(FLOW_BUILD)/spike_router,$(FLOW_ROOT)/designs/spike_router.json))

synth-partition: $(FLOW_BUILD)/link_partition/synth/1_synth.v
synth-top: $(FLOW_BUILD)/spike_router/synth/1_synth.v

# Partition stages
LP_BUILD := $(FLOW_BUILD)/link_partition
LP_FLOW := $(FLOW_ROOT)/flow/link_partition
LP_CONFIG := $(LP_FLOW)/config.mk
LP_NETLIST := $(LP_BUILD)/synth/1_synth.v
LP_INPUTS := $(LP_CONFIG) $(FLOW_ROOT)/constraints/link_partition.func.sdc $(PLATFORM_STAMP) \
  $(FLOW_ROOT)/flow/common/stage.mk $(FLOW_ROOT)/flow/common/open.tcl $(FLOW_ROOT)/flow/common/edits.tcl \
  $(LP_FLOW)/bank_clock.tcl
LP_STAGE = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/common/stage.mk DESIGN_CONFIG=$(LP_CONFIG) \
  SYNTH_NETLIST=$(LP_NETLIST) NUM_CORES=$(FLOW_THREADS)

# One stage: name, script, input, output, extra stage arguments and extra inputs
# A stage reruns when the content of one of its inputs or its arguments changes, never for a
# date alone.
# A script named with a folder lies under flow/, as the spare cells' common one does.
lp_script = $(if $(findstring /,$(1)),$(FLOW_ROOT)/flow/$(1),$(LP_FLOW)/$(1))
define partition_stage
$(LP_BUILD)/stamps/$(1).sha256: $(3) FORCE
	@STAMP_TEXT='$(5)' $$(STAMP) $$@ $(LP_INPUTS) $(call lp_script,$(2)) $(3) $(6)

$(4): $(LP_BUILD)/stamps/$(1).sha256
	@rm -f $$@
	@$$(LP_STAGE) STAGE_SCRIPT=$(call lp_script,$(2)) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  STAGE_LOG=$(LP_BUILD)/logs/$(1).log $(5)
endef

$(eval $(call partition_stage,2_1_floorplan,floorplan.tcl,$(LP_NETLIST),$(LP_BUILD)/2_1_floorplan.odb,OUTLINE_LIMITS=$(FLOW_ROOT)/signoff/link_partition.limits.toml,$(FLOW_ROOT)/signoff/link_partition.limits.toml))
$(eval $(call partition_stage,2_2_scan,scan.tcl,$(LP_BUILD)/2_1_floorplan.odb,$(LP_BUILD)/2_2_scan.odb,,$(FLOW_ROOT)/flow/common/scan_replace.tcl))
$(eval $(call partition_stage,2_3_grid,grid.tcl,$(LP_BUILD)/2_2_scan.odb,$(LP_BUILD)/2_3_grid.odb))
$(eval $(call partition_stage,3_1_global_place,global_place.tcl,$(LP_BUILD)/2_3_grid.odb,$(LP_BUILD)/3_1_global_place.odb))
$(eval $(call partition_stage,3_1_spares,common/spares.tcl,$(LP_BUILD)/3_1_global_place.odb,$(LP_BUILD)/3_1_spares.odb))
$(eval $(call partition_stage,3_2_scan_chains,scan_chains.tcl,$(LP_BUILD)/3_1_spares.odb,$(LP_BUILD)/3_2_scan_chains.odb,,$(FLOW_ROOT)/flow/common/scan_end.tcl))
$(eval $(call partition_stage,3_3_port_buffers,port_buffers.tcl,$(LP_BUILD)/3_2_scan_chains.odb,$(LP_BUILD)/3_3_port_buffers.odb))
$(eval $(call partition_stage,3_4_detail_place,detail_place.tcl,$(LP_BUILD)/3_3_port_buffers.odb,$(LP_BUILD)/3_4_detail_place.odb))
$(eval $(call partition_stage,3_5_timing,timing.tcl,$(LP_BUILD)/3_4_detail_place.odb,$(LP_BUILD)/reports/3_5_timing.rpt,CORNERS=slow SCAN_FREE=0))
$(foreach mode,func shift,$(eval $(call partition_stage,3_1_gate_$(mode),ci_check.tcl,$(LP_BUILD)/3_1_global_place.odb,$(LP_BUILD)/reports/3_1_gate_$(mode).txt,FLOW_SDC=$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc SCAN_FREE=0,$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc)))

# Clock tree, routing and the routed database
# These stages keep their own thread count whatever THREADS says, so that a rerun routes alike.
LP_THREADS := 8
LP_FINAL := $(LP_BUILD)/final
LP_MODES := func shift
LP_CORNERS := slow typ fast
$(eval $(call partition_stage,4_1_clock_tree,clock_tree.tcl,$(LP_BUILD)/3_4_detail_place.odb,$(LP_BUILD)/4_1_clock_tree.odb,NUM_CORES=$(LP_THREADS),$(FLOW_ROOT)/flow/common/bank_lead.tcl $(FLOW_ROOT)/flow/common/clock_sizing.tcl))
$(eval $(call partition_stage,5_1_global_route,global_route.tcl,$(LP_BUILD)/4_1_clock_tree.odb,$(LP_BUILD)/5_1_global_route.odb,NUM_CORES=$(LP_THREADS),$(LP_FLOW)/wire_rc.tcl $(FLOW_ROOT)/flow/common/layer_rc.tcl $(LP_FLOW)/slack.tcl $(LP_FLOW)/split_nets.tcl))
$(eval $(call partition_stage,5_2_detail_route,detail_route.tcl,$(LP_BUILD)/5_1_global_route.odb,$(LP_BUILD)/5_2_detail_route.odb,NUM_CORES=$(LP_THREADS),$(LP_FLOW)/antennas.tcl $(LP_FLOW)/extract.tcl $(LP_FLOW)/slack.tcl))
# Routed repair rounds: name, input database, prefix of that database's extraction, and the
# prefix of the cells that the round adds
# A second round repairs what the first round's own rerouting left. In the spare cells' first
# layout the first round's estimate was +0.112 ns at slow, and its rerouted nets took one
# endpoint to -0.002 ns. A third does the same for the second: on release 1.4's first layout the
# second round stepped one buffer up for 0.70 ns of slew on 0.10 pF, and its reroute took that
# net round the banks at 0.29 pF, where signoff read 0.97 ns against the 0.75 ns limit.
LP_ECO_INPUTS := $(LP_FLOW)/extract.tcl $(LP_FLOW)/antennas.tcl $(LP_FLOW)/slack.tcl $(LP_FLOW)/split_nets.tcl
lp_eco = $(eval $(call partition_stage,$(1),eco.tcl,$(2),$(LP_BUILD)/$(1).odb,NUM_CORES=$(LP_THREADS) ECO_NAME=$(1) ECO_SPEF=$(3) ECO_CELL_PREFIX=$(4) $(5),$(LP_ECO_INPUTS) $(FLOW_ROOT)/flow/common/size_down.tcl $(3)slow.spef $(3)fast.spef))
$(call lp_eco,5_3_eco,$(LP_BUILD)/5_2_detail_route.odb,$(LP_BUILD)/reports/5_2_route_,eco,ECO_SIZE_DOWN=1)
$(call lp_eco,5_4_eco,$(LP_BUILD)/5_3_eco.odb,$(LP_BUILD)/reports/5_3_eco_,eco_round2,ECO_SIZE_DOWN=0)
$(call lp_eco,5_5_eco,$(LP_BUILD)/5_4_eco.odb,$(LP_BUILD)/reports/5_4_eco_,eco_round3,ECO_SIZE_DOWN=0)
$(eval $(call partition_stage,6_1_final,final.tcl,$(LP_BUILD)/5_5_eco.odb,$(LP_FINAL)/final.odb,NUM_CORES=$(LP_THREADS),$(LP_FLOW)/extract.tcl))
$(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(eval $(call partition_stage,6_3_timing_$(mode)_$(corner),final_timing.tcl,$(LP_FINAL)/final.odb,$(LP_BUILD)/reports/6_3_timing_$(mode)_$(corner).rpt,CORNERS=$(corner) SCAN_FREE=0 FLOW_SDC=$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc,$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc $(LP_FINAL)/final_$(corner).spef))))

$(LP_BUILD)/reports/5_2_route_slow.spef $(LP_BUILD)/reports/5_2_route_fast.spef: $(LP_BUILD)/5_2_detail_route.odb
$(LP_BUILD)/reports/5_3_eco_slow.spef $(LP_BUILD)/reports/5_3_eco_fast.spef: $(LP_BUILD)/5_3_eco.odb
$(LP_BUILD)/reports/5_4_eco_slow.spef $(LP_BUILD)/reports/5_4_eco_fast.spef: $(LP_BUILD)/5_4_eco.odb

$(LP_FINAL)/final.def $(LP_FINAL)/final.v $(LP_FINAL)/final_slow.spef $(LP_FINAL)/final_typ.spef \
  $(LP_FINAL)/final_fast.spef: $(LP_FINAL)/final.odb

# Stream the unfilled GDS from the final DEF: level, build folder, GDS inputs and LEF files
# The stream's dates are cleared, so that the same layout gives the same file, as the tape-out
# manifest of a release needs.
# The technology file names its LEF files relative to the DEF's folder, because KLayout looks for
# them there and otherwise streams the layout without its vias, with only a warning. Any other
# warning stops the stage, except the SRAM's empty bit cells and the DEF's placement blockages
# (the top's SRAM halos), which have no drawn layer.
GDS_PLATFORM := $(FLOW_BUILD)/platform/ihp-sg13g2
# The GDS and LEF inputs are prerequisites too: the top's includes the partition's GDS, which
# only this rule's first use builds.
define stream_gds
$(2)/stamps/6_2_gds.sha256: $(2)/final/final.def $(3) $(4) FORCE
	@$$(STAMP) $$@ $(2)/final/final.def $(3) $(4) $(GDS_PLATFORM)/sg13g2.lyt $(FLOW_ROOT)/flow/common/gds_dates.py

$(2)/final/unfilled.gds: $(2)/stamps/6_2_gds.sha256
	@rm -f $$@
	@echo "stage: stream $$@"
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_PLATFORM)/sg13g2.lyt \
	  --output $(2)/final/klayout.lyt --lef-files $(4) --reference-dir $(2)/final \
	  --map-files $(GDS_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$$(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(GDS_PLATFORM)/config.mk)' \
	  klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final/final.def \
	  -rd in_files="$(3)" -rd seal_file="" -rd layer_map="" -rd out_file=$(2)/final/unfilled.partial.gds \
	  -rd tech_file=$(2)/final/klayout.lyt -r $$(FLOW_HOME)/util/def2stream.py \
	  > $(2)/logs/6_2_gds.log 2>&1 || (tail -20 $(2)/logs/6_2_gds.log; exit 1)
	@if grep -iE 'warning|error' $(2)/logs/6_2_gds.log | grep -v 'Matches GDS_ALLOW_EMPTY' \
	  | grep -v "No mapping for purpose 'BLOCKAGE'"; then \
	  echo "stage: FAIL, the stream log has warnings"; exit 1; fi
	python3 $(FLOW_ROOT)/flow/common/gds_dates.py $(2)/final/unfilled.partial.gds
	@mv $(2)/final/unfilled.partial.gds $$@
	@echo "stage: wrote $$@"
endef

# Fill the streamed GDS: level, build folder, stage command, keep-out settings and their inputs, and
# fill.py's own further settings and their inputs
# Fill keeps FILL_SIGNAL_PITCHES routing pitches from the wires of every setup path under
# FILL_SLACK_LIMIT at slow (up to FILL_PATHS_PER_ENDPOINT paths an endpoint), on their layer and the
# layers next to it, and from clock wires and bus nets on their own layer. It also keeps the rule's
# spacing from the next level's wires over the block. On the spare cells' partition, 0.5 ns and
# four pitches took Metal2 to 34.0%, under the kit's 35%, while 0.4 ns and three pitches left it
# at 35.6% and cost the worst endpoint 0.035 ns with the fill tied to ground (make fill-timing).
FILL_SETTINGS := FILL_SIGNAL_PITCHES=3 FILL_SLACK_LIMIT=0.4 FILL_WORST_PATHS=20000 FILL_PATHS_PER_ENDPOINT=20
define fill_gds
$(2)/stamps/6_5_fill_keepout.sha256: $(2)/final/final.odb $(2)/final/final_slow.spef $(5) FORCE
	@STAMP_TEXT='$(FILL_SETTINGS) $(4)' $$(STAMP) $$@ $(2)/final/final.odb $(2)/final/final_slow.spef \
	  $(FLOW_ROOT)/flow/common/fill_keepout.tcl $(FLOW_ROOT)/flow/common/open.tcl $(5)

$(2)/final/fill_keepout.txt: $(2)/stamps/6_5_fill_keepout.sha256
	@rm -f $$@
	@$(3) STAGE_SCRIPT=$(FLOW_ROOT)/flow/common/fill_keepout.tcl STAGE_INPUT=$(2)/final/final.odb \
	  STAGE_OUTPUT=$$@ STAGE_LOG=$(2)/logs/6_5_fill_keepout.log CORNERS=slow $(FILL_SETTINGS) $(4)
	@grep '^fill keep-out:' $(2)/logs/6_5_fill_keepout.log

$(2)/stamps/6_6_fill.sha256: $(2)/final/unfilled.gds $(2)/final/fill_keepout.txt $(7) FORCE
	@STAMP_TEXT='$(6)' $$(STAMP) $$@ $(2)/final/unfilled.gds $(2)/final/fill_keepout.txt $(FLOW_ROOT)/flow/common/fill.py $(7)

$(2)/final/final.gds: $(2)/stamps/6_6_fill.sha256
	@rm -f $$@
	@echo "stage: fill $$@"
	@set -o pipefail; klayout -b -r $(FLOW_ROOT)/flow/common/fill.py -rd input=$(2)/final/unfilled.gds -rd top=$(1) \
	  -rd keepout=$(2)/final/fill_keepout.txt -rd output=$(2)/final/final.partial.gds $(6) \
	  2>&1 | tee $(2)/logs/6_6_fill.log | grep --line-buffered -E '^fill: (read|wrote|FAIL)|^fill: [A-Za-z0-9]+: |^fill: [0-9]+ instances|ERROR'
	@mv $(2)/final/final.partial.gds $$@
	@echo "stage: wrote $$@"
endef

LP_PLATFORM := $(GDS_PLATFORM)
LP_GDS_INPUTS := $(LP_PLATFORM)/gds/sg13g2_stdcell.gds $(LP_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
LP_LEFS := $(LP_PLATFORM)/lef/sg13g2_tech.lef $(LP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
$(eval $(call stream_gds,link_partition,$(LP_BUILD),$(LP_GDS_INPUTS),$(LP_LEFS)))
# The partition's fill is made once the top is routed. Its keep-out file holds the top's TopMetal1
# and TopMetal2 straps over it, 5 um from TopMetal2 wider than 5 um (TM2.bR), and fill.py reads
# the top's DEF as the top's stream draws it, so that the fill keeps each layer's rule spacing from
# every wire and via of the top inside the partition's outline, such as those at its pins
# (runs/spike_router/seam_drc.rst). The technology file names the LEF files from the top's
# final folder, where KLayout looks for them.
LP_FILL_PARENT := $(FLOW_BUILD)/spike_router/final/final.odb
LP_FILL_PARENT_DEF := $(FLOW_BUILD)/spike_router/final/final.def
LP_FILL_PARENT_LEFS := $(LP_LEFS) $(LP_BUILD)/views/link_partition.lef
$(LP_FINAL)/parent.lyt: $(GDS_PLATFORM)/sg13g2.lyt $(GDS_PLATFORM)/sg13g2.map $(LP_FILL_PARENT_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_PLATFORM)/sg13g2.lyt \
	  --output $@.partial --lef-files $(LP_FILL_PARENT_LEFS) --reference-dir $(dir $(LP_FILL_PARENT_DEF)) \
	  --map-files $(GDS_PLATFORM)/sg13g2.map
	@mv $@.partial $@
$(eval $(call fill_gds,link_partition,$(LP_BUILD),$(LP_STAGE),FILL_BUS_PORTS="bus_in_* bus_out_* credit_*" FILL_PARENT_ODB=$(LP_FILL_PARENT) FILL_PARENT_LAYERS="TopMetal1 TopMetal2",$(LP_FILL_PARENT),-rd parent_def=$(LP_FILL_PARENT_DEF) -rd parent_tech=$(LP_FINAL)/parent.lyt,$(LP_FILL_PARENT_DEF) $(LP_FINAL)/parent.lyt $(LP_FILL_PARENT_LEFS)))

# Timing views and abstract for the top
# Views come from the final database once it exists, and from the placed one until then. Each
# corner is written in a session of its own, so that every view keeps its own clock to output.
LP_VIEWS_FROM ?= $(if $(wildcard $(LP_FINAL)/final.odb),final,placed)
LP_VIEWS := $(foreach corner,slow typ fast,$(LP_BUILD)/views/link_partition_$(corner).lib) \
  $(LP_BUILD)/views/link_partition.lef
ifeq ($(LP_VIEWS_FROM),final)
$(foreach corner,slow typ fast,$(eval $(call partition_stage,7_views_$(corner),views.tcl,$(LP_FINAL)/final.odb,$(LP_BUILD)/views/link_partition_$(corner).lib,CORNERS=$(corner),$(LP_FINAL)/final_$(corner).spef $(FLOW_ROOT)/flow/common/abstract_pins.tcl $(FLOW_ROOT)/flow/common/antenna_areas.py $(LP_FLOW)/clock_pin.tcl)))

$(LP_BUILD)/views/link_partition.gds: $(LP_FINAL)/final.gds
	cp $< $@

LP_VIEWS += $(LP_BUILD)/views/link_partition.gds
else
$(foreach corner,slow typ fast,$(eval $(call partition_stage,4_views_$(corner),views.tcl,$(LP_BUILD)/3_4_detail_place.odb,$(LP_BUILD)/views/link_partition_$(corner).lib,CORNERS=$(corner),$(FLOW_ROOT)/flow/common/abstract_pins.tcl $(FLOW_ROOT)/flow/common/antenna_areas.py $(LP_FLOW)/clock_pin.tcl)))
endif

$(LP_BUILD)/views/link_partition.lef: $(LP_BUILD)/views/link_partition_slow.lib

# Layout picture of the routed partition
$(LP_BUILD)/stamps/6_4_picture.sha256: $(LP_FINAL)/final.odb FORCE
	@$(STAMP) $@ $(LP_INPUTS) $(LP_FLOW)/picture.tcl $(LP_FINAL)/final.odb

$(LP_BUILD)/pictures/link_partition.png: $(LP_BUILD)/stamps/6_4_picture.sha256
	@rm -f $@
	@xvfb-run -a $(LP_STAGE) STAGE_SCRIPT=$(LP_FLOW)/picture.tcl STAGE_INPUT=$(LP_FINAL)/final.odb \
	  STAGE_OUTPUT=$@ STAGE_LOG=$(LP_BUILD)/logs/6_4_picture.log

# Withdrawn memory in the placed and the final partition
$(LP_BUILD)/reports/%_withdrawn.txt: $(LP_BUILD)/%_place.odb
	@mkdir -p $(dir $@)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(LP_BUILD)/$*_place.def > $@.partial
	@cat $@.partial
	@mv $@.partial $@

# Withdrawn memory in a level's final netlist and DEF: build folder
define final_withdrawn
$(1)/reports/6_1_final_withdrawn.txt: $(1)/final/final.odb
	@mkdir -p $$(dir $$@)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(1)/final/final.v $(1)/final/final.def > $$@.partial
	@cat $$@.partial
	@mv $$@.partial $$@
endef

$(eval $(call final_withdrawn,$(LP_BUILD)))

floorplan-partition: $(LP_BUILD)/2_3_grid.odb
place-partition: $(LP_BUILD)/3_4_detail_place.odb $(LP_BUILD)/reports/3_4_detail_withdrawn.txt $(LP_BUILD)/reports/3_5_timing.rpt
timing-partition: $(LP_BUILD)/reports/3_5_timing.rpt
cts-partition: $(LP_BUILD)/4_1_clock_tree.odb
route-partition: $(LP_BUILD)/5_2_detail_route.odb
routed-partition: $(LP_FINAL)/final.odb $(LP_BUILD)/reports/6_1_final_withdrawn.txt \
  $(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(LP_BUILD)/reports/6_3_timing_$(mode)_$(corner).rpt))
final-partition: routed-partition $(LP_FINAL)/final.gds
views-partition: $(LP_VIEWS)
picture-partition: $(LP_BUILD)/pictures/link_partition.png

# Whole signoff run of the routed partition
# RECORD=1 renews its figures in runs/signoff.csv, as a release run does.
signoff-partition: final-partition
	cd $(FLOW_ROOT) && signoff run signoff/link_partition.toml -j $(LP_THREADS) $(if $(RECORD),--record) --out $(LP_BUILD)/signoff_full

# Landing checks of the partition, through global placement
ci-partition: $(LP_BUILD)/reports/3_1_gate_func.txt $(LP_BUILD)/reports/3_1_gate_shift.txt \
  $(LP_BUILD)/reports/3_1_global_withdrawn.txt

FLOORPLAN_CHECK = openroad -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py

check-floorplan: $(LP_BUILD)/3_1_global_place.odb
	$(FLOORPLAN_CHECK) --settings $(LP_CONFIG) --odb $<

early-partition: $(LP_BUILD)/3_1_global_place.odb
	cd $(FLOW_ROOT) && signoff run signoff/link_partition.toml --early $< --out $(LP_BUILD)/early

early-top: $(FLOW_BUILD)/spike_router/synth/1_synth.v
	cd $(FLOW_ROOT) && signoff run signoff/spike_router.toml --early $< --out $(FLOW_BUILD)/spike_router/early

# Own checks, each seen failing on a bad input and passing on a good one
EXPECT_FAILURE = bash $(FLOW_ROOT)/scripts/expect_failure.sh
FAULT_CASES = $(FLOW_ROOT)/tests/cases

check-faults: $(LP_BUILD)/3_1_global_place.odb
	@echo "faults: withdrawn memory, bad netlist and DEF"
	$(EXPECT_FAILURE) 'FAIL .*bad.v: 1 instance' \
	  python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(FAULT_CASES)/withdrawn_macro/bad.v
	$(EXPECT_FAILURE) 'FAIL .*bad.def: 1 instance' \
	  python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(FAULT_CASES)/withdrawn_macro/bad.def
	python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(FAULT_CASES)/withdrawn_macro/good.v \
	  $(FAULT_CASES)/withdrawn_macro/good.def
	@echo "faults: floorplan settings with a wrong orientation and a wrong pin side"
	$(EXPECT_FAILURE) 'FAIL bank orientation setting' \
	  $(FLOORPLAN_CHECK) --settings $(LP_CONFIG) $(FAULT_CASES)/floorplan/wrong_orientation.mk --odb $<
	$(EXPECT_FAILURE) 'FAIL south pin setting' \
	  $(FLOORPLAN_CHECK) --settings $(LP_CONFIG) $(FAULT_CASES)/floorplan/wrong_side.mk --odb $<
	@echo "faults: placement gate with an unmatched name and an unconstrained input"
	$(EXPECT_FAILURE) 'FAIL constraints of unmatched: .*not found' \
	  $(LP_STAGE) STAGE_SCRIPT=$(LP_FLOW)/ci_check.tcl STAGE_INPUT=$< SCAN_FREE=0 \
	  FLOW_SDC=$(FAULT_CASES)/gate/unmatched.sdc STAGE_OUTPUT=$(LP_BUILD)/faults/unmatched.txt \
	  STAGE_LOG=$(LP_BUILD)/faults/unmatched.log
	$(EXPECT_FAILURE) 'FAIL unconstrained: .*missing set_input_delay' \
	  $(LP_STAGE) STAGE_SCRIPT=$(LP_FLOW)/ci_check.tcl STAGE_INPUT=$< SCAN_FREE=0 \
	  FLOW_SDC=$(FAULT_CASES)/gate/unconstrained.sdc STAGE_OUTPUT=$(LP_BUILD)/faults/unconstrained.txt \
	  STAGE_LOG=$(LP_BUILD)/faults/unconstrained.log
	@echo "faults: fill with a keep-out line that cannot be read"
	$(EXPECT_FAILURE) 'cannot read' klayout -b -r $(FLOW_ROOT)/flow/common/fill.py -rd input=/dev/null -rd top=none \
	  -rd output=$(FLOW_BUILD)/faults/fill.gds -rd keepout=$(FAULT_CASES)/fill/short_line.txt
	@echo "faults: every own check failed on its bad input"
