# Four-row build: Poppy against the model, gatesyn of both levels

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
POPPY ?= poppy
ROWS4_PYTHON ?= python3
ROWS4_THREADS ?= 2
ROWS4_SYNTH_THREADS ?= 4
ROWS4_DIR := build/rows4

ROWS4_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ROWS4_TILE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ime_tile.json"))["files"]))')
ROWS4_SIM_FILES := $(ROWS4_TOP_FILES) sim/asap7_cells.sv sim/fakeram7_256x256.sv tests/rows4/ime_rows4_tb.sv
ROWS4_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
ROWS4_TILE_LIB ?= build/ime_tile/views/ime_tile_slow.lib

# Model case of the simulation
ROWS4_CASE := tests/cases/lfsr_seed2_r4.hex
ROWS4_MODEL_ARGS := --seed 2 --rows 4 --tag 7
ROWS4_PLUSARGS = +source=$(ROWS4_DIR)/source.hex +reference=$(ROWS4_DIR)/reference.hex +results=$(ROWS4_CASE)

.PHONY: rows4-sim rows4-sim-netlist rows4-synth

# Source and reference beats of the case
$(ROWS4_DIR)/source.hex $(ROWS4_DIR)/reference.hex &: $(wildcard model/*.py)
	mkdir -p $(ROWS4_DIR)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 $(ROWS4_PYTHON) -m model.ime_model $(ROWS4_MODEL_ARGS) \
	  --out $(ROWS4_DIR)/model_results.hex --source-out $(ROWS4_DIR)/source.hex --reference-out $(ROWS4_DIR)/reference.hex

# Pass only on a zero exit and the bench's own verdict line in log $(1)
rows4_verdict = status=$${PIPESTATUS[0]}; \
  if [ $$status -eq 0 ] && grep -q '^ROWS4 PASS$$' $(1) && ! grep -q '^ROWS4 FAIL' $(1); then \
    echo "4-row simulation passed, log $(1)"; \
  else \
    echo "4-row simulation FAILED (exit $$status), log $(1)"; exit 1; \
  fi

# Simulate the top at four rows and compare every result beat
rows4-sim: $(ROWS4_DIR)/source.hex $(ROWS4_DIR)/reference.hex
	printf '%s\n' $(ROWS4_SIM_FILES) > $(ROWS4_DIR)/sim_files.f
	$(POPPY) sim -D IME_SOURCE_ROWS=4 -f $(ROWS4_DIR)/sim_files.f --top ime_rows4_tb \
	  --threads $(ROWS4_THREADS) --build-threads $(ROWS4_THREADS) $(ROWS4_PLUSARGS) \
	  2>&1 | tee $(ROWS4_DIR)/sim.log; $(call rows4_verdict,$(ROWS4_DIR)/sim.log)

# The same bench on the synthesized netlists of both levels. The kit has functional models of the
# RVT cells only, so renamed copies without their UDPs stand in for the LVT cells.
ROWS4_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ROWS4_NETLISTS := $(ROWS4_DIR)/synth4/ime/ime.v $(ROWS4_DIR)/synth4/ime_tile/ime_tile.v

rows4-sim-netlist: $(ROWS4_DIR)/source.hex $(ROWS4_DIR)/reference.hex $(ROWS4_NETLISTS)
	mkdir -p $(ROWS4_DIR)/netlist/cells
	models=$$(ls $(ROWS4_CELLS)/asap7sc7p5t_*_RVT_*.v) || exit 1; \
	for model in $$models; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(ROWS4_DIR)/netlist/cells/$$(basename $$model .v)_L.v || exit 1; \
	done
	$(POPPY) sim --top ime_rows4_tb --timescale 1ns/1ps -nospecify \
	  --threads $(ROWS4_THREADS) --build-threads $(ROWS4_THREADS) \
	  $(ROWS4_CELLS)/asap7sc7p5t_*_RVT_*.v $(ROWS4_DIR)/netlist/cells/*.v $(ROWS4_NETLISTS) \
	  sim/fakeram7_256x256.sv tests/rows4/ime_rows4_tb.sv $(ROWS4_PLUSARGS) \
	  2>&1 | tee $(ROWS4_DIR)/netlist/sim.log; $(call rows4_verdict,$(ROWS4_DIR)/netlist/sim.log)

# Size definition read ahead of the RTL, since the synthesis script takes no defines
.PRECIOUS: $(ROWS4_DIR)/synth%/rows.sv
$(ROWS4_DIR)/synth%/rows.sv:
	mkdir -p $(@D)
	printf '`define IME_SOURCE_ROWS %s\n' $* > $@

# Tile at each size
$(ROWS4_DIR)/synth%/ime_tile/ime_tile.v: $(ROWS4_DIR)/synth%/rows.sv $(ROWS4_TILE_FILES) constraints/ime_tile.sdc tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $< $(ROWS4_TILE_FILES) > $(@D)/files.f
	@echo "synthesis of ime_tile at $* rows"
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(ROWS4_SYNTH_THREADS) SYNTH_BLACKBOXES="" \
	  $(GATESYN) tools/synth.tcl ime_tile $(@D) constraints/ime_tile.sdc $(@D)/files.f \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Top with the tiles as black boxes, timed by the routed eight-row tile's view
$(ROWS4_DIR)/synth%/ime/ime.v: $(ROWS4_DIR)/synth%/rows.sv $(ROWS4_TOP_FILES) constraints/ime.sdc tools/synth.tcl \
    $(ROWS4_SRAM_LIB) $(ROWS4_TILE_LIB)
	mkdir -p $(@D)
	printf '%s\n' $< $(ROWS4_TOP_FILES) > $(@D)/files.f
	@echo "synthesis of ime at $* rows"
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(ROWS4_SYNTH_THREADS) SYNTH_BLACKBOXES="ime_tile" \
	  $(GATESYN) tools/synth.tcl ime $(@D) constraints/ime.sdc $(@D)/files.f $(ROWS4_SRAM_LIB) $(ROWS4_TILE_LIB) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Both levels at four rows, and at eight rows from the same RTL for comparison
rows4-synth: $(foreach rows,4 8,$(ROWS4_DIR)/synth$(rows)/ime_tile/ime_tile.v $(ROWS4_DIR)/synth$(rows)/ime/ime.v)
	@for rows in 4 8; do for level in ime_tile ime; do \
	  results=$(ROWS4_DIR)/synth$$rows/$$level/results.txt; \
	  grep -q '^cells ' $$results && grep -q '^registers ' $$results && grep -q '^worst slack ' $$results \
	    || { echo "$$results lacks cells, registers or worst slack"; exit 1; }; \
	  printf '%s rows %s: %s, %s, %s\n' $$level $$rows "$$(grep '^cells ' $$results)" \
	    "$$(grep '^registers ' $$results)" "$$(grep '^worst slack ' $$results)"; \
	done; done
