# Power ratios, IR drop and IR maps

POWER_BUILD := build/power
POWER_WORKLOADS := full half idle
# The top's configuration: ime, ime_eco for the ECO'd top of release 1.2, ime_eco2 or ime_eco3 for the second or third ECO's
POWER_TOP ?= ime
POWER_LEVELS ?= ime_tile $(POWER_TOP)
# The maps need matplotlib and numpy
POWER_PYTHON ?= python3
POWER_JOBS ?= 2

# Routed folder of each level
POWER_FINAL_ime_tile ?= build/ime_tile/final
POWER_FINAL_ime ?= build/ime/final
POWER_FINAL_ime_eco ?= build/ime_eco/final
POWER_FINAL_ime_eco2 ?= build/ime_eco2/final
POWER_FINAL_ime_eco3 ?= build/ime_eco3/final

.PHONY: power-ratios ir-maps check-power-sources
comma := ,

# The specification's drop limits at 1.25 times full load, in percent of 0.63 V
IR_LIMIT_ime_tile := 0.375
IR_LIMIT_ime := 2.625
IR_LIMIT_ime_eco := 2.625
IR_LIMIT_ime_eco2 := 2.625
IR_LIMIT_ime_eco3 := 2.625

# Run signoff on level $(1) with checks $(2), workload $(3), into folder $(4)
power_run = signoff run signoff/$(1).toml --only $(2) -j $(POWER_JOBS) --out $(POWER_BUILD)/$(1)/$(4) \
  -D workload=$(3) -D final=$(POWER_FINAL_$(1))

# Every run goes ahead when one fails, so that all figures are printed, and
# the target fails at the end. POWER_LEVELS=ime runs the top alone and reads
# the tile's last runs, which the script holds to one layout.
power-ratios:
	@status=0; \
	$(foreach level,$(POWER_LEVELS),$(foreach workload,$(POWER_WORKLOADS), \
	echo "power-ratios: $(level), workload $(workload)"; \
	$(call power_run,$(level),power,$(workload),$(workload)) \
	  || { echo "power-ratios: the run of $(level) on $(workload) FAILED"; status=1; }; )) \
	$(POWER_PYTHON) scripts/power_ratios.py $(POWER_BUILD) --top $(POWER_TOP) || status=1; \
	exit $$status

ir-maps:
	@status=0; \
	$(foreach level,ime_tile $(POWER_TOP), \
	echo "ir-maps: $(level), full load"; \
	$(call power_run,$(level),power$(comma)ir,full,ir) \
	  || { echo "ir-maps: the run of $(level) FAILED"; status=1; }; \
	$(POWER_PYTHON) scripts/ir_maps.py --level $(level) $(POWER_BUILD)/$(level)/ir --limit $(IR_LIMIT_$(level)) \
	  --out doc/images || status=1; ) \
	exit $$status

# Bump feed points: the grid script run again on the top's floorplan must
# give exactly the points in signoff/ime.power.toml. The floorplan is an
# order-only input, so that a new netlist alone does not rebuild it.
POWER_SOURCES := $(POWER_BUILD)/sources/power_sources.toml
POWER_BUMP_PITCH := $(shell sed -n 's/^export BUMP_PITCH *= *//p' flow/ime/config.mk)

$(POWER_SOURCES): scripts/power_sources.tcl flow/ime/pdn.tcl flow/ime/config.mk | $(ime_RESULTS)/2_3_floorplan_tapcell.odb
	@test -n "$(POWER_BUMP_PITCH)" || { echo "power sources: no BUMP_PITCH in flow/ime/config.mk"; exit 1; }
	mkdir -p $(@D)
	rm -f $@
	$(call layout_script,SOURCES_ODB=$(ime_RESULTS)/2_3_floorplan_tapcell.odb RESULTS_DIR=$(@D) \
	  BUMP_PITCH=$(POWER_BUMP_PITCH),scripts/power_sources.tcl) > $(@D)/power_sources.log 2>&1
	@test -s $@ || { echo "power sources: the grid script wrote no $@"; tail -n 20 $(@D)/power_sources.log; exit 1; }

check-power-sources: $(POWER_SOURCES)
	@grep '^sources\.' $< > $(POWER_BUILD)/sources/generated.txt
	@grep '^sources\.' signoff/ime.power.toml > $(POWER_BUILD)/sources/committed.txt
	@test -s $(POWER_BUILD)/sources/generated.txt || { echo "power sources: none generated"; exit 1; }
	@test -s $(POWER_BUILD)/sources/committed.txt || { echo "power sources: none in signoff/ime.power.toml"; exit 1; }
	@if diff -q $(POWER_BUILD)/sources/committed.txt $(POWER_BUILD)/sources/generated.txt > /dev/null; then \
	  echo "power sources: $$(grep -o '\[\"M' $(POWER_BUILD)/sources/generated.txt | wc -l) points match the grid"; \
	else \
	  echo "power sources: the grid now gives other points than signoff/ime.power.toml; copy the sources lines of $<"; \
	  exit 1; \
	fi
