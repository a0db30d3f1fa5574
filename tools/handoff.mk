# Hand-off views of both routed levels, written by laypnr

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_PYTHON ?= python3

# Model of the extraction rules for each corner; ASAP7's rules hold only one
HANDOFF_MODEL_slow := 0
HANDOFF_MODEL_typical := 0
HANDOFF_MODEL_fast := 0

corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Liberty of level $(1) at corner $(2), the macros' views included
handoff_libs = $(call cell_libs,$(call corner_code,$(2))) \
  $(if $(filter ime,$(1)),$(SRAM_LIB) $(TILE_VIEWS)/ime_tile_$(2).lib)

# Routed database of each level; the top's is the top of the third ECO
ime_tile_HANDOFF_RESULTS ?= $(ime_tile_RESULTS)
ime_HANDOFF_RESULTS ?= $(ECO3_RESULTS)

# Views of level $(1) that both levels make alike; $(2) is its pin order
define handoff_level

$(1)_HANDOFF := $(HANDOFF)/$(1)
$(1)_HANDOFF_WORK := build/$(1)/handoff
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef .v \
  $$(HANDOFF_CORNERS:%=_%.lib) $$(HANDOFF_CORNERS:%=_%.spef) $$(HANDOFF_MODES:%=_%.sdc))

# GDS and netlist as the flow left them
$$($(1)_HANDOFF)/$(1).gds: $$($(1)_HANDOFF_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	ln -f $$< $$@

$$($(1)_HANDOFF)/$(1).v: $$($(1)_HANDOFF_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	ln -f $$($(1)_HANDOFF_RESULTS)/6_final.v $$@

# Parasitics, one corner a session
$$(HANDOFF_CORNERS:%=$$($(1)_HANDOFF)/$(1)_%.spef): $$($(1)_HANDOFF)/$(1)_%.spef: \
  $$($(1)_HANDOFF_RESULTS)/6_final.gds flow/handoff_spef.tcl
	mkdir -p $$(@D) $$($(1)_HANDOFF_WORK)
	@echo "handoff: $(1) parasitics at the $$* corner"
	$$(call layout_script,HANDOFF_ODB=$$($(1)_HANDOFF_RESULTS)/6_final.odb HANDOFF_RULES=$$(HANDOFF_RULES) \
	  HANDOFF_MODEL=$$(HANDOFF_MODEL_$$*) HANDOFF_SPEF=$$@,flow/handoff_spef.tcl) \
	  > $$($(1)_HANDOFF_WORK)/spef_$$*.log 2>&1 || { tail -20 $$($(1)_HANDOFF_WORK)/spef_$$*.log; exit 1; }

# Constraints of each mode, timed at the slow corner
$$(HANDOFF_MODES:%=$$($(1)_HANDOFF)/$(1)_%.sdc): $$($(1)_HANDOFF)/$(1)_%.sdc: \
  $$($(1)_HANDOFF)/$(1)_slow.spef constraints/$(1).sdc flow/handoff_sdc.tcl $$(call handoff_libs,$(1),slow)
	mkdir -p $$($(1)_HANDOFF_WORK)
	@echo "handoff: $(1) constraints of $$*"
	$$(call layout_script,FLOW_HOME=$$(FLOW_HOME) HANDOFF_LIBS="$$(call handoff_libs,$(1),slow)" \
	  HANDOFF_ODB=$$($(1)_HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$$< HANDOFF_MODE=$$* \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$$@,flow/handoff_sdc.tcl) \
	  > $$($(1)_HANDOFF_WORK)/sdc_$$*.log 2>&1 || { tail -20 $$($(1)_HANDOFF_WORK)/sdc_$$*.log; exit 1; }

.PHONY: check-handoff-$(1)
check-handoff-$(1): $$($(1)_HANDOFF_FILES)
	$$(HANDOFF_PYTHON) scripts/check_views.py --design $(1) --views $$($(1)_HANDOFF) \
	  --def $$($(1)_HANDOFF_RESULTS)/6_final.def --order $(2) $$($(1)_CHECK_ARGS)

endef

$(eval $(call handoff_level,ime_tile,flow/lane_order.txt))
$(eval $(call handoff_level,ime,flow/port_order.txt))

# Tile LEF and Liberty: linked from views-tile, so that the hand-off holds
# the very files that the top was built with
ime_tile_CHECK_ARGS := $(foreach corner,$(HANDOFF_CORNERS),--view-log $(corner)=$(TILE_VIEWS)/$(corner).log)

$(ime_tile_HANDOFF)/ime_tile.lef: $(TILE_VIEWS)/ime_tile.lef
	mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_CORNERS:%=$(ime_tile_HANDOFF)/ime_tile_%.lib): $(ime_tile_HANDOFF)/ime_tile_%.lib: $(TILE_VIEWS)/ime_tile_%.lib
	mkdir -p $(@D)
	ln -f $< $@

# Top Liberty, one corner a session
# The top's SDC sets drivers in every mode, and write_timing_model would count
# the clock port's driver into every arc, so the view reads a copy without them.
$(ime_HANDOFF_WORK)/ime_view.sdc: constraints/ime.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(HANDOFF_CORNERS:%=$(ime_HANDOFF)/ime_%.lib): $(ime_HANDOFF)/ime_%.lib: $(ime_HANDOFF)/ime_%.spef \
  $(ime_HANDOFF_WORK)/ime_view.sdc flow/views.tcl $(TILE_VIEWS)/ime_tile_%.lib
	@echo "handoff: ime Liberty at the $* corner"
	$(call layout_script,VIEW_ODB=$(ime_HANDOFF_RESULTS)/6_final.odb VIEW_SPEF=$< VIEW_SDC=$(ime_HANDOFF_WORK)/ime_view.sdc \
	  FLOW_HOME=$(FLOW_HOME) VIEW_NAME=ime VIEW_LIBS="$(call handoff_libs,ime,$*)" VIEW_LIB=$@,flow/views.tcl) \
	  > $(ime_HANDOFF_WORK)/$*.log 2>&1 || { tail -20 $(ime_HANDOFF_WORK)/$*.log; exit 1; }

# Top LEF, with supply pins on its top straps
$(ime_HANDOFF)/ime.lef: $(ime_HANDOFF_RESULTS)/6_final.gds flow/handoff_lef.tcl
	mkdir -p $(@D) $(ime_HANDOFF_WORK)
	@echo "handoff: ime abstract"
	$(call layout_script,HANDOFF_ODB=$(ime_HANDOFF_RESULTS)/6_final.odb HANDOFF_LEF=$@,flow/handoff_lef.tcl) \
	  > $(ime_HANDOFF_WORK)/lef.log 2>&1 || { tail -20 $(ime_HANDOFF_WORK)/lef.log; exit 1; }

# The bank macros are black boxes with no layout in the kit
ime_CHECK_ARGS := $(foreach corner,$(HANDOFF_CORNERS),--view-log $(corner)=$(ime_HANDOFF_WORK)/$(corner).log) \
  --allow-empty 'fakeram7_.*'

.PHONY: handoff handoff-tile handoff-top check-handoff
handoff-tile: $(ime_tile_HANDOFF_FILES)
handoff-top: $(ime_HANDOFF_FILES)
handoff: handoff-tile handoff-top
check-handoff: check-handoff-ime_tile check-handoff-ime
