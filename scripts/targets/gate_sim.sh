#!/usr/bin/env bash
set -uo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

usage="usage: gate_sim.sh [--selftest | CLUSTER.v|CLUSTER.odb TILE.v|TILE.odb]"
selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
(($# == 0 || ($# == 2 && selftest == 0))) || fail "$usage"
if (($# == 2)); then
  cluster_netlist=$1
  tile_netlist=$2
fi
require_tools verilator python3 timeout /usr/bin/time
started=$SECONDS

work=${GATE_WORK:-$repository/build/targets/gate}
((selftest)) && work=$repository/build/targets/gate-selftest
mkdir -p "$work"
cd "$repository"

flags=(--timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique
  --x-assign unique --timescale 1ns/1ps)
run_flags=(+verilator+seed+1 +period_ns=1.0)

# the windows come from the same bench on the RTL, and the gate-level run must
# report exactly the same times
rtl_windows() {
  local folder=$work/rtl
  mkdir -p "$folder"
  local sources
  sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tb/esc_cluster_tb.sv"
  timeout 3600 verilator --binary -j 4 "${flags[@]}" -Irtl --top-module gate_harness --Mdir "$folder/obj" \
    -o bench $sources "$scripts/gate_harness.sv" > "$folder/build.log" 2>&1 \
    || { grep -m 5 "%Error" "$folder/build.log"; echo "the RTL bench does not build: FAIL"; return 1; }
  local run
  for run in tworow workload; do
    timeout 600 "$folder/obj/bench" "${run_flags[@]}" "+test=$run" > "$folder/run.$run.log" 2>&1
    grep -q "^BENCH PASS$" "$folder/run.$run.log" \
      || { echo "the RTL run $run does not pass, see $folder/run.$run.log: FAIL"; return 1; }
  done
}

# NAME,START,END for each window of a run, from its log
windows_of() {
  local run=$1 log=$2
  python3 - "$run" "$log" << 'EOF'
import re, sys
run, text = sys.argv[1], open(sys.argv[2]).read()
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE))
passes = re.findall(r"^WINDOW pass (\d+) +(\w+) beats (\d+) first_ns (\S+) last_ns (\S+)$", text, re.MULTILINE)
if run == "tworow":
    keys = ["idle_from_ns", "idle_to_ns", "tworow_from_ns", "tworow_to_ns"]
    if not all(key in figures for key in keys):
        sys.exit(f"no idle and tworow windows in {sys.argv[2]}")
    print(f"idle,{figures['idle_from_ns']},{figures['idle_to_ns']}")
    print(f"tworow,{figures['tworow_from_ns']},{figures['tworow_to_ns']}")
else:
    if [kind for _, kind, _, _, _ in passes] != ["stress", "velocity"]:
        sys.exit(f"the workload is not one stress and one velocity pass in {sys.argv[2]}")
    (_, _, _, stress_first, stress_last), (_, _, _, velocity_first, velocity_last) = passes
    print(f"stress,{stress_first},{stress_last}")
    print(f"gap,{stress_last},{velocity_first}")
    print(f"velocity,{velocity_first},{velocity_last}")
EOF
}

# a gate-level run passes when the bench passes and its windows are the RTL's
judge_run() {
  local run=$1 log=$2 reference=$3 status=$4
  if ((status != 0)) || ! grep -q "^BENCH PASS$" "$log" || grep -q "BENCH FAIL" "$log" \
    || ! grep -q "^GATE finished" "$log" || grep -q "^GATE ERROR" "$log"; then
    grep -m 3 -E "BENCH FAIL|GATE ERROR|%Error" "$log"
    echo "gate-level run $run (status $status): FAIL"
    return 1
  fi
  local expected actual
  expected=$(windows_of "$run" "$reference") || return 1
  actual=$(windows_of "$run" "$log") || { echo "gate-level run $run: no windows: FAIL"; return 1; }
  if [[ $expected != "$actual" ]]; then
    echo "gate-level run $run: windows $(tr '\n' ' ' <<< "$actual")differ from the RTL's: FAIL"
    return 1
  fi
  if ! diff <(grep -E "^(FIGURE|WINDOW) " "$reference") <(grep -E "^(FIGURE|WINDOW) " "$log") > "$log.diff"; then
    echo "gate-level run $run: other figures differ from the RTL run:"
    grep -E "^[<>]" "$log.diff" | head -6
  fi
  echo "gate-level run $run: PASS"
}

build_bench() {
  local folder=$work/obj stamp=$work/build.stamp
  local inputs=("$work/cells.v" models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv "$work/cluster.v"
    "$work/tile.v" tb/esc_cluster_tb.sv "$scripts/gate_harness.sv" "$scripts/gate_main.cpp")
  { sha256sum "${inputs[@]}" | awk '{print $1}'; echo "${flags[*]}"; } > "$stamp.new"
  if [[ -x $folder/bench ]] && cmp -s "$stamp.new" "$stamp"; then
    echo "gate-level bench is up to date ($folder/bench)"
    rm "$stamp.new"
    return 0
  fi
  rm -rf "$folder" "$stamp"
  echo "building the gate-level bench ($(date +%T))"
  # a file of trace declarations compiles in 17 s at -O0 and takes over five minutes at -O1
  timeout 10800 /usr/bin/time -v -o "$work/build.time" verilator --cc --exe --build -j 4 "${flags[@]}" -DGATE \
    --trace-saif --trace-underscore --output-split 20000 --output-split-cfuncs 1000 --top-module gate_harness \
    --prefix Vbench --Mdir "$folder" -o bench -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
    tb/esc_cluster_tb.sv "$scripts/gate_harness.sv" \
    "${inputs[0]}" "${inputs[1]}" "${inputs[2]}" "${inputs[3]}" "${inputs[4]}" "$scripts/gate_main.cpp" \
    > "$work/build.log" 2>&1
  local status=$?
  if ((status != 0)) || [[ ! -x $folder/bench ]]; then
    grep -m 5 "%Error" "$work/build.log"
    echo "gate-level bench does not build (status $status, see $work/build.log): FAIL"
    return 1
  fi
  mv "$stamp.new" "$stamp"
  report_time build "$work/build.time"
}

report_time() {
  local what=$1 file=$2
  awk -v what="$what" -F': ' '/Elapsed/ {time=$2} /Maximum resident/ {memory=$2/1048576}
    END {printf "%s: %s wall clock, %.1f GB peak memory\n", what, time, memory}' "$file"
}

# The trace holds the nets of the two netlists only, and saif_pins.py gives
# each cell pin the activity of its net. Tracing every cell pin as well made
# the trace code five times larger and the build take hours.
untraced_cells() {
  make_cell_models "$work/cells"
  { echo "/*verilator tracing_off*/"; cat "$work/cells/cells.v"; echo "/*verilator tracing_on*/"; } > "$work/cells.v"
}

gate_run() {
  local run=$1
  local folder=$work/saif/$run log=$work/run.$run.log
  rm -rf "$folder"
  mkdir -p "$folder"
  local windows
  windows=$(windows_of "$run" "$work/rtl/run.$run.log") || { echo "no windows for $run: FAIL"; return 1; }
  local arguments=()
  local window
  for window in $windows; do
    arguments+=("+saif_window=$window")
    tr ',' ' ' <<< "$window" >> "$work/windows.txt"
  done
  if [[ $run == workload ]]; then
    awk -F, 'NR == 1 {start = $2} END {print "full", start, $3}' <<< "$windows" >> "$work/windows.txt"
  fi
  echo "gate-level run $run, windows $(tr '\n' ' ' <<< "$windows")($(date +%T))"
  timeout 14400 /usr/bin/time -v -o "$work/run.$run.time" "$work/obj/bench" "${run_flags[@]}" "+test=$run" \
    "+saif_dir=$folder" "${arguments[@]}" > "$log" 2>&1
  local status=$?
  report_time "run $run" "$work/run.$run.time"
  judge_run "$run" "$log" "$work/rtl/run.$run.log" $status || return 1

  local names
  if [[ $run == tworow ]]; then
    names="idle tworow"
  else
    names="stress gap velocity"
  fi
  local conversions=()
  for window in $names; do
    python3 "$scripts/saif_window.py" --window "$folder/$window.start.saif" "$folder/$window.window.saif" \
      "$folder/$window.saif" || return 1
    [[ $window == gap ]] || conversions+=("$folder/$window.saif:$work/saif/$window.saif")
  done
  if [[ $run == workload ]]; then
    local pairs=()
    for window in stress gap velocity; do
      pairs+=(--window "$folder/$window.start.saif" "$folder/$window.window.saif")
    done
    python3 "$scripts/saif_window.py" "${pairs[@]}" "$folder/full.saif" || return 1
    conversions+=("$folder/full.saif:$work/saif/full.saif")
  fi
  python3 "$scripts/saif_pins.py" --cluster "$work/cluster.v" --tile "$work/tile.v" \
    --models "$work/cells/cells.v" models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv -- "${conversions[@]}" \
    || return 1
  rm -f "$folder"/*.start.saif "$folder"/*.window.saif
}

if ((selftest == 0)); then
  make_netlist "$cluster_netlist" "$work/cluster.v"
  make_netlist "$tile_netlist" "$work/tile.v"
  untraced_cells
  rm -f "$work/windows.txt"
  rtl_windows || exit 1
  build_bench || exit 1
  failed=0
  for run in ${GATE_RUNS:-tworow workload}; do
    gate_run "$run" || failed=1
  done
  echo "gate_sim: $((SECONDS - started)) s: $( ((failed == 0)) && echo PASS || echo FAIL)"
  exit $failed
fi

# a log whose windows moved, a failing bench, and a netlist cut short must all be rejected
rejected=0
mkdir -p "$work/logs"
reference=$work/logs/reference.log
printf 'FIGURE %s\n' "idle_from_ns 2828.9" "idle_to_ns 5828.0" "tworow_from_ns 6571.5" "tworow_to_ns 14115.5" \
  > "$reference"
echo "BENCH PASS" >> "$reference"
{ sed 's/5828.0/5829.0/' "$reference"; echo "GATE finished at 9.000 ns"; } > "$work/logs/moved.log"
{ sed 's/BENCH PASS/BENCH FAIL result 3/' "$reference"; echo "GATE finished at 9.000 ns"; } > "$work/logs/failed.log"
{ cat "$reference"; echo "GATE finished at 9.000 ns"; } > "$work/logs/good.log"
judge_run tworow "$work/logs/good.log" "$reference" 0 || { echo "selftest: a matching log was rejected: FAIL"; rejected=1; }
for name in moved failed; do
  if judge_run tworow "$work/logs/$name.log" "$reference" 0; then
    echo "selftest: the $name log was accepted: FAIL"
    rejected=1
  fi
done
printf 'module esc_cluster (clk);\n input clk;\n wire n0;\n BUFx2_ASAP7_75t_R b0 (.A(clk), .Y(n0));\n' > "$work/cluster.v"
printf 'module esc_tile (clk);\n input clk;\nendmodule\n' > "$work/tile.v"
untraced_cells
if build_bench; then
  echo "selftest: a netlist cut short was built: FAIL"
  rejected=1
fi
echo "gate_sim --selftest: $((SECONDS - started)) s: $( ((rejected == 0)) && echo PASS || echo FAIL)"
exit $rejected
