# Own checks beyond signoff

SHELL := /bin/bash
CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MK))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases
CHECKS_THREADS ?= 3
CHECKS_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
EXPECT = bash $(CHECKS_ROOT)/scripts/expect_failure.sh
PLATFORM_DIR_CHECKS := $(CHECKS_ROOT)/build/platform/ihp-sg13g2

# Inputs of each level
LP_SYNTH_NETLIST ?= $(CHECKS_ROOT)/build/link_partition/synth/1_synth.v
TOP_SYNTH_NETLIST ?= $(CHECKS_ROOT)/build/spike_router/synth/1_synth.v
LP_FINAL_DIR ?= $(CHECKS_ROOT)/build/link_partition/final
TOP_FINAL_DIR ?= $(CHECKS_ROOT)/build/spike_router/final
LP_SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/link_partition/signoff_full
TOP_SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/spike_router/signoff_full
PIN_ORDER_DIR ?= $(CHECKS_ROOT)/handoff
LP_VIEWS_DIR ?= $(CHECKS_ROOT)/build/link_partition/views
TOP_VIEWS_DIR ?= $(CHECKS_ROOT)/build/spike_router/views
TOP_DESIGN ?= $(CHECKS_ROOT)/designs/spike_router.json
SPEF_CORNERS := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

OWN_CHECKS := check-four-state check-scan-chains check-scan-inputs check-ir-sum check-current-density \
  check-tm2-spacing check-seam-drc check-clock-slew check-pin-order check-flat-timing

.PHONY: own-checks own-check-faults pin-order check-scan-inputs $(OWN_CHECKS) four-state-rtl four-state-synth four-state-partition \
  four-state-final scan-chains-partition scan-chains-top current-density-partition current-density-top \
  clock-slew-partition clock-slew-top pin-order-partition pin-order-top

# Run every check, and fail at the end if any failed
own-checks:
	@failed=0; passed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "own checks: $$target"; \
	  if $(MAKE) -k --no-print-directory -f $(CHECKS_MK) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks: $$target FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state simulation from power-up: RTL, synthesized netlists, and final netlists
check-four-state: four-state-rtl four-state-synth four-state-partition four-state-final

four-state-rtl:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_four_state.py $(TOP_DESIGN) --name rtl

four-state-synth:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_four_state.py $(TOP_SYNTH_NETLIST) $(LP_SYNTH_NETLIST) --name synth

# The top's synthesized netlist around the partition's final one, until the top has a layout
four-state-partition:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_four_state.py $(TOP_SYNTH_NETLIST) $(LP_FINAL_DIR)/final.v \
	  --name partition_final

four-state-final:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_four_state.py $(TOP_FINAL_DIR)/final.v $(LP_FINAL_DIR)/final.v \
	  --name final

# Scan shift through every chain of the stitched netlists
check-scan-chains: scan-chains-partition scan-chains-top

scan-chains-partition:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_chains.py $(LP_FINAL_DIR)/final.v --top link_partition \
	  --chains 8 --name link_partition --threads $(CHECKS_THREADS)

scan-chains-top:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_chains.py $(TOP_FINAL_DIR)/final.v $(LP_FINAL_DIR)/final.v \
	  --top spike_router --chains 9 --name spike_router --threads $(CHECKS_THREADS)

# The partition's scan inputs feed only scan data pins under scan_en, the reason for the top's
# functional constraints to leave the scan hops between partitions to the shift mode
check-scan-inputs:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_inputs.py $(LP_FINAL_DIR)/final.v --top link_partition

# Static drop of both levels together
check-ir-sum:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_ir_sum.py --partition $(LP_SIGNOFF_OUT)/report.json \
	  --top $(TOP_SIGNOFF_OUT)/report.json

# Current density of every supply segment against the technology LEF
CURRENT_DENSITY = openroad -python -exit $(CHECKS_ROOT)/scripts/check_current_density.py \
  --tech-lef $(PLATFORM_DIR_CHECKS)/lef/sg13g2_tech.lef

check-current-density: current-density-partition current-density-top

current-density-partition:
	$(CURRENT_DENSITY) --ir $(LP_SIGNOFF_OUT)/ir --odb $(LP_SIGNOFF_OUT)/layout/final.odb

current-density-top:
	$(CURRENT_DENSITY) --ir $(TOP_SIGNOFF_OUT)/ir --odb $(TOP_SIGNOFF_OUT)/layout/final.odb

# Wide TopMetal2 spacing, at the top, the only level with TopMetal2
check-tm2-spacing:
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_tm2_spacing.py $(TOP_FINAL_DIR)/final.gds --expect-shapes

# The kit's main deck and extra rules where the top's shapes meet the partitions' (and their fill),
# which the top's signoff DRC reads with each partition as a macro that its own run passed
SEAM_DRC_THREADS ?= $(CHECKS_THREADS)
check-seam-drc:
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_seam_drc.py $(TOP_FINAL_DIR)/final.gds --block link_partition \
	  --count 4 --threads $(SEAM_DRC_THREADS) --out $(CHECKS_BUILD)/seam_drc

