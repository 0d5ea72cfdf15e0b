#!/usr/bin/env bash
# ============================================================================
# power.sh
# Power reports of hge_top at three loads
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "views power: FAIL $*"
  exit 1
}

if [ $# -ne 5 ]; then
  echo "usage: power.sh DATABASE SPEF SDC VIEWS_FOLDER WORK_FOLDER"
  exit 2
fi

database=$1
spef=$2
sdc=$3
folder=$4
work=$5
loads="workload quarter idle"
ratios=$folder/hge_top_power_ratios.txt
log=$folder/logs/views_power.log

outputs="$ratios"
for load in $loads; do
  outputs="$outputs $folder/hge_top_power_$load.rpt"
done
rm -f $outputs
mkdir -p "$folder/logs"

# ---------------------------------------------------------------------------
# Simulation and power analysis
# ---------------------------------------------------------------------------

# The project's own power check does the work. It exits with a failure
# also when a ratio is over its limit, which the views record but do not
# judge, so completion is read from its lines.
HGE_CHECK_FOLDER=$work HGE_POWER_REPORTS=$work/reports HGE_POWER_SDC=$sdc \
  bash "$root/scripts/power_loads.sh" "$database" "$spef" > "$log" 2>&1
status=$?

grep -q "^power_loads: reports in $work/reports\$" "$log" \
  || fail "the power analysis ended with status $status before its reports, see $log: $(tail -2 "$log" | head -1)"
if grep -q "^power_loads: .* FAIL only .* annotated" "$log"; then
  fail "$(grep "FAIL only" "$log" | head -1 | sed 's/^power_loads: //')"
fi

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

number='[0-9]+(\.[0-9]+)?'
for load in $loads; do
  line=$(grep -E "^power_loads: $load +standard cells +$number mW, SRAMs +$number mW, total +$number mW, +$number% of pins annotated$" "$log") \
    || fail "no figures of load $load in $log"
  read -r cell macro total share <<< "$(echo "$line" \
    | sed -E 's/^.* cells +([0-9.]+) mW, SRAMs +([0-9.]+) mW, total +([0-9.]+) mW, +([0-9.]+)% .*$/\1 \2 \3 \4/')"
  eval "cell_$load=$cell macro_$load=$macro total_$load=$total share_$load=$share"
  [ -s "$work/reports/$load.rpt" ] || fail "the report of load $load is missing or empty"
done

ratio_lines=""
for load in quarter idle; do
  line=$(grep -E "^power_loads: $load / full load $number%, limit $number%, (pass|FAIL)$" "$log") \
    || fail "no ratio of load $load in $log"
  read -r ratio limit verdict <<< "$(echo "$line" | sed -E 's/^.* full load ([0-9.]+)%, limit ([0-9.]+)%, (pass|FAIL)$/\1 \2 \3/')"
  [ "$verdict" = pass ] || echo "views power: $load / full load $ratio% is over its limit of $limit%"
  ratio_lines="$ratio_lines$(printf '%-22s %8s%% %8s%%  %s' "$load / full load" "$ratio" "$limit" "$verdict")"$'\n'
done

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

sram_note="SRAM power is an estimate: the kit's SRAM Liberty models are typical-only."

for load in $loads; do
  {
    echo "Hand-off power report of hge_top, bench run +test=$load"
    echo "$sram_note"
    echo "This covers the Macro group and the SRAM macro lines below."
    echo
    cat "$work/reports/$load.rpt"
  } > "$folder/hge_top_power_$load.rpt.partial"
done

{
  echo "Power of hge_top at three loads"
  echo
  echo "Database     $database, sha256 $(sha256sum < "$database" | cut -c1-16)"
  echo "Parasitics   $spef, extracted"
  echo "Constraints  $sdc"
  echo "Liberty      typical (TT, 0.7 V, 25 C) for cells and SRAMs"
  echo "Activity     the bench's own runs on the netlist, each over its measurement window"
  echo
  printf '%-10s %16s %18s %12s %16s\n' load "standard cells" "SRAMs, estimate" total "pins annotated"
  printf '%-10s %16s %18s %12s %16s\n' "" mW mW mW %
  for load in $loads; do
    cell=cell_$load
    macro=macro_$load
    total=total_$load
    share=share_$load
    printf '%-10s %16s %18s %12s %16s\n' "$load" "${!cell}" "${!macro}" "${!total}" "${!share}"
  done
  echo
  printf '%-22s %9s %9s  %s\n' "standard-cell power" measured limit result
  printf '%s' "$ratio_lines"
  echo
  echo "$sram_note"
  echo "The ratios are of standard-cell power and leave the SRAMs out."
} > "$ratios.partial"

for output in $outputs; do
  mv "$output.partial" "$output"
done
echo "views power: reports and ratios written, see $log"
