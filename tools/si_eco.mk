# Signal-integrity ECO on the released routed databases, in laypnr
#
# The fix list comes from the window view of the crosstalk timing of the
# released level; the ECO routes the listed nets again with twice the
# spacing and writes the level's DEF and netlist under SI_OUT.

SI_OUT ?= build/si
# Flow variant of the ECO, its folder under the level's results
SI_VARIANT ?= si
# Further settings of the layout steps, such as the fixed tile's views at the top
SI_LAYOUT_ARGS ?=
# Least coupled share of a spaced data victim; SI_CLOCKS=--clocks spaces the
# clock nets too, SI_SWAP=--swap gives weak late drivers a faster threshold
SI_SHARE ?= 0.3
SI_CLOCKS ?= --clocks
SI_SWAP ?=
# Earlier fix lists to keep, and the list that the ECO applies
SI_ALSO ?=
# Start and result of a round of wires and thresholds in the results folder:
# the released database, or a repair round's result
SI_ROUTE_FROM ?= 0_base.odb
SI_ROUTE_TO ?= 2_route.odb

# One level: $(1) design, $(2) crosstalk level, $(3) results of the start, $(4) start netlist
define si_level
.PHONY: si-fixes-$(1) si-eco-$(1)
si-fixes-$(1):
	mkdir -p $(SI_OUT)/$(1)
	python3 si/si_fixes.py $(CROSSTALK_OUT)/$(2) --spef $(CROSSTALK_OUT)/spef/$(1).spef --netlist $(4) \
	  $(SI_CLOCKS) $(SI_SWAP) --share $(SI_SHARE) $(SI_ALSO:%=--also %) --out $(SI_OUT)/$(1)/fixes.tcl

si-eco-$(1):
	if [ "$(SI_ROUTE_FROM)" = 0_base.odb ]; then \
	  rm -rf build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT) build/$(1)/flow/logs/asap7/$(1)/$(SI_VARIANT); \
	  mkdir -p build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT); \
	  cp $(3)/6_final.odb build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/0_base.odb; \
	  cp $(3)/6_final.sdc build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/0_base.sdc; \
	fi
	mkdir -p $(SI_OUT)/$(1)
	$$(call layout_step,$(1),FLOW_VARIANT=$(SI_VARIANT) $$(SI_LAYOUT_ARGS) SI_FIXES=$$(abspath $$(or $$(SI_FIXES),$(SI_OUT)/$(1)/fixes.tcl)) \
	  SI_ROUTE_FROM=$(SI_ROUTE_FROM) SI_ROUTE_TO=$(SI_ROUTE_TO) \
	  RUN_SCRIPT=$(CURDIR)/flow/si/route.tcl RUN_LOG_NAME_STEM=2_route run)
	$$(call layout_script,SI_ODB=build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/$(SI_ROUTE_TO) SI_DEF=$(SI_OUT)/$(1)/$(1).def \
	  SI_NETLIST=$(SI_OUT)/$(1)/$(1).v,flow/si/export.tcl)
endef

$(eval $(call si_level,ime_tile,tile,build/ime_tile/flow/results/asap7/ime_tile/base,build/ime_tile/final/ime_tile.v))
$(eval $(call si_level,ime,top,build/ime/flow/results/asap7/ime/eco,build/ime_eco/final/ime.v))

# Clock tree of an ECO'd level whose clock nets were respaced, evened out
# again by laypnr's repair_clock_tree on the quiet timing; only the tree's
# cells may change
SI_CLOCK_JUDGE ?= worst_slack
SI_CLOCK_ROUNDS ?= 2

define si_clock
.PHONY: si-clock-$(1)
si-clock-$(1):
	$$(call layout_step,$(1),FLOW_VARIANT=$(SI_VARIANT) $$(SI_LAYOUT_ARGS) SI_HOOKS=$(CURDIR)/tools/hooks/crosstalk.tcl \
	  SI_FIXES=$$(abspath $$(or $$(SI_FIXES),$(SI_OUT)/$(1)/fixes.tcl)) \
	  SI_CLOCK_JUDGE=$(SI_CLOCK_JUDGE) SI_CLOCK_ROUNDS=$(SI_CLOCK_ROUNDS) \
	  RUN_SCRIPT=$(CURDIR)/flow/si/clock_tree.tcl RUN_LOG_NAME_STEM=3_clock run)
	mkdir -p $(SI_OUT)/$(1)
	$$(call layout_script,SI_ODB=build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/3_clock.odb SI_DEF=$(SI_OUT)/$(1)/$(1).def \
	  SI_NETLIST=$(SI_OUT)/$(1)/$(1).v,flow/si/export.tcl)