# Clock path slew, where a constraint limits it
CLOCK_SLEW = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_clock_slew.py --constraints $(CHECKS_ROOT)/constraints

check-clock-slew: clock-slew-partition clock-slew-top

clock-slew-partition:
	$(CLOCK_SLEW) --config $(CHECKS_ROOT)/signoff/link_partition.common.toml --top link_partition \
	  --netlist $(LP_SIGNOFF_OUT)/layout/final.v \
	  $(foreach corner,$(SPEF_CORNERS),--spef $(word 1,$(subst =, ,$(corner)))=$(LP_SIGNOFF_OUT)/parasitics/$(word 2,$(subst =, ,$(corner))).spef) \
	  --out $(CHECKS_BUILD)/clock_slew/link_partition

clock-slew-top:
	$(CLOCK_SLEW) --config $(CHECKS_ROOT)/signoff/spike_router.common.toml --top spike_router \
	  --netlist $(TOP_SIGNOFF_OUT)/layout/final.v \
	  $(foreach corner,slow typ fast,--liberty $(corner)=$(LP_VIEWS_DIR)/link_partition_$(corner).lib) \
	  $(foreach corner,$(SPEF_CORNERS),--spef $(word 1,$(subst =, ,$(corner)))=$(TOP_SIGNOFF_OUT)/parasitics/$(word 2,$(subst =, ,$(corner))).spef) \
	  --out $(CHECKS_BUILD)/clock_slew/spike_router

# Pin order of each level: write the hand-off files from the final layouts, or compare them with it
pin-order:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/pin_order.py $(LP_FINAL_DIR)/final.def --emit $(PIN_ORDER_DIR)/link_partition.pins
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/pin_order.py $(TOP_FINAL_DIR)/final.def --emit $(PIN_ORDER_DIR)/spike_router.pins

check-pin-order: pin-order-partition pin-order-top

pin-order-partition:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/pin_order.py $(LP_FINAL_DIR)/final.def --check $(PIN_ORDER_DIR)/link_partition.pins

pin-order-top:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/pin_order.py $(TOP_FINAL_DIR)/final.def --check $(PIN_ORDER_DIR)/spike_router.pins

# Flat timing of the top with the four partitions, from each level's signoff layout and parasitics
check-flat-timing:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_flat_timing.py \
	  --top-netlist $(TOP_SIGNOFF_OUT)/layout/final.v --block-netlist $(LP_SIGNOFF_OUT)/layout/final.v \
	  --top-spef $(TOP_SIGNOFF_OUT)/parasitics/CORNER.spef --block-spef $(LP_SIGNOFF_OUT)/parasitics/CORNER.spef \
	  --corner-names "$(filter-out typ=%,$(SPEF_CORNERS))" \
	  --mode func=$(CHECKS_ROOT)/constraints/spike_router.func.sdc \
	  --mode shift=$(CHECKS_ROOT)/constraints/spike_router.shift.sdc --out $(CHECKS_BUILD)/flat_timing

# Liberty views of the routed top against flat timing of the top with its four partitions
.PHONY: timing-model
timing-model:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/compare_timing_model.py \
	  --liberty $(TOP_VIEWS_DIR)/spike_router_CORNER.lib \
	  --top-netlist $(TOP_FINAL_DIR)/final.v --block-netlist $(LP_FINAL_DIR)/final.v \
	  --top-spef $(TOP_FINAL_DIR)/final_CORNER.spef --block-spef $(LP_FINAL_DIR)/final_CORNER.spef \
	  --sdc $(CHECKS_ROOT)/constraints/spike_router.func.sdc --out $(CHECKS_BUILD)/timing_model

# Power at typical from the workload on the final netlists, by level and by group
.PHONY: power-split
power-split:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/power_split.py \
	  --top-netlist $(TOP_FINAL_DIR)/final.v --block-netlist $(LP_FINAL_DIR)/final.v \
	  --top-spef $(TOP_FINAL_DIR)/final_typ.spef --block-spef $(LP_FINAL_DIR)/final_typ.spef \
	  --sdc $(CHECKS_ROOT)/constraints/spike_router.func.sdc --partition-limit 7.7 \
	  --top-run $(TOP_SIGNOFF_OUT)/report.json --partition-run $(LP_SIGNOFF_OUT)/report.json \
	  --out $(CHECKS_BUILD)/power_split

