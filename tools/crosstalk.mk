# Crosstalk timing of the routed levels
#
# The extraction runs in openroad, as sign-off's does: laypnr's own
# extraction gave the tile 12% more wire capacitance and 6.8 ps less setup
# slack than sign-off's. The timing runs in laypnr, whose timer adds the
# delay of switching neighbours.

CROSSTALK_OUT ?= build/crosstalk
CROSSTALK_THREADS ?= 4
CROSSTALK_MODES ?= func shift
CROSSTALK_CORNERS ?= SS TT FF
CROSSTALK_PATHS ?= 40
# Passes of the window view: the second takes its windows from the first's arrivals
CROSSTALK_PASSES ?= 2
OPENROAD ?= openroad

# Routed views of each level, and sign-off's run of each
CROSSTALK_TILE_DIR ?= build/ime_tile/final
CROSSTALK_TOP_DIR ?= build/ime_eco/final
CROSSTALK_TILE_LEF ?= build/ime_tile/views/ime_tile.lef
CROSSTALK_TILE_VIEWS ?= build/ime_tile/views
CROSSTALK_TILE_SIGNOFF ?= build/signoff/ime_tile
CROSSTALK_TOP_SIGNOFF ?= build/signoff/ime_eco
CROSSTALK_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(SRAM_LEF)

# Extraction with couplings by net pair: $(1) level, $(2) DEF, $(3) LEFs
define crosstalk_extract
$(CROSSTALK_OUT)/spef/$(1).spef: $(2) si/extract_pairs.tcl
	mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(2) EXTRACT_SPEF=$$@.part EXTRACT_LEFS="$(3)" \
	  $(OPENROAD) -no_splash -exit -threads 1 si/extract_pairs.tcl > $(CROSSTALK_OUT)/spef/$(1).log 2>&1 \
	  || { tail -5 $(CROSSTALK_OUT)/spef/$(1).log; exit 1; }
	mv $$@.part $$@
	grep "^extract_pairs" $(CROSSTALK_OUT)/spef/$(1).log
endef

$(eval $(call crosstalk_extract,ime_tile,$(CROSSTALK_TILE_DIR)/ime_tile.def,$(CROSSTALK_LEFS)))
$(eval $(call crosstalk_extract,ime,$(CROSSTALK_TOP_DIR)/ime.def,$(CROSSTALK_LEFS) $(CROSSTALK_TILE_LEF)))

# One level in every mode and corner, one session each: $(1) level
crosstalk_run = XT_LEVEL=$(1) XT_MODE=$$$$mode XT_CORNER=$$$$corner XT_LIBS="$$$$libs" XT_SRAM_LIB=$(SRAM_LIB) \
  XT_LEFS="$(CROSSTALK_LEFS) $(if $(filter top,$(1)),$(CROSSTALK_TILE_LEF))" \
  XT_TILE_VIEW=$(CROSSTALK_TILE_VIEWS)/ime_tile_$$$$role.lib XT_PORT_DELAYS=$$$$delays \
  XT_TILE_V=$(CROSSTALK_TILE_DIR)/ime_tile.v XT_TILE_DEF=$(CROSSTALK_TILE_DIR)/ime_tile.def \
  XT_TOP_V=$(CROSSTALK_TOP_DIR)/ime.v XT_TOP_DEF=$(CROSSTALK_TOP_DIR)/ime.def \
  XT_TILE_SPEF=$(CROSSTALK_OUT)/spef/ime_tile.spef XT_TOP_SPEF=$(CROSSTALK_OUT)/spef/ime.spef \
  XT_PATHS=$(CROSSTALK_PATHS) XT_WINDOW_PASSES=$(CROSSTALK_PASSES) XT_OUT=$(CROSSTALK_OUT) \
  $(LAYPNR) -exit -no_splash -threads $(CROSSTALK_THREADS) si/crosstalk_timing.tcl

# Port budgets: sign-off's own constraints at the tile and the top, and the
# top's for the flat block, which sign-off does not time
crosstalk_delays = $(if $(filter tile,$(1)),$(CROSSTALK_TILE_SIGNOFF),$(CROSSTALK_TOP_SIGNOFF))/timing/$$$$mode/$$$$corner/effective.sdc

