# Nadorite-IME build

include tools/flow.mk
include model/model.mk
include tools/reset_sim.mk
include tools/scan_flush.mk
include tools/rows4.mk
include tools/netlist_checks.mk
include tools/ref_wait.mk
include tools/error_event.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cell libraries of one corner: SS, TT or FF
cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# Sources in the order of the design description; the tile is a hardened level of its own
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TILE_RTL := $(filter rtl/ime_pkg.sv rtl/ime_clock_gate.sv rtl/ime_tile%,$(TOP_RTL))

.PHONY: synth-tile floorplan-tile place-tile route-tile
.PHONY: synth-top floorplan-top place-top route-top
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top

# Stages of one level: $(1) design, $(2) short name
define level

$(1)_RESULTS := build/$(1)/flow/results/asap7/$(1)/base
$(1)_CONFIG := flow/$(1)/config.mk

# Synthesis
build/$(1)/synth/files.f: $$($(1)_FILES) | build/$(1)/synth
	printf '%s\n' $$($(1)_FILES) > $$@

build/$(1)/synth/$(1).v: build/$(1)/synth/files.f $$($(1)_FILES) constraints/$(1).sdc tools/synth.tcl $$($(1)_VIEWS)
	@echo "synthesis of $(1)"
	$$(call synthesize,$(1),build/$(1)/synth/files.f,constraints/$(1).sdc,$$($(1)_VIEWS),$$($(1)_BLACKBOXES))
	@grep -h "^cells\|^registers\|^area\|worst slack" build/$(1)/synth/results.txt

build/$(1)/synth:
	mkdir -p $$@

synth-$(2): build/$(1)/synth/$(1).v

# Netlist and constraints into the open flow
$$($(1)_RESULTS)/1_2_yosys.v: build/$(1)/synth/$(1).v constraints/$(1).sdc
	mkdir -p $$(@D)
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	cp $$< $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_CONFIG)
	$$(call layout_step,$(1),do-1_synth)

# Floorplan, macros, taps and power grid
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_CONFIG) $$($(1)_FLOORPLAN)
	$$(call layout_step,$(1),do-2_1_floorplan)

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_MACROS)
	$$(call layout_step,$(1),do-2_2_floorplan_macro)

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb
	$$(call layout_step,$(1),do-2_3_floorplan_tapcell)

$$($(1)_RESULTS)/2_4_floorplan_pdn.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb flow/$(1)/pdn.tcl
	$$(call layout_step,$(1),do-2_4_floorplan_pdn)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_4_floorplan_pdn.odb
	$$(call layout_step,$(1),do-2_floorplan do-2_floorplan.sdc)

# Placement: scan stitching, global placement, repair, detailed placement
$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb: $$($(1)_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$$(call layout_step,$(1),do-3_1_place_gp_skip_io)

$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb
	$$(call layout_step,$(1),do-3_2_place_iop)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb
	$$(call layout_step,$(1),do-3_3_place_gp)

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb flow/place_repair.tcl
	$$(call layout_step,$(1),do-3_4_place_resized)

$$($(1)_RESULTS)/3_5_place_dp.odb: $$($(1)_RESULTS)/3_4_place_resized.odb
	$$(call layout_step,$(1),do-3_5_place_dp)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_5_place_dp.odb
	$$(call layout_step,$(1),do-3_place do-3_place.sdc)

# Clock tree, routing and GDS
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb flow/cts_repair.tcl $$($(1)_CTS)
	$$(call layout_step,$(1),do-4_1_cts do-4_cts)

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_GRT)
	$$(call layout_step,$(1),do-5_1_grt)

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_DRT)
	$$(call layout_step,$(1),do-5_2_route)

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_2_route.odb
	$$(call layout_step,$(1),do-5_3_fillcell do-5_route do-5_route.sdc)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	$$(call layout_step,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# DEF beside each database
$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb
	$$(call write_def,$$<,$$@)

$(1)_FLOORPLAN_DEFS := $$(addprefix $$($(1)_RESULTS)/,2_1_floorplan.def 2_floorplan.def)
$(1)_PLACE_DEFS := $$(addprefix $$($(1)_RESULTS)/,3_1_place_gp_skip_io.def 3_3_place_gp.def \
  3_4_place_resized.def 3_5_place_dp.def 3_place.def)

floorplan-$(2): $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_FLOORPLAN_DEFS)
place-$(2): $$($(1)_RESULTS)/3_place.odb $$($(1)_PLACE_DEFS)
route-$(2): build/$(1)/final/$(1).gds $$($(1)_RESULTS)/5_route.def

