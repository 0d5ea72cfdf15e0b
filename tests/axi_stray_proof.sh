#!/usr/bin/env bash
# ============================================================================
# axi_stray_proof.sh
# Formal check of the AXI read unit's stray beats
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root/tests/axi_stray

fail() {
  echo "axi_stray_proof: FAIL $*"
  exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: axi_stray_proof.sh prove|control RTL_FOLDER [BUILD_FOLDER]"
  exit 2
fi

mode=$1
rtl=$(realpath -ms "$2")
folder=$(realpath -ms "${3:-$root/build/axi_stray}")

case "$mode" in
  prove | control) ;;
  *) fail "unknown mode $mode" ;;
esac

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

for tool in yosys yosys-abc yosys-smtbmc yices-smt2 sby timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
for source in "$rtl/hge_pkg.sv" "$rtl/hge_sync.sv" "$rtl/hge_reset.sv" "$rtl/hge_axi_read.sv" \
              "$sources/stray_check.sv" "$sources/proof.sby"; do
  [ -s "$source" ] || fail "missing $source"
done

# Release 2.1 and later report strays on a port of their own
defines=""
events="response event"
if grep -Eq 'output +logic +stray_event' "$rtl/hge_axi_read.sv"; then
  defines="-DSTRAY_EVENT"
  events="response and stray events"
fi

rm -rf "$folder"
mkdir -p "$folder"
cp "$rtl/hge_pkg.sv" "$rtl/hge_sync.sv" "$rtl/hge_reset.sv" "$rtl/hge_axi_read.sv" \
   "$sources/stray_check.sv" "$folder/"
sed "s/DEFINES/$defines/" "$sources/proof.sby" > "$folder/proof.sby"

# ---------------------------------------------------------------------------
# Proof and cases
# ---------------------------------------------------------------------------

# The proof stops itself after 300 s, and this limit also bounds the
# front end
(cd "$folder" && timeout 360 sby -f proof.sby prove > prove.log 2>&1)
prove_status=$?
prove_done=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$folder/prove.log" | tail -n 1)

(cd "$folder" && timeout 360 sby -f proof.sby cover > cover.log 2>&1)
cover_status=$?
cover_done=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$folder/cover.log" | tail -n 1)
reached=$(grep -c 'Reached cover statement' "$folder/cover.log")

# Every case must be reachable, or the proof could hold for want of traffic
if [ "$cover_status" -ne 0 ] || [ "$cover_done" != "DONE (PASS, rc=0)" ]; then
  fail "cover run ended with status $cover_status and '${cover_done:-no result line}', see $folder/cover.log"
fi

case "$mode" in
  prove)
    if [ "$prove_status" -eq 0 ] && [ "$prove_done" = "DONE (PASS, rc=0)" ] \
       && grep -q 'engine_0 (abc pdr) returned PASS' "$folder/prove.log"; then
      echo "axi_stray_proof: PASS $rtl proved by abc pdr with its $events, $reached cases reached"
      exit 0
    fi
    fail "$rtl not proved: status $prove_status and '${prove_done:-no result line}', see $folder/prove.log"
    ;;

  control)
    step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]\+\)$/\1/p' "$folder/prove.log" | head -n 1)
    if [ "$prove_status" -eq 2 ] && [ "$prove_done" = "DONE (FAIL, rc=2)" ] && [ -n "$step" ]; then
      echo "axi_stray_proof: PASS $rtl has a counterexample at step $step, as expected"
      exit 0
    fi
    fail "$rtl gave no counterexample: status $prove_status and '${prove_done:-no result line}', see $folder/prove.log"
    ;;
esac
