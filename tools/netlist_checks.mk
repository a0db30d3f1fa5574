# Netlist checks of the routed levels

NETLIST_CHECKS_THREADS ?= 4
NETLIST_CHECKS_OUT ?= build/netlist_checks
# Routed views; CHECK_TOP_DIR=build/snap_top7 checks a saved copy of the top
CHECK_TOP_DIR ?= build/ime/final
CHECK_TILE_DIR ?= build/ime_tile/final
CHECK_TILE_LEF ?= build/ime_tile/views/ime_tile.lef
FLAT_RUNS ?= func-slow func-fast shift-slow shift-fast

# A script $(2) in laypnr, with the environment $(1)
netlist_check = $(1) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -no_splash -threads $(NETLIST_CHECKS_THREADS) $(2)

CHECK_VIEWS = FLAT_TOP_V=$(CHECK_TOP_DIR)/ime.v FLAT_TOP_SPEF=$(CHECK_TOP_DIR)/ime.spef \
  FLAT_TILE_V=$(CHECK_TILE_DIR)/ime_tile.v FLAT_TILE_SPEF=$(CHECK_TILE_DIR)/ime_tile.spef \
  FLAT_SRAM_LIB=$(SRAM_LIB) FLAT_OUT=$(NETLIST_CHECKS_OUT)/flat

.PHONY: flat-timing slvt-share clock-gating

# Flat timing in laypnr, one mode and corner a session
# Every mode and corner runs, and the target fails if any of them failed
flat-timing:
	mkdir -p $(NETLIST_CHECKS_OUT)/flat
	@failed=""; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; \
	  libs="$(call cell_libs,SS)"; [ $$corner = fast ] && libs="$(call cell_libs,FF)"; \
	  echo "flat timing: $$mode at the $$corner corner, log in $(NETLIST_CHECKS_OUT)/flat/$$run.log"; \
	  $(call netlist_check,$(CHECK_VIEWS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs",scripts/flat_timing.tcl) \
	    > $(NETLIST_CHECKS_OUT)/flat/$$run.log 2>&1 || failed="$$failed $$run"; \
	  grep "^flat_timing: \(setup\|hold\|unconstrained\|FAIL\|PASS\)" $(NETLIST_CHECKS_OUT)/flat/$$run.log \
	    || tail -5 $(NETLIST_CHECKS_OUT)/flat/$$run.log; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

# SLVT share of each level's DEF, in plain Tcl
slvt-share:
	mkdir -p $(NETLIST_CHECKS_OUT)
	SLVT_DEFS="ime_tile=$(CHECK_TILE_DIR)/ime_tile.def ime=$(CHECK_TOP_DIR)/ime.def" \
	  SLVT_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(CHECK_TILE_LEF)" \
	  tclsh scripts/slvt_share.tcl 2>&1 | tee $(NETLIST_CHECKS_OUT)/slvt_share.log; exit $${PIPESTATUS[0]}

# Clock-gating share of the linked netlists, in laypnr
clock-gating:
	mkdir -p $(NETLIST_CHECKS_OUT)
	$(call netlist_check,GATING_TOP_V=$(CHECK_TOP_DIR)/ime.v GATING_TILE_V=$(CHECK_TILE_DIR)/ime_tile.v \
	  GATING_SRAM_LIB=$(SRAM_LIB) GATING_LIBS="$(call cell_libs,SS)" GATING_OUT=$(NETLIST_CHECKS_OUT)/clock_gating, \
	  scripts/clock_gating.tcl) 2>&1 | tee $(NETLIST_CHECKS_OUT)/clock_gating.log; exit $${PIPESTATUS[0]}

# Cells of each layout stage of a level by class (CLASS_LEVEL=ime or ime_tile)
CLASS_LEVEL ?= ime
CLASS_STAGES ?= 3_place 4_cts 5_1_grt 6_final
.PHONY: cell-classes
cell-classes:
	@for stage in $(CLASS_STAGES); do \
	  printf '%s ' $$stage; \
	  CLASS_ODB=build/$(CLASS_LEVEL)/flow/results/asap7/$(CLASS_LEVEL)/base/$$stage.odb \
	    $(LAYPNR) -exit -no_splash scripts/cell_classes.tcl 2>&1 | grep '^cell_classes:' || exit 1; \
	done
