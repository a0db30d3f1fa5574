# Noise margins and ngspice crosstalk cross-checks

SPICE_PYTHON ?= python3
SPICE_BUILD := build/spice

# One victim per call: make spice-crosstalk SPICE_NET=net401 SPICE_MODE=delay
SPICE_LEVEL ?= ime_tile
SPICE_NET ?= net401
SPICE_MODE ?= glitch
SPICE_CORNER ?= SS
SPICE_TIMING_MODE ?= func
SPICE_NETLIST_ime_tile := build/ime_tile/final/ime_tile.v
SPICE_NETLIST_ime_eco := build/ime_eco/final/ime.v
SPICE_SPEF ?= build/crosstalk/spef/$(SPICE_LEVEL).spef
SPICE_SLEWS ?= $(wildcard build/crosstalk/$(SPICE_LEVEL)/$(SPICE_TIMING_MODE)_$(SPICE_CORNER)/nets.tsv)

SPICE_CASES := tests/cases/spice_pair

.PHONY: noise-margins spice-crosstalk spice-check

noise-margins:
	$(SPICE_PYTHON) si/noise_margin.py --margins si/noise_margins.tsv --out $(SPICE_BUILD)/noise_margin.tsv

spice-crosstalk:
	$(SPICE_PYTHON) si/spice_crosstalk.py --netlist $(SPICE_NETLIST_$(SPICE_LEVEL)) --spef $(SPICE_SPEF) \
	  --net $(SPICE_NET) --mode $(SPICE_MODE) --corner $(SPICE_CORNER) --level $(SPICE_LEVEL) \
	  $(if $(SPICE_SLEWS),--slews $(SPICE_SLEWS))

# Run both scripts on the small coupled pair, then on inputs that must fail:
# a cell that the kit lacks, a pin that the cell lacks and a net that the
# SPEF lacks
spice-check:
	@set -e; out=$(SPICE_BUILD)/selfcheck; rm -rf $$out; mkdir -p $$out; \
	echo "spice-check: coupled pair, glitch and delay at SS"; \
	$(SPICE_PYTHON) si/spice_crosstalk.py --netlist $(SPICE_CASES)/pair.v --spef $(SPICE_CASES)/pair.spef \
	  --net victim --mode glitch --corner SS --slews $(SPICE_CASES)/pair_slews.tsv --out $$out; \
	$(SPICE_PYTHON) si/spice_crosstalk.py --netlist $(SPICE_CASES)/pair.v --spef $(SPICE_CASES)/pair.spef \
	  --net victim --mode delay --corner SS --slews $(SPICE_CASES)/pair_slews.tsv --out $$out; \
	echo "spice-check: noise margins of the pair's cells at SS"; \
	$(SPICE_PYTHON) si/noise_margin.py $(SPICE_CASES)/pair.v --corners SS --out $$out/noise_margin.tsv; \
	sed 's/INVx1_ASAP7_75t_R/INVx9_ASAP7_75t_R/' $(SPICE_CASES)/pair.v > $$out/unknown.v; \
	sed 's/INVx1_ASAP7_75t_R/INVx9_ASAP7_75t_R/' $(SPICE_CASES)/pair.spef > $$out/unknown.spef; \
	sed 's/BUFx2_ASAP7_75t_R u_victim_load/SDFHx9_ASAP7_75t_R u_victim_load/' $(SPICE_CASES)/pair.v > $$out/unknown_flop.v; \
	for bad in \
	  "si/spice_crosstalk.py --netlist $$out/unknown.v --spef $$out/unknown.spef --net victim --mode glitch --out $$out" \
	  "si/spice_crosstalk.py --netlist $(SPICE_CASES)/pair.v --spef $(SPICE_CASES)/pair.spef --net absent --mode glitch --out $$out" \
	  "si/noise_margin.py $$out/unknown_flop.v --corners SS --out $$out/bad.tsv" \
	  "si/noise_margin.py --case INVx1_ASAP7_75t_R:B:low --corners SS --out $$out/bad.tsv"; do \
	  echo "spice-check: must fail: $$bad"; \
	  if $(SPICE_PYTHON) $$bad; then echo "spice-check: FAILED, a bad input passed"; exit 1; fi; \
	done; \
	echo "spice-check: passed"

# The cross-checks of the crosstalk record: delay victims against the timer's
# stage changes and glitch victims against the noise bound, at SS and FF,
# with the timer's slews of the func mode
SPICE_DELAY_VICTIMS ?= net1374 net121 _17438_
SPICE_GLITCH_VICTIMS ?= net859 net308 net284
SPICE_VICTIM_OUT ?= build/crosstalk/spice

