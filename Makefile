# Bhujang-ER spike router
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export THREADS

# Stage fragments
-include flow/flow.mk
-include flow/spike_router/top.mk
-include eco/eco.mk
-include flow/eco.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: help ci lock bench mutants signoff signoff-release-1-2

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol models (rumur, outside CI)"
	@echo "make signoff   release 1.3 from a clean checkout: release 1.2's databases, the metal-only patch, signoff, own checks, hand-off views and timing records"
	@echo "make signoff-release-1-2   release 1.2 alone, with its own signoff"
	@echo "make handoff   the block's GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff"
	@echo "make place-partition views-partition place-top final-top    the flow stages by level"

# Landing checks
ci:
	bash scripts/ci_steps.sh

lock:
	signoff lock

bench:
	signoff run signoff/link_partition.toml --only lock,design,bench --out build/signoff/link_partition.bench
	signoff run signoff/spike_router.toml --only lock,design,bench --out build/signoff/spike_router.bench

mutants:
	signoff run signoff/spike_router.toml --only mutants --out build/signoff/spike_router.mutants

# Release 1.3: release 1.2's databases, checked against their manifest, with the metal-only patch
# of eco/, then signoff, the project's own checks, the hand-off package and the timing records
# (RECORD=1 renews the signoff figures, as a release run does)
# Each step runs even when an earlier one fails, so that one run shows every miss, and the records
# after the top's signoff run side by side, since they read only what it left. The partition's
# views are made in an invocation of their own once it is routed, because make chooses between the
# placed and the routed partition's views when it starts. The partition's fill then needs the
# top's route, which check-release-1-2 builds.
signoff:
	@status=0; \
	$(MAKE) routed-partition && $(MAKE) views-partition || status=1; \
	$(MAKE) check-release-1-2 || status=1; \
	$(MAKE) eco-signoff-partition RECORD=$(RECORD) || status=1; \
	$(MAKE) eco-signoff-top RECORD=$(RECORD) || status=1; \
	$(MAKE) -k -j5 --output-sync=target eco-own-checks eco-handoff eco-worst-paths eco-fill-timing eco-reports \
	  WORST_PATHS_RUN="$(WORST_PATHS_RUN)" || status=1; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# Release 1.2 alone, as it was signed off
signoff-release-1-2:
	@status=0; \
	$(MAKE) routed-partition && $(MAKE) views-partition || status=1; \
	$(MAKE) signoff-partition || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) fill-timing || status=1; \
	echo "signoff: make signoff-release-1-2 ends with status $$status"; \
	exit $$status
