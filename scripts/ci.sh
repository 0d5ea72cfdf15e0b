#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, placement and early sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
results=build/flow/results/asap7/hge/base
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

# The released RTL, bench and model are release 1.2's: release 1.1's with
# the ECO patch applied to a copy
step eco-source make --no-print-directory eco-source

# Function checks beside the flow, six cores each
signoff run signoff/hge_eco.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_job=$!

step model-selftest python3 build/eco/source/model/hge_model.py --selftest
# Release 1.3 changes no RTL or bench; its configuration is read and its
# lock compared. Where no lock lies beside the clone, lock alone judges
# nothing, which fails, so the design check runs with it
step lock-pwr signoff run signoff/hge_pwr.toml --only lock,design --out "$out/lock_pwr"
step place make --no-print-directory ci-place NUM_CORES=6
step early signoff run signoff/hge.toml --early "$results/3_3_place_gp.odb" -j 6 --out "$out/early"

echo "=== function"
if wait "$function_job"; then
  cat "$out/function.log"
  echo "=== function: pass"
  passed=$((passed + 1))
else
  cat "$out/function.log"
  echo "=== function: FAIL"
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
