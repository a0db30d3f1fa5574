# Tool commands of the flow: gatesyn for synthesis, laypnr for layout

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# Synthesis of level $(1) from file list $(2) with constraints $(3), macro views $(4)
# and hardened levels $(5)
synthesize = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) SYNTH_BLACKBOXES="$(5)" \
  $(GATESYN) tools/synth.tcl $(1) build/$(1)/synth $(3) $(2) $(4) > build/$(1)/synth/synth.log 2>&1 \
  || { tail -20 build/$(1)/synth/synth.log; exit 1; }

# Synthesis into folder $(6) of a level whose sources lie elsewhere, as for an ECO
synthesize_into = mkdir -p $(6) && FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) SYNTH_BLACKBOXES="$(5)" \
  $(GATESYN) tools/synth.tcl $(1) $(6) $(3) $(2) $(4) > $(6)/synth.log 2>&1 \
  || { tail -20 $(6)/synth.log; exit 1; }

# One stage $(2) of the open flow for level $(1), run by laypnr
# PNR_AIM has every step time as sign-off will.
layout_step = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/flow \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) PNR_AIM=1 \
  $(if $($(1)_TREE_ARGS),CTS_ARGS="$($(1)_TREE_ARGS)") $(2)

# Tree builder of the top: skew bound to 20 ps, so that the builder spends
# no skew on timing between the gated branches of the plane and the result
# unit, which load from each other
ime_TREE_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 20

# A layout script $(2) of the project's, run with the environment $(1)
layout_script = $(1) $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) $(2)

# DEF $(2) of database $(1)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl > /dev/null

# Equivalence of level $(1) from description $(2) with netlist $(3), black boxes $(4)
# and the Liberty views $(5) of macros, guided by the level's synthesis stages or
# those in folder $(6), working in folder $(7)
prove_equal = EQ_EXTRA_LIBS="$(5)" EQ_STAGES=$(or $(6),build/$(1)/synth/stages) $(if $(7),EQ_DIR=$(7)) \
  FLOW_THREADS=$(FLOW_THREADS) \
  bash tools/eqcheck.sh $(1) $(2) $(3) $(4)

# Netlist $(3) against netlist $(2) of level $(1), with blackboxes $(4), their
# Liberty $(5), work folder $(6) and the box ports of design description $(7)
prove_netlists = EQ_EXTRA_LIBS="$(5)" EQ_GOLDEN_NETLIST=$(2) EQ_DIR=$(6) FLOW_THREADS=$(FLOW_THREADS) \
  bash tools/eqcheck.sh $(1) $(7) $(3) $(4)

# Check that every tool command and the open flow are installed; each missing
# one is printed on a line of its own for the setup check
.PHONY: check-tools
check-tools:
	@status=0; \
	for command in $(GATESYN) $(or $(LAYPNR),laypnr) $(or $(POPPY),poppy) eqcheck; do \
	  command -v $$command > /dev/null || { echo "command $$command, of the tool layer (tools/README.rst)"; status=1; }; \
	done; \
	[ -d $(FLOW_HOME)/platforms/asap7 ] || { echo "the ASAP7 platform of OpenROAD-flow-scripts in FLOW_HOME ($(FLOW_HOME))"; status=1; }; \
	exit $$status
