#!/usr/bin/env bash
# ============================================================================
# edge_bench.sh
# Runs of the directed edge testbench on RTL
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "edge_bench: FAIL $*"
  exit 1
}

if [ $# -lt 3 ]; then
  echo "usage: edge_bench.sh SOURCE_FOLDER STRAY_BIT TEST... (SOURCE_FOLDER holds design.json)"
  exit 2
fi

source_folder=$(realpath -ms "$1")
stray_bit=$2
shift 2
tests=("$@")
name=$(echo "${source_folder#"$root"/}" | tr '/' '_')
folder=${HGE_EDGE_FOLDER:-$root/build/edge_bench/$name}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
[ -s "$source_folder/design.json" ] || fail "missing $source_folder/design.json"
[ -s "$root/tests/hge_edge_tb.sv" ] || fail "missing $root/tests/hge_edge_tb.sv"

rm -rf "$folder"
mkdir -p "$folder"

# Design files and the first clock's period, as the main testbench takes them
python3 - "$source_folder/design.json" "$root" > "$folder/design.txt" <<'EOF' || fail "cannot read design.json"
import json, pathlib, sys
design = json.load(open(sys.argv[1]))
root = pathlib.Path(sys.argv[2])
print(design["clocks"][0]["period_ns"])
for name in design["files"]:
    path = root / name
    if not path.is_file():
        sys.exit(f"missing {path}")
    print(path)
EOF
period=$(head -n 1 "$folder/design.txt")
mapfile -t rtl_sources < <(tail -n +2 "$folder/design.txt")

# Memory models from the kit, write fixed, and the kit cells of the RTL
grep -h 'fakeram' "${rtl_sources[@]}" > "$folder/memories.v"
python3 "$root/scripts/sim_models.py" "$kit" "$folder/memories.v" "$folder/models" > "$folder/models.log" 2>&1 \
  || fail "memory models failed, see $folder/models.log"
models=("$folder"/models/fakeram*.v)
[ -s "${models[0]}" ] || fail "no memory model in $folder/models"

# The models are RVT, so each flavour that the RTL names gets a renamed copy
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|SL)\b' "${rtl_sources[@]}" | sort -u); do
  flavour=${cell##*_}
  library=$(grep -l "^module ${cell%_*}_R\b" "$folder"/models/asap7sc7p5t_*.v | head -n 1)
  [ -n "$library" ] || fail "no model of $cell"
  copy=$folder/models/${flavour}_$(basename "$library")
  [ -f "$copy" ] || sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$library" > "$copy"
  printf '%s\n' "${models[@]}" | grep -qxF "$copy" || models+=("$copy")
done

# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------

timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-initial unique --x-assign unique -j 4 --threads 1 --top-module hge_edge_tb -Mdir "$folder/obj" \
  "${models[@]}" "${rtl_sources[@]}" "$root/tests/hge_edge_tb.sv" \
  > "$folder/compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ -x "$folder/obj/Vhge_edge_tb" ] \
  || fail "compilation ended with status $status (124 is the time-out), see $folder/compile.log"

passed=0
failed=0
for test in "${tests[@]}"; do
  log=$folder/$test.log
  timeout 120 "$folder/obj/Vhge_edge_tb" +verilator+seed+1 "+test=$test" "+stray_bit=$stray_bit" \
    "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  grep '^ERROR' "$log" | head -n 3
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
    echo "edge_bench: $test passed"
    passed=$((passed + 1))
  else
    echo "edge_bench: $test failed (status $status, ${last:-no result}), see $log"
    failed=$((failed + 1))
  fi
done

echo "edge_bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#tests[@]}" ]
