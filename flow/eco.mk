# Metal-only change on the released database
# Each level starts from the release's final database, which the stages above build from the tree.
# The edit stage takes the spares that eco/LEVEL.tcl names, the route stage routes only the nets
# whose pins changed, in a scratch session that holds every other wire, and their routing is
# written into the patched database. The level's own final stage then writes the database, DEF,
# netlist and parasitics. Fill is the release's, cut back only around the patch's new wires.

ECO_ROOT := $(FLOW_BUILD)/eco
ECO_LP := $(ECO_ROOT)/link_partition
ECO_TOP := $(ECO_ROOT)/spike_router
ECO_LAYERS ?= Metal2-Metal3
# Layers that the patch leaves as released, in the GDS check as in signoff's frozen table
ECO_FROZEN_LAYERS ?= Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
ECO_COMMON := $(FLOW_ROOT)/flow/common
ECO_THREADS := 8
ECO_LP_STAGE = $(LP_STAGE) NUM_CORES=$(ECO_THREADS)
ECO_TOP_STAGE = $(TOP_STAGE) NUM_CORES=$(ECO_THREADS) PARTITION_VIEWS=$(ECO_LP)/views

.PHONY: eco-partition eco-top eco-views-partition eco-synth eco-check-faults eco-final-partition \
  eco-final-top eco-signoff-partition eco-signoff-top

# Inputs that every stage of a level reads, as its released stages stamp them; the top's read the
# patched partition's views in place of the released ones
ECO_INPUTS_link_partition := $(LP_INPUTS)
ECO_INPUTS_spike_router := $(filter-out $(TOP_BUILT_INPUTS),$(TOP_INPUTS)) $(PLATFORM_STAMP) \
  $(ECO_LP)/views/link_partition.lef $(foreach corner,slow typ fast,$(ECO_LP)/views/link_partition_$(corner).lib)

# One stage: level's build folder, name, script, input, output, stage command, arguments and
# extra inputs
define eco_stage
$(1)/stamps/$(2).sha256: $(4) $(8) FORCE
	@STAMP_TEXT='$(7)' $$(STAMP) $$@ $(ECO_INPUTS_$(notdir $(1))) $(3) $(4) $(8)

$(5): $(1)/stamps/$(2).sha256
	@rm -f $$@
	@$(6) STAGE_SCRIPT=$(3) STAGE_INPUT=$(4) STAGE_OUTPUT=$$@ STAGE_LOG=$(1)/logs/$(2).log $(7)
	@grep -h '^eco' $(1)/logs/$(2).log || true
endef

# Edit, route and rewire one level: build folder, level, the release's build folder, stage
# command and the level's configuration
define eco_level
$(call eco_stage,$(1),7_1_edit,$(ECO_COMMON)/metal_eco.tcl,$(3)/final/final.odb,$(1)/7_1_edit.odb,$(4),ECO_SCRIPT=$(FLOW_ROOT)/eco/$(2).tcl,$(FLOW_ROOT)/eco/$(2).tcl)
$(call eco_stage,$(1),7_2_route,$(ECO_COMMON)/metal_route.tcl,$(1)/7_1_edit.odb,$(1)/7_2_route.def,$(4),ECO_LAYERS=$(ECO_LAYERS),$(5))

$(call eco_stage,$(1),7_3_wires,$(ECO_COMMON)/metal_wires.tcl,$(1)/7_1_edit.odb,$(1)/7_3_wires.odb,$(4),ECO_ROUTED_DEF=$(1)/7_2_route.def,$(1)/7_2_route.def)
$(call eco_stage,$(1),7_4_final,$(LP_FLOW)/final.tcl,$(1)/7_3_wires.odb,$(1)/final/final.odb,$(4),,$(LP_FLOW)/extract.tcl $(5))

$(1)/final/final.def $(1)/final/final.v $(1)/final/final_slow.spef $(1)/final/final_typ.spef \
  $(1)/final/final_fast.spef: $(1)/final/final.odb
endef