endef

$(eval $(call si_clock,ime))

# Repair of an ECO'd level against its own window view, then its views:
# SI_WINDOW_SLOW and SI_WINDOW_FAST are the crosstalk runs of the ECO'd level;
# SI_QUIET_BUDGETS=1 keeps the port budgets at their quiet values, from
# those runs' clock arrivals
SI_HOLD_MARGIN ?= 2
SI_QUIET_BUDGETS ?= 0
# With quiet budgets, ps by which the inputs' late side counts later, for the
# flat block's budgets
SI_INPUT_SETUP_EXTRA ?= 0
# SI_REPAIR_DESIGN=1 mends slew and load limits after a repair round
SI_REPAIR_DESIGN ?= 0
# Start and result of a repair round in the results folder, and the prefix
# of its new cells' names
SI_REPAIR_FROM ?= 2_route.odb
SI_REPAIR_TO ?= 3_repair.odb
SI_REPAIR_PREFIX ?= si_
SI_SETUP_MARGIN ?= 2
# Setup margin that the hold repair keeps at the ends it pads; empty leaves
# the repair's own default
SI_HOLD_SETUP_MARGIN ?=

define si_repair
.PHONY: si-repair-$(1)
si-repair-$(1):
	$$(call layout_step,$(1),FLOW_VARIANT=$(SI_VARIANT) $$(SI_LAYOUT_ARGS) SI_HOOKS=$(CURDIR)/tools/hooks/crosstalk.tcl \
	  SI_WINDOW_SLOW=$(CURDIR)/$$(SI_WINDOW_SLOW) SI_WINDOW_FAST=$(CURDIR)/$$(SI_WINDOW_FAST) SI_WINDOW_PREFIX=$(2) \
	  SI_HOLD_MARGIN=$(SI_HOLD_MARGIN) SI_SETUP_MARGIN=$(SI_SETUP_MARGIN) SI_HOLD_SETUP_MARGIN=$(SI_HOLD_SETUP_MARGIN) \
	  SI_QUIET_BUDGETS=$(SI_QUIET_BUDGETS) SI_INPUT_SETUP_EXTRA=$(SI_INPUT_SETUP_EXTRA) SI_REPAIR_DESIGN=$(SI_REPAIR_DESIGN) \
	  SI_REPAIR_FROM=$(SI_REPAIR_FROM) SI_REPAIR_TO=$(SI_REPAIR_TO) \
	  SI_REPAIR_PREFIX=$(SI_REPAIR_PREFIX) \
	  RUN_SCRIPT=$(CURDIR)/flow/si/repair.tcl RUN_LOG_NAME_STEM=3_repair run)
	mkdir -p $(SI_OUT)/$(1)
	$$(call layout_script,SI_ODB=build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/$(SI_REPAIR_TO) SI_DEF=$(SI_OUT)/$(1)/$(1).def \
	  SI_NETLIST=$(SI_OUT)/$(1)/$(1).v,flow/si/export.tcl)
endef

$(eval $(call si_repair,ime_tile,tile))
$(eval $(call si_repair,ime,top))

# Final report, GDS and views of a repaired level, into SI_OUT/LEVEL/final
SI_FINAL_FROM ?= 3_repair.odb

define si_final
.PHONY: si-final-$(1)
si-final-$(1):
	cp build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/$(SI_FINAL_FROM) build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/6_1_fill.odb
	cp build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/0_base.sdc build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/6_1_fill.sdc
	cp build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/0_base.sdc build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/5_route.sdc
	$$(call layout_step,$(1),FLOW_VARIANT=$(SI_VARIANT) $$(SI_LAYOUT_ARGS) do-6_final.sdc do-6_report do-gds)
	mkdir -p $(SI_OUT)/$(1)/final
	for view in def v spef sdc gds; do \
	  cp build/$(1)/flow/results/asap7/$(1)/$(SI_VARIANT)/6_final.$$$$view $(SI_OUT)/$(1)/final/$(1).$$$$view; done
endef

$(eval $(call si_final,ime_tile))
$(eval $(call si_final,ime))

