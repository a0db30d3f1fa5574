#!/usr/bin/env bash
# Bad-input runs of the scan test's own checks
set -u
run=${1:?run folder}
engine=${2:?engine}
work=$run/self_check
rm -rf "$work"
mkdir -p "$work"
failed=0

# Expect a command to fail with the given exit status
expect_failure() {
  local name=$1 want=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$want" ]; then
    echo "self-check: $name: failed as it must (exit $status): $(grep -m1 -i 'detected by pattern\|aim missed\|FAIL\|cannot' "$work/$name.log")"
  else
    echo "self-check: $name: NOT CAUGHT (exit $status, expected $want); see $work/$name.log"
    failed=1
  fi
}

level=$(awk '$1 == "level" { print $2; exit }' "$run/patterns.txt")

# A detected class relabelled untestable must be caught by the patterns
awk 'BEGIN { done = 0 } !done && $3 == "detected_capture" { $3 = "untestable_redundant"; done = 1 } { print }' \
  "$run/state.txt" > "$work/state_false_untestable.txt"
expect_failure untestable_detected 1 "$engine" respond --model "$run/model.txt" \
  --patterns "$run/lfsr.pat,$run/topoff.pat" --level "$level" --state "$work/state_false_untestable.txt" \
  --threads "${STUCK_AT_THREADS:-4}" --out "$work/patterns.txt"

# Coverage without the chain test's detections misses the aims
mkdir -p "$work/low"
cp "$run/model.txt" "$run/names.txt" "$run/state_lfsr.txt" "$run/patterns.txt" "$work/low/"
sed 's/ detected_chain_test / not_detected_left /' "$run/state.txt" > "$work/low/state.txt"
expect_failure aim_missed 1 python3 dft/report.py "$level" --dir "$work/low" --out "$work/low/coverage.txt"

# An unknown verdict cannot be reported
sed '0,/ detected_capture /s// maybe_detected /' "$run/state.txt" > "$work/low/state.txt"
expect_failure unknown_verdict 2 python3 dft/report.py "$level" --dir "$work/low" --out "$work/low/coverage.txt"

# A cut pattern file does not read back
head -c 200000 "$run/patterns.txt" > "$work/cut_patterns.txt"
expect_failure cut_patterns 1 python3 dft/check_patterns.py --level "$level" "$work/cut_patterns.txt" "$run/coverage.txt"

# A model short of one fault disagrees with the netlist's count
if [ "$level" = flat ]; then
  netlists=(--tile-netlist "$STUCK_AT_TILE_V" --top-netlist "$STUCK_AT_TOP_V" --macro-models sim/fakeram7_256x256.sv)
else
  netlists=(--tile-netlist "$STUCK_AT_TILE_V")
fi
awk 'BEGIN { done = 0 } !done && /^fault / { done = 1; next } { print }' "$run/model.txt" > "$work/model_short.txt"
expect_failure fault_count 1 python3 dft/count_faults.py --model "$work/model_short.txt" "${netlists[@]}" \
  --liberty $STUCK_AT_LIBERTY

[ "$failed" -eq 0 ] && echo "self-check: every bad input was caught"
exit "$failed"
