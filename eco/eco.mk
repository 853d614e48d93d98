# Metal-only change on the released database: sources of the change

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_TREES := rtl tb model tests designs

# The change's patch of RTL, bench and model, if it has one
ECO_PATCH ?= $(wildcard eco/change.patch)

.PHONY: eco-source eco-model-test eco-bench

# Patch a copy of the sources
# The tree keeps the released RTL, so that make still builds the release that the change starts
# from; the change's RTL, bench and model are this copy. The copy's design files name its own
# sources, so that synthesis and signoff read the copy.
eco-source: $(ECO_SOURCE)/.patched

$(ECO_BUILD)/stamps/source.sha256: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $$(git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f | sort)

$(ECO_SOURCE)/.patched: $(ECO_BUILD)/stamps/source.sha256
	@rm -rf $(ECO_SOURCE).partial && mkdir -p $(ECO_SOURCE).partial
	@cp -r $(ECO_TREES) $(ECO_SOURCE).partial/
	@echo "eco: $(if $(ECO_PATCH),patching a copy of $(ECO_TREES) with $(ECO_PATCH),copying $(ECO_TREES) unchanged as there is no eco/change.patch)"
	$(if $(ECO_PATCH),@patch -d $(ECO_SOURCE).partial -p1 --no-backup-if-mismatch -s < $(ECO_PATCH))
	@sed -i -e 's,"\(rtl\|tb\|tests\)/,"$(ECO_SOURCE)/\1/,' \
	  -e 's,"+test=vectors","+test=vectors +vector_folder=$(ECO_SOURCE)/tests/cases/routing",' \
	  $(ECO_SOURCE).partial/designs/*.json
	@rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).partial $(ECO_SOURCE)
	@touch $@

# Reference model tests of the change, against the copy's own routing vectors
eco-model-test: eco-source
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -p no:cacheprovider -v

# Bench of the change at both levels
eco-bench: eco-source
	signoff run signoff/eco/link_partition.toml --only lock,design,bench --out build/signoff/link_partition-eco.bench
	signoff run signoff/eco/spike_router.toml --only lock,design,bench --out build/signoff/spike_router-eco.bench