# Equivalence of the fixed tile with the RTL
.PHONY: equivalence-si-tile
equivalence-si-tile:
	$(call prove_equal,ime_tile,designs/ime_tile.json,$(SI_OUT)/ime_tile/final/ime_tile.v,,,,$(SI_OUT)/ime_tile/eq)

# The tile's ECO from its committed fix list: wires and thresholds, the
# window view of the result at SS and FF, the repair against it and the
# final views; sign-off and the crosstalk timing of the fixed tile follow
SI_TILE_FIXES ?= flow/si/ime_tile_fixes.tcl
SI_TILE_SIGNOFF ?= build/signoff/ime_tile

.PHONY: si-tile
si-tile:
	$(MAKE) --no-print-directory si-eco-ime_tile SI_FIXES=$(SI_TILE_FIXES)
	$(MAKE) --no-print-directory crosstalk-tile CROSSTALK_OUT=$(SI_OUT)/routed CROSSTALK_TILE_DIR=$(SI_OUT)/ime_tile \
	  CROSSTALK_TILE_SIGNOFF=$(SI_TILE_SIGNOFF) CROSSTALK_MODES=func CROSSTALK_CORNERS="SS FF" CROSSTALK_PASSES=1
	$(MAKE) --no-print-directory si-repair-ime_tile SI_WINDOW_SLOW=$(SI_OUT)/routed/tile/func_SS \
	  SI_WINDOW_FAST=$(SI_OUT)/routed/tile/func_FF
	$(MAKE) --no-print-directory si-final-ime_tile

# Timing views and abstract of the fixed tile, one corner a session, for the
# fixed top and the flat block
SI_TILE_VARIANT ?= si
SI_TILE_FINAL = build/ime_tile/flow/results/asap7/ime_tile/$(SI_TILE_VARIANT)/6_final
SI_TILE_VIEWS ?= build/si/ime_tile/views
SI_VIEW_ENV = VIEW_ODB=$(SI_TILE_FINAL).odb VIEW_SPEF=$(SI_TILE_FINAL).spef VIEW_SDC=constraints/ime_tile.sdc \
  FLOW_HOME=$(FLOW_HOME) VIEW_NAME=ime_tile

.PHONY: si-views-tile
si-views-tile:
	mkdir -p $(SI_TILE_VIEWS)
	$(call layout_script,$(SI_VIEW_ENV) VIEW_LIBS="$(call cell_libs,SS)" VIEW_LIB=$(SI_TILE_VIEWS)/ime_tile_slow.lib \
	  VIEW_LEF=$(SI_TILE_VIEWS)/ime_tile.lef,flow/views.tcl) > $(SI_TILE_VIEWS)/slow.log
	$(call layout_script,$(SI_VIEW_ENV) VIEW_LIBS="$(call cell_libs,TT)" VIEW_LIB=$(SI_TILE_VIEWS)/ime_tile_typical.lib, \
	  flow/views.tcl) > $(SI_TILE_VIEWS)/typical.log
	$(call layout_script,$(SI_VIEW_ENV) VIEW_LIBS="$(call cell_libs,FF)" VIEW_LIB=$(SI_TILE_VIEWS)/ime_tile_fast.lib, \
	  flow/views.tcl) > $(SI_TILE_VIEWS)/fast.log
	cmp $(SI_TILE_VIEWS)/ime_tile.lef $(TILE_VIEWS)/ime_tile.lef

# The top's ECO from its committed fix list, on the ECO'd top of release 1.3
# with the fixed tile's views: clock-tree thresholds, wires and weak
# drivers' thresholds, the window view at SS and FF, a repair round with
# sign-off's port budgets kept quiet, and a second repair against the window
# view of the first, and the final views
SI_TOP_FIXES ?= flow/si/ime_fixes.tcl
SI_TOP_SIGNOFF ?= build/signoff/ime_eco
SI_TOP_HOLD_SETUP_MARGIN ?= 40
# The flat block counts input budgets from the mean arrival over every
# register, the tiles' included, 41 ps after the top's reference register at
# SS in trial si-16 (480 and 439 ps). SI_TOP_INPUT_SETUP_EXTRA=45 has the
# repair count inputs' late side that much later (trial si-18); it did not
# keep the hold repair off those paths, so it is off
SI_TOP_INPUT_SETUP_EXTRA ?= 0
# SI_TOP_WIRES2=1 puts a second round of wires and thresholds, from the
# window view of the first repair, ahead of the second repair (trial si-17),
# whose hold repair then keeps SI_TOP_HOLD_SETUP_MARGIN2 of setup room
SI_TOP_WIRES2 ?= 0
SI_TOP_HOLD_SETUP_MARGIN2 ?= $(SI_TOP_HOLD_SETUP_MARGIN)
SI_TOP_ARGS = SI_LAYOUT_ARGS="TILE_VIEWS=$(CURDIR)/$(SI_TILE_VIEWS) ADDITIONAL_GDS=$(CURDIR)/$(SI_TILE_FINAL).gds" \
  SI_HOLD_SETUP_MARGIN=$(SI_TOP_HOLD_SETUP_MARGIN) SI_INPUT_SETUP_EXTRA=$(SI_TOP_INPUT_SETUP_EXTRA) SI_REPAIR_DESIGN=1
