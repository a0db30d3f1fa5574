# Static noise bound of the routed levels, net dump in laypnr

NOISE_THREADS ?= 4
NOISE_OUT ?= build/noise
NOISE_MODE ?= func
NOISE_MARGINS ?= si/noise_margins.tsv
NOISE_TILE_V ?= build/ime_tile/final/ime_tile.v
NOISE_TOP_V ?= build/ime_eco/final/ime.v
# Coupled parasitics of each level. ASAP7 has one set of extraction rules, so
# one extraction serves every corner
NOISE_TILE_SPEF ?= build/crosstalk/spef/ime_tile.spef
NOISE_TOP_SPEF ?= build/crosstalk/spef/ime.spef
NOISE_RUNS ?= ime_tile-SS ime_tile-FF ime-SS

# Views of level $(1) at corner $(2): netlist, parasitics, Liberty
noise_netlist = $(if $(filter ime,$(1)),$(NOISE_TOP_V),$(NOISE_TILE_V))
noise_spef = $(if $(filter ime,$(1)),$(NOISE_TOP_SPEF),$(NOISE_TILE_SPEF))
noise_tile_view = $(TILE_VIEWS)/ime_tile_$(if $(filter SS,$(2)),slow,$(if $(filter FF,$(2)),fast,typical)).lib
noise_libs = $(call cell_libs,$(2)) $(if $(filter ime,$(1)),$(SRAM_LIB) $(call noise_tile_view,$(1),$(2)))

# Net dump of level $(1) at corner $(2) into file $(3), in laypnr
noise_dump = NOISE_LEVEL=$(1) NOISE_MODE=$(NOISE_MODE) NOISE_CORNER=$(2) NOISE_NETLIST=$(call noise_netlist,$(1)) \
  NOISE_SPEF=$(call noise_spef,$(1)) NOISE_SDC=constraints/$(1).sdc NOISE_LIBS="$(call noise_libs,$(1),$(2))" \
  NOISE_DUMP=$(3) $(LAYPNR) -exit -no_splash -threads $(NOISE_THREADS) si/noise_nets.tcl

# One level at one corner (noise-ime_tile-SS): the dump, then the bound against the margins
NOISE_ALL := ime_tile-SS ime_tile-TT ime_tile-FF ime-SS ime-TT ime-FF
noise_level = $(firstword $(subst -, ,$*))
noise_corner = $(lastword $(subst -, ,$*))
noise_dir = $(NOISE_OUT)/$(noise_level)/$(noise_corner)

.PHONY: $(addprefix noise-,$(NOISE_ALL))
$(addprefix noise-,$(NOISE_ALL)): noise-%:
	mkdir -p $(noise_dir)
	@echo "noise: net dump of $(noise_level) at $(noise_corner) in mode $(NOISE_MODE), log in $(noise_dir)/dump.log"
	@$(call noise_dump,$(noise_level),$(noise_corner),$(noise_dir)/nets.dump) 2>&1 | tee $(noise_dir)/dump.log \
	  | grep '^noise_nets:'; exit $${PIPESTATUS[0]}
	@echo "noise: bound of $(noise_level) at $(noise_corner) against $(NOISE_MARGINS)"
	@python3 si/noise_bound.py --dump $(noise_dir)/nets.dump --spef $(call noise_spef,$(noise_level)) \
	  --liberty $(call noise_libs,$(noise_level),$(noise_corner)) --margins $(NOISE_MARGINS) --out $(noise_dir) \
	  2>&1 | tee $(noise_dir)/bound.log; exit $${PIPESTATUS[0]}

# Every run goes ahead, and the target fails if any of them failed
.PHONY: noise noise-self-check
noise:
	@failed=""; \
	for run in $(NOISE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) noise-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "noise bound failed:$$failed"; exit 1; fi

# The bound on a planted coupling and a bad margins file, on the tile at SS
noise-self-check:
	mkdir -p $(NOISE_OUT)/self_check
	@echo "noise: net dump of ime_tile at SS for the self-check"
	@$(call noise_dump,ime_tile,SS,$(NOISE_OUT)/self_check/nets.dump) 2>&1 | tee $(NOISE_OUT)/self_check/dump.log \
	  | grep '^noise_nets:'; exit $${PIPESTATUS[0]}
	@echo "noise: self-check on a planted coupling, work in $(NOISE_OUT)/self_check"
	@python3 si/noise_self_check.py --dump $(NOISE_OUT)/self_check/nets.dump --spef $(NOISE_TILE_SPEF) \
	  --liberty $(call noise_libs,ime_tile,SS) --margins $(NOISE_MARGINS) --work $(NOISE_OUT)/self_check