# Global route's wire table fitted against a routed layout's extraction, with the estimate's slack
# against the extracted slack on the same endpoints (runs/*/estimate_calibration.rst)
CALIBRATION := $(CHECKS_BUILD)/calibration
.PHONY: calibrate-wires
calibrate-wires:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fit_wire_rc.py --level link_partition \
	  --odb $(CHECKS_ROOT)/build/link_partition/5_1_global_route.odb --spef $(LP_FINAL_DIR)/final_slow.spef \
	  --out $(CALIBRATION)/link_partition
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fit_wire_rc.py --level link_partition \
	  --odb $(CHECKS_ROOT)/build/link_partition/5_1_global_route.odb \
	  --spef $(CHECKS_ROOT)/build/link_partition/reports/5_2_route_slow.spef \
	  --routed-odb $(CHECKS_ROOT)/build/link_partition/5_2_detail_route.odb \
	  --out $(CALIBRATION)/link_partition --compare-only route
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fit_wire_rc.py --level spike_router \
	  --odb $(CHECKS_ROOT)/build/spike_router/5_1_global_route.odb --spef $(TOP_FINAL_DIR)/final_slow.spef \
	  --views $(LP_VIEWS_DIR) --out $(CALIBRATION)/spike_router

# Power by clock tree level, gate, register group and unit, with each planned change's saving
.PHONY: power-report
power-report:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/power_report.py \
	  --top-netlist $(TOP_FINAL_DIR)/final.v --block-netlist $(LP_FINAL_DIR)/final.v \
	  --top-spef $(TOP_FINAL_DIR)/final_typ.spef --block-spef $(LP_FINAL_DIR)/final_typ.spef \
	  --top-slow-spef $(TOP_FINAL_DIR)/final_slow.spef --block-slow-spef $(LP_FINAL_DIR)/final_slow.spef \
	  --sdc $(CHECKS_ROOT)/constraints/spike_router.func.sdc --out $(CHECKS_BUILD)/power_report

# Power of each level's clock tree stage at typical on the workload, calibrated on release 1.3
# POWER_REFERENCE names a build folder of release 1.3 (make signoff at its record commit) that
# still holds its tree stages and final databases; the calibration is committed beside the script.
POWER_CALIBRATION ?= $(CHECKS_ROOT)/scripts/power_estimate.json
POWER_REFERENCE ?=
.PHONY: power-estimate power-estimate-calibrate power-reference
power-reference:
	@test -n "$(POWER_REFERENCE)" -a -d "$(POWER_REFERENCE)" || \
	  { echo "power estimate: FAIL POWER_REFERENCE must name a build folder of release 1.3"; exit 1; }

power-estimate: power-reference
	@status=0; for level in link_partition spike_router; do \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/power_estimate.py --level $$level \
	    --odb $(CHECKS_ROOT)/build/$$level/4_1_clock_tree.odb --reference $(POWER_REFERENCE) \
	    --views $(LP_VIEWS_DIR) --calibration $(POWER_CALIBRATION) \
	    --simulations $(CHECKS_BUILD)/power_estimate/simulation \
	    --out $(CHECKS_BUILD)/power_estimate/$$level || status=1; \
	done; exit $$status

power-estimate-calibrate: power-reference
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/power_estimate.py --calibrate --reference $(POWER_REFERENCE) \
	  --out $(CHECKS_BUILD)/power_estimate/calibration --calibration-out $(POWER_CALIBRATION)

# Clock edge at each partition's clock pin against the views' edge (review row P29), from the
# signoff runs' layouts and parasitics at each corner. The registers' offset is a report with no
# limit; the drivers' cell and slew are checked against the views' edge.
# The views' edge must come from the top's driver, the cell that the top's tree stage puts beside
# each partition's pin, within 0.010 ns of slew (about 0.005 ns of the registers' clock, P29)
CLOCK_EDGE_CELL := $(shell sed -n 's/.*PARTITION_CLOCK_CELL=\([^ ]*\).*/\1/p' $(CHECKS_ROOT)/flow/spike_router/top.mk)
CLOCK_EDGE_TOLERANCE ?= 0.010
CLOCK_EDGE_LIBS_slow := sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CLOCK_EDGE_LIBS_typ := sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
CLOCK_EDGE_LIBS_fast := sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
.PHONY: clock-edge
clock-edge:
	@mkdir -p $(CHECKS_BUILD)/clock_edge
	set -o pipefail; $(foreach corner,$(SPEF_CORNERS),\
	  CORNER=$(word 1,$(subst =, ,$(corner))) TOP_NAME=spike_router BLOCK_NAME=link_partition PORT=clk_router \
	  PORT_TCL=$(CHECKS_ROOT)/flow/link_partition/clock_pin.tcl PORT_CELL=$(CLOCK_EDGE_CELL) \
	  EDGE_TOLERANCE_NS=$(CLOCK_EDGE_TOLERANCE) \
	  LIBRARIES="$(addprefix $(PLATFORM_DIR_CHECKS)/lib/,$(CLOCK_EDGE_LIBS_$(word 1,$(subst =, ,$(corner)))))" \
	  TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(word 2,$(subst =, ,$(corner))).spef \
	  TOP_SDC=$(CHECKS_ROOT)/constraints/spike_router.func.sdc BLOCK_NETLIST=$(LP_SIGNOFF_OUT)/layout/final.v \
	  BLOCK_SPEF=$(LP_SIGNOFF_OUT)/parasitics/$(word 2,$(subst =, ,$(corner))).spef \
	  BLOCK_SDC=$(CHECKS_ROOT)/constraints/link_partition.func.sdc \
	  sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/clock_edge.tcl 2>&1 | grep -v '^Warning' \
	  | grep -E '^(clock edge|instance|u_)' | tee $(CHECKS_BUILD)/clock_edge/$(word 1,$(subst =, ,$(corner))).txt && ) true

