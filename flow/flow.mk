# Technology, synthesis and partition flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build
FLOW_THREADS := $(or $(THREADS),8)
STAMP := bash $(FLOW_ROOT)/flow/common/stamp.sh
PLATFORM_STAMP := $(FLOW_BUILD)/platform/ihp-sg13g2.stamp
PLATFORM_LIB := $(FLOW_BUILD)/platform/ihp-sg13g2/lib
design_files = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/designs/$(1).json"))["files"]))'))

.PHONY: platform synth-partition floorplan-partition place-partition timing-partition views-partition \
  ci-partition check-floorplan early-partition synth-top early-top check-faults FORCE

FORCE:

# Technology set-up
# The script keeps its own stamp of the kit's content and rebuilds only when it changes.
platform:
	@bash $(FLOW_ROOT)/flow/platform/setup.sh

$(PLATFORM_STAMP): platform

# Synthesis of one level: name and configuration
# ORFS is started afresh whenever the content of an input changes, then the netlist is counted
# and checked for the withdrawn memory before it is published.
define synthesis
$(FLOW_BUILD)/$(1)/stamps/synth.sha256: $(PLATFORM_STAMP) FORCE
	@$$(STAMP) $$@ $(call design_files,$(1)) $(FLOW_ROOT)/designs/$(1).json $(2) \
	  $(FLOW_ROOT)/constraints/$(1).func.sdc $(PLATFORM_STAMP)

$(FLOW_BUILD)/$(1)/synth/1_synth.v: $(FLOW_BUILD)/$(1)/stamps/synth.sha256
	@rm -f $$@
	@mkdir -p $(FLOW_BUILD)/$(1)/synth
	@echo "synth: $(1)"
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(2) \
	  WORK_HOME=$(FLOW_BUILD)/$(1)/synth NUM_CORES=$(FLOW_THREADS) clean_synth
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(2) \
	  WORK_HOME=$(FLOW_BUILD)/$(1)/synth NUM_CORES=$(FLOW_THREADS) \
	  $(FLOW_BUILD)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/$(1)/synth/synth.log; exit 1)
	python3 $(FLOW_ROOT)/scripts/synth_cells.py $(FLOW_BUILD)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib | tee $(FLOW_BUILD)/$(1)/synth/cells.rpt
	python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(FLOW_BUILD)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	bash $(FLOW_ROOT)/scripts/check_clock_gates.sh \
	  $(FLOW_BUILD)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_1_yosys_canonicalize.rtlil \
	  $(FLOW_BUILD)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(1)
	cp $(FLOW_BUILD)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@
endef

$(eval $(call synthesis,link_partition,$(FLOW_ROOT)/flow/link_partition/config.mk))
$(eval $(call synthesis,spike_router,$(FLOW_ROOT)/flow/spike_router/config.mk))

synth-partition: $(FLOW_BUILD)/link_partition/synth/1_synth.v
synth-top: $(FLOW_BUILD)/spike_router/synth/1_synth.v

# Partition stages
LP_BUILD := $(FLOW_BUILD)/link_partition
LP_FLOW := $(FLOW_ROOT)/flow/link_partition
LP_CONFIG := $(LP_FLOW)/config.mk
LP_NETLIST := $(LP_BUILD)/synth/1_synth.v
LP_INPUTS := $(LP_CONFIG) $(FLOW_ROOT)/constraints/link_partition.func.sdc $(PLATFORM_STAMP) \
  $(FLOW_ROOT)/flow/common/stage.mk $(FLOW_ROOT)/flow/common/open.tcl $(LP_FLOW)/bank_clock.tcl
LP_STAGE = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/common/stage.mk DESIGN_CONFIG=$(LP_CONFIG) \
  SYNTH_NETLIST=$(LP_NETLIST) NUM_CORES=$(FLOW_THREADS)

# One stage: name, script, input, output and extra stage arguments
# A stage reruns when the content of one of its inputs changes, never for a date alone.
define partition_stage
$(LP_BUILD)/stamps/$(1).sha256: $(3) FORCE
	@$$(STAMP) $$@ $(LP_INPUTS) $(LP_FLOW)/$(2) $(3) $(6)

$(4): $(LP_BUILD)/stamps/$(1).sha256
	@rm -f $$@
	@$$(LP_STAGE) STAGE_SCRIPT=$(LP_FLOW)/$(2) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  STAGE_LOG=$(LP_BUILD)/logs/$(1).log $(5)
endef

$(eval $(call partition_stage,2_1_floorplan,floorplan.tcl,$(LP_NETLIST),$(LP_BUILD)/2_1_floorplan.odb))
$(eval $(call partition_stage,2_2_scan,scan.tcl,$(LP_BUILD)/2_1_floorplan.odb,$(LP_BUILD)/2_2_scan.odb))
$(eval $(call partition_stage,2_3_grid,grid.tcl,$(LP_BUILD)/2_2_scan.odb,$(LP_BUILD)/2_3_grid.odb))
$(eval $(call partition_stage,3_1_global_place,global_place.tcl,$(LP_BUILD)/2_3_grid.odb,$(LP_BUILD)/3_1_global_place.odb))
$(eval $(call partition_stage,3_2_detail_place,detail_place.tcl,$(LP_BUILD)/3_1_global_place.odb,$(LP_BUILD)/3_2_detail_place.odb))
$(eval $(call partition_stage,3_3_timing,timing.tcl,$(LP_BUILD)/3_2_detail_place.odb,$(LP_BUILD)/reports/3_3_timing.rpt,CORNERS=slow SCAN_FREE=0))
$(foreach corner,slow typ fast,$(eval $(call partition_stage,4_views_$(corner),views.tcl,$(LP_BUILD)/3_2_detail_place.odb,$(LP_BUILD)/views/link_partition_$(corner).lib,CORNERS=$(corner))))
$(foreach mode,func shift,$(eval $(call partition_stage,3_1_gate_$(mode),ci_check.tcl,$(LP_BUILD)/3_1_global_place.odb,$(LP_BUILD)/reports/3_1_gate_$(mode).txt,FLOW_SDC=$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc SCAN_FREE=0,$(FLOW_ROOT)/constraints/link_partition.$(mode).sdc)))

$(LP_BUILD)/views/link_partition.lef: $(LP_BUILD)/views/link_partition_slow.lib

# Withdrawn memory in the placed partition
$(LP_BUILD)/reports/%_withdrawn.txt: $(LP_BUILD)/%_place.odb
	@mkdir -p $(dir $@)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(LP_BUILD)/$*_place.def > $@.partial
	@cat $@.partial
	@mv $@.partial $@

floorplan-partition: $(LP_BUILD)/2_3_grid.odb
place-partition: $(LP_BUILD)/3_2_detail_place.odb $(LP_BUILD)/reports/3_2_detail_withdrawn.txt $(LP_BUILD)/reports/3_3_timing.rpt
timing-partition: $(LP_BUILD)/reports/3_3_timing.rpt
views-partition: $(LP_BUILD)/views/link_partition_slow.lib $(LP_BUILD)/views/link_partition_typ.lib \
  $(LP_BUILD)/views/link_partition_fast.lib $(LP_BUILD)/views/link_partition.lef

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
	@echo "faults: every own check failed on its bad input"
