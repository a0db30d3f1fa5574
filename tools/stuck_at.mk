# Stuck-at pattern replay and fault injection on the routed netlists, in Poppy

FLOW_HOME ?= /opt/orfs/flow
STUCK_AT_REPLAY_THREADS ?= 4
STUCK_AT_REPLAY_JOBS ?= 2
STUCK_AT_REPLAY_SEED ?= 1
STUCK_AT_REPLAY_PERIOD ?= 10
STUCK_AT_REPLAY_OUT ?= build/stuck_at_replay

# The engine's runs and the netlists they were built from
STUCK_AT_REPLAY_DATA ?= build/dft
STUCK_AT_REPLAY_ENGINE ?= $(STUCK_AT_REPLAY_DATA)/engine
STUCK_AT_REPLAY_TILE_V ?= $(or $(STUCK_AT_TILE_V),build/ime_tile/final/ime_tile.v)
STUCK_AT_REPLAY_TOP_V ?= $(or $(STUCK_AT_TOP_V),build/ime_eco3/final/ime.v)

# The kit's RVT cell models where they lie; the script derives the LVT and
# SLVT cells in its run folder
STUCK_AT_REPLAY_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
# Bank macros that read X, as the test takes their data
STUCK_AT_REPLAY_MACROS ?= tests/stuck_at/fakeram7_256x256_unknown.sv

# Four-state event simulation at zero delay, one run for the replay and one
# for each fault, STUCK_AT_REPLAY_JOBS at a time
STUCK_AT_REPLAY_SIM ?= poppy sim -nospecify --timescale 1ns/1ps --threads $(STUCK_AT_REPLAY_THREADS) \
  --build-threads $(STUCK_AT_REPLAY_THREADS) -f {files} --top {top}

# Replay and injections of one engine run: $(1) run name, $(2) level
define stuck_at_replay
.PHONY: stuck-at-replay-$(1)
stuck-at-replay-$(1): $(STUCK_AT_REPLAY_DATA)/$(1)/patterns.txt $(STUCK_AT_REPLAY_ENGINE)
	python3 dft/replay.py $(2) --inject --data $(STUCK_AT_REPLAY_DATA)/$(1) \
	  --out $(STUCK_AT_REPLAY_OUT)/$(1) --engine $(STUCK_AT_REPLAY_ENGINE) --seed $(STUCK_AT_REPLAY_SEED) \
	  --jobs $(STUCK_AT_REPLAY_JOBS) --tile-netlist $(STUCK_AT_REPLAY_TILE_V) \
	  --top-netlist $(STUCK_AT_REPLAY_TOP_V) --cell-models $(STUCK_AT_REPLAY_CELLS) \
	  --macro-models $(STUCK_AT_REPLAY_MACROS) --period $(STUCK_AT_REPLAY_PERIOD) \
	  --sim '$(STUCK_AT_REPLAY_SIM)'
endef

$(eval $(call stuck_at_replay,tile,tile))
$(eval $(call stuck_at_replay,tile_short,tile))
$(eval $(call stuck_at_replay,flat,flat))