.PHONY: spice-victims
spice-victims:
	@mkdir -p $(SPICE_VICTIM_OUT); failed=""; \
	for corner in SS FF; do \
	  for net in $(SPICE_DELAY_VICTIMS); do \
	    echo "spice-victims: tile $$net, delay, $$corner"; \
	    $(SPICE_PYTHON) si/spice_crosstalk.py --netlist $(SPICE_NETLIST_ime_tile) --spef build/crosstalk/spef/ime_tile.spef \
	      --net $$net --corner $$corner --mode delay --slews build/crosstalk/tile/func_$$corner/nets.tsv --jobs 4 \
	      --out $(SPICE_VICTIM_OUT)/tile_$${net}_$${corner}_delay > $(SPICE_VICTIM_OUT)/tile_$${net}_$${corner}_delay.log 2>&1 \
	      || failed="$$failed $$net/$$corner"; \
	    grep "largest" $(SPICE_VICTIM_OUT)/tile_$${net}_$${corner}_delay.log; \
	  done; \
	  for net in $(SPICE_GLITCH_VICTIMS); do \
	    echo "spice-victims: tile $$net, glitch, $$corner"; \
	    $(SPICE_PYTHON) si/spice_crosstalk.py --netlist $(SPICE_NETLIST_ime_tile) --spef build/crosstalk/spef/ime_tile.spef \
	      --net $$net --corner $$corner --mode glitch --slews build/crosstalk/tile/func_$$corner/nets.tsv --jobs 4 \
	      --out $(SPICE_VICTIM_OUT)/tile_$${net}_$${corner}_glitch > $(SPICE_VICTIM_OUT)/tile_$${net}_$${corner}_glitch.log 2>&1 \
	      || failed="$$failed $$net/$$corner"; \
	    grep "largest" $(SPICE_VICTIM_OUT)/tile_$${net}_$${corner}_glitch.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "spice-victims: failed:$$failed"; exit 1; fi

# The ngspice check of every counting net that the noise bound puts over its
# margin, on the fixed tile at SS and FF (about half an hour a corner)
SPICE_NOISE_TILE_DIR ?= build/si/ime_tile/final
SPICE_NOISE_CROSSTALK ?= build/si/crosstalk
SPICE_NOISE_BOUND ?= build/si/noise

.PHONY: spice-noise
spice-noise:
	@failed=""; \
	for corner in SS FF; do \
	  $(SPICE_PYTHON) si/spice_noise.py --nets $(SPICE_NOISE_BOUND)/ime_tile/$$corner/nets.tsv \
	    --netlist $(SPICE_NOISE_TILE_DIR)/ime_tile.v --spef $(SPICE_NOISE_CROSSTALK)/spef/ime_tile.spef \
	    --corner $$corner --slews $(SPICE_NOISE_CROSSTALK)/tile/func_$$corner/nets.tsv --jobs 5 \
	    --out $(SPICE_NOISE_BOUND)/spice/$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "spice-noise: failed at$$failed"; exit 1; fi

# The top's clock victim: a leaf net of the clock tree with its eight
# strongest aggressors, against the timer's stage change (make stage-delay)
SPICE_CLOCK_VICTIM ?= clknet_leaf_2__13299_

.PHONY: spice-clock-victim
spice-clock-victim:
	@mkdir -p $(SPICE_VICTIM_OUT); failed=""; \
	for corner in SS FF; do \
	  echo "spice-clock-victim: top $(SPICE_CLOCK_VICTIM), delay, $$corner"; \
	  $(SPICE_PYTHON) si/spice_crosstalk.py --netlist $(SPICE_NETLIST_ime_eco) --spef build/crosstalk/spef/ime.spef \
	    --net $(SPICE_CLOCK_VICTIM) --corner $$corner --mode delay --count 8 --level ime_eco \
	    --slews build/crosstalk/top/func_$$corner/nets.tsv --jobs 3 \
	    --out $(SPICE_VICTIM_OUT)/top_clock_$$corner > $(SPICE_VICTIM_OUT)/top_clock_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep "largest" $(SPICE_VICTIM_OUT)/top_clock_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "spice-clock-victim: failed:$$failed"; exit 1; fi

# The ngspice check of the fixed top's counting nets over their margin: only
# the worst SPICE_NOISE_TOP_WORST by bound against margin, so the step fails
# as a partial check while any net over its margin is left
SPICE_NOISE_TOP_DIR ?= build/si/ime/final
SPICE_NOISE_TOP_WORST ?= 40

.PHONY: spice-noise-top
spice-noise-top:
	@failed=""; \
	for corner in SS FF; do \
	  $(SPICE_PYTHON) si/spice_noise.py --nets $(SPICE_NOISE_BOUND)/ime/$$corner/nets.tsv \
	    --netlist $(SPICE_NOISE_TOP_DIR)/ime.v --spef $(SPICE_NOISE_CROSSTALK)/spef/ime.spef \
	    --corner $$corner --slews $(SPICE_NOISE_CROSSTALK)/top/func_$$corner/nets.tsv --jobs 5 \
	    --worst $(SPICE_NOISE_TOP_WORST) --out $(SPICE_NOISE_BOUND)/spice_top/$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "spice-noise-top: failed at$$failed"; exit 1; fi
