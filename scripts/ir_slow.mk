# Static drop at the typical and slow corners' power

IR_SLOW_BUILD := build/ir_slow
IR_SLOW_CORNERS := TT SS
IR_SLOW_THREADS ?= 4
IR_SLOW_OPENROAD ?= openroad
IR_SLOW_PYTHON ?= python3

# The routed levels: the tile and the top of the third ECO
IR_SLOW_TOP ?= ime_eco3
IR_SLOW_DEF_ime_tile ?= build/ime_tile/final/ime_tile.def
IR_SLOW_DEF_$(IR_SLOW_TOP) ?= $(POWER_FINAL_$(IR_SLOW_TOP))/ime.def
IR_SLOW_SDC_ime_tile := constraints/ime_tile.sdc
IR_SLOW_SDC_$(IR_SLOW_TOP) := constraints/ime.sdc

# Activity of the full-load window, as the power check of make ir-maps counts it
IR_SLOW_ACTIVITY_ime_tile ?= $(POWER_BUILD)/ime_tile/ir/activity/activity.tcl
IR_SLOW_ACTIVITY_$(IR_SLOW_TOP) ?= $(POWER_BUILD)/$(IR_SLOW_TOP)/ir/activity/activity.tcl

# Tile views of each corner
# The bank macros have a typical view only, which both corners read.
IR_SLOW_VIEW_TT := $(TILE_VIEWS)/ime_tile_typical.lib
IR_SLOW_VIEW_SS := $(TILE_VIEWS)/ime_tile_slow.lib
IR_SLOW_CELL_LEFS := $(filter-out %_tech_1x_201209.lef,$(CELL_LEFS))
IR_SLOW_TOP_LEFS := $(CELL_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/ime_tile.lef

# Run scripts/ir_slow.tcl with the environment $(1) into folder $(2), logging to $(2)/$(3).log
ir_slow_run = mkdir -p $(2) && IR_CORNER=$(notdir $(2)) IR_OUT=$(2) IR_THREADS=$(IR_SLOW_THREADS) $(1) \
  $(IR_SLOW_OPENROAD) -no_splash -exit -threads $(IR_SLOW_THREADS) scripts/ir_slow.tcl > $(2)/$(3).log 2>&1 \
  || { grep -h 'ir slow' $(2)/$(3).log; tail -n 5 $(2)/$(3).log; exit 1; }; \
  grep -h 'ir slow:' $(2)/$(3).log

.PHONY: ir-slow
.SECONDARY: $(IR_SLOW_BUILD)/flat/flat.def $(foreach corner,$(IR_SLOW_CORNERS), \
  $(foreach level,ime_tile $(IR_SLOW_TOP),$(IR_SLOW_BUILD)/$(level)/$(corner)/power.tsv))

$(IR_SLOW_BUILD)/ime_tile/%/power.tsv: scripts/ir_slow.tcl $(IR_SLOW_DEF_ime_tile) $(IR_SLOW_ACTIVITY_ime_tile)
	@echo "ir-slow: tile power at $*"
	@$(call ir_slow_run,IR_MODE=power IR_LEFS="$(CELL_LEFS)" IR_LIBS="$(call cell_libs,$*)" \
	  IR_DEF=$(IR_SLOW_DEF_ime_tile) IR_SDC=$(IR_SLOW_SDC_ime_tile) IR_ACTIVITY=$(IR_SLOW_ACTIVITY_ime_tile),$(@D),power)

$(IR_SLOW_BUILD)/$(IR_SLOW_TOP)/%/power.tsv: scripts/ir_slow.tcl $(IR_SLOW_DEF_$(IR_SLOW_TOP)) \
    $(IR_SLOW_ACTIVITY_$(IR_SLOW_TOP)) $(IR_SLOW_BUILD)/ime_tile/%/power.tsv
	@echo "ir-slow: top power at $*, each tile at its own power at $*"
	@$(call ir_slow_run,IR_MODE=power IR_LEFS="$(IR_SLOW_TOP_LEFS)" IR_LIBS="$(call cell_libs,$*)" \
	  IR_MACRO_LIBS="$(SRAM_LIB) $(IR_SLOW_VIEW_$*)" IR_DEF=$(IR_SLOW_DEF_$(IR_SLOW_TOP)) \
	  IR_SDC=$(IR_SLOW_SDC_$(IR_SLOW_TOP)) IR_ACTIVITY=$(IR_SLOW_ACTIVITY_$(IR_SLOW_TOP)) \
	  IR_TILE_POWER=$(IR_SLOW_BUILD)/ime_tile/$*/power.tsv,$(@D),power)

$(IR_SLOW_BUILD)/ime_tile/%/grid.tsv: $(IR_SLOW_BUILD)/ime_tile/%/power.tsv
	@echo "ir-slow: tile grid at $*"
	@$(call ir_slow_run,IR_MODE=grid IR_LEFS="$(CELL_LEFS)" IR_DEF=$(IR_SLOW_DEF_ime_tile) IR_POWER=$<,$(@D),grid)

$(IR_SLOW_BUILD)/$(IR_SLOW_TOP)/%/grid.tsv: $(IR_SLOW_BUILD)/$(IR_SLOW_TOP)/%/power.tsv signoff/ime.power.toml
	@echo "ir-slow: top grid at $*, fed at the bumps"
	@$(call ir_slow_run,IR_MODE=grid IR_LEFS="$(IR_SLOW_TOP_LEFS)" IR_DEF=$(IR_SLOW_DEF_$(IR_SLOW_TOP)) IR_POWER=$< \
	  IR_SOURCES=signoff/ime.power.toml,$(@D),grid)

# Both levels in one grid: the top with every tile's cells and supply wiring in
# place of its abstract
$(IR_SLOW_BUILD)/flat/flat.def: scripts/ir_slow.py $(IR_SLOW_DEF_ime_tile) $(IR_SLOW_DEF_$(IR_SLOW_TOP))
	@echo "ir-slow: flat layout of the top and its tiles"
	$(IR_SLOW_PYTHON) scripts/ir_slow.py flatten --top $(IR_SLOW_DEF_$(IR_SLOW_TOP)) --tile $(IR_SLOW_DEF_ime_tile) \
	  --lefs $(IR_SLOW_CELL_LEFS) --out $@

$(IR_SLOW_BUILD)/flat/%/grid.tsv: $(IR_SLOW_BUILD)/flat/flat.def $(IR_SLOW_BUILD)/$(IR_SLOW_TOP)/%/power.tsv \
    $(IR_SLOW_BUILD)/ime_tile/%/power.tsv signoff/ime.power.toml
	@echo "ir-slow: flat grid at $*, fed at the bumps"
	@$(call ir_slow_run,IR_MODE=grid IR_LEFS="$(CELL_LEFS) $(SRAM_LEF)" IR_DEF=$< \
	  IR_POWER=$(IR_SLOW_BUILD)/$(IR_SLOW_TOP)/$*/power.tsv IR_TILE_POWER=$(IR_SLOW_BUILD)/ime_tile/$*/power.tsv \
	  IR_SOURCES=signoff/ime.power.toml,$(@D),grid)

ir-slow: $(foreach corner,$(IR_SLOW_CORNERS),$(foreach level,ime_tile $(IR_SLOW_TOP) flat, \
    $(IR_SLOW_BUILD)/$(level)/$(corner)/grid.tsv))
	$(IR_SLOW_PYTHON) scripts/ir_slow.py report $(IR_SLOW_BUILD) --corners $(IR_SLOW_CORNERS) \
	  --top-name $(IR_SLOW_TOP) | tee $(IR_SLOW_BUILD)/report.txt; exit $${PIPESTATUS[0]}