$(eval $(call eco_level,$(ECO_LP),link_partition,$(LP_BUILD),$(ECO_LP_STAGE),$(LP_CONFIG)))
$(eval $(call eco_level,$(ECO_TOP),spike_router,$(TOP_BUILD),$(ECO_TOP_STAGE),$(TOP_CONFIG) $(ECO_LP)/views/link_partition.lef))

# Partition views from the patched database, each corner in a session of its own
ECO_LP_VIEWS := $(foreach corner,slow typ fast,$(ECO_LP)/views/link_partition_$(corner).lib) \
  $(ECO_LP)/views/link_partition.lef $(ECO_LP)/views/link_partition.gds
$(foreach corner,slow typ fast,$(eval $(call eco_stage,$(ECO_LP),7_views_$(corner),$(LP_FLOW)/views.tcl,$(ECO_LP)/final/final.odb,$(ECO_LP)/views/link_partition_$(corner).lib,$(ECO_LP_STAGE),CORNERS=$(corner),$(ECO_LP)/final/final_$(corner).spef $(FLOW_ROOT)/flow/common/abstract_pins.tcl $(FLOW_ROOT)/flow/common/antenna_areas.py $(LP_FLOW)/clock_pin.tcl)))
$(ECO_LP)/views/link_partition.lef: $(ECO_LP)/views/link_partition_slow.lib

$(ECO_LP)/views/link_partition.gds: $(ECO_LP)/final/final.gds
	cp $< $@

eco-partition: $(ECO_LP)/final/final.odb
eco-views-partition: $(ECO_LP_VIEWS)
eco-top: $(ECO_TOP)/final/final.odb

# The change's edit scripts, one a level
$(FLOW_ROOT)/eco/%.tcl:
	@echo "eco: FAIL no edit script $@; a metal-only change names its spares and connections there"
	@exit 1

# The patched partition's views keep the release's clock insertion, so that the top's tree,
# balanced to it, still holds
$(ECO_LP)/reports/views_compare.txt: $(filter-out %.gds,$(ECO_LP_VIEWS) $(LP_VIEWS)) $(FLOW_ROOT)/scripts/compare_views.py
	@mkdir -p $(dir $@)
	python3 $(FLOW_ROOT)/scripts/compare_views.py $(LP_BUILD)/views $(ECO_LP)/views > $@.partial || (cat $@.partial; exit 1)
	@grep -E 'PASS|moved' $@.partial
	@mv $@.partial $@

$(ECO_TOP)/stamps/7_1_edit.sha256: $(ECO_LP)/reports/views_compare.txt

# Synthesis of the change's RTL, which equivalence compares with the patched netlists
$(eval $(call synthesis,link_partition,$(LP_CONFIG),$(ECO_LP),$(FLOW_ROOT)/designs/link_partition.json,$(ECO_SOURCE)/.patched,$(FLOW_ROOT)/$(ECO_SOURCE)))
$(eval $(call synthesis,spike_router,$(TOP_CONFIG),$(ECO_TOP),$(FLOW_ROOT)/designs/spike_router.json,$(ECO_SOURCE)/.patched,$(FLOW_ROOT)/$(ECO_SOURCE)))

# Streams of the patched layouts; fill is the release's, cut back around the patch's new wires
$(eval $(call stream_gds,link_partition,$(ECO_LP),$(LP_GDS_INPUTS),$(LP_LEFS)))
$(eval $(call stream_gds,spike_router,$(ECO_TOP),$(LP_GDS_INPUTS) $(ECO_LP)/views/link_partition.gds,$(LP_LEFS) $(ECO_LP)/views/link_partition.lef))

eco-synth: $(ECO_LP)/synth/1_synth.v $(ECO_TOP)/synth/1_synth.v

