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
# the ECO patch applied to a copy. Release 2.0's are that copy with the
# speed grade's patch, and release 2.1's release 2.0's with the AXI_STRAY
# patches.
step eco-source make --no-print-directory eco-source
step fast-source make --no-print-directory fast-source
step meco-source make --no-print-directory meco-source
# Releases 1.4 and 2.2: release 1.2's and 2.1's copies with the patches
# of issued/
step issued-source make --no-print-directory issued-source
step issued-fast-source make --no-print-directory issued-fast-source

# Function checks of the five RTLs beside the flows, four jobs each for
# releases 1.2, 2.0 and 2.1 and three for releases 1.4 and 2.2
signoff run signoff/hge_eco.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_job=$!
signoff run signoff/hge_fast.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
  --out "$out/function_fast" > "$out/function_fast.log" 2>&1 &
function_fast_job=$!
signoff run signoff/hge_meco.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
  --out "$out/function_meco" > "$out/function_meco.log" 2>&1 &
function_meco_job=$!
signoff run signoff/hge_issued.toml --only lock,design,bench,coverage,mutants,faults -j 3 \
  --out "$out/function_issued" > "$out/function_issued.log" 2>&1 &
function_issued_job=$!
signoff run signoff/hge_issued_fast.toml --only lock,design,bench,coverage,mutants,faults -j 3 \
  --out "$out/function_issued_fast" > "$out/function_issued_fast.log" 2>&1 &
function_issued_fast_job=$!

step model-selftest python3 build/eco/source/model/hge_model.py --selftest
step refill-digit-proof make --no-print-directory refill-digit-proof
# Release 1.3 changes no RTL or bench; its configuration is read and its
# lock compared. Where no lock lies beside the clone, lock alone judges
# nothing, which fails, so the design check runs with it
step lock-pwr signoff run signoff/hge_pwr.toml --only lock,design --out "$out/lock_pwr"

# Release 2.0's flow through global placement and its early sign-off,
# beside release 1.1's
fast_results=build/fast/flow/results/asap7/hge/base
( make --no-print-directory fast-ci-place > "$out/place_fast.log" 2>&1 &&
  signoff run signoff/hge_fast.toml --early "$fast_results/3_3_place_gp.odb" -j 4 \
    --out "$out/early_fast" >> "$out/place_fast.log" 2>&1 ) &
place_fast_job=$!

step place make --no-print-directory ci-place NUM_CORES=6
step early signoff run signoff/hge.toml --early "$results/3_3_place_gp.odb" -j 6 --out "$out/early"

# Background steps, each with its log
finish() {
  local name=$1 job=$2 log=$3
  echo "=== $name"
  if wait "$job"; then
    tail -n 40 "$log"
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    tail -n 80 "$log"
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

finish place-fast "$place_fast_job" "$out/place_fast.log"

# Release 2.1's ECO checks on bad inputs, the spare check on release
# 2.0's placed database, whose spares are all tied
step meco-checks bash tests/meco_checks.sh "$fast_results/3_3_place_gp.odb" \
  build/fast/flow/reports/asap7/hge/base/3_3_spare_cells.txt
finish function "$function_job" "$out/function.log"
finish function-fast "$function_fast_job" "$out/function_fast.log"
finish function-meco "$function_meco_job" "$out/function_meco.log"
finish function-issued "$function_issued_job" "$out/function_issued.log"
finish function-issued-fast "$function_issued_fast_job" "$out/function_issued_fast.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