# Hand-off views of the routed level
build/$(1)/final/$(1).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	for view in def v spef sdc gds; do cp $$($(1)_RESULTS)/6_final.$$$$view build/$(1)/final/$(1).$$$$view; done

# Floorplan and scan targets of the placed design
check-floorplan-$(2): $$($(1)_RESULTS)/3_place.def
	$$(call layout_script,CHECK_LEVEL=$(1) CHECK_DEF=$$< CHECK_CONFIG=$$($(1)_CONFIG) CHECK_LEFS="$$(CELL_LEFS) $$($(1)_LEFS)",scripts/check_floorplan.tcl)

endef

ime_tile_FILES := $(TILE_RTL)
ime_tile_VIEWS :=
ime_tile_BLACKBOXES :=
ime_tile_FLOORPLAN := flow/ime_tile/pins.tcl flow/lane_order.txt flow/scan_swap.tcl \
  flow/ime_tile/post_floorplan.tcl tools/hooks/repair_aim.tcl
ime_tile_MACROS :=
ime_tile_LEFS :=
ime_tile_CTS := tools/hooks/hold_repair.tcl
ime_tile_GRT := tools/hooks/hold_repair.tcl
ime_tile_DRT := tools/hooks/route_repair.tcl

ime_FILES := $(TOP_RTL)
ime_VIEWS := $(SRAM_LIB) build/ime_tile/views/ime_tile_slow.lib
ime_BLACKBOXES := ime_tile
ime_FLOORPLAN := flow/ime/floorplan.tcl flow/ime/post_floorplan.tcl tools/hooks/repair_aim.tcl flow/lane_order.txt flow/port_order.txt flow/scan_swap.tcl \
  build/ime_tile/views/ime_tile.lef
ime_MACROS :=
ime_LEFS := $(SRAM_LEF) build/ime_tile/views/ime_tile.lef
ime_CTS := flow/ime/post_cts.tcl flow/ime/macro_clocks.tcl tools/hooks/clock_tree.tcl tools/hooks/hold_repair.tcl tools/flow.mk
ime_GRT := flow/ime/fastroute.tcl tools/hooks/hold_repair.tcl
ime_DRT := tools/hooks/route_repair.tcl

$(eval $(call level,ime_tile,tile))
$(eval $(call level,ime,top))

check-floorplan: check-floorplan-tile check-floorplan-top

# Tile views for the top, one corner a session, from the routed tile
TILE_FINAL := $(ime_tile_RESULTS)/6_final
TILE_VIEWS := build/ime_tile/views
VIEW_ENV = VIEW_ODB=$(TILE_FINAL).odb VIEW_SPEF=$(TILE_FINAL).spef VIEW_SDC=constraints/ime_tile.sdc \
  FLOW_HOME=$(FLOW_HOME) VIEW_NAME=ime_tile

$(TILE_VIEWS)/ime_tile.lef $(TILE_VIEWS)/ime_tile_slow.lib: $(TILE_FINAL).gds constraints/ime_tile.sdc flow/views.tcl
	mkdir -p $(TILE_VIEWS)
	$(call layout_script,$(VIEW_ENV) VIEW_LIBS="$(call cell_libs,SS)" VIEW_LIB=$(TILE_VIEWS)/ime_tile_slow.lib \
	  VIEW_LEF=$(TILE_VIEWS)/ime_tile.lef,flow/views.tcl) > $(TILE_VIEWS)/slow.log

