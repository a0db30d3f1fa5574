#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the ECO of release 1.2, the sign-off command, the project's own checks and the scan test
set -u
cd "$(dirname "$0")/.."

# Stop before the build when a package, command or tool is missing
make --no-print-directory check-setup || exit 1

mkdir -p build/signoff_run
results=build/signoff_run/results.txt
: > "$results"

# Run one named step and record its outcome
step() {
  local name=$1
  shift
  echo "signoff: $name started at $(date +%T)"
  if "$@" > "build/signoff_run/$name.log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "signoff: $name passed at $(date +%T)"
  else
    echo "FAIL $name" >> "$results"
    echo "signoff: $name FAILED at $(date +%T); last lines of build/signoff_run/$name.log:"
    tail -n 15 "build/signoff_run/$name.log"
  fi
}

# Build both levels to GDS, the tile and its views first
step build_tile make route-tile views-tile
step build_top make route-top
step build_eco make eco

# Judge the tile whole, then the frozen top of release 1.1 and the ECO'd
# top, whose levels checks read the tile's run; each run records its figures
# in runs/signoff.csv
step signoff_tile signoff run signoff/ime_tile.toml -j 6 --record
step signoff_top signoff run signoff/ime.toml -j 8 --record
step signoff_eco signoff run signoff/ime_eco.toml -j 8 --record

# Signal-integrity ECO of the tile from its fix list, against the window
# view of the tile just signed off, then its own sign-off and proof
step si_tile make si-tile
step signoff_tile_si signoff run signoff/ime_tile_si.toml -j 6 --record
step equivalence_si_tile make equivalence-si-tile

# Signal-integrity ECO of the ECO'd top from its fix list, on the fixed
# tile's views, then its own sign-off and proof against the patched RTL
step si_views_tile make si-views-tile
step si_top make si-top
step signoff_si signoff run signoff/ime_si.toml -j 8 --record
step equivalence_si_top make equivalence-si-top

# The project's own checks, on the ECO'd top
ECO_FINAL=build/ime_eco/final
ECO_SRC=build/ime_eco/src

# Checks that the command does not make
step scan_flush_tile make scan-flush-tile
step scan_flush_top make scan-flush-top SCAN_FLUSH_TOP_V=$ECO_FINAL/ime.v SCAN_FLUSH_TOP_CHAINS=$ECO_FINAL/scan_chains.txt
step reset_four_state make reset-four-state reset-four-state-netlist RESET_SIM_RTL=$ECO_SRC/rtl \
  RESET_SIM_DESCRIPTION=$ECO_SRC/design.json RESET_SIM_TESTS=$ECO_SRC/tests/reset RESET_SIM_NETLIST=$ECO_FINAL/ime.v
step rows4 make rows4-sim
step flat_timing make flat-timing CHECK_TOP_DIR=$ECO_FINAL
step slvt_share make slvt-share CHECK_TOP_DIR=$ECO_FINAL
step clock_gating make clock-gating CHECK_TOP_DIR=$ECO_FINAL
step power_ratios make power-ratios POWER_TOP=ime_eco
step ir_maps make ir-maps POWER_TOP=ime_eco
step ir_slow make ir-slow
step ref_wait_unit make ref-wait-unit

# Crosstalk timing and the noise bound of the routed levels, against the
# sign-off runs above
step crosstalk_timing make crosstalk
step crosstalk_report make crosstalk-report
step flat_timing_si make flat-timing slvt-share CHECK_TOP_DIR=build/si/ime/final CHECK_TILE_DIR=build/si/ime_tile/final \
  NETLIST_CHECKS_OUT=build/si/netlist_checks
step crosstalk_si make crosstalk-tile crosstalk-top crosstalk-flat crosstalk-report CROSSTALK_OUT=build/si/crosstalk \
  CROSSTALK_FLAT_REFERENCE=build/si/netlist_checks/flat \
  CROSSTALK_TILE_DIR=build/si/ime_tile/final CROSSTALK_TILE_VIEWS=build/si/ime_tile/views \
  CROSSTALK_TOP_DIR=build/si/ime/final CROSSTALK_TILE_SIGNOFF=build/signoff/ime_tile_si \
  CROSSTALK_TOP_SIGNOFF=build/signoff/ime_si
step noise_bound make noise
step noise_si make -k noise-ime_tile-SS noise-ime_tile-FF noise-ime-SS noise-ime-FF NOISE_OUT=build/si/noise \
  NOISE_TILE_V=build/si/ime_tile/final/ime_tile.v NOISE_TILE_SPEF=build/si/crosstalk/spef/ime_tile.spef \
  NOISE_TOP_V=build/si/ime/final/ime.v NOISE_TOP_SPEF=build/si/crosstalk/spef/ime.spef TILE_VIEWS=build/si/ime_tile/views
step spice_noise make spice-noise
step spice_noise_top make spice-noise-top
step stage_delay bash -c 'make stage-delay STAGE_CORNER=SS && make stage-delay STAGE_CORNER=FF'
step noise_self_check make noise-self-check
step spice_check make spice-check
step spice_victims make spice-victims
step spice_clock_victim make spice-clock-victim

# Stuck-at scan test of the tile alone and the flat block: patterns, fault
# simulation, top-off and coverage, then the replay of a sample with its
# fault injections
step stuck_at_patterns make stuck-at-patterns-tile stuck-at-patterns-flat
step stuck_at_faultsim make stuck-at-faultsim-tile stuck-at-faultsim-flat
step stuck_at_topoff make stuck-at-topoff-tile stuck-at-topoff-flat
step stuck_at_coverage make stuck-at-tile stuck-at-flat
step stuck_at_self_check make stuck-at-self-check
step stuck_at_replay_tile make stuck-at-replay-tile
step stuck_at_replay_flat make stuck-at-replay-flat

# The same scan test on the signal-integrity ECO's netlists: the fixed tile,
# and the flat block of the fixed top and tile; the chains are unchanged
SI_DFT="STUCK_AT=build/si/dft STUCK_AT_TILE_V=build/si/ime_tile/final/ime_tile.v STUCK_AT_TOP_V=build/si/ime/final/ime.v"
step stuck_at_si make $SI_DFT stuck-at-tile stuck-at-flat
step stuck_at_replay_si make $SI_DFT STUCK_AT_REPLAY_DATA=build/si/dft STUCK_AT_REPLAY_OUT=build/si/stuck_at_replay \
  stuck-at-replay-tile stuck-at-replay-flat
step handoff make handoff check-handoff

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
cat "$results"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
