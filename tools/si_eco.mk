# Signal-integrity ECO on the released routed databases, in laypnr
#
# The fix list comes from the window view of the crosstalk timing of the
# released level; the ECO routes the listed nets again with twice the
# spacing and writes the level's DEF and netlist under SI_OUT.

SI_OUT ?= build/si
# Least coupled share of a spaced data victim; SI_CLOCKS=--clocks spaces the
# clock nets too, SI_SWAP=--swap gives weak late drivers a faster threshold
SI_SHARE ?= 0.3
SI_CLOCKS ?= --clocks
SI_SWAP ?=

# One level: $(1) design, $(2) crosstalk level, $(3) results of the start, $(4) start netlist
define si_level
.PHONY: si-fixes-$(1) si-eco-$(1)
si-fixes-$(1):
	mkdir -p $(SI_OUT)/$(1)
	python3 si/si_fixes.py $(CROSSTALK_OUT)/$(2) --spef $(CROSSTALK_OUT)/spef/$(1).spef --netlist $(4) \
	  $(SI_CLOCKS) $(SI_SWAP) --share $(SI_SHARE) --out $(SI_OUT)/$(1)/fixes.tcl

si-eco-$(1): si-fixes-$(1)
	rm -rf build/$(1)/flow/results/asap7/$(1)/si build/$(1)/flow/logs/asap7/$(1)/si
	mkdir -p build/$(1)/flow/results/asap7/$(1)/si
	cp $(3)/6_final.odb build/$(1)/flow/results/asap7/$(1)/si/0_base.odb
	cp $(3)/6_final.sdc build/$(1)/flow/results/asap7/$(1)/si/0_base.sdc
	$$(call layout_step,$(1),FLOW_VARIANT=si SI_FIXES=$(CURDIR)/$(SI_OUT)/$(1)/fixes.tcl \
	  RUN_SCRIPT=$(CURDIR)/flow/si/route.tcl RUN_LOG_NAME_STEM=2_route run)
	$$(call layout_script,SI_ODB=build/$(1)/flow/results/asap7/$(1)/si/2_route.odb SI_DEF=$(SI_OUT)/$(1)/$(1).def \
	  SI_NETLIST=$(SI_OUT)/$(1)/$(1).v,flow/si/export.tcl)
endef

$(eval $(call si_level,ime_tile,tile,build/ime_tile/flow/results/asap7/ime_tile/base,build/ime_tile/final/ime_tile.v))
$(eval $(call si_level,ime,top,build/ime/flow/results/asap7/ime/eco,build/ime_eco/final/ime.v))
