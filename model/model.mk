# Reference and protocol models

MODEL_PYTHON ?= python3
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 300
MODEL_BUILD := build/models/murphi
MODEL_NAMES := bus_credit merge_cycle
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-test vectors model-tools

# Reference model tests
model-test:
	@$(MODEL_PYTHON) -c 'import pytest' 2>/dev/null || $(MODEL_PYTHON) -m pip install --quiet pytest
	cd model && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -p no:cacheprovider -v

# Routing vectors for the testbench
vectors:
	$(MODEL_PYTHON) model/make_vectors.py

# Install rumur from the Debian archive when it is missing
model-tools:
	@if ! command -v rumur >/dev/null; then \
	  echo "model: installing rumur"; \
	  apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur >/dev/null; \
	fi
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }

# Protocol models: generate, compile and run each verifier
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: $$name: generating"; \
	  rumur --threads $(MODEL_THREADS) --colour off --set-capacity 1000000000 \
	    --output $(MODEL_BUILD)/$$name.c model/murphi/$$name.m || { failed=1; continue; }; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  echo "model: $$name: checking, at most $(MODEL_TIME_LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name: PASS in $$seconds s, $$summary"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAIL, time limit reached after $$seconds s"; failed=1; \
	  else \
	    echo "model: $$name: FAIL (exit $$status) in $$seconds s, see $(MODEL_BUILD)/$$name.log"; \
	    grep -E -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | sed 's/^/    /'; \
	    grep -E 'cover .* not hit' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*/    /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