# Bad inputs of the metal-only stages
# The edit stage stops on the placed partition, which has no spares yet; the views comparison
# fails on a moved clock insertion, and the manifest check on a wrong checksum.
check-faults: eco-check-faults
eco-check-faults: $(LP_BUILD)/3_1_global_place.odb
	@echo "faults: an edit on a database without the spare that it names"
	$(EXPECT_FAILURE) 'eco: no cell spare_g06_a21o_2 in the released database' \
	  $(ECO_LP_STAGE) STAGE_SCRIPT=$(ECO_COMMON)/metal_eco.tcl STAGE_INPUT=$< \
	  ECO_SCRIPT=$(FAULT_CASES)/eco/missing_spare.tcl STAGE_OUTPUT=$(LP_BUILD)/faults/eco_edit.odb \
	  STAGE_LOG=$(LP_BUILD)/faults/eco_edit.log
	@echo "faults: views comparison with a moved clock insertion, and a manifest with a wrong checksum"
	$(EXPECT_FAILURE) 'FAIL the clock insertion differs' python3 $(FLOW_ROOT)/scripts/compare_views.py \
	  $(FAULT_CASES)/eco/views_released $(FAULT_CASES)/eco/views_patched --cell small_block --corners slow
	$(EXPECT_FAILURE) 'FAIL 1 of 1 files differ' python3 $(FLOW_ROOT)/scripts/check_manifest.py \
	  $(FAULT_CASES)/eco/wrong.sha256 --root $(FLOW_ROOT)

# Equivalence of each edited netlist with the change's synthesized RTL, before any routing
define eco_equiv
$(1)/reports/7_1_equiv.txt: $(1)/7_1_edit.odb $(1)/synth/1_synth.v
	@mkdir -p $$(dir $$@)
	cd $(FLOW_ROOT) && signoff run signoff/eco/$(2).toml --only equiv -D database=$(1)/7_1_edit.odb \
	  -j $(ECO_THREADS) --out $(1)/equiv_edit > $$@.partial || (cat $$@.partial; exit 1)
	@grep -E '^(PASS|FAIL|ERROR) ' $$@.partial
	@mv $$@.partial $$@

$(1)/stamps/7_2_route.sha256: $(1)/reports/7_1_equiv.txt
endef

$(eval $(call eco_equiv,$(ECO_LP),link_partition))
$(eval $(call eco_equiv,$(ECO_TOP),spike_router))

# The release's fill on the patched stream: level's build folder, the release's and the cell
define eco_fill
$(1)/stamps/6_6_fill.sha256: $(1)/final/unfilled.gds $(2)/final/unfilled.gds $(2)/final/final.gds FORCE
	@$$(STAMP) $$@ $(1)/final/unfilled.gds $(2)/final/unfilled.gds $(2)/final/final.gds $(ECO_COMMON)/eco_fill.py

$(1)/final/final.gds: $(1)/stamps/6_6_fill.sha256
	@rm -f $$@
	@echo "stage: fill $$@ with the release's fill"
	@set -o pipefail; klayout -b -r $(ECO_COMMON)/eco_fill.py -rd old_unfilled=$(2)/final/unfilled.gds \
	  -rd old_filled=$(2)/final/final.gds -rd new_unfilled=$(1)/final/unfilled.gds -rd top=$(3) \
	  -rd output=$(1)/final/final.partial.gds 2>&1 | tee $(1)/logs/6_6_fill.log | grep --line-buffered -E '^eco fill'
	@mv $(1)/final/final.partial.gds $$@
	@echo "stage: wrote $$@"
endef

$(eval $(call eco_fill,$(ECO_LP),$(LP_BUILD),link_partition))
$(eval $(call eco_fill,$(ECO_TOP),$(TOP_BUILD),spike_router))

# Final timing of each mode and corner, as each level's flow reports it
$(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(eval $(call eco_stage,$(ECO_LP),6_3_timing_$(mode)_$(corner),$(LP_FLOW)/final_timing.tcl,$(ECO_LP)/final/final.odb,$(ECO_LP)/reports/6_3_timing_$(mode)_$(corner).rpt,$(ECO_LP_STAGE),CORNERS=$(corner) SCAN_FREE=0 FLOW_SDC=$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc,$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc $(ECO_LP)/final/final_$(corner).spef))))
$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call eco_stage,$(ECO_TOP),6_3_timing_$(mode)_$(corner),$(LP_FLOW)/final_timing.tcl,$(ECO_TOP)/final/final.odb,$(ECO_TOP)/reports/6_3_timing_$(mode)_$(corner).rpt,$(ECO_TOP_STAGE),CORNERS=$(corner) SCAN_FREE=0 $(TOP_EXTRACTED_SDC) MODE_SDC=$(FLOW_ROOT)/constraints/spike_router.$(mode).sdc SDC_SPEF=$(ECO_TOP)/final/final_,$(FLOW_ROOT)/constraints/spike_router.$(mode).sdc $(FLOW_ROOT)/flow/common/extracted_sdc.tcl $(ECO_TOP)/final/final_$(corner).spef))))
ECO_TIMING := $(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(ECO_LP)/reports/6_3_timing_$(mode)_$(corner).rpt)) \
  $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/reports/6_3_timing_$(mode)_$(corner).rpt))

