# Stuck-at scan test: model, random patterns, fault simulation, top-off, responses, coverage

STUCK_AT := build/dft
STUCK_AT_THREADS ?= 8
STUCK_AT_PYTHON ?= python3
STUCK_AT_CXX ?= g++

# Routed netlists and chains of the test: the tile of release 1.1 and the top of the third ECO
STUCK_AT_TILE_V ?= build/ime_tile/final/ime_tile.v
STUCK_AT_TILE_CHAINS ?= build/ime_tile/flow/results/asap7/ime_tile/base/scan_chains.txt
STUCK_AT_TOP_V ?= build/ime_eco3/final/ime.v
STUCK_AT_TOP_CHAINS ?= build/ime_eco3/final/scan_chains.txt

# Cell functions from the kit's Liberty, read where it lies
STUCK_AT_LIBERTY := $(call cell_libs,SS)

# Seeds and pattern counts of each level (dft/seeds.txt)
seed_field = $(shell awk '$$1 == "$(1)" { print $$$(2) }' dft/seeds.txt)

STUCK_AT_ENGINE := $(STUCK_AT)/engine

$(STUCK_AT_ENGINE): dft/engine.cc
	mkdir -p $(@D)
	$(STUCK_AT_CXX) -O2 -std=c++17 -pthread -o $@ $<

# Steps of a run: $(1) run name (dft/seeds.txt), $(2) level (tile or flat),
# $(3) netlists and chains as options, $(4) their files
define stuck_at_level

$(STUCK_AT)/$(1)/model.txt: dft/circuit.py dft/count_faults.py scripts/scan_flush.py $(4)
	mkdir -p $$(@D)
	$(STUCK_AT_PYTHON) dft/circuit.py $(2) $(3) --liberty $(STUCK_AT_LIBERTY) --out $$(@D) \
	  > $$(@D)/model.log 2>&1 || { tail -20 $$(@D)/model.log; exit 1; }
	tail -4 $$(@D)/model.log
	$(STUCK_AT_PYTHON) dft/count_faults.py --model $$@ $(3) --liberty $(STUCK_AT_LIBERTY) || { rm -f $$@; exit 1; }

# Random patterns from the level's LFSR seeds
$(STUCK_AT)/$(1)/lfsr.pat: $(STUCK_AT)/$(1)/model.txt $(STUCK_AT_ENGINE) dft/seeds.txt
	$(STUCK_AT_ENGINE) generate --model $$< --level $(2) --count $$(call seed_field,$(1),2) \
	  --seed $$(call seed_field,$(1),3) --out $$@

# Fault simulation of the chain test and the random patterns
$(STUCK_AT)/$(1)/state_lfsr.txt: $(STUCK_AT)/$(1)/lfsr.pat
	$(STUCK_AT_ENGINE) simulate --model $$(@D)/model.txt --patterns $$< --threads $(STUCK_AT_THREADS) \
	  --curve $$(@D)/curve.txt --state $$@ > $$(@D)/simulate.log 2>&1; status=$$$$?; cat $$(@D)/simulate.log; exit $$$$status

# Deterministic top-off of the faults left
$(STUCK_AT)/$(1)/state.txt: $(STUCK_AT)/$(1)/state_lfsr.txt
	$(STUCK_AT_ENGINE) topoff --model $$(@D)/model.txt --state $$< --threads $(STUCK_AT_THREADS) --level $(2) \
	  --seed $$(call seed_field,$(1),3) --backtracks $$(call seed_field,$(1),4) \
	  --retry-backtracks $$(call seed_field,$(1),5) --chunk $$(call seed_field,$(1),6) \
	  --offset $$$$(( $$(call seed_field,$(1),2) + 1 )) \
	  --out $$(@D)/topoff.pat --state-out $$@ > $$(@D)/topoff.log 2>&1; status=$$$$?; cat $$(@D)/topoff.log; exit $$$$status

# Good responses of every pattern; no pattern may detect a fault proven untestable
$(STUCK_AT)/$(1)/patterns.txt: $(STUCK_AT)/$(1)/state.txt
	$(STUCK_AT_ENGINE) respond --model $$(@D)/model.txt --patterns $$(@D)/lfsr.pat,$$(@D)/topoff.pat \
	  --level $(2) --state $$< --threads $(STUCK_AT_THREADS) --out $$@ > $$(@D)/respond.log 2>&1; status=$$$$?; cat $$(@D)/respond.log; exit $$$$status

