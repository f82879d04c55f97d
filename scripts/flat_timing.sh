#!/usr/bin/env bash
set -uo pipefail
repository=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

usage="usage: flat_timing.sh [--placed DATABASE.odb] [--sessions 'func:ss ...'] [--jobs N] [--selftest]
  [--tile-netlist V] [--tile-spef SPEF] [--top-netlist V] [--top-spef SPEF] [--sdc-func 'A B'] [--sdc-shift A] [--out DIR]"

results=${FLAT_RESULTS:-$repository/build}
tile_netlist=${FLAT_TILE_NETLIST:-$results/esc_tile/results/asap7/esc_tile/eco/6_final.v}
tile_spef=${FLAT_TILE_SPEF:-$results/esc_tile/results/asap7/esc_tile/eco/6_final.spef}
top_netlist=${FLAT_TOP_NETLIST:-$results/esc_cluster/results/asap7/esc_cluster/base/6_final.v}
top_spef=${FLAT_TOP_SPEF:-$results/esc_cluster/results/asap7/esc_cluster/base/6_final.spef}
sdc_func=${FLAT_SDC_FUNC:-constraints/esc_cluster.sdc constraints/esc_cluster.scan.sdc}
sdc_shift=${FLAT_SDC_SHIFT:-constraints/esc_cluster.shift.sdc}
sessions=${FLAT_SESSIONS:-func:ss func:ff shift:ss shift:ff}
out=${FLAT_OUT:-$repository/build/flat_timing}
library_dir=${FLAT_LIBRARY_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
sta=${FLAT_STA:-/usr/local/bin/sta}
openroad=${FLAT_OPENROAD:-/usr/local/bin/openroad}
session_limit=${FLAT_SESSION_LIMIT:-5400}
jobs=1
placed=""
selftest=0

while (($#)); do
  case "$1" in
    --tile-netlist) tile_netlist=$2; shift ;;
    --tile-spef) tile_spef=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --sdc-func) sdc_func=$2; shift ;;
    --sdc-shift) sdc_shift=$2; shift ;;
    --sessions) sessions=$2; shift ;;
    --out) out=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --placed) placed=$2; shift ;;
    --selftest) selftest=1 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
[[ $jobs =~ ^[1-4]$ ]] || { echo "--jobs takes 1 to 4" >&2; exit 2; }

# four threads in all, shared by the sessions that run at once
threads=$((4 / jobs))