# Antennas of the top's GDS with no gate counted as protected by a diode; a report with no limit
.PHONY: antenna-strict
antenna-strict:
	bash $(CHECKS_ROOT)/scripts/antenna_strict.sh $(TOP_FINAL_DIR)/final.gds spike_router $(CHECKS_BUILD)/antenna_strict 4

# Worst paths on record, at slow in the functional mode: each level in its final timing stage's
# session, and the top with its partitions in the flat timing check's session. WORST_PATHS_RUN names
# the layouts in the record.
WORST_PATHS_RUN ?= the working build
WORST_PATHS_OUT := $(CHECKS_BUILD)/worst_paths
WORST_PATHS_SPEF := $(word 2,$(subst =, ,$(filter slow=%,$(SPEF_CORNERS))))
WORST_PATHS_INPUTS := $(LP_FINAL_DIR)/final.odb $(LP_FINAL_DIR)/final_slow.spef $(TOP_FINAL_DIR)/final.odb \
  $(TOP_FINAL_DIR)/final_slow.spef
WORST_PATHS_STAGE = $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/common/stage.mk \
  STAGE_SCRIPT=$(CHECKS_ROOT)/scripts/worst_paths.tcl NUM_CORES=$(CHECKS_THREADS) CORNERS=slow SCAN_FREE=0
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS_OUT)
	rm -f $(WORST_PATHS_OUT)/*.rpt
	@for file in $(WORST_PATHS_INPUTS); do \
	  test -s $$file || { echo "worst paths: FAIL missing $$file"; exit 1; }; done
	$(WORST_PATHS_STAGE) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/link_partition/config.mk \
	  FLOW_SDC=$(CHECKS_ROOT)/constraints/link_partition.func.sdc STAGE_INPUT=$(LP_FINAL_DIR)/final.odb \
	  STAGE_OUTPUT=$(WORST_PATHS_OUT)/link_partition.rpt STAGE_LOG=$(WORST_PATHS_OUT)/link_partition.log
	$(WORST_PATHS_STAGE) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/spike_router/config.mk \
	  FLOW_SDC=$(CHECKS_ROOT)/flow/common/extracted_sdc.tcl MODE_SDC=$(CHECKS_ROOT)/constraints/spike_router.func.sdc \
	  SDC_SPEF=$(TOP_FINAL_DIR)/final_ STAGE_INPUT=$(TOP_FINAL_DIR)/final.odb \
	  STAGE_OUTPUT=$(WORST_PATHS_OUT)/spike_router.rpt STAGE_LOG=$(WORST_PATHS_OUT)/spike_router.log
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/worst_paths.py \
	  --level link_partition=$(WORST_PATHS_OUT)/link_partition.rpt --level spike_router=$(WORST_PATHS_OUT)/spike_router.rpt \
	  --stage-report link_partition=$(dir $(LP_FINAL_DIR))reports/6_3_timing_func_slow.rpt \
	  --stage-report spike_router=$(dir $(TOP_FINAL_DIR))reports/6_3_timing_func_slow.rpt \
	  --signoff-report link_partition=$(LP_SIGNOFF_OUT)/report.json --signoff-report spike_router=$(TOP_SIGNOFF_OUT)/report.json \
	  --flat-report $(WORST_PATHS_OUT)/flat.rpt \
	  --top-netlist $(TOP_SIGNOFF_OUT)/layout/final.v --block-netlist $(LP_SIGNOFF_OUT)/layout/final.v \
	  --top-spef $(TOP_SIGNOFF_OUT)/parasitics/$(WORST_PATHS_SPEF).spef \
	  --block-spef $(LP_SIGNOFF_OUT)/parasitics/$(WORST_PATHS_SPEF).spef \
	  --sdc $(CHECKS_ROOT)/constraints/spike_router.func.sdc \
	  $(addprefix --input ,$(WORST_PATHS_INPUTS)) --run "$(WORST_PATHS_RUN)" --out $(CHECKS_ROOT)/runs/worst_paths.rst

# Timing of each level with the metal fill of its GDS, and flat across both levels
# signoff extracts its parasitics from the database, which holds no fill (runs/fill_timing.rst).
# Each level's fill is added to its final database as wires of a ground net, extracted with the
# flow's rules, and every endpoint is timed with and without it in the final timing stage's
# session, one mode and corner a session. The tables fail on a missing or unread input and on a
# negative slack with fill, which is an upper bound on the fill's effect.
FILL_BUILD ?= $(CHECKS_BUILD)/fill_timing
LP_FILLED_GDS ?= $(LP_FINAL_DIR)/final.gds
TOP_FILLED_GDS ?= $(TOP_FINAL_DIR)/final.gds
FILL_MODES := func shift
FILL_CORNERS := slow fast
FILL_STAGE = $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/flow/common/stage.mk NUM_CORES=4 SCAN_FREE=0
fill_sdc_link_partition = FLOW_SDC=$(CHECKS_ROOT)/constraints/link_partition.$(1).sdc
fill_sdc_spike_router = FLOW_SDC=$(CHECKS_ROOT)/flow/common/extracted_sdc.tcl \
  MODE_SDC=$(CHECKS_ROOT)/constraints/spike_router.$(1).sdc SDC_SPEF=$(FILL_BUILD)/spike_router/$(2)_

.PHONY: fill-timing fill-timing-partition fill-timing-top fill-timing-flat

# One level: name, final folder and filled GDS
define fill_timing_level
	@rm -rf $(FILL_BUILD)/$(1)
	@mkdir -p $(FILL_BUILD)/$(1)
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/fill_shapes.py $(3) --top $(1) --out $(FILL_BUILD)/$(1)/fill_shapes.txt
	$(FILL_STAGE) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/$(1)/config.mk STAGE_SCRIPT=$(CHECKS_ROOT)/scripts/fill_extract.tcl \
	  STAGE_INPUT=$(2)/final.odb STAGE_OUTPUT=$(FILL_BUILD)/$(1)/fill_$(lastword $(FILL_CORNERS)).spef \
	  STAGE_LOG=$(FILL_BUILD)/$(1)/extract.log FILL_OUT=$(FILL_BUILD)/$(1) FILL_CORNERS="$(FILL_CORNERS)" \
	  FILL_SHAPES=$(FILL_BUILD)/$(1)/fill_shapes.txt EXTRACT_TCL=$(CHECKS_ROOT)/flow/link_partition/extract.tcl
	$(foreach variant,nofill fill,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
	  $(FILL_STAGE) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/$(1)/config.mk STAGE_SCRIPT=$(CHECKS_ROOT)/scripts/fill_timing.tcl \
	  STAGE_INPUT=$(2)/final.odb STAGE_OUTPUT=$(FILL_BUILD)/$(1)/$(variant)_$(mode)_$(corner).slack \
	  STAGE_LOG=$(FILL_BUILD)/$(1)/$(variant)_$(mode)_$(corner).log CORNERS=$(corner) \
	  FILL_SPEF=$(FILL_BUILD)/$(1)/$(variant)_$(corner).spef $(call fill_sdc_$(1),$(mode),$(variant)) && ))) true
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fill_timing_table.py --level $(1) --modes "$(FILL_MODES)" \
	  --dir $(FILL_BUILD)/$(1) --out $(FILL_BUILD)/$(1).txt
endef

fill-timing-partition:
	$(call fill_timing_level,link_partition,$(LP_FINAL_DIR),$(LP_FILLED_GDS))

fill-timing-top:
	$(call fill_timing_level,spike_router,$(TOP_FINAL_DIR),$(TOP_FILLED_GDS))

# Flat timing from both levels' extraction, without and then with their fill
fill-timing-flat:
	@status=0; \
	for variant in nofill fill; do \
	  echo "fill timing: flat, $$variant"; \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_flat_timing.py \
	    --top-netlist $(TOP_FINAL_DIR)/final.v --block-netlist $(LP_FINAL_DIR)/final.v \
	    --top-spef $(FILL_BUILD)/spike_router/$${variant}_CORNER.spef \
	    --block-spef $(FILL_BUILD)/link_partition/$${variant}_CORNER.spef \
	    $(foreach mode,$(FILL_MODES),--mode $(mode)=$(CHECKS_ROOT)/constraints/spike_router.$(mode).sdc) \
	    --out $(FILL_BUILD)/flat_$$variant | tee $(FILL_BUILD)/flat_$$variant.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# Every part, each run even when an earlier one fails
fill-timing:
	@status=0; \
	for target in fill-timing-partition fill-timing-top fill-timing-flat; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target || { status=1; echo "fill timing: $$target FAILED"; }; \
	done; \
	echo "fill timing: tables in $(FILL_BUILD)"; \
	exit $$status

# Masks of the metal-only change: each level's final GDS against release 1.2's, layer by layer, with
# the fill. Any base layer that differs fails, and so does any layer named in GDS_XOR_FROZEN_LEVEL.
GDS_XOR_REFERENCE ?= $(CHECKS_ROOT)/build
GDS_XOR_BUILD ?= $(CHECKS_ROOT)/build/eco
GDS_XOR_FROZEN_link_partition ?=
GDS_XOR_FROZEN_spike_router ?=
GDS_XOR = $(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/gds_xor.py --threads 4

define gds_xor_level
	@mkdir -p $(GDS_XOR_BUILD)/$(1)/reports
	$(GDS_XOR) $(GDS_XOR_REFERENCE)/$(1)/final/final.gds $(GDS_XOR_BUILD)/$(1)/final/final.gds \
	  $(if $(GDS_XOR_FROZEN_$(1)),--frozen $(GDS_XOR_FROZEN_$(1))) --out $(GDS_XOR_BUILD)/$(1)/reports/gds_xor.txt
endef

.PHONY: check-gds-xor-partition check-gds-xor-top
check-gds-xor-partition:
	$(call gds_xor_level,link_partition)

check-gds-xor-top:
	$(call gds_xor_level,spike_router)

# Each check on its bad input must fail for the planted reason
FAULTS := $(CHECKS_BUILD)/faults
KIT_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
WORST_PATHS_CASE = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/worst_paths.py --run "the test case" \
  --level small_top=$(CHECKS_CASES)/worst_paths/good.rpt --flat-report $(CHECKS_CASES)/worst_paths/good.rpt
KIT_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CASE = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_handoff.py --def $(CHECKS_CASES)/handoff/final.def \
  --report $(CHECKS_CASES)/handoff/report.json --top small_block --cell-lef $(KIT_CELL_LEF) \
  --block $(CHECKS_CASES)/handoff/small_part.def $(CHECKS_CASES)/handoff/small_part.lef \
  --modes func --liberty $(KIT_SLOW_LIB) --budgets $(CHECKS_CASES)/handoff/small_block.toml \
  --constraints $(CHECKS_CASES)/handoff/constraints --out $(FAULTS)/handoff_sdc

own-check-faults:
	@echo "faults: wire fit, an extraction cut short, one without its fast corner, and no global route database"
	$(EXPECT) 'unparsed resistance line' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fit_wire_rc.py --level link_partition \
	  --odb $(CHECKS_CASES)/fit_wire_rc/none.odb --spef $(CHECKS_CASES)/fit_wire_rc/cut_slow.spef --out $(FAULTS)/fit_wire_rc
	$(EXPECT) 'fast corner extraction .* is missing' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fit_wire_rc.py --level link_partition \
	  --odb $(CHECKS_CASES)/fit_wire_rc/none.odb --spef $(CHECKS_CASES)/fit_wire_rc/alone_slow.spef --out $(FAULTS)/fit_wire_rc
	$(EXPECT) 'global route database .* is missing' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/fit_wire_rc.py --level link_partition \
	  --odb $(CHECKS_CASES)/fit_wire_rc/none.odb --spef $(CHECKS_CASES)/fit_wire_rc/good_slow.spef --out $(FAULTS)/fit_wire_rc
	@echo "faults: power report, a partition netlist cut off inside an instance"
	$(EXPECT) 'FAIL unparsed connection of clkbuf_0_clk_router' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/power_report.py \
	  --top-netlist $(CHECKS_CASES)/flat_timing/top.v --block-netlist $(CHECKS_CASES)/power_report/cut_short.v \
	  --top-spef $(CHECKS_CASES)/flat_timing/top.spef --block-spef $(CHECKS_CASES)/flat_timing/block.spef \
	  --top-slow-spef $(CHECKS_CASES)/flat_timing/top.spef --block-slow-spef $(CHECKS_CASES)/flat_timing/block.spef \
	  --sdc $(CHECKS_CASES)/flat_timing/too_fast.sdc --out $(FAULTS)/power_report
	@echo "faults: four-state, a valid flop without reset and a floating scan output"
	$(EXPECT) 'FAIL after reset' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_four_state.py \
	  $(CHECKS_CASES)/four_state/unreset_valid.v --name unreset_valid --out $(FAULTS)/four_state
	@echo "faults: scan shift, reset retiming without its test_mode bypass"
	$(EXPECT) 'FAIL chain 0: 3 flops, pattern never comes out whole' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_scan_chains.py $(CHECKS_CASES)/scan_chains/no_bypass.v --top small_block \
	  --chains 2 --name no_bypass --out $(FAULTS)/scan_chains
	@echo "faults: scan shift passes with the bypass, and through two block instances"
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_chains.py $(CHECKS_CASES)/scan_chains/bypass.v \
	  --top small_block --chains 2 --name bypass --out $(FAULTS)/scan_chains
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan_chains.py $(CHECKS_CASES)/scan_chains/small_top.v \
	  $(CHECKS_CASES)/scan_chains/bypass.v --top small_top --chains 2 --name small_top --out $(FAULTS)/scan_chains
	@echo "faults: scan inputs, one reaching a functional data pin and one a flop under another enable"
	$(EXPECT) 'FAIL small_block: 2 loads other than a scan flop.s SCD under scan_en' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_scan_inputs.py $(CHECKS_CASES)/scan_inputs/functional_use.v --top small_block
	@echo "faults: static drop, two levels that pass alone and exceed 3% together"
	$(EXPECT) 'FAIL sum 1.4200% \+ 1.6100% = 3.0300%' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_ir_sum.py \
	  --partition $(CHECKS_CASES)/ir_sum/partition.json --top $(CHECKS_CASES)/ir_sum/top.json
	@echo "faults: current density, a Metal5 strap and a TopVia1 pair over their limits"
	$(EXPECT) 'FAIL VDD: no wire or via over its layer.s limit \(2 over\)' $(CURRENT_DENSITY) \
	  --ir $(CHECKS_CASES)/current_density/over --def $(CHECKS_CASES)/current_density/grid.def
	@echo "faults: TopMetal2, two wide straps 4 um apart over 100 um"
	$(EXPECT) 'FAIL a line wider than 5.0 um is closer than 5.0 um .* at 1 places' $(KLAYOUT_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_tm2_spacing.py $(CHECKS_CASES)/tm2_spacing/close_straps.txt --expect-shapes
	@echo "faults: seam DRC, a partition's fill 0.22 um from a top wire that reaches inside its outline"
	$(EXPECT) 'FAIL markers within 5.0 um of a link_partition outline: M2Fil.c 1$$' $(KLAYOUT_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_seam_drc.py $(CHECKS_CASES)/seam_drc/fill_at_pin.txt --block link_partition \
	  --count 1 --threads 1 --out $(FAULTS)/seam_drc
	@echo "faults: seam DRC, a block's fill 0.22 um from its own wire by its north edge, the block placed away from the origin"
	$(EXPECT) 'FAIL markers within 5.0 um of a link_partition outline: M2Fil.c 1$$' $(KLAYOUT_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_seam_drc.py $(CHECKS_CASES)/seam_drc/fill_in_block.txt --block link_partition \
	  --count 1 --threads 1 --out $(FAULTS)/seam_drc_block
	@echo "faults: clock path slew, a slow clock edge against a tight limit"
	$(EXPECT) 'FAIL func slow: clock pin slew within the limit, 2 pins over' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_clock_slew.py --constraints $(CHECKS_CASES)/clock_slew \
	  --mode func=$(CHECKS_CASES)/clock_slew/slow_clock.sdc --netlist $(CHECKS_CASES)/clock_slew/tree.v --top tree \
	  --no-parasitics --out $(FAULTS)/clock_slew
	@echo "faults: pin order, two pins swapped in the committed file"
	$(EXPECT) 'FAIL .*swapped.pins differs from the final layout' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/pin_order.py $(CHECKS_CASES)/pin_order/block.def --check $(CHECKS_CASES)/pin_order/swapped.pins
	@echo "faults: flat timing, a clock too fast for a path across two block instances"
	$(EXPECT) 'FAIL func slow: setup worst slack -' $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_flat_timing.py \
	  --top-netlist $(CHECKS_CASES)/flat_timing/top.v --block-netlist $(CHECKS_CASES)/flat_timing/block.v \
	  --top-spef $(CHECKS_CASES)/flat_timing/top.spef --block-spef $(CHECKS_CASES)/flat_timing/block.spef \
	  --top small_top --instances "u_block0 u_block1" --mode func=$(CHECKS_CASES)/flat_timing/too_fast.sdc \
	  --out $(FAULTS)/flat_timing
	@echo "faults: flat timing, both levels' layouts missing"
	$(EXPECT) 'FAIL cannot run until both levels have final netlists and SPEF' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/check_flat_timing.py --top-netlist $(FAULTS)/none/top.v --block-netlist $(FAULTS)/none/block.v \
	  --top-spef $(FAULTS)/none/CORNER.spef --block-spef $(FAULTS)/none/CORNER.spef --mode func=$(CHECKS_CASES)/flat_timing/too_fast.sdc
	@echo "faults: worst paths, a report that reads, and one with a delay that does not"
	$(WORST_PATHS_CASE) --level small_block=$(CHECKS_CASES)/worst_paths/good.rpt --out $(FAULTS)/worst_paths/good.rst
	$(EXPECT) 'FAIL .*unparsed.rpt:18: unparsed line' $(WORST_PATHS_CASE) \
	  --level small_block=$(CHECKS_CASES)/worst_paths/unparsed.rpt --out $(FAULTS)/worst_paths/unparsed.rst
	@echo "faults: worst paths, a report cut short, a stage report that disagrees, and a missing report"
	$(EXPECT) 'FAIL .*truncated.rpt: no closing line' $(WORST_PATHS_CASE) \
	  --level small_block=$(CHECKS_CASES)/worst_paths/truncated.rpt --out $(FAULTS)/worst_paths/truncated.rst
	$(EXPECT) 'FAIL small_block setup: worst slack \+1.349 ns here, 1.400 ns in' $(WORST_PATHS_CASE) \
	  --level small_block=$(CHECKS_CASES)/worst_paths/good.rpt --stage-report small_block=$(CHECKS_CASES)/worst_paths/stage.rpt \
	  --out $(FAULTS)/worst_paths/stage.rst
	$(EXPECT) 'FAIL cannot run without small_block report' $(WORST_PATHS_CASE) \
	  --level small_block=$(FAULTS)/none/worst_paths.rpt --out $(FAULTS)/worst_paths/missing.rst
	@echo "faults: hand-off, a small package that matches its layout and signoff run"
	$(HANDOFF_CASE) --package $(CHECKS_CASES)/handoff/good
	@echo "faults: hand-off, a pin moved in the LEF, a GDS that the signoff run never saw, and a pin without"
	@echo "faults: its gate area beside one whose gate area leaves out the block behind it"
	rm -rf $(FAULTS)/handoff
	$(foreach case,moved_pin stale_gds antenna_areas changed_delay helper_sdc,mkdir -p $(FAULTS)/handoff/$(case) && \
	  cp -r $(CHECKS_CASES)/handoff/good/. $(FAULTS)/handoff/$(case) && cp -r $(CHECKS_CASES)/handoff/$(case)/. $(FAULTS)/handoff/$(case);)
	$(EXPECT) 'FAIL pins: 1 difference between the LEF.s signal pins and the final DEF.s PINS' $(HANDOFF_CASE) \
	  --package $(FAULTS)/handoff/moved_pin
	$(EXPECT) 'FAIL signoff: .*stale_gds/gds/small_block.gds has sha256 [0-9a-f]+, the signoff run recorded' $(HANDOFF_CASE) \
	  --package $(FAULTS)/handoff/stale_gds
	$(EXPECT) 'FAIL antenna: 2 differences between the antenna areas of small_block.lef and the cells' $(HANDOFF_CASE) \
	  --package $(FAULTS)/handoff/antenna_areas
	@echo "faults: hand-off, an SDC with one output delay off its budget, and the committed SDC that sources"
	@echo "faults: the sign-off installation's helper"
	$(EXPECT) 'FAIL sdc small_block.func: 1 difference between the port delays' $(HANDOFF_CASE) \
	  --package $(FAULTS)/handoff/changed_delay
	$(EXPECT) 'FAIL sdc small_block.func: small_block.func.sdc is not plain SDC' $(HANDOFF_CASE) \
	  --package $(FAULTS)/handoff/helper_sdc
	@echo "faults: hand-off, the package of a layout whose signoff run failed"
	$(EXPECT) 'FAIL signoff: the signoff run in .*failed_run.json read this layout and gave FAIL, not PASS' $(HANDOFF_CASE) \
	  --package $(CHECKS_CASES)/handoff/good --report $(CHECKS_CASES)/handoff/failed_run.json
	@echo "faults: fill timing, fill only inside a placed cell, a negative slack with fill and an unread line"
	$(EXPECT) 'FAIL no metal fill in the top cell' $(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/fill_shapes.py \
	  $(CHECKS_CASES)/fill_timing/cell_fill.txt --top small_block --out $(FAULTS)/fill_timing/cell_fill.txt
	$(EXPECT) 'FAIL small_block func setup at slow: worst slack with fill -0.012 ns' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/fill_timing_table.py --level small_block --modes func \
	  --dir $(CHECKS_CASES)/fill_timing/negative --out $(FAULTS)/fill_timing/negative.txt
	rm -rf $(FAULTS)/fill_timing/unparsed && mkdir -p $(FAULTS)/fill_timing/unparsed
	cp $(CHECKS_CASES)/fill_timing/negative/*.slack $(FAULTS)/fill_timing/unparsed/
	echo "hold u_c/D" >> $(FAULTS)/fill_timing/unparsed/fill_func_fast.slack
	$(EXPECT) 'FAIL small_block func hold at fast: .*fill_func_fast.slack line 5 unparsed' $(CHECKS_PYTHON) \
	  $(CHECKS_ROOT)/scripts/fill_timing_table.py --level small_block --modes func \
	  --dir $(FAULTS)/fill_timing/unparsed --out $(FAULTS)/fill_timing/unparsed.txt
	@echo "faults: GDS XOR, a metal change that passes, an Activ rectangle moved in a cell placed twice, a change"
	@echo "faults: on a frozen layer and a missing file"
	$(KLAYOUT_PYTHON) $(CHECKS_CASES)/gds_xor/make_layouts.py $(FAULTS)/gds_xor
	$(GDS_XOR) $(FAULTS)/gds_xor/reference.gds $(FAULTS)/gds_xor/metal_change.gds
	$(EXPECT) 'FAIL base layer Activ.drawing \(1/0\) differs: 2.000 um2 in 4 polygons' $(GDS_XOR) \
	  $(FAULTS)/gds_xor/reference.gds $(FAULTS)/gds_xor/moved_activ.gds
	$(EXPECT) 'FAIL frozen layer Metal3.drawing \(30/0\) differs' $(GDS_XOR) $(FAULTS)/gds_xor/reference.gds \
	  $(FAULTS)/gds_xor/metal_change.gds --frozen Metal3
	$(EXPECT) 'FAIL cannot read .*none.gds: no such file' $(GDS_XOR) $(FAULTS)/gds_xor/reference.gds $(FAULTS)/none/none.gds
	@echo "faults: every own check failed on its bad input"
