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

.PHONY: help ci lock bench mutants signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol models (rumur, outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, signoff, own checks, hand-off views and timing records"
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

# Every level, signoff, the project's own checks, the hand-off package and the timing records
# Each step runs even when an earlier one fails, so that one run shows every miss. The partition's
# views are made in an invocation of their own once it is routed, because make chooses between the
# placed and the routed partition's views when it starts. The partition's fill then needs the
# top's route, which signoff-partition builds.
signoff:
	@status=0; \
	$(MAKE) routed-partition && $(MAKE) views-partition || status=1; \
	$(MAKE) signoff-partition || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) fill-timing || status=1; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status