absolute() {
  local path
  for path in "$@"; do
    [[ $path == /* ]] && echo "$path" || echo "$repository/$path"
  done
}

development_banner() {
  echo "########################################################################"
  echo "DEVELOPMENT RUN: the top is an unrouted database ($placed)"
  echo "with parasitics estimated from placement. Its figures are not flat timing of the layout."
  echo "########################################################################"
}

# figures that a session must print, by session
required_figures() {
  local mode=$1 corner=$2 level group tile
  for level in top tile; do
    echo flat_unannotated_nets_$level
    echo flat_partial_nets_$level
  done
  echo flat_hold_wns_ps flat_hold_tns_ps flat_hold_violations
  if [[ $corner == ss ]]; then
    echo flat_setup_wns_ps flat_setup_tns_ps flat_setup_violations
  fi
  if [[ $mode:$corner == func:ss ]]; then
    echo flat_clock_sram_pins flat_clock_unclocked_sinks flat_clock_latency_max_ps flat_clock_skew_ps
    echo flat_clock_mean_ps flat_link_untimed_pins
    for tile in u_tile{0..7}; do
      for group in op_in rst_n clk_en res_ready op_ready res_out busy; do
        echo flat_link_${group}_${tile}_ps
      done
    done
  fi
}

# FIGURE NAME MODE CORNER VALUE LIMIT VERDICT: is VALUE within LIMIT?
meets_limit() {
  awk -v value="$5" -v limit="$6" 'BEGIN {
    relation = substr(limit, 1, 2)
    bound = substr(limit, 3) + 0
    if (value !~ /^-?[0-9]+(\.[0-9]+)?$/) exit 1
    if (relation == "<=") exit !(value + 0 <= bound)
    if (relation == ">=") exit !(value + 0 >= bound)
    if (relation == "==") exit !(value + 0 == bound)
    exit 1
  }'
}

# judge one session's log against its status; prints its figures and steps,
# then one JUDGE line, and returns nonzero unless everything passed
judge_session() {
  local log=$1 mode=$2 corner=$3 status=$4 verdict=PASS name line
  local figure_pattern="^FIGURE [a-z0-9_]+ $mode $corner (-?[0-9]+(\.[0-9]+)?|none) ([<>=]=-?[0-9.]+|-) (PASS|FAIL|INFO)\$"
  local step_pattern="^STEP [a-z]+ $mode $corner (PASS [0-9]+ s|FAIL .*)\$"
  if [[ ! -s $log ]]; then
    echo "JUDGE $mode $corner FAIL no session log"
    return 1
  fi
  while IFS= read -r line; do
    case "$line" in
      FIGURE*)
        echo "$line"
        if [[ ! $line =~ $figure_pattern ]]; then
          echo "JUDGE $mode $corner unparsed figure line"
          verdict=FAIL
        elif [[ $line == *" FAIL" ]]; then
          verdict=FAIL
        elif [[ $line == *" PASS" ]] && ! meets_limit $line; then
          echo "JUDGE $mode $corner: the figure misses its limit, against its own verdict"
          verdict=FAIL
        fi
        ;;
      STEP*)
        echo "$line"
        if [[ ! $line =~ $step_pattern ]]; then
          echo "JUDGE $mode $corner unparsed step line"
          verdict=FAIL
        elif [[ $line == *" FAIL "* ]]; then
          verdict=FAIL
        fi
        ;;
    esac
  done < "$log"
  if ! grep -qE "^SESSION $mode $corner DONE [0-9]+ figures, 0 failed\$" "$log"; then
    echo "JUDGE $mode $corner: the session did not finish clean"
    verdict=FAIL
  fi
  for name in $(required_figures "$mode" "$corner"); do
    if ! grep -qE "^FIGURE $name $mode $corner " "$log"; then
      echo "JUDGE $mode $corner: figure $name is missing"
      verdict=FAIL
    fi
  done
  if ((status != 0)); then
    echo "JUDGE $mode $corner: sta ended with status $status"
    verdict=FAIL
  fi
  echo "JUDGE $mode $corner $verdict"
  [[ $verdict == PASS ]]
}

run_session() {
  local mode=$1 corner=$2 directory=$out/${1}_$2 sdc status
  case "$mode" in
    func) sdc=$sdc_func ;;
    shift) sdc=$sdc_shift ;;
    *) echo "unknown mode $mode" > "$directory.error"; return 1 ;;
  esac
  rm -rf "$directory"
  mkdir -p "$directory"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$directory FLAT_ROOT=$repository \
    FLAT_LIBRARY_DIR=$library_dir FLAT_SDC="$(absolute $sdc | tr '\n' ' ')" \
    FLAT_TILE_NETLIST=$(absolute "$tile_netlist") FLAT_TILE_SPEF=$(absolute "$tile_spef") \
    FLAT_TOP_NETLIST=$(absolute "$top_netlist") FLAT_TOP_SPEF=$(absolute "$top_spef") \
    timeout "$session_limit" "$sta" -no_splash -threads "$threads" -exit "$repository/scripts/flat_timing.tcl" \
    > "$directory/session.log" 2>&1
  status=$?
  echo "$status" > "$directory/status"
}

# every session, then one verdict over all of them
flat_timing() {
  local session mode corner status verdict=PASS started=$SECONDS running=0
  if [[ -n $placed ]]; then
    development_banner
    mkdir -p "$out/placed"
    DATABASE=$(absolute "$placed") NETLIST=$out/placed/esc_cluster.v SPEF=$out/placed/esc_cluster.spef \
      timeout 1800 "$openroad" -no_splash -exit -threads "$threads" "$repository/scripts/flat_timing_inputs.tcl" \
      > "$out/placed/inputs.log" 2>&1
    if (($? != 0)) || [[ ! -s $out/placed/esc_cluster.spef ]]; then
      echo "no netlist or parasitics from $placed (see $out/placed/inputs.log)"
      echo "VERDICT FAIL"
      return 1
    fi
    top_netlist=$out/placed/esc_cluster.v
    top_spef=$out/placed/esc_cluster.spef
  fi
  for tool in "$sta" timeout; do
    if ! command -v "$tool" > /dev/null; then
      echo "$tool is not installed"
      echo "VERDICT FAIL"
      return 1
    fi
  done

  for session in $sessions; do
    mode=${session%%:*}
    corner=${session##*:}
    echo "session $mode $corner started $(date +%T)"
    run_session "$mode" "$corner" &
    running=$((running + 1))
    if ((running >= jobs)); then
      wait -n
      running=$((running - 1))
    fi
  done
  wait

  for session in $sessions; do
    mode=${session%%:*}
    corner=${session##*:}
    status=$(cat "$out/${mode}_$corner/status" 2> /dev/null || echo 1)
    judge_session "$out/${mode}_$corner/session.log" "$mode" "$corner" "$status" || verdict=FAIL
  done
  echo "run time $((SECONDS - started)) s"
  if [[ -n $placed ]]; then
    development_banner
    echo "VERDICT FAIL development run"
    return 1
  fi
  echo "VERDICT $verdict"
  [[ $verdict == PASS ]]
}

# selftest: each case feeds one bad input and must fail in the way named
expect_failure() {
  local name=$1 pattern=$2 summary=$3 status=$4
  if ((status == 0)); then
    echo "SELFTEST $name FAIL: the run passed"
    return 1
  fi
  if ! grep -qE "$pattern" "$summary"; then
    echo "SELFTEST $name FAIL: no line matches '$pattern' (see $summary)"
    return 1
  fi
  echo "SELFTEST $name PASS: $(grep -E "$pattern" "$summary" | head -1)"
}

# one func:ss run of the checks named, with the settings given as VARIABLE=value
run_case() {
  local name=$1 only=$2
  shift 2
  env FLAT_OUT="$cases/$name" FLAT_TILE_NETLIST="$tile_netlist" FLAT_TILE_SPEF="$tile_spef" \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" FLAT_SDC_FUNC="$sdc_func" \
    FLAT_SESSIONS=func:ss FLAT_ONLY="$only" "$@" "$0" --jobs 1 > "$cases/$name.log" 2>&1
}

selftest_run() {
  local cases=$out/selftest verdict=PASS total
  rm -rf "$cases"
  mkdir -p "$cases"
  if [[ -n $placed ]]; then
    development_banner
    mkdir -p "$cases/placed"
    DATABASE=$(absolute "$placed") NETLIST=$cases/placed/esc_cluster.v SPEF=$cases/placed/esc_cluster.spef \
      timeout 1800 "$openroad" -no_splash -exit -threads 4 "$repository/scripts/flat_timing_inputs.tcl" \
      > "$cases/placed/inputs.log" 2>&1
    top_netlist=$cases/placed/esc_cluster.v
    top_spef=$cases/placed/esc_cluster.spef
  fi
  tile_netlist=$(absolute "$tile_netlist")
  tile_spef=$(absolute "$tile_spef")
  top_netlist=$(absolute "$top_netlist")
  top_spef=$(absolute "$top_spef")
  sdc_func=$(absolute $sdc_func | tr '\n' ' ')

  # the judge on a session cut short and on a figure it cannot read
  printf 'FIGURE flat_hold_wns_ps func ff 12.0 >=0 PASS\n' > "$cases/judge_short.txt"
  judge_session "$cases/judge_short.txt" func ff 0 > "$cases/judge_short.log"
  expect_failure judge_short "^JUDGE func ff FAIL$" "$cases/judge_short.log" $? || verdict=FAIL
  {
    required_figures func ff | tr ' ' '\n' | sed 's/.*/FIGURE & func ff 0 ==0 PASS/'
    echo "FIGURE flat_hold_wns_ps func ff twelve >=0 PASS"
    echo "SESSION func ff DONE 8 figures, 0 failed"
  } > "$cases/judge_unparsed.txt"
  judge_session "$cases/judge_unparsed.txt" func ff 0 > "$cases/judge_unparsed.log"
  expect_failure judge_unparsed "unparsed figure line" "$cases/judge_unparsed.log" $? || verdict=FAIL
  sed 's/^FIGURE flat_hold_wns_ps func ff twelve/FIGURE flat_hold_wns_ps func ff -3.5/' \
    "$cases/judge_unparsed.txt" > "$cases/judge_verdict.txt"
  judge_session "$cases/judge_verdict.txt" func ff 0 > "$cases/judge_verdict.log"
  expect_failure judge_verdict "against its own verdict" "$cases/judge_verdict.log" $? || verdict=FAIL

  # a missing parasitics file
  run_case missing_spef annotation FLAT_TOP_SPEF="$cases/missing.spef"
  expect_failure missing_spef "^STEP parasitics func ss FAIL" "$cases/missing_spef.log" $? || verdict=FAIL

  # a tile SPEF without its last 50 nets
  total=$(grep -c '^\*D_NET' "$tile_spef")
  awk -v keep=$((total - 50)) '/^\*D_NET/ {count++} count <= keep' "$tile_spef" > "$cases/short.spef"
  run_case short_spef annotation FLAT_TILE_SPEF="$cases/short.spef"
  expect_failure short_spef "^FIGURE flat_unannotated_nets_tile func ss [0-9]+ ==0 FAIL" \
    "$cases/short_spef.log" $? || verdict=FAIL

  # u_tile3 with its clock pin left open
  awk '/^ *esc_tile u_tile3 / {inside = 1} inside && /\.clk\(/ {sub(/\.clk\([^)]*\)/, ".clk()"); inside = 0} {print}' \
    "$top_netlist" > "$cases/open_clock.v"
  if cmp -s "$cases/open_clock.v" "$top_netlist"; then
    echo "SELFTEST open_clock FAIL: the clock pin of u_tile3 was not found in the netlist"
    verdict=FAIL
  else
    run_case open_clock clocks FLAT_TOP_NETLIST="$cases/open_clock.v"
    expect_failure open_clock "^FIGURE flat_clock_unclocked_sinks func ss [0-9]+ ==0 FAIL" \
      "$cases/open_clock.log" $? || verdict=FAIL
  fi

  # clk at 500 ps
  sed 's/-name clk -period 1000 /-name clk -period 500 /' "$repository/constraints/esc_cluster.sdc" \
    > "$cases/short_period.sdc"
  if cmp -s "$cases/short_period.sdc" "$repository/constraints/esc_cluster.sdc"; then
    echo "SELFTEST short_period FAIL: the period of clk was not found in the constraints"
    verdict=FAIL
  else
    run_case short_period setup \
      FLAT_SDC_FUNC="$cases/short_period.sdc $repository/constraints/esc_cluster.scan.sdc"
    expect_failure short_period "^FIGURE flat_setup_wns_ps func ss -[0-9.]+ >=0 FAIL" \
      "$cases/short_period.log" $? || verdict=FAIL
  fi

  echo "SELFTEST $verdict"
  [[ $verdict == PASS ]]
}

if ((selftest)); then
  mkdir -p "$out"
  selftest_run | tee "$out/selftest.txt"
  exit "${PIPESTATUS[0]}"
else
  mkdir -p "$out"
  flat_timing | tee "$out/summary.txt"
  exit "${PIPESTATUS[0]}"
fi