# Coverage by class and unit against the aims
$(STUCK_AT)/$(1)/coverage.txt: $(STUCK_AT)/$(1)/patterns.txt dft/report.py
	$(STUCK_AT_PYTHON) dft/report.py $(2) --dir $$(@D) --out $$@ > $$(@D)/report.log; status=$$$$?; \
	  cat $$(@D)/report.log; [ $$$$status -le 1 ] || { rm -f $$@; exit 1; }

.PHONY: stuck-at-model-$(1) stuck-at-patterns-$(1) stuck-at-faultsim-$(1) stuck-at-topoff-$(1) stuck-at-$(1)
stuck-at-model-$(1): $(STUCK_AT)/$(1)/model.txt
stuck-at-patterns-$(1): $(STUCK_AT)/$(1)/lfsr.pat
stuck-at-faultsim-$(1): $(STUCK_AT)/$(1)/state_lfsr.txt
stuck-at-topoff-$(1): $(STUCK_AT)/$(1)/patterns.txt

# Coverage report; fails where an aim is missed or the report could not be made
stuck-at-$(1): $(STUCK_AT)/$(1)/coverage.txt
	@grep -q '^stuck-at $(2): PASS' $$<

endef

# The tile's rst_n is a synchronous input that the tester drives like any
# other, while the block's two resets are asynchronous and stay released
STUCK_AT_TILE_OPTIONS := --tile-netlist $(STUCK_AT_TILE_V) --tile-chains $(STUCK_AT_TILE_CHAINS) --held-high
$(eval $(call stuck_at_level,tile,tile,$(STUCK_AT_TILE_OPTIONS),$(STUCK_AT_TILE_V) $(STUCK_AT_TILE_CHAINS)))

# The short run of continuous integration: the tile with fewer random patterns
$(eval $(call stuck_at_level,tile_short,tile,$(STUCK_AT_TILE_OPTIONS),$(STUCK_AT_TILE_V) $(STUCK_AT_TILE_CHAINS)))

$(eval $(call stuck_at_level,flat,flat,--tile-netlist $(STUCK_AT_TILE_V) --tile-chains $(STUCK_AT_TILE_CHAINS) \
  --top-netlist $(STUCK_AT_TOP_V) --top-chains $(STUCK_AT_TOP_CHAINS) --macro-models sim/fakeram7_256x256.sv,\
  $(STUCK_AT_TILE_V) $(STUCK_AT_TILE_CHAINS) $(STUCK_AT_TOP_V) $(STUCK_AT_TOP_CHAINS)))

# Patterns and coverage reports in the hand-off
STUCK_AT_HANDOFF := build/handoff/test
STUCK_AT_HANDOFF_FILES := $(foreach level,tile flat,$(STUCK_AT_HANDOFF)/$(level)_scan_patterns.txt.gz \
  $(STUCK_AT_HANDOFF)/$(level)_coverage.txt)

$(STUCK_AT_HANDOFF)/%_scan_patterns.txt.gz: $(STUCK_AT)/%/patterns.txt
	mkdir -p $(@D)
	gzip -n -c $< > $@

$(STUCK_AT_HANDOFF)/%_coverage.txt: $(STUCK_AT)/%/coverage.txt
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff-test check-handoff-test
handoff-test: $(STUCK_AT_HANDOFF_FILES)
handoff: handoff-test
check-handoff: check-handoff-test

# Each pattern file reads back whole, with the counts of its coverage report
check-handoff-test: $(STUCK_AT_HANDOFF_FILES)
	$(STUCK_AT_PYTHON) dft/check_patterns.py $(foreach level,tile flat,--level $(level) \
	  $(STUCK_AT_HANDOFF)/$(level)_scan_patterns.txt.gz $(STUCK_AT_HANDOFF)/$(level)_coverage.txt)

# The checks above, each seen to fail on a bad input
STUCK_AT_SELF_RUN ?= tile
.PHONY: stuck-at-self-check
stuck-at-self-check: $(STUCK_AT)/$(STUCK_AT_SELF_RUN)/coverage.txt
	STUCK_AT_TILE_V=$(STUCK_AT_TILE_V) STUCK_AT_TOP_V=$(STUCK_AT_TOP_V) STUCK_AT_LIBERTY="$(STUCK_AT_LIBERTY)" \
	  bash dft/self_check.sh $(STUCK_AT)/$(STUCK_AT_SELF_RUN) $(STUCK_AT_ENGINE)