SI_TOP_TIMING = CROSSTALK_TILE_VIEWS=$(SI_TILE_VIEWS) CROSSTALK_TOP_SIGNOFF=$(SI_TOP_SIGNOFF) CROSSTALK_MODES=func \
  CROSSTALK_CORNERS="SS FF" CROSSTALK_PASSES=1

.PHONY: si-top
si-top:
	$(MAKE) --no-print-directory si-eco-ime SI_FIXES=$(SI_TOP_FIXES) $(SI_TOP_ARGS)
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_OUT=$(SI_OUT)/top_routed CROSSTALK_TOP_DIR=$(SI_OUT)/ime $(SI_TOP_TIMING)
	$(MAKE) --no-print-directory si-repair-ime $(SI_TOP_ARGS) SI_QUIET_BUDGETS=1 \
	  SI_WINDOW_SLOW=$(SI_OUT)/top_routed/top/func_SS SI_WINDOW_FAST=$(SI_OUT)/top_routed/top/func_FF
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_OUT=$(SI_OUT)/top_round1 CROSSTALK_TOP_DIR=$(SI_OUT)/ime $(SI_TOP_TIMING)
ifeq ($(SI_TOP_WIRES2),1)
	python3 si/si_fixes.py $(SI_OUT)/top_round1/top --spef $(SI_OUT)/top_round1/spef/ime.spef \
	  --netlist $(SI_OUT)/ime/ime.v --swap --share 0.75 --out $(SI_OUT)/ime/fixes2.tcl
	$(MAKE) --no-print-directory si-eco-ime $(SI_TOP_ARGS) SI_FIXES=$(SI_OUT)/ime/fixes2.tcl \
	  SI_ROUTE_FROM=3_repair.odb SI_ROUTE_TO=3_route.odb
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_OUT=$(SI_OUT)/top_round2 CROSSTALK_TOP_DIR=$(SI_OUT)/ime $(SI_TOP_TIMING)
	$(MAKE) --no-print-directory si-repair-ime $(SI_TOP_ARGS) SI_QUIET_BUDGETS=1 \
	  SI_WINDOW_SLOW=$(SI_OUT)/top_round2/top/func_SS SI_WINDOW_FAST=$(SI_OUT)/top_round2/top/func_FF \
	  SI_REPAIR_FROM=3_route.odb SI_REPAIR_TO=4_repair.odb SI_REPAIR_PREFIX=si2_ \
	  SI_HOLD_SETUP_MARGIN=$(SI_TOP_HOLD_SETUP_MARGIN2)
else
	$(MAKE) --no-print-directory si-repair-ime $(SI_TOP_ARGS) SI_QUIET_BUDGETS=1 \
	  SI_WINDOW_SLOW=$(SI_OUT)/top_round1/top/func_SS SI_WINDOW_FAST=$(SI_OUT)/top_round1/top/func_FF \
	  SI_REPAIR_FROM=3_repair.odb SI_REPAIR_TO=4_repair.odb SI_REPAIR_PREFIX=si2_
endif
	$(MAKE) --no-print-directory si-final-ime $(SI_TOP_ARGS) SI_FINAL_FROM=4_repair.odb

# Equivalence of the fixed top with the patched RTL, the tile a black box
.PHONY: equivalence-si-top
equivalence-si-top:
	$(call prove_equal,ime,$(ECO_SRC)/design.json,$(SI_OUT)/ime/final/ime.v,ime_tile,$(SRAM_LIB) \
	  $(SI_TILE_VIEWS)/ime_tile_slow.lib,$(ECO)/synth/stages,$(SI_OUT)/ime/eq)
