# Bhujang-ER spike router
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export THREADS

# Stage fragments
# The metal-only change's fragments (eco/eco.mk, flow/eco.mk) build release 1.3 on release 1.2's
# database and run at that release's record commit (README, Releases); release 1.4 is a new
# layout, so they are not part of this build.
-include flow/flow.mk
-include flow/spike_router/top.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: help ci lock bench mutants signoff reports pictures

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol models (rumur, outside CI)"
	@echo "make signoff   release 1.4 from a clean checkout: both levels, signoff, own checks, hand-off views, records and reports"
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

# Release 1.4 from a clean checkout: both levels through signoff, the project's own checks, the
# hand-off package, the timing records, the reports and the pictures (RECORD=1 renews the signoff
# figures, as a release run does)
# Each step runs even when an earlier one fails, so that one run shows every miss, and the records
# after the top's signoff run side by side, since they read only what it left. The partition's
# views are made in an invocation of their own once it is routed, because make chooses between the
# placed and the routed partition's views when it starts.
signoff:
	@status=0; \
	$(MAKE) routed-partition && $(MAKE) views-partition || status=1; \
	$(MAKE) signoff-partition RECORD=$(RECORD) || status=1; \
	$(MAKE) signoff-top RECORD=$(RECORD) || status=1; \
	$(MAKE) -k -j5 --output-sync=target own-checks handoff worst-paths fill-timing reports pictures \
	  WORST_PATHS_RUN="$(WORST_PATHS_RUN)" || status=1; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# Reports with no limit, each run even when an earlier one fails
# The timing model reads the top's views, so they are brought up to date first: run beside the
# hand-off in one make, the report once read views that their stages were still writing.
reports: $(TOP_VIEW_LIBS)
	@status=0; \
	for target in timing-model clock-edge power-split power-report antenna-strict; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "reports: $$target FAILED"; }; \
	done; \
	exit $$status

pictures: picture-partition picture-top picture-final-top
