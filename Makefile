# Bhujang-ER spike router
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export THREADS

# Stage fragments
-include flow/flow.mk
-include flow/spike_router/top.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: help ci lock bench mutants signoff

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     protocol models (rumur, outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff"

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