$(TILE_VIEWS)/ime_tile_%.lib: $(TILE_FINAL).gds constraints/ime_tile.sdc flow/views.tcl
	mkdir -p $(TILE_VIEWS)
	$(call layout_script,$(VIEW_ENV) VIEW_LIBS="$(call cell_libs,$(if $(filter fast,$*),FF,TT))" \
	  VIEW_LIB=$@,flow/views.tcl) > $(TILE_VIEWS)/$*.log

.PHONY: views-tile
views-tile: $(addprefix $(TILE_VIEWS)/ime_tile,.lef _slow.lib _typical.lib _fast.lib)

# Clock arrival by gate group of each routed level, at the slow corner;
# GROUPS_TOP=$(ECO_RESULTS) takes the ECO'd top
GROUPS_OUT ?= build/clock_groups
GROUPS_TOP ?= $(ime_RESULTS)
.PHONY: clock-groups
clock-groups: $(TILE_VIEWS)/ime_tile_slow.lib
	mkdir -p $(GROUPS_OUT)
	$(call layout_script,GROUPS_LIBS="$(call cell_libs,SS)" GROUPS_ODB=$(TILE_FINAL).odb GROUPS_SPEF=$(TILE_FINAL).spef \
	  GROUPS_SDC=constraints/ime_tile.sdc,scripts/clock_groups.tcl) | tee $(GROUPS_OUT)/ime_tile.log
	$(call layout_script,GROUPS_LIBS="$(call cell_libs,SS) $(SRAM_LIB) $(TILE_VIEWS)/ime_tile_slow.lib" \
	  GROUPS_ODB=$(GROUPS_TOP)/6_final.odb GROUPS_SPEF=$(GROUPS_TOP)/6_final.spef GROUPS_SDC=constraints/ime.sdc, \
	  scripts/clock_groups.tcl) | tee $(GROUPS_OUT)/ime.log

# ECO of release 1.2 on the routed top of release 1.1: the patched sources in a
# copy, their synthesis, the changed cones, then the edit, routing and repair
# of the routed database and its final report and GDS (doc/plan.rst, ECO)
ECO := build/ime_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/ref_wait_rtl.patch eco/ref_wait_test.patch
ECO_RESULTS := build/ime/flow/results/asap7/ime/eco
ECO_FINAL := $(ECO)/final

