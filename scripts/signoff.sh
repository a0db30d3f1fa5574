#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the three ECOs of the top, the sign-off command, the project's own checks and the scan test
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
step build_eco2 make eco2
step build_eco3 make eco3

# Judge the tile whole, then the frozen top of release 1.1 and the three
# ECO'd tops, whose levels checks read the tile's run; each run records its
# figures in runs/signoff.csv
step signoff_tile signoff run signoff/ime_tile.toml -j 6 --record
step signoff_top signoff run signoff/ime.toml -j 8 --record
step signoff_eco signoff run signoff/ime_eco.toml -j 8 --record
step signoff_eco2 signoff run signoff/ime_eco2.toml -j 8 --record
step signoff_eco3 signoff run signoff/ime_eco3.toml -j 8 --record

# The project's own checks, on the top of the third ECO
ECO_FINAL=build/ime_eco3/final
ECO_SRC=build/ime_eco3/src

# Checks that the command does not make
step scan_flush_tile make scan-flush-tile
step scan_flush_top make scan-flush-top SCAN_FLUSH_TOP_V=$ECO_FINAL/ime.v SCAN_FLUSH_TOP_CHAINS=$ECO_FINAL/scan_chains.txt
step reset_four_state make reset-four-state reset-four-state-netlist RESET_SIM_RTL=$ECO_SRC/rtl \
  RESET_SIM_DESCRIPTION=$ECO_SRC/design.json RESET_SIM_TESTS=$ECO_SRC/tests/reset RESET_SIM_NETLIST=$ECO_FINAL/ime.v
step rows4 make rows4-sim
step flat_timing make flat-timing CHECK_TOP_DIR=$ECO_FINAL
step slvt_share make slvt-share CHECK_TOP_DIR=$ECO_FINAL
step clock_gating make clock-gating CHECK_TOP_DIR=$ECO_FINAL
step power_ratios make power-ratios POWER_TOP=ime_eco3
step ir_maps make ir-maps POWER_TOP=ime_eco3
step ir_slow make ir-slow
step ref_wait_unit make ref-wait-unit
step error_event_bench make error-event-bench

# Crosstalk timing and the noise bound of the tile and of release 1.2's ECO'd
# top, against the sign-off runs above
step crosstalk_timing make crosstalk
step crosstalk_report make crosstalk-report
step noise_bound make noise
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

step handoff make handoff check-handoff

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
cat "$results"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
