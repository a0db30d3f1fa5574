#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

# Run one named step and record its outcome
step() {
  local name=$1
  shift
  echo "ci: $name started at $(date +%T)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "ci: $name passed at $(date +%T)"
  else
    echo "FAIL $name" >> "$results"
    echo "ci: $name FAILED at $(date +%T); last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Run signoff into a folder of its own; FAIL and ERROR exit non-zero
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

TILE_PLACED=build/ime_tile/flow/results/asap7/ime_tile/base/3_place.def
TOP_PLACED=build/ime/flow/results/asap7/ime/base/3_place.def

# Reference model and function checks, beside the flow
(
  step model make model
  step rows4_sim make rows4-sim
  step reset_four_state make reset-four-state
  signoff_step tile_function signoff/ime_tile.toml --only lock,design,bench,coverage,mutants -j 4
  signoff_step top_function signoff/ime.toml --only lock,design,bench,coverage,mutants -j 6
  step eco_sources make eco-src
  step ref_wait_unit make ref-wait-unit
  signoff_step eco_function signoff/ime_eco.toml --only lock,design,bench -j 4
  step eco2_sources make eco2-src
  signoff_step eco2_function signoff/ime_eco2.toml --only lock,design,bench -j 4
  step eco3_sources make eco3-src
  step error_event_bench make error-event-bench
  signoff_step eco3_function signoff/ime_eco3.toml --only lock,design,bench -j 4
) &
function_pid=$!

# Flow at full size: both levels to GDS, the tile's views between them
step tile_route make place-tile route-tile
step tile_equivalence make equivalence-tile
step tile_views make views-tile

# Stuck-at test of the routed tile on a short random set, with its replay and injections
step stuck_at_tile make stuck-at-tile_short STUCK_AT_THREADS=4
step stuck_at_self_check make stuck-at-self-check STUCK_AT_SELF_RUN=tile_short STUCK_AT_THREADS=4
step stuck_at_replay make stuck-at-replay-tile_short
step top_route make place-top route-top
step top_equivalence make equivalence-top
step floorplan make check-floorplan
step power_sources make check-power-sources
signoff_step tile_early signoff/ime_tile.toml --early "$TILE_PLACED" -j 4
signoff_step top_early signoff/ime.toml --early "$TOP_PLACED" -j 4
signoff_step tile_routed signoff/ime_tile.toml --only routing,slack -j 4

# Crosstalk timing of the routed tile against sign-off's run just made, and
# the noise bound's check on a planted coupling
step crosstalk_tile make crosstalk-tile crosstalk-report CROSSTALK_LEVELS=tile CROSSTALK_AIMS= \
  CROSSTALK_TILE_SIGNOFF=build/ci/tile_routed
step noise_self_check make noise-self-check
signoff_step top_routed signoff/ime.toml --only routing,slack -j 4

# ECO of release 1.2 on the routed top just built
step eco make eco
step eco_equivalence make equivalence-eco
signoff_step eco_routed signoff/ime_eco.toml --only routing,slack -j 4

# ECO of aborts and reset events on the ECO'd top just built
step eco2 make eco2
step eco2_equivalence make equivalence-eco2
signoff_step eco2_routed signoff/ime_eco2.toml --only routing,slack -j 4

# ECO of source error events on the second ECO's top
step eco3 make eco3
step eco3_equivalence make equivalence-eco3
signoff_step eco3_routed signoff/ime_eco3.toml --only routing,slack -j 4

wait "$function_pid"

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
cat "$results"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