# The top's views from its patched database
ECO_TOP_VIEW_LIBS := $(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/views/spike_router_$(corner).lib)
$(foreach corner,$(TOP_CORNERS),$(eval $(call eco_stage,$(ECO_TOP),7_views_$(corner),$(TOP_FLOW)/views.tcl,$(ECO_TOP)/final/final.v,$(ECO_TOP)/views/spike_router_$(corner).lib,$(ECO_TOP_STAGE) STAGE_TOOL=sta,CORNERS=$(corner) SCAN_FREE=0 PARTITION_FINAL=$(ECO_LP)/final,$(ECO_TOP)/final/final_$(corner).spef $(ECO_LP)/final/final.v $(ECO_LP)/final/final_$(corner).spef)))
$(eval $(call eco_stage,$(ECO_TOP),7_abstract,$(TOP_FLOW)/abstract.tcl,$(ECO_TOP)/final/final.odb,$(ECO_TOP)/views/spike_router.lef,$(ECO_TOP_STAGE),CORNERS=slow SCAN_FREE=0,$(FLOW_ROOT)/flow/common/abstract_pins.tcl $(FLOW_ROOT)/flow/common/antenna_areas.py))

# The block's own views against the release's, for the integration notes
$(ECO_TOP)/reports/views_compare.txt: $(ECO_TOP_VIEW_LIBS) $(TOP_VIEW_LIBS) $(FLOW_ROOT)/scripts/compare_views.py
	@mkdir -p $(dir $@)
	python3 $(FLOW_ROOT)/scripts/compare_views.py $(TOP_BUILD)/views $(ECO_TOP)/views --cell spike_router \
	  > $@.partial || (cat $@.partial; exit 1)
	@grep -E 'PASS|moved' $@.partial
	@mv $@.partial $@

eco-final-partition: $(ECO_LP)/final/final.gds $(ECO_LP_VIEWS) $(ECO_LP)/reports/views_compare.txt \
  $(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(ECO_LP)/reports/6_3_timing_$(mode)_$(corner).rpt))
eco-final-top: $(ECO_TOP)/final/final.gds $(ECO_TOP_VIEW_LIBS) $(ECO_TOP)/views/spike_router.lef $(ECO_TOP)/reports/views_compare.txt \
  $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/reports/6_3_timing_$(mode)_$(corner).rpt))

# Whole signoff runs of the change; the top's levels check reads the partition's
# RECORD=1 renews their figures in runs/signoff.csv, as a release run does.
ECO_RECORD = $(if $(RECORD),--record)
eco-signoff-partition: eco-final-partition $(ECO_SOURCE)/.patched $(ECO_LP)/synth/1_synth.v
	cd $(FLOW_ROOT) && signoff run signoff/eco/link_partition.toml -j $(ECO_THREADS) $(ECO_RECORD) --out $(ECO_LP)/signoff_full

eco-signoff-top: eco-final-top $(ECO_SOURCE)/.patched $(ECO_TOP)/synth/1_synth.v
	cd $(FLOW_ROOT) && signoff run signoff/eco/spike_router.toml -j $(ECO_THREADS) $(ECO_RECORD) --out $(ECO_TOP)/signoff_full

