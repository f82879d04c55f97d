#!/usr/bin/env bash
set -uo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

usage="usage: four_state.sh [--selftest] esc_tile|esc_cluster DATABASE.odb|NETLIST.v [TILE_DATABASE (esc_cluster)]"
selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
(($# == 2 || $# == 3)) || fail "$usage"
level=$1
check_level "$level"
database=$(realpath -e "$2") || fail "$2 not found"
tile_database=
if (($# == 3)); then
  [[ $level == esc_cluster ]] || fail "a tile database goes with esc_cluster only"
  tile_database=$(realpath -e "$3") || fail "$3 not found"
fi
require_tools python3 iverilog vvp timeout
started=$SECONDS

work=$repository/build/dft/four_state/$level
((selftest)) && work+=-selftest
rm -rf "$work"
mkdir -p "$work"
make_cell_models "$work/cells"
make_netlist "$database" "$work/netlist.v"

models=("$work/cells/cells.v" "$repository/models/ICGx1_ASAP7_75t_R.sv")
defines=()
runs=("")
if [[ $level == esc_cluster ]]; then
  defines=(-DCLUSTER)
  models+=("$repository/models/fakeram7_64x256.sv")
  if [[ -n $tile_database ]]; then
    make_netlist "$tile_database" "$work/tile.v"
    models+=("$work/tile.v")
    tiles="the tile netlist $tile_database"
  else
    models+=("$repository/tests/dft/tile_stub_reset.sv")
    tiles="a tile stub whose outputs stay unknown until its rst_n is seen low"
  fi
  probe=s_axis_tready
else
  runs=("+clk_en=0" "+clk_en=1")
  probe=op_ready
fi

# compile and run one netlist; every run must report all four outputs known
check_netlist() {
  local name=$1 netlist=$2
  local directory=$work/$name
  mkdir -p "$directory"
  echo "== $name: $netlist"
  [[ $level == esc_cluster ]] && echo "tiles: $tiles"

  timeout 1800 iverilog -g2012 -s four_state_tb "${defines[@]}" -o "$directory/bench.vvp" \
    "$repository/tests/dft/four_state_tb.sv" "${models[@]}" "$netlist" > "$directory/build.log" 2>&1
  local built=$?
  if ((built != 0)); then
    tail -20 "$directory/build.log"
    echo "$name: iverilog failed (status $built, see $directory/build.log): FAIL"
    return 1
  fi

  local run verdict=PASS status log index=0
  for run in "${runs[@]}"; do
    log=$directory/run$index.log
    index=$((index + 1))
    echo "-- run ${run:-with idle inputs}"
    timeout 1800 vvp -n "$directory/bench.vvp" $run > "$log" 2>&1
    status=$?
    grep -vE '\$finish called' "$log"
    if ((status != 0)); then
      echo "vvp ended with status $status: FAIL"
      verdict=FAIL
    fi
    if (($(grep -cE "^output .*: PASS$" "$log") != 4)) || ! grep -q "^four-state: 0 of 4 outputs failed$" "$log"; then
      verdict=FAIL
    fi
  done
  echo "$name: $verdict"
  [[ $verdict == PASS ]]
}

if ((selftest == 0)); then
  check_netlist idle "$work/netlist.v"
  status=$?
  echo "four_state $level: $((SECONDS - started)) s: $( ((status == 0)) && echo PASS || echo FAIL)"
  exit $status
fi

python3 "$repository/scripts/dft/break_netlist.py" unknown-output --port "$probe" "$work/netlist.v" \
  "$work/broken.v" || fail "could not break the netlist"
check_netlist broken "$work/broken.v"
status=$?
if ((status == 0)) || ! grep -q "^output $probe: unknown .*: FAIL$" "$work"/broken/run*.log; then
  echo "four_state --selftest $level: the unknown $probe was not reported: FAIL"
  exit 1
fi
echo "four_state --selftest $level: the unknown $probe was reported: $((SECONDS - started)) s: PASS"
