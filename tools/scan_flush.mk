# Scan flush: shift simulation of every scan chain of the routed netlists, in Poppy
#
# make scan-flush-tile   the tile's routed netlist and its chain file
# make scan-flush-top    the top's routed netlist with the tile's in each of its
#                        eight tile instances, the tiles' and the top's chains
#
# Other copies: SCAN_FLUSH_TILE_V, SCAN_FLUSH_TILE_CHAINS, SCAN_FLUSH_TOP_V and
# SCAN_FLUSH_TOP_CHAINS, for example
#   make scan-flush-top SCAN_FLUSH_TOP_V=build/snap_top7/ime.v \
#     SCAN_FLUSH_TOP_CHAINS=build/snap_top7/scan_chains.txt

FLOW_HOME ?= /opt/orfs/flow
SCAN_FLUSH_THREADS ?= 4
SCAN_FLUSH_OUT ?= build/scan_flush
SCAN_FLUSH_PERIOD ?= 10

SCAN_FLUSH_TILE_V ?= build/ime_tile/final/ime_tile.v
SCAN_FLUSH_TILE_CHAINS ?= build/ime_tile/flow/results/asap7/ime_tile/base/scan_chains.txt
SCAN_FLUSH_TOP_V ?= build/ime/final/ime.v
SCAN_FLUSH_TOP_CHAINS ?= build/ime/flow/results/asap7/ime/base/scan_chains.txt

# The kit's cell models, read where they lie; the script derives the LVT and
# SLVT cells from the RVT models in its run folder
SCAN_FLUSH_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_FLUSH_MACROS ?= sim/fakeram7_256x256.sv

# Four-state event simulation, zero delay: {files} is the file list, {top}
# the bench, {dir} the run folder (the command runs there)
SCAN_FLUSH_SIM ?= poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_FLUSH_THREADS) \
  --build-threads $(SCAN_FLUSH_THREADS) -f {files} --top {top}

scan_flush = python3 scripts/scan_flush.py $(1) --out $(SCAN_FLUSH_OUT)/$(1) \
  --tile-netlist $(SCAN_FLUSH_TILE_V) --tile-chains $(SCAN_FLUSH_TILE_CHAINS) \
  --top-netlist $(SCAN_FLUSH_TOP_V) --top-chains $(SCAN_FLUSH_TOP_CHAINS) \
  --cell-models $(SCAN_FLUSH_CELLS) --macro-models $(SCAN_FLUSH_MACROS) \
  --period $(SCAN_FLUSH_PERIOD) --sim '$(SCAN_FLUSH_SIM)'

.PHONY: scan-flush-tile scan-flush-top
scan-flush-tile:
	$(call scan_flush,tile)

scan-flush-top:
	$(call scan_flush,top)