# Own checks, hand-off package and records of the patched layouts
ECO_CHECK_PATHS := LP_FINAL_DIR=$(ECO_LP)/final TOP_FINAL_DIR=$(ECO_TOP)/final LP_SIGNOFF_OUT=$(ECO_LP)/signoff_full \
  TOP_SIGNOFF_OUT=$(ECO_TOP)/signoff_full LP_SYNTH_NETLIST=$(ECO_LP)/synth/1_synth.v \
  TOP_SYNTH_NETLIST=$(ECO_TOP)/synth/1_synth.v LP_VIEWS_DIR=$(ECO_LP)/views TOP_VIEWS_DIR=$(ECO_TOP)/views \
  TOP_DESIGN=$(FLOW_ROOT)/$(ECO_SOURCE)/designs/spike_router.json CHECKS_BUILD=$(ECO_ROOT)/checks \
  GDS_XOR_FROZEN_link_partition=$(ECO_FROZEN_LAYERS) GDS_XOR_FROZEN_spike_router=$(ECO_FROZEN_LAYERS)
ECO_CHECKS = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/scripts/checks.mk $(ECO_CHECK_PATHS)
ECO_HANDOFF := $(FLOW_BUILD)/handoff

.PHONY: eco-own-checks eco-handoff eco-worst-paths eco-fill-timing eco-reports eco-pictures
eco-own-checks:
	@status=0; \
	$(ECO_CHECKS) own-checks || status=1; \
	$(ECO_CHECKS) check-gds-xor-partition || status=1; \
	$(ECO_CHECKS) check-gds-xor-top || status=1; \
	exit $$status

# Each mode's constraints as plain SDC, as in the top's own flow
ECO_TOP_HANDOFF_SDC := $(foreach mode,$(TOP_MODES),$(ECO_TOP)/views/spike_router.$(mode).sdc)
$(foreach mode,$(TOP_MODES),$(eval $(call eco_stage,$(ECO_TOP),7_sdc_$(mode),$(TOP_FLOW)/handoff_sdc.tcl,$(ECO_TOP)/final/final.odb,$(ECO_TOP)/views/spike_router.$(mode).sdc,$(ECO_TOP_STAGE),CORNERS=slow SCAN_FREE=0 $(TOP_EXTRACTED_SDC) MODE_SDC=$(FLOW_ROOT)/constraints/spike_router.$(mode).sdc SDC_SPEF=$(ECO_TOP)/final/final_,$(FLOW_ROOT)/constraints/spike_router.$(mode).sdc $(FLOW_ROOT)/flow/common/extracted_sdc.tcl $(ECO_TOP)/final/final_slow.spef)))

eco-handoff: eco-final-top $(ECO_LP_VIEWS) $(ECO_TOP_HANDOFF_SDC)
	$(call handoff_package,$(ECO_HANDOFF),$(ECO_TOP),$(ECO_LP),$(ECO_LP)/views)

eco-worst-paths: $(ECO_TIMING)
	$(ECO_CHECKS) worst-paths WORST_PATHS_RUN="$(WORST_PATHS_RUN)"

eco-fill-timing:
	$(ECO_CHECKS) fill-timing

# Reports with no limit, each run even when an earlier one fails
eco-reports:
	@status=0; \
	for target in timing-model clock-edge power-split antenna-strict; do \
	  $(ECO_CHECKS) $$target || { status=1; echo "reports: $$target FAILED"; }; \
	done; \
	exit $$status

# Pictures of the patched layouts, the patch's wires highlighted, whole and around the patch
$(eval $(call eco_stage,$(ECO_LP),7_5_picture,$(ECO_COMMON)/eco_picture.tcl,$(ECO_LP)/final/final.odb,$(ECO_LP)/pictures/link_partition.png,xvfb-run -a $(ECO_LP_STAGE),ECO_NETS=$(ECO_LP)/7_1_edit.nets PICTURE_RESOLUTION=2.5,$(ECO_LP)/7_1_edit.nets))
$(eval $(call eco_stage,$(ECO_TOP),7_5_picture,$(ECO_COMMON)/eco_picture.tcl,$(ECO_TOP)/final/final.odb,$(ECO_TOP)/pictures/spike_router.png,xvfb-run -a $(ECO_TOP_STAGE),ECO_NETS=$(ECO_TOP)/7_1_edit.nets PICTURE_RESOLUTION=6.0,$(ECO_TOP)/7_1_edit.nets))
eco-pictures: $(ECO_LP)/pictures/link_partition.png $(ECO_TOP)/pictures/spike_router.png
