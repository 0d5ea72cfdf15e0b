#!/usr/bin/env bash
# ============================================================================
# refill_digit_proof.sh
# Equivalence proof of the refill digit register mutant
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root/tests/refill_digit

fail() {
  echo "refill_digit_proof: FAIL $*"
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: refill_digit_proof.sh survivor|control|both RTL_FOLDER [BUILD_FOLDER]"
  exit 2
fi

mode=$1
rtl=$(realpath -ms "$2")
folder=$(realpath -ms "${3:-$root/build/refill_digit}")

case "$mode" in
  survivor | control | both) ;;
  *) fail "unknown mode $mode" ;;
esac

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

for tool in yosys yosys-abc yosys-smtbmc sby z3 patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
for source in "$rtl/hge_pkg.sv" "$rtl/hge_refill.sv" "$sources/equivalence.sby" \
              "$sources/survivor.patch" "$sources/control.patch" "$sources/trace_differences.py"; do
  [ -s "$source" ] || fail "missing $source"
done

# ---------------------------------------------------------------------------
# One proof
# ---------------------------------------------------------------------------

# Writes one line to NAME/verdict: "proved SECONDS", "counterexample
# SECONDS STEP TRACE DIFFERENCES..." or "error REASON"
prove() {
  local name=$1
  local work=$folder/$name
  local verdict=$work/verdict
  local start=$SECONDS

  rm -rf "$work"
  mkdir -p "$work"
  cp "$rtl/hge_pkg.sv" "$work/hge_pkg.sv"
  cp "$rtl/hge_refill.sv" "$work/reference.sv"
  cp "$sources/equivalence.sby" "$work/equivalence.sby"

  # The mutant comes from the released file, and the patch must apply exactly
  if ! patch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
       -o "$work/mutant.sv" "$work/reference.sv" < "$sources/$name.patch" > "$work/patch.log" 2>&1; then
    rm -f "$work/mutant.sv"
    echo "error $name.patch does not apply to $rtl/hge_refill.sv, see $work/patch.log" > "$verdict"
    return
  fi

  # The proof stops itself after 200 s, and this limit also bounds the
  # front end
  (cd "$work" && timeout 240 sby -f -d proof equivalence.sby > sby.log 2>&1)
  local status=$?
  local seconds=$((SECONDS - start))
  local done_line
  done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$work/sby.log" | tail -n 1)

  if [ "$status" -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ] \
     && grep -q 'engine_0 (abc pdr) returned PASS' "$work/sby.log"; then
    echo "proved $seconds" > "$verdict"
    return
  fi

  if [ "$status" -eq 2 ] && [ "$done_line" = "DONE (FAIL, rc=2)" ]; then
    local trace step differences
    trace=$(sed -n 's/.*summary: counterexample trace: \(.*\.vcd\)$/\1/p' "$work/sby.log" | head -n 1)
    step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]\+\)$/\1/p' "$work/sby.log" | head -n 1)
    if [ -n "$trace" ] && [ -s "$work/$trace" ] && [ -n "$step" ] \
       && differences=$(python3 "$sources/trace_differences.py" "$work/$trace"); then
      echo "counterexample $seconds $step $work/$trace $differences" > "$verdict"
      return
    fi
    echo "error failed without a readable counterexample, see $work/sby.log" > "$verdict"
    return
  fi

  echo "error sby ended with status $status (124 is the time-out) and '${done_line:-no result line}', see $work/sby.log" \
    > "$verdict"
}

# Proof outcome as one phrase
describe() {
  local name=$1
  local kind seconds step trace differences

  read -r kind seconds step trace differences < "$folder/$name/verdict" || kind=error
  case "$kind" in
    proved)         echo "$name proved equivalent by abc pdr in $seconds s" ;;
    counterexample) echo "$name has a counterexample at step $step in $seconds s ($differences differ), trace $trace" ;;
    *)              echo "$name gave no result: $(cut -d ' ' -f 2- "$folder/$name/verdict" 2> /dev/null)" ;;
  esac
}

outcome() {
  cut -d ' ' -f 1 "$folder/$1/verdict" 2> /dev/null || echo error
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

mkdir -p "$folder"

case "$mode" in
  survivor | control)
    prove "$mode"
    if [ "$(outcome "$mode")" = proved ]; then
      echo "refill_digit_proof: PASS $(describe "$mode")"
      exit 0
    fi
    fail "$(describe "$mode")"
    ;;

  both)
    # The two proofs run side by side, one thread each
    prove survivor &
    survivor_job=$!
    prove control &
    control_job=$!
    wait "$survivor_job" "$control_job"

    echo "refill_digit_proof: $(describe survivor)"
    echo "refill_digit_proof: $(describe control)"
    [ "$(outcome survivor)" = proved ] || fail "the survivor is not proved equivalent"
    [ "$(outcome control)" = counterexample ] || fail "the control mutant gave no counterexample"
    echo "refill_digit_proof: PASS"
    ;;
esac
