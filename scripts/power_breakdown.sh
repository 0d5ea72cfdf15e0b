#!/usr/bin/env bash
# ============================================================================
# power_breakdown.sh
# Power by group at each load, leakage at SS
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "power_breakdown: $*"
  echo "power_breakdown: FAIL"
  exit 1
}

if [ $# -ne 4 ]; then
  echo "usage: power_breakdown.sh DATABASE SPEF ACTIVITY_FOLDER REPORT_FOLDER"
  exit 2
fi

database=$(realpath -m "$1")
spef=$(realpath -m "$2")
activity=$(realpath -m "$3")
reports=$(realpath -m "$4")
sdc=${database%.odb}.sdc
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
design=${HGE_DESIGN:-$root/design.json}

command -v openroad > /dev/null || fail "cannot run: no openroad"
for file in "$database" "$spef" "$sdc" "$activity/workload.vcd" "$activity/quarter.vcd" "$activity/idle.vcd"; do
  [ -s "$file" ] || fail "cannot run: no file $file"
done
mkdir -p "$reports"

# Kit cells of one corner in every flavour, and the SRAMs' typical views
liberty_of() {
  local corner=$1
  local list=""
  local flavour group file macro
  for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$file" ] || return 1
      list="$list $file"
    done
  done
  for macro in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$design"); do
    [ -f "$platform/lib/NLDM/$macro.lib" ] || return 1
    list="$list $platform/lib/NLDM/$macro.lib"
  done
  echo "$list"
}

typical=$(liberty_of TT) || fail "cannot run: typical Liberty missing"
slow=$(liberty_of SS) || fail "cannot run: slow Liberty missing"

run() {
  local name=$1 liberty=$2 corner=$3 vcd=$4
  HGE_DATABASE=$database HGE_SDC=$sdc HGE_SPEF=$spef HGE_LIBERTY="$liberty" HGE_CORNER="$corner" \
  HGE_VCD=$vcd HGE_SCOPE=power_window/bench/dut HGE_REPORT=$reports/breakdown_$name.rpt \
    timeout 1800 openroad -exit -no_splash -threads 1 "$root/scripts/power_breakdown.tcl" \
    > "$reports/breakdown_$name.log" 2>&1
}

run workload "$typical" "TT, 0.7 V, 25 C, test=workload" "$activity/workload.vcd" & workload=$!
run quarter "$typical" "TT, 0.7 V, 25 C, test=quarter" "$activity/quarter.vcd" & quarter=$!
run idle "$typical" "TT, 0.7 V, 25 C, test=idle" "$activity/idle.vcd" & idle=$!
run slow_leakage "$slow" "SS, 0.63 V, 100 C, leakage" "" & slow_leakage=$!

status=0
for name in workload quarter idle slow_leakage; do
  wait "${!name}"
  code=$?
  if [ "$code" -ne 0 ] || ! grep -q "^power_breakdown: PASS" "$reports/breakdown_$name.log"; then
    echo "power_breakdown: $name ended with status $code, see $reports/breakdown_$name.log"
    status=1
  fi
done
[ "$status" -eq 0 ] || fail "a run failed"
grep -h "^power_breakdown: total\|flavour" "$reports"/breakdown_*.log
echo "power_breakdown: reports in $reports"
echo "power_breakdown: PASS"