$(ECO_SRC)/design.json: design.json $(TOP_RTL) $(wildcard tb/* tests/reset/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/reset $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	sed -i 's|"rtl/|"$(ECO_SRC)/rtl/|; s|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json

$(ECO)/synth/ime.v: $(ECO_SRC)/design.json constraints/ime.sdc tools/synth.tcl $(ime_VIEWS)
	@echo "synthesis of the patched top"
	mkdir -p $(ECO)/synth
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $(ECO)/synth/files.f
	$(call synthesize_into,ime,$(ECO)/synth/files.f,constraints/ime.sdc,$(ime_VIEWS),$(ime_BLACKBOXES),$(ECO)/synth)
	@grep -h "^cells\|^registers\|^area" $(ECO)/synth/results.txt

ECO_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

$(ECO)/cones.tcl: build/ime/synth/ime.v $(ECO)/synth/ime.v scripts/eco_cones.py build/ime_tile/synth/ime_tile.v
	python3 scripts/eco_cones.py --base build/ime/synth/ime.v --new $(ECO)/synth/ime.v --top ime \
	  --cell-models $(ECO_CELL_MODELS) --block-models sim/fakeram7_256x256.sv build/ime_tile/synth/ime_tile.v \
	  --liberty $(ECO_LIBERTY) --out $@ --report $(ECO)/cones.txt

$(ECO_RESULTS)/1_edit.odb: $(ime_RESULTS)/6_final.gds $(ECO)/cones.tcl flow/eco/edit.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(ime_RESULTS)/6_final.odb $(ECO_RESULTS)/0_base.odb
	cp $(ime_RESULTS)/6_final.sdc $(ECO_RESULTS)/0_base.sdc
	$(call layout_step,ime,FLOW_VARIANT=eco ECO_CONES=$(CURDIR)/$(ECO)/cones.tcl \
	  ECO_CHAINS=$(CURDIR)/$(ime_RESULTS)/scan_chains.txt RUN_SCRIPT=$(CURDIR)/flow/eco/edit.tcl \
	  RUN_LOG_NAME_STEM=1_edit run)
	cp $(ECO_RESULTS)/0_base.sdc $(ECO_RESULTS)/1_edit.sdc

$(ECO_RESULTS)/3_repair.odb: $(ECO_RESULTS)/1_edit.odb flow/eco/route.tcl tools/hooks/eco_repair.tcl
	$(call layout_step,ime,FLOW_VARIANT=eco ECO_REPAIR_TCL=$(CURDIR)/tools/hooks/eco_repair.tcl \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=2_route run)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/3_repair.odb
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/1_edit.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/1_edit.sdc $(ECO_RESULTS)/5_route.sdc
	$(call layout_step,ime,FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds)

$(ECO_FINAL)/ime.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	for view in def v spef sdc gds; do cp $(ECO_RESULTS)/6_final.$$view $(ECO_FINAL)/ime.$$view; done
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/eco_edit.txt $(ECO_FINAL)/

.PHONY: eco eco-src equivalence-eco
eco-src: $(ECO_SRC)/design.json
eco: $(ECO_FINAL)/ime.gds

# The ECO'd top against the patched RTL
equivalence-eco: $(ECO_FINAL)/ime.gds
	$(call prove_equal,ime,$(ECO_SRC)/design.json,$(ECO_FINAL)/ime.v,ime_tile,$(SRAM_LIB) $(TILE_VIEWS)/ime_tile_slow.lib,$(ECO)/synth/stages,$(ECO)/eq)

# A later ECO on the top of the ECO before it: the earlier patched sources
# with this ECO's patches, their synthesis, the cones changed from the earlier
# synthesis, then the same edit, routing, repair and final stages on the
# earlier routed database. $(1) is the variable prefix of the ECO and $(2) of
# the earlier one, $(3) the ECO's name and $(4) its patches
define later_eco
$(1) := build/ime_$(3)
$(1)_SRC := $$($(1))/src
$(1)_PATCHES := $$($(2)_PATCHES) $(4)
$(1)_RESULTS := build/ime/flow/results/asap7/ime/$(3)
$(1)_FINAL := $$($(1))/final

$$($(1)_SRC)/design.json: design.json $$(TOP_RTL) $$(wildcard tb/* tests/reset/*) $$($(1)_PATCHES)
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)/tests
	cp -r rtl tb design.json $$($(1)_SRC)/
	cp -r tests/reset $$($(1)_SRC)/tests/
	for patch in $$($(1)_PATCHES); do patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; done
	sed -i 's|"rtl/|"$$($(1)_SRC)/rtl/|; s|"tb/|"$$($(1)_SRC)/tb/|' $$($(1)_SRC)/design.json

$$($(1))/synth/ime.v: $$($(1)_SRC)/design.json constraints/ime.sdc tools/synth.tcl $$(ime_VIEWS)
	@echo "synthesis of the top patched for $(3)"
	mkdir -p $$($(1))/synth
	python3 -c 'import json; print("\n".join(json.load(open("$$<"))["files"]))' > $$($(1))/synth/files.f
	$$(call synthesize_into,ime,$$($(1))/synth/files.f,constraints/ime.sdc,$$(ime_VIEWS),$$(ime_BLACKBOXES),$$($(1))/synth)
	@grep -h "^cells\|^registers\|^area" $$($(1))/synth/results.txt

$$($(1))/cones.tcl: $$($(2))/synth/ime.v $$($(1))/synth/ime.v scripts/eco_cones.py build/ime_tile/synth/ime_tile.v
	python3 scripts/eco_cones.py --base $$($(2))/synth/ime.v --new $$($(1))/synth/ime.v --top ime \
	  --cell-models $$(ECO_CELL_MODELS) --block-models sim/fakeram7_256x256.sv build/ime_tile/synth/ime_tile.v \
	  --liberty $$(ECO_LIBERTY) --out $$@ --report $$($(1))/cones.txt

$$($(1)_RESULTS)/1_edit.odb: $$($(2)_RESULTS)/6_final.gds $$($(1))/cones.tcl flow/eco/edit.tcl
	mkdir -p $$($(1)_RESULTS)
	cp $$($(2)_RESULTS)/6_final.odb $$($(1)_RESULTS)/0_base.odb
	cp $$($(2)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/0_base.sdc
	$$(call layout_step,ime,FLOW_VARIANT=$(3) ECO_PREFIX=$(3)_ ECO_CONES=$$(CURDIR)/$$($(1))/cones.tcl \
	  ECO_CHAINS=$$(CURDIR)/$$($(2)_RESULTS)/scan_chains.txt RUN_SCRIPT=$$(CURDIR)/flow/eco/edit.tcl \
	  RUN_LOG_NAME_STEM=1_edit run)
	cp $$($(1)_RESULTS)/0_base.sdc $$($(1)_RESULTS)/1_edit.sdc

$$($(1)_RESULTS)/3_repair.odb: $$($(1)_RESULTS)/1_edit.odb flow/eco/route.tcl tools/hooks/eco_repair.tcl
	$$(call layout_step,ime,FLOW_VARIANT=$(3) ECO_REPAIR_TCL=$$(CURDIR)/tools/hooks/eco_repair.tcl \
	  RUN_SCRIPT=$$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=2_route run)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/3_repair.odb
	cp $$< $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/1_edit.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	cp $$($(1)_RESULTS)/1_edit.sdc $$($(1)_RESULTS)/5_route.sdc
	$$(call layout_step,ime,FLOW_VARIANT=$(3) do-6_final.sdc do-6_report do-gds)

$$($(1)_FINAL)/ime.gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	for view in def v spef sdc gds; do cp $$($(1)_RESULTS)/6_final.$$$$view $$($(1)_FINAL)/ime.$$$$view; done
	cp $$($(1)_RESULTS)/scan_chains.txt $$($(1)_RESULTS)/eco_edit.txt $$($(1)_FINAL)/

.PHONY: $(3) $(3)-src equivalence-$(3)
$(3)-src: $$($(1)_SRC)/design.json
$(3): $$($(1)_FINAL)/ime.gds

# The ECO'd top against its patched RTL, through the synthesized netlist: the
# checker's search pairs the registers of the ECO'd netlist with those of its
# own synthesis, and two proofs of the same mode compose
equivalence-$(3): $$($(1)_FINAL)/ime.gds
	$$(call prove_equal,ime,$$($(1)_SRC)/design.json,$$($(1))/synth/ime.v,ime_tile,$$(SRAM_LIB) $$(TILE_VIEWS)/ime_tile_slow.lib,$$($(1))/synth/stages,$$($(1))/eq_synth)
	$$(call prove_netlists,ime,$$($(1))/synth/ime.v,$$($(1)_FINAL)/ime.v,ime_tile,$$(SRAM_LIB) $$(TILE_VIEWS)/ime_tile_slow.lib,$$($(1))/eq,$$($(1)_SRC)/design.json)
endef

# ECO of aborts and reset events on the ECO'd top of release 1.2 (doc/plan.rst,
# ECO: aborts and reset events)
$(eval $(call later_eco,ECO2,ECO,eco2,eco/abort_rtl.patch eco/abort_test.patch))

# ECO of source error events at the end of an AXI4-Lite reset on the second
# ECO's top (doc/plan.rst, ECO: source error events)
$(eval $(call later_eco,ECO3,ECO2,eco3,eco/error_event_rtl.patch eco/error_event_test.patch))

# Continuous integration: function checks, the flow at full size, early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh

# Equivalence of each level's last flow netlist with the RTL
ime_tile_LAST := build/ime_tile/final/ime_tile.v
ime_LAST := build/ime/final/ime.v

# The netlists come with the GDS
$(ime_tile_LAST): build/ime_tile/final/ime_tile.gds
$(ime_LAST): build/ime/final/ime.gds

.PHONY: equivalence-tile equivalence-top
equivalence-tile: $(ime_tile_LAST)
	$(call prove_equal,ime_tile,designs/ime_tile.json,$<,,)

equivalence-top: $(ime_LAST)
	$(call prove_equal,ime,design.json,$<,ime_tile,$(SRAM_LIB) $(TILE_VIEWS)/ime_tile_slow.lib)

# Python and Debian packages of the build and its checks, installed into every
# interpreter that the make files run
SETUP_PYTHONS = $(sort python3 $(MODEL_PYTHON) $(ROWS4_PYTHON) $(POWER_PYTHON) $(HANDOFF_PYTHON) $(PICTURE_PYTHON))

.PHONY: setup check-setup
setup:
	SETUP_PYTHONS="$(SETUP_PYTHONS)" bash scripts/setup.sh

check-setup:
	@SETUP_PYTHONS="$(SETUP_PYTHONS)" bash scripts/setup.sh --check

# Both levels from the sources to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff: setup
	bash scripts/signoff.sh

# Layout pictures of both routed levels (doc/images)
PICTURE_PYTHON ?= python3
PICTURE_TILE_GDS ?= build/ime_tile/final/ime_tile.gds
PICTURE_TOP_GDS ?= build/ime_eco3/final/ime.gds

.PHONY: pictures picture-tile picture-top
pictures: picture-tile picture-top

# Draw the tile's placed cells by class, since its M6 straps hide the logic
picture-tile: $(PICTURE_TILE_GDS)
	PICTURE_CELLS=1 PICTURE_GDS=$< PICTURE_PNG=doc/images/ime_tile.png \
	  PICTURE_WIDTH=800 PICTURE_HEIGHT=420 $(PICTURE_PYTHON) flow/picture.py

# Draw the top on M2 to M4, where the tiles, the bank macros and the spine stand apart
picture-top: $(PICTURE_TOP_GDS)
	PICTURE_LAYERS="20 30 40 235" PICTURE_GDS=$< PICTURE_PNG=doc/images/ime.png \
	  PICTURE_WIDTH=800 PICTURE_HEIGHT=500 $(PICTURE_PYTHON) flow/picture.py
include scripts/power.mk
include scripts/ir_slow.mk
include tools/crosstalk.mk
include tools/noise.mk
include tools/si_eco.mk
include si/spice.mk

# Stuck-at scan test of both levels and the flat block (make stuck-at-tile, stuck-at-flat)
include dft/stuck_at.mk
include tools/stuck_at.mk

# Hand-off views of both routed levels (make handoff) and their read-back check (make check-handoff)
include tools/handoff.mk

# One line on each target
.PHONY: help
help:
	@echo 'model                 reference model self-check and its cases in tests/cases'
	@echo 'synth-tile synth-top  synthesis of the tile or the top'
	@echo 'floorplan-tile        tile floorplan, pins, scan flops, taps and power grid (floorplan-top likewise)'
	@echo 'place-tile place-top  scan stitching, placement and repair of a level'
	@echo 'route-tile route-top  clock tree, routing, routed repair and GDS of a level'
	@echo 'views-tile            tile abstract and Liberty at slow, typical and fast, one corner a session'
	@echo 'eco                   the ECO of release 1.2 on the routed top, to build/ime_eco/final'
	@echo 'equivalence-eco       the ECO'"'"'d top against the patched RTL'
	@echo 'eco2                  the ECO of aborts and reset events on the ECO'"'"'d top, to build/ime_eco2/final'
	@echo 'equivalence-eco2      the twice ECO'"'"'d top against the twice patched RTL'
	@echo 'eco3                  the ECO of source error events on the second ECO'"'"'s top, to build/ime_eco3/final'
	@echo 'equivalence-eco3      the third ECO'"'"'s top against its patched RTL'
	@echo 'check-floorplan       placed layouts and flow settings against the floorplan and scan targets'
	@echo 'equivalence-tile      routed tile netlist against the RTL (equivalence-top for the top)'
	@echo 'ci                    the test command: function checks, both levels routed, early sign-off'
	@echo 'setup                 Python and Debian packages of the build, then check-setup'
	@echo 'check-setup           every package, command and tool that the build and sign-off use'
	@echo 'signoff               setup, both levels from the sources, the whole sign-off and the own checks'
	@echo 'scan-flush-tile       shift simulation of every tile chain (scan-flush-top for the block)'
	@echo 'reset-four-state      four-state reset simulation of the RTL (reset-four-state-netlist of the netlists)'
	@echo 'rows4-sim             the block at four source rows against the model (rows4-synth: cell counts)'
	@echo 'flat-timing           both levels timed flat in every mode and corner'
	@echo 'slvt-share            SLVT share of each routed level'
	@echo 'clock-gating          flops behind clock gates, flat over both levels'
	@echo 'cell-classes          cells of each layout stage by class (CLASS_LEVEL=ime or ime_tile)'
	@echo 'clock-groups          clock arrival by gate group of each routed level'
	@echo 'power-ratios          full, half-rate and idle power of both levels and their ratios'
	@echo 'ir-maps               VDD and VSS drop maps of both levels at 1.25 times full load'
	@echo 'ir-slow               drop of the tile, the top and both flat at TT and SS power, 1.25 times full load'
	@echo 'crosstalk             crosstalk timing of the tile, the top and the flat block (crosstalk-report)'
	@echo 'noise                 noise bound of the routed levels (noise-self-check on a planted coupling)'
	@echo 'spice-victims         ngspice cross-checks of the crosstalk record (spice-check on bad inputs)'
	@echo 'si-eco-LEVEL          signal-integrity ECO of a level (si-fixes-, si-repair-, si-final-LEVEL)'
	@echo 'check-power-sources   bump feed points against the top grid'
	@echo 'handoff               GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff'
	@echo 'check-handoff         every hand-off view read back against its database'
	@echo 'pictures              layout pictures of both routed levels in doc/images (picture-tile, picture-top)'
	@echo 'ref-wait-unit         unit test of the reference wait counter on the patched RTL, and its mutants'
	@echo 'stuck-at-patterns-tile  random scan patterns of the tile from dft/seeds.txt (-flat: the flat block)'
	@echo 'stuck-at-faultsim-tile  fault simulation of the chain test and the random patterns (-flat likewise)'
	@echo 'stuck-at-topoff-tile    deterministic top-off and the good responses (-flat likewise)'
	@echo 'stuck-at-tile         stuck-at coverage report of the tile against the aims (stuck-at-flat likewise)'
	@echo 'stuck-at-self-check   the scan test'"'"'s own checks run on bad inputs'
	@echo 'stuck-at-replay-tile  replay of sample patterns and fault injections in the simulator (-flat likewise)'
	@echo 'handoff-test          scan patterns and coverage reports in build/handoff/test'