define crosstalk_level
.PHONY: crosstalk-$(1)
crosstalk-$(1): $(CROSSTALK_OUT)/spef/ime_tile.spef $(if $(filter tile,$(1)),,$(CROSSTALK_OUT)/spef/ime.spef)
	mkdir -p $(CROSSTALK_OUT)/logs
	@failed=""; \
	for mode in $(CROSSTALK_MODES); do for corner in $(CROSSTALK_CORNERS); do \
	  libs=$$$$(echo "$(call cell_libs,SS)" | sed "s/_SS_/_$$$${corner}_/g"); \
	  case $$$$corner in SS) role=slow;; FF) role=fast;; *) role=typical;; esac; \
	  delays=$(call crosstalk_delays,$(1)); \
	  log=$(CROSSTALK_OUT)/logs/$(1)_$$$${mode}_$$$$corner.log; \
	  echo "crosstalk: $(1), $$$$mode, $$$$corner, log in $$$$log"; \
	  $(call crosstalk_run,$(1)) > $$$$log 2>&1 || failed="$$$$failed $$$${mode}_$$$$corner"; \
	  grep "^crosstalk_timing: \(quiet\|first\|window\|tool\|FAIL\) " $$$$log | grep -v "took\|arrival" \
	    || tail -3 $$$$log; \
	done; done; \
	if [ -n "$$$$failed" ]; then echo "crosstalk timing of $(1) failed:$$$$failed"; exit 1; fi
endef

$(foreach level,tile top flat,$(eval $(call crosstalk_level,$(level))))

# Summary of the levels, the reproduction of sign-off and the worst victims
CROSSTALK_LEVELS ?= tile top flat
CROSSTALK_FLAT_REFERENCE ?= build/netlist_checks/flat
# --aims fails the report where a slack with crosstalk is under 0
CROSSTALK_AIMS ?= --aims

.PHONY: crosstalk crosstalk-report
crosstalk: $(addprefix crosstalk-,$(CROSSTALK_LEVELS))

crosstalk-report:
	python3 si/crosstalk_report.py $(CROSSTALK_AIMS) --out $(CROSSTALK_OUT) --levels "$(CROSSTALK_LEVELS)" \
	  --modes "$(CROSSTALK_MODES)" --corners "$(CROSSTALK_CORNERS)" \
	  --tile-signoff $(CROSSTALK_TILE_SIGNOFF) --top-signoff $(CROSSTALK_TOP_SIGNOFF) \
	  $(if $(filter flat,$(CROSSTALK_LEVELS)),--flat-reference $(CROSSTALK_FLAT_REFERENCE)) \
	  --tile-netlist $(CROSSTALK_TILE_DIR)/ime_tile.v --top-netlist $(CROSSTALK_TOP_DIR)/ime.v \
	  --top-def $(CROSSTALK_TOP_DIR)/ime.def --tile-lef $(CROSSTALK_TILE_LEF)

# Stage delay of named top nets in the quiet and the window view, for the
# ngspice cross-check of victims on no reported path (the clock victim):
# make stage-delay STAGE_CORNER=SS
STAGE_NETS ?= clknet_leaf_2__13299_
STAGE_CORNER ?= SS
STAGE_MODE ?= func

.PHONY: stage-delay
stage-delay:
	@role=$$(case $(STAGE_CORNER) in SS) echo slow;; FF) echo fast;; *) echo typical;; esac); \
	libs=$$(echo "$(call cell_libs,SS)" | sed "s/_SS_/_$(STAGE_CORNER)_/g"); \
	SD_LIBS="$$libs $(SRAM_LIB) $(CROSSTALK_TILE_VIEWS)/ime_tile_$$role.lib" \
	  SD_LEFS="$(CROSSTALK_LEFS) $(CROSSTALK_TILE_LEF)" SD_DEF=$(CROSSTALK_TOP_DIR)/ime.def \
	  SD_SDC=$(CROSSTALK_OUT)/top/$(STAGE_MODE)_$(STAGE_CORNER)/effective.sdc SD_QUIET_SPEF=$(CROSSTALK_OUT)/spef/ime.spef \
	  SD_WINDOW_SPEF=$(CROSSTALK_OUT)/top/$(STAGE_MODE)_$(STAGE_CORNER)/top_window_late.spef SD_NETS="$(STAGE_NETS)" \
	  SD_OUT=$(CROSSTALK_OUT)/stage_delay_$(STAGE_CORNER).tsv \
	  $(LAYPNR) -exit -no_splash -threads 2 si/stage_delay.tcl | grep "^stage_delay"
