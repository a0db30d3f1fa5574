#!/usr/bin/env bash
# Equivalence of a level's last flow netlist with its RTL
# Usage: tools/eqcheck.sh LEVEL DESIGN_JSON NETLIST [BLACKBOX..]
# With EQ_GOLDEN_NETLIST set, that netlist is the golden in place of the RTL
set -euo pipefail
level=$1
design=$2
netlist=$3
shift 3
blackboxes=("$@")
root=$(pwd)
started=$(date +%s)

# Stop on a missing netlist or synthesis stages, which the search needs
golden_netlist=${EQ_GOLDEN_NETLIST:-}
stages=${EQ_STAGES:-build/$level/synth/stages}
inputs=("$netlist" "$stages/hints.lec")
[ -n "$golden_netlist" ] && inputs=("$netlist" "$golden_netlist")
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "eqcheck $level: FAIL, $input is missing" >&2
    exit 1
  fi
done

# Work in the real folder, with the inputs one folder below, as the checker asks
work_dir=${EQ_DIR:-build/$level/eq}
mkdir -p "$work_dir/in"
work=$(realpath "$work_dir")
rm -rf "$work/in/"* "$work/report.json" "$work/eq.log" "$work/eq.out" "$work"/eqcheck.work.*

# List the RTL and the slow-corner cell libraries
mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
clocks=$(python3 -c 'import json,sys; print(", ".join("\x27%s\x27" % c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
libdir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mapfile -t libs < <(ls "$libdir"/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_*.lib* | grep -v FAKE)
# Macros' views: EQ_EXTRA_LIBS lists their Liberty files
read -r -a extra_libs <<< "${EQ_EXTRA_LIBS:-}"
for lib in "${extra_libs[@]}"; do
  libs+=("$(realpath "$lib")")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
box_args=()
for box in "${blackboxes[@]}"; do
  box_args+=(--blackbox "$box")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck $level: writing the reference from $design"
gatesyn ref --top "$level" --names slang "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy a netlist with the scan outputs turned into wires
copy_netlist() {
python3 - "$1" "$2" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r'module %s\s*\((.*?)\);' % re.escape(sys.argv[3]), text, re.S)
if header is None:
    sys.exit("eqcheck: no module %s in %s" % (sys.argv[3], sys.argv[1]))
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, count = re.subn(r'output\s*(\[\d+:0\])\s*scan_out;', r'wire \1 scan_out;', text)
if count != 1:
    sys.exit("eqcheck: scan_out is not declared once as an output")
open(sys.argv[2], 'w').write(text)
PY
}
echo "eqcheck $level: reading $netlist"
copy_netlist "$netlist" "$work/in/net.v"

# Take a netlist as the golden, with the reference's box ports, and no hints
golden=in/ref.v
if [ -n "$golden_netlist" ]; then
  echo "eqcheck $level: golden $golden_netlist"
  copy_netlist "$golden_netlist" "$work/in/golden.v"
  golden=in/golden.v
fi

# Copy the synthesis stages as hints; the checker proves every step it takes from them
if [ -z "$golden_netlist" ]; then
  echo "eqcheck $level: hints from $stages"
  cp -r "$(realpath "$stages")" "$work/in/stages"
fi

# Write the job: scan held off, registers free to be merged or copied
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['$golden', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
$( [ -z "$golden_netlist" ] && echo 'coarse_cells: true' )
clock: [$clocks]
$( [ "${clocks#*,}" != "$clocks" ] && echo 'control_rule: off' )
constants: {scan_en: 0}
$( [ -z "$golden_netlist" ] && echo "hints: ['in/stages']" )
threads: ${FLOW_THREADS:-6}
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eq.log'
JOB

# Only exit 0 is a pass
echo "eqcheck $level: proving"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee eq.out | grep --line-buffered "search is at work\|Verdict"
status=${PIPESTATUS[0]}
set -e
cd "$root"
echo "eqcheck $level: exit $status after $(( $(date +%s) - started )) s"
exit "$status"
