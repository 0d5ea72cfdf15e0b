#!/usr/bin/env bash
# ============================================================================
# meco_checks.sh
# Release 2.1's ECO checks, each seen to fail on a bad input
# ============================================================================

# Usage: meco_checks.sh [PLACED_DATABASE SPARE_REPORT]
# Without arguments only the script checks run; with release 2.0's placed
# database and spare plan, the spare check runs on a change list that
# names spares the database still ties.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/meco
folder=$root/build/meco_checks
mkdir -p "$folder"
passed=0
failed=0

# Expect: name, wanted exit (pass or fail), line the output must hold, command
expect() {
  local name=$1 wanted=$2 line=$3
  shift 3
  "$@" > "$folder/$name.log" 2>&1
  local code=$?
  local verdict=fail
  if [ "$wanted" = pass ] && [ $code -eq 0 ] && grep -q -- "$line" "$folder/$name.log"; then
    verdict=ok
  elif [ "$wanted" = fail ] && [ $code -ne 0 ] && grep -q -- "$line" "$folder/$name.log"; then
    verdict=ok
  fi
  if [ $verdict = ok ]; then
    echo "meco_checks: $name ok (exit $code)"
    passed=$((passed + 1))
  else
    echo "meco_checks: $name FAIL (exit $code, wanted $wanted with '$line')"
    tail -n 5 "$folder/$name.log"
    failed=$((failed + 1))
  fi
}

# Endpoint comparison
expect endpoints_good pass "meco_endpoints: PASS" \
  python3 "$root/meco/endpoint_compare.py" "$cases/endpoints_before.txt" --after "$cases/endpoints_after.txt"
expect endpoints_missing fail "is missing after the ECO" \
  python3 "$root/meco/endpoint_compare.py" "$cases/endpoints_before.txt" --after "$cases/endpoints_missing.txt"
expect endpoints_negative fail "has -0.40 ps" \
  python3 "$root/meco/endpoint_compare.py" "$cases/endpoints_before.txt" --after "$cases/endpoints_negative.txt"
expect endpoints_unreadable fail "is not 'check mode corner pin slack'" \
  python3 "$root/meco/endpoint_compare.py" "$cases/changes_bad.txt" --after "$cases/endpoints_after.txt"

# Change list document
expect changes_unknown_line fail "is not a change" \
  python3 "$root/meco/change_table.py" "$cases/changes_bad.txt" "$folder/changes_bad.rst" test

# Mask comparison on small layouts
layers=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyp
python3 "$cases/mask_layouts.py" "$folder"
expect masks_redrawn pass "0 of 3 drawn layers changed" \
  python3 "$root/meco/mask_compare.py" "$folder/start.gds" "$folder/redrawn.gds" --layers "$layers" --frozen M7
expect masks_metal2 pass "1 of 3 drawn layers changed: M2" \
  python3 "$root/meco/mask_compare.py" "$folder/start.gds" "$folder/metal2.gds" --layers "$layers" --frozen M7
expect masks_frozen fail "frozen layer M7 changed" \
  python3 "$root/meco/mask_compare.py" "$folder/start.gds" "$folder/metal7.gds" --layers "$layers" --frozen M7

# Spare check on spares that the change list names but the database ties
if [ $# -eq 2 ]; then
  expect spares_unwired fail "still on a tie cell" \
    env HGE_DATABASE="$1" HGE_SPARE_REPORT="$2" HGE_MECO_CHANGES="$cases/changes_unwired.txt" \
    openroad -exit -no_splash -threads 1 "$root/meco/check_spares.tcl"
fi

echo "meco_checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
