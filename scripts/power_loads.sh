#!/usr/bin/env bash
# ============================================================================
# power_loads.sh
# Standard-cell power at full, quarter and idle load
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/scripts/sim_netlist.sh"

fail() {
  echo "power_loads: $*"
  echo "power_loads: FAIL"
  exit 1
}

# Each background job gets its own process group, so that a failure stops
# the others whole
set -m
jobs_started=""
stop_jobs() {
  local job
  for job in $jobs_started; do
    kill -- -"$job" 2> /dev/null
  done
}
trap stop_jobs EXIT

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: power_loads.sh DATABASE [SPEF]"
  exit 2
fi

database=$(realpath -m "$1")
spef=${2:+$(realpath -m "$2")}
sdc=${HGE_POWER_SDC:-${database%.odb}.sdc}
folder=${HGE_CHECK_FOLDER:-$root/build/own_checks/power}
reports=${HGE_POWER_REPORTS:-$root/build/power}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
design=${HGE_DESIGN:-$root/design.json}

loads="workload quarter idle"
idle_limit_pct=15
quarter_limit_pct=40
share_limit_pct=99

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

require_tools openroad verilator python3 timeout awk || fail "cannot run"
[ -f "$database" ] || fail "missing database $database"
[ -f "$sdc" ] || fail "missing constraints $sdc"
if [ -n "$spef" ]; then
  [ -s "$spef" ] || fail "missing SPEF $spef"
fi

# Typical corner of the kit, every threshold flavour, and the SRAMs' own views
liberty=""
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no typical Liberty for $group $flavour in $platform/lib/NLDM"
    liberty="$liberty $file"
  done
done
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$design") \
  || fail "cannot read the macro list of design.json"
for macro in $macros; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty for macro $macro"
  liberty="$liberty $platform/lib/NLDM/$macro.lib"
done

period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") \
  || fail "cannot read the clock period of design.json"
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design") \
  || fail "cannot read the bench files of design.json"
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the RTL files of design.json"

rm -rf "$folder"
mkdir -p "$folder" "$reports"

# ---------------------------------------------------------------------------
# Netlist, models and simulator
# ---------------------------------------------------------------------------

message=$(export_netlist "$database" "$folder") || fail "$message"
message=$(build_models "$folder") || fail "$message"

bench_sources=""
for file in $bench_files; do
  bench_sources="$bench_sources $root/$file"
done

# Tracing the bench's own variables together with the netlist stops
# Verilator 5.046 with an internal error (V3Localize), and a file whose
# tracing is turned off takes the designs that it instantiates with it. The
# netlist build therefore reads copies of the bench with tracing turned off
# everywhere except around the dut instance.
mkdir -p "$folder/bench"
traced_sources=""
for file in $bench_files; do
  awk '
    NR == 1 { print "/*verilator tracing_off*/" }
    /^[ \t]*hge_top[ \t]+dut[ \t]*\(/ { print "/*verilator tracing_on*/"; inside = 1; found = 1 }
    { print }
    inside && /^[ \t]*\);/ { print "/*verilator tracing_off*/"; inside = 0 }
    END { exit found ? 0 : 3 }
  ' "$root/$file" > "$folder/bench/$(basename "$file")"
  status=$?
  [ "$status" -eq 0 ] || [ "$status" -eq 3 ] || fail "cannot copy $file"
  [ "$status" -eq 3 ] || dut_copies=$((${dut_copies:-0} + 1))
  traced_sources="$traced_sources $folder/bench/$(basename "$file")"
done
[ "${dut_copies:-0}" -eq 1 ] || fail "the bench files hold ${dut_copies:-0} dut instances, 1 expected"

rtl_sources=""
for file in $rtl_files; do
  rtl_sources="$rtl_sources $root/$file"
done

# The RTL instantiates kit cells by their LVT or SLVT names
mkdir -p "$folder/rtl_models"
for macro in $macros; do
  cp "$folder/models/$macro.v" "$folder/rtl_models/" 2> /dev/null || fail "the netlist holds no $macro macro"
done
for flavour in L SL; do
  for model in "$folder"/models/asap7sc7p5t_*.v; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$folder/rtl_models/${flavour}_$(basename "$model")"
  done
done

timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -j 4 --threads 1 --top-module hge_tb -Mdir "$folder/rtl_obj" \
  $rtl_sources $bench_sources "$folder"/rtl_models/*.v \
  > "$folder/rtl_compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ -x "$folder/rtl_obj/Vhge_tb" ] \
  || fail "RTL compilation ended with status $status (124 is the time-out), see $folder/rtl_compile.log"

# The generated C++ is about 500 MB. Grouped into a few large files, or at
# -Os, it takes the compiler hours, so every file is compiled on its own, at
# -O1 for the code that runs each cycle and at -O0 for the code that runs
# once (trace declarations take ten minutes a file at -O1). No cell pin is
# an unpacked array, so the SRAM contents are left out of the dump.
started=$(date +%s)
timeout 3600 verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore --trace-max-array 1 \
  -Wno-fatal -Wno-lint -Wno-style -j 4 --output-groups 0 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --threads 1 --top-module power_window -Mdir "$folder/obj" \
  $traced_sources "$root/scripts/power_window.sv" "$folder/netlist_rvt.v" "$folder"/models/*.v \
  > "$folder/compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] && [ -x "$folder/obj/Vpower_window" ] \
  || fail "netlist compilation ended with status $status (124 is the time-out), see $folder/compile.log"
echo "power_loads: netlist simulator built in $(( $(date +%s) - started )) s"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

plusargs_of() {
  grep -x -- "+test=$1" "$root/tb/runs.txt" || grep -E -- "^\+test=$1 " "$root/tb/runs.txt"
}

figure_of() {
  grep -E "^FIGURE $2 " "$1" | tail -1 | awk '{ print $3 }'
}

bench_passed() {
  [ "$(tail -n 20 "$1" | grep -E '^(BENCH PASS|BENCH FAIL)' | tail -1)" = "BENCH PASS" ] \
    && ! grep -q -E '^BENCH FAIL|%Error|\$error|Assertion failed' "$1"
}

# The bench prints its window only at the end of a run, so the window comes
# from the RTL, which runs in seconds. The netlist run dumps from that start
# and must print the same window; where it does not, the netlist run is
# repeated with its own window.
simulate() {
  local load=$1
  local plusargs
  local start
  local end
  local attempt
  plusargs=$(plusargs_of "$load") || { echo "no +test=$load run in tb/runs.txt"; return 1; }

  (cd "$root" && timeout 300 "$folder/rtl_obj/Vhge_tb" $plusargs +period_ns=$period_ns) \
    > "$folder/$load.rtl.log" 2>&1 \
    || { echo "$load RTL run failed, see $folder/$load.rtl.log"; return 1; }
  bench_passed "$folder/$load.rtl.log" || { echo "$load bench failed on the RTL, see $folder/$load.rtl.log"; return 1; }
  start=$(figure_of "$folder/$load.rtl.log" window_start_ns)
  end=$(figure_of "$folder/$load.rtl.log" window_end_ns)
  [ -n "$start" ] && [ -n "$end" ] || { echo "$load RTL run printed no window"; return 1; }

  for attempt in 1 2; do
    (cd "$root" && timeout 3600 "$folder/obj/Vpower_window" $plusargs +period_ns=$period_ns \
      +power_vcd="$folder/$load.full.vcd" +power_start_ns="$start") \
      > "$folder/$load.netlist.log" 2>&1 \
      || { echo "$load netlist run failed, see $folder/$load.netlist.log"; return 1; }
    bench_passed "$folder/$load.netlist.log" \
      || { echo "$load bench failed on the netlist, see $folder/$load.netlist.log"; return 1; }
    if [ "$(figure_of "$folder/$load.netlist.log" window_start_ns)" = "$start" ] \
       && [ "$(figure_of "$folder/$load.netlist.log" window_end_ns)" = "$end" ]; then
      break
    fi
    [ "$attempt" -eq 1 ] || { echo "$load window moved again on the netlist"; return 1; }
    echo "$load window differs between RTL and netlist, the netlist run is repeated"
    start=$(figure_of "$folder/$load.netlist.log" window_start_ns)
    end=$(figure_of "$folder/$load.netlist.log" window_end_ns)
    [ -n "$start" ] && [ -n "$end" ] || { echo "$load netlist run printed no window"; return 1; }
  done

  python3 "$root/scripts/power_vcd.py" "$folder/$load.full.vcd" "$folder/$load.vcd" "$start" "$end" \
    > "$folder/$load.cut.log" 2>&1 || { cat "$folder/$load.cut.log"; return 1; }
  rm -f "$folder/$load.full.vcd"
  echo "$start $end" > "$folder/$load.window"
}

started=$(date +%s)
for load in $loads; do
  simulate "$load" > "$folder/$load.simulate.log" 2>&1 &
  eval "job_$load=$!"
  jobs_started="$jobs_started $!"
done
for load in $loads; do
  job=job_$load
  wait "${!job}" || fail "$(tail -1 "$folder/$load.simulate.log")"
  read -r start end < "$folder/$load.window"
  echo "power_loads: $load window $start to $end ns, $(sed 's/^power_vcd: //' "$folder/$load.cut.log")"
done
jobs_started=""
echo "power_loads: simulation took $(( $(date +%s) - started )) s"

# ---------------------------------------------------------------------------
# Power per load
# ---------------------------------------------------------------------------

for load in $loads; do
  read -r start end < "$folder/$load.window"
  HGE_LIBERTY="$liberty" HGE_PLATFORM=$platform HGE_DATABASE=$database HGE_SDC=$sdc HGE_SPEF=$spef \
  HGE_VCD=$folder/$load.vcd HGE_SCOPE=power_window/bench/dut HGE_LOAD=$load \
  HGE_WINDOW="$start to $end ns" HGE_CORNER="typical (TT, 0.7 V, 25 C), SRAMs typical" \
  HGE_REPORT=$reports/$load.rpt \
    timeout 1800 openroad -exit -no_splash -threads 1 "$root/scripts/power_report.tcl" \
    > "$folder/$load.power.log" 2>&1 &
  eval "job_$load=$!"
  jobs_started="$jobs_started $!"
done
for load in $loads; do
  job=job_$load
  wait "${!job}"
  status=$?
  grep -q "^power_report: total_mw " "$folder/$load.power.log" && [ "$status" -eq 0 ] \
    || fail "$load power analysis ended with status $status: $(grep '^power_report: FAIL' "$folder/$load.power.log" || tail -1 "$folder/$load.power.log")"
done
jobs_started=""

# ---------------------------------------------------------------------------
# Ratios
# ---------------------------------------------------------------------------

value_of() {
  grep "^power_report: " "$folder/$1.power.log" | tr ' ' '\n' | grep -A1 -x "$2" | tail -1
}

failed=0
echo "power_loads: database $database"
echo "power_loads: parasitics ${spef:-estimated from placement, no SPEF}"
for load in $loads; do
  share=$(value_of "$load" share)
  cell=$(value_of "$load" standard_cell_mw)
  macro=$(value_of "$load" macro_mw)
  total=$(value_of "$load" total_mw)
  for figure in "$share" "$cell" "$macro" "$total"; do
    [[ "$figure" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$load figure '$figure' cannot be read"
  done
  eval "cell_$load=$cell"
  printf "power_loads: %-8s standard cells %9.3f mW, SRAMs %7.3f mW, total %9.3f mW, %6.2f%% of pins annotated\n" \
    "$load" "$cell" "$macro" "$total" "$share"
  if awk -v share="$share" -v limit="$share_limit_pct" 'BEGIN { exit !(share < limit) }'; then
    echo "power_loads: $load FAIL only $share% of pins annotated, at least $share_limit_pct% needed"
    failed=1
  fi
done

for load in idle quarter; do
  limit_name=${load}_limit_pct
  cell_name=cell_$load
  ratio=$(awk -v part="${!cell_name}" -v full="$cell_workload" 'BEGIN { if (full > 0) printf "%.2f", 100 * part / full; else print "none" }')
  [ "$ratio" != none ] || fail "full-load standard-cell power is zero"
  if awk -v ratio="$ratio" -v limit="${!limit_name}" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "power_loads: $load / full load $ratio%, limit ${!limit_name}%, pass"
  else
    echo "power_loads: $load / full load $ratio%, limit ${!limit_name}%, FAIL"
    failed=1
  fi
done

echo "power_loads: reports in $reports"
if [ "$failed" -ne 0 ]; then
  echo "power_loads: FAIL"
  exit 1
fi
echo "power_loads: PASS"
