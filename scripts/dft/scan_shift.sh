#!/usr/bin/env bash
set -uo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

usage="usage: scan_shift.sh [--selftest] esc_tile|esc_cluster DATABASE.odb|NETLIST.v"
selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
(($# == 2)) || fail "$usage"
level=$1
database=$(realpath -e "$2") || fail "$2 not found"
check_level "$level"
require_tools python3 verilator timeout
started=$SECONDS

work=$repository/build/dft/scan_shift/$level
((selftest)) && work+=-selftest
rm -rf "$work"
mkdir -p "$work"
make_cell_models "$work/cells"
make_netlist "$database" "$work/netlist.v"

models=("$work/cells/cells.v" "$repository/models/ICGx1_ASAP7_75t_R.sv")
if [[ $level == esc_cluster ]]; then
  models+=("$repository/models/fakeram7_64x256.sv" "$repository/tests/dft/tile_stub_scan.sv")
  defines=(-DCLUSTER)
  ports=21
else
  defines=()
  ports=2
fi

# trace, build, shift and judge one netlist; the last line says PASS or FAIL
check_netlist() {
  local name=$1 netlist=$2
  local directory=$work/$name
  mkdir -p "$directory"
  echo "== $name: $netlist"

  python3 "$repository/scripts/dft/scan_trace.py" --level "$level" --netlist "$netlist" \
    --models "${models[@]}" --parameters "$directory/chains.svh" > "$directory/trace.log" 2>&1
  local traced=$?
  cat "$directory/trace.log"
  if ((traced != 0)); then
    echo "$name: netlist trace failed: FAIL"
    return 1
  fi

  # four threads at most, both for verilating and for the C++ build
  echo "building the shift bench ($(date +%T))"
  timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wno-UNOPTFLAT --top-module scan_shift_tb -Mdir "$directory/obj" +incdir+"$directory" "${defines[@]}" \
    -CFLAGS -O1 "$repository/tests/dft/scan_shift_tb.sv" "${models[@]}" "$netlist" \
    > "$directory/build.log" 2>&1
  local built=$?
  if ((built != 0)) || [[ ! -x $directory/obj/Vscan_shift_tb ]]; then
    tail -20 "$directory/build.log"
    echo "$name: bench build failed (status $built, see $directory/build.log): FAIL"
    return 1
  fi

  # the documents give no reset level for shift, so both are tried
  local reset lines index verdict=PASS
  for reset in 1 0; do
    timeout 600 "$directory/obj/Vscan_shift_tb" +reset_level=$reset > "$directory/shift$reset.log" 2>&1
    local simulated=$?
    grep -v '^- ' "$directory/shift$reset.log"
    if ((simulated != 0)); then
      echo "$name: shift simulation ended with status $simulated: FAIL"
      verdict=FAIL
    fi
    for ((index = 0; index < ports; index++)); do
      lines=$(cat "$directory/trace.log" "$directory/shift$reset.log" | grep -cE "^chain +$index: .*: PASS$")
      if ((lines != 1)); then
        echo "chain $index: $lines passing results instead of one: FAIL"
        verdict=FAIL
      fi
    done
    if grep -qE "(^FAIL|: FAIL$)" "$directory/trace.log" "$directory/shift$reset.log"; then
      verdict=FAIL
    fi
  done
  local shifted through
  shifted=$(grep -oE "^chain +[0-9]+: simulated" "$directory/shift1.log" | grep -oE "[0-9]+" | paste -sd, -)
  through=$(grep -oE "^chain +[0-9]+: traced through the top" "$directory/trace.log" | grep -oE "[0-9]+" | paste -sd, -)
  echo "$name: chains ${shifted:-none} shifted in simulation with the resets held high and low, chains ${through:-none} checked by tracing only: $verdict"
  [[ $verdict == PASS ]]
}

if ((selftest == 0)); then
  check_netlist shift "$work/netlist.v"
  status=$?
  if [[ $level == esc_cluster ]]; then
    echo "the tiles are stubs here: the tile chains themselves are shifted by the esc_tile run"
  fi
  echo "scan_shift $level: $((SECONDS - started)) s: $( ((status == 0)) && echo PASS || echo FAIL)"
  exit $status
fi

# each broken copy must be rejected, one by the trace and one only by the simulation
rejected=0
python3 "$repository/scripts/dft/break_netlist.py" swap-scan-inputs "$work/netlist.v" "$work/swapped.v" \
  || fail "could not break the netlist"
if ! check_netlist swapped "$work/swapped.v" && grep -q "^trace: FAIL$" "$work/swapped/trace.log"; then
  echo "selftest: swapped scan inputs rejected by the trace"
  rejected=$((rejected + 1))
else
  echo "selftest: swapped scan inputs not rejected by the trace: FAIL"
fi
python3 "$repository/scripts/dft/break_netlist.py" close-clock-gates "$work/netlist.v" "$work/gated.v" \
  || fail "could not break the netlist"
if ! check_netlist gated "$work/gated.v" && grep -q "^trace: PASS$" "$work/gated/trace.log" \
  && grep -q "mismatches: FAIL$" "$work"/gated/shift*.log; then
  echo "selftest: closed clock gates rejected by the simulation"
  rejected=$((rejected + 1))
else
  echo "selftest: closed clock gates not rejected by the simulation: FAIL"
fi
echo "scan_shift --selftest $level: $((SECONDS - started)) s: $( ((rejected == 2)) && echo PASS || echo FAIL)"
((rejected == 2))
