#!/usr/bin/env bash
# ============================================================================
# run_miss_counter.sh
# Miss counter unit testbench on one RTL folder
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/sim_netlist.sh"

fail() {
  echo "miss_counter: $*"
  echo "miss_counter: FAIL"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: run_miss_counter.sh RTL_FOLDER [BUILD_FOLDER]"
  exit 2
fi

rtl=$(realpath -m "$1")
folder=$(realpath -m "${2:-${HGE_CHECK_FOLDER:-$root/build/own_checks/miss_counter}}")
seed=${HGE_SEED:-1}
bench=$root/tests/miss_counter_tb.sv

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

require_tools verilator make timeout || fail "cannot run"
for source in "$rtl/hge_pkg.sv" "$rtl/hge_regs.sv" "$bench"; do
  [ -s "$source" ] || fail "missing $source"
done

mkdir -p "$folder"
rm -rf "$folder/obj"
rm -f "$folder/compile.log" "$folder/simulation.log"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --threads 1 --top-module miss_counter_tb -Mdir "$folder/obj" \
  "$rtl/hge_pkg.sv" "$rtl/hge_regs.sv" "$bench" \
  > "$folder/compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ -x "$folder/obj/Vmiss_counter_tb" ] \
  || fail "compilation ended with status $status (124 is the time-out), see $folder/compile.log"

# The error limit lets the bench print its result line after a failed check
timeout 120 "$folder/obj/Vmiss_counter_tb" +seed="$seed" +verilator+quiet +verilator+error+limit+2 \
  > "$folder/simulation.log" 2>&1
status=$?

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

last=$(tail -n 1 "$folder/simulation.log")
if [[ "$last" == "BENCH FAIL"* ]]; then
  tail -n 32 "$folder/simulation.log"
  fail "${last#BENCH FAIL }, see $folder/simulation.log"
fi
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '%Error' "$folder/simulation.log"; then
  tail -n 32 "$folder/simulation.log"
  fail "simulation ended with status $status (124 is the time-out) and last line '$last', see $folder/simulation.log"
fi

grep '^miss_counter_tb: ' "$folder/simulation.log"
echo "miss_counter: $rtl seed $seed PASS"
