# Release 1.3, a metal-only change on release 1.2

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/release_1_3.patch
ECO_TREES := rtl tb model tests designs

.PHONY: eco-source eco-model-test eco-bench eco-bench-release-1-2

# Patch a copy of the sources
# The tree keeps release 1.2's RTL and bench, so that make still builds release 1.2; release 1.3's
# RTL, bench and model are this copy.
eco-source: $(ECO_SOURCE)/.patched

$(ECO_BUILD)/stamps/source.sha256: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $$(git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f | sort)

$(ECO_SOURCE)/.patched: $(ECO_BUILD)/stamps/source.sha256
	@echo "eco: patching a copy of $(ECO_TREES) with $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCE).partial && mkdir -p $(ECO_SOURCE).partial
	@cp -r $(ECO_TREES) $(ECO_SOURCE).partial/
	@patch -d $(ECO_SOURCE).partial -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	@rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).partial $(ECO_SOURCE)
	@touch $@

# Reference model tests of release 1.3, against the copy's own routing vectors
eco-model-test: eco-source
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -p no:cacheprovider -v

# Bench of release 1.3 at both levels
eco-bench: eco-source
	signoff run signoff/eco/link_partition.toml --only lock,design,bench --out build/signoff/link_partition-eco.bench
	signoff run signoff/eco/spike_router.toml --only lock,design,bench --out build/signoff/spike_router-eco.bench

# Run release 1.3's bench on release 1.2's port registers, which hold the last double error
# The first-error run must fail on ECC_STATUS, and so must the two runs whose ECC_STATUS checks
# changed with the rule (errors and vectors), so that no run passes.
ECO_RELEASE_1_2_LOG := $(ECO_BUILD)/release_1_2_rtl.txt

eco-bench-release-1-2: eco-source
	@mkdir -p $(ECO_BUILD)
	@set -o pipefail; $(EXPECT) 'fail run/test=ecc_first: BENCH FAIL ecc_first cycle [0-9]+: two double errors: link0 ECC_STATUS reads' \
	  signoff run eco/spike_router_release_1_2.toml --only design,bench -j 4 --out build/signoff/spike_router-release-1-2-rtl \
	  | tee $(ECO_RELEASE_1_2_LOG)
	@grep -Eq 'bench +0 of 3 items passed' $(ECO_RELEASE_1_2_LOG) || \
	  { echo "eco: FAIL, a run of the bench passed on release 1.2's port registers"; exit 1; }
	@echo "eco: every run of the bench fails on release 1.2's port registers"
