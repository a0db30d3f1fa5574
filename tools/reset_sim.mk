# Four-state reset simulation with Poppy

POPPY ?= poppy
RESET_SIM_THREADS ?= 2
RESET_SIM_OUT ?= build/reset_sim
RESET_SIM_RTL ?= rtl
RESET_SIM_DESCRIPTION ?= design.json
RESET_SIM_TESTS ?= tests/reset
RESET_SIM_NETLIST ?= build/ime/synth/ime.v
RESET_SIM_TILE ?= build/ime_tile/synth/ime_tile.v
RESET_SIM_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

# Design files in the order of the design description, taken from RESET_SIM_RTL
RESET_SIM_DESIGN := $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET_SIM_DESCRIPTION)"))["files"]))'),$(RESET_SIM_RTL)/$(notdir $(file)))
RESET_SIM_BENCH := $(addprefix $(RESET_SIM_TESTS)/,reset_monitor.sv reset_case.sv reset_tb.sv)
RESET_SIM_RUN = $(POPPY) sim --top reset_tb --timescale 1ns/1ps --threads $(RESET_SIM_THREADS) --build-threads $(RESET_SIM_THREADS)

# Pass only on a zero exit and the bench's own verdict line in log $(1)
reset_sim_verdict = status=$${PIPESTATUS[0]}; \
  if [ $$status -eq 0 ] && grep -q '^RESET PASS' $(1) && ! grep -q '^RESET FAIL' $(1); then \
    echo "reset simulation passed, log $(1)"; \
  else \
    echo "reset simulation FAILED (exit $$status), log $(1)"; exit 1; \
  fi

.PHONY: reset-four-state reset-four-state-netlist

reset-four-state: $(RESET_SIM_DESIGN) sim/asap7_cells.sv sim/fakeram7_256x256.sv $(RESET_SIM_BENCH)
	@mkdir -p $(RESET_SIM_OUT)
	@echo "reset simulation of the RTL in $(RESET_SIM_RTL)"
	@$(RESET_SIM_RUN) $^ 2>&1 | tee $(RESET_SIM_OUT)/rtl.log; $(call reset_sim_verdict,$(RESET_SIM_OUT)/rtl.log)

# The kit ships functional models of the RVT cells only. The LVT and SLVT cells behave alike, so
# renamed copies serve, without the UDPs that the RVT files already define.
reset-four-state-netlist: sim/fakeram7_256x256.sv $(RESET_SIM_BENCH)
	@mkdir -p $(RESET_SIM_OUT)/cells
	@for file in $(RESET_SIM_NETLIST) $(RESET_SIM_TILE); do \
	  [ -f $$file ] || { echo "reset simulation: missing netlist $$file"; exit 1; }; \
	done
	@echo "reset simulation of $(RESET_SIM_NETLIST) with $(RESET_SIM_TILE)"
	@models=$$(ls $(RESET_SIM_CELLS)/asap7sc7p5t_*_RVT_*.v) || exit 1; \
	for vt in L SL; do \
	  for model in $$models; do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(RESET_SIM_OUT)/cells/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@$(RESET_SIM_RUN) -nospecify $(RESET_SIM_CELLS)/asap7sc7p5t_*_RVT_*.v $(RESET_SIM_OUT)/cells/*.v \
	  $(RESET_SIM_NETLIST) $(RESET_SIM_TILE) $^ 2>&1 | tee $(RESET_SIM_OUT)/netlist.log; \
	  $(call reset_sim_verdict,$(RESET_SIM_OUT)/netlist.log)
