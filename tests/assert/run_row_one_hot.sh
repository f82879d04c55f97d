#!/usr/bin/env bash
# row_one_hot must stay silent on the workload and fire when the write-back row select gets a second bit in mid-pass
# usage: tests/assert/run_row_one_hot.sh [--selftest]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/assert/row_one_hot
mkdir -p "$folder"
message="write-back row select is not one-hot during a pass"

sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tb/esc_cluster_tb.sv tests/assert/row_one_hot_tb.sv"
if [ -z "${NOBUILD:-}" ] && ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --timescale 1ns/1ps -Irtl \
    --top-module row_one_hot_tb --Mdir "$folder/obj" -o bench $sources \
    > "$folder/build.log" 2>&1; then
  echo "FAIL the bench does not build, see $folder/build.log"
  exit 1
fi
if [ ! -x "$folder/obj/bench" ]; then
  echo "FAIL no bench in $folder/obj"
  exit 1
fi

"$folder/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.0 > "$folder/clean.log" 2>&1
clean_code=$?
"$folder/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.0 +row_fault > "$folder/fault.log" 2>&1
fault_code=$?

silent() {
  [ "$2" -eq 0 ] && grep -q "^BENCH PASS" "$1" && ! grep -q "row_one_hot" "$1"
}

fires() {
  [ "$2" -ne 0 ] && grep -q "row_one_hot: $message" "$1" && ! grep -q "^BENCH PASS" "$1"
}

# each judgement must reject the other run's log
if [ "${1:-}" = "--selftest" ]; then
  if silent "$folder/fault.log" "$fault_code" || fires "$folder/clean.log" "$clean_code"; then
    echo "FAIL selftest: a judgement accepted the wrong log"
    exit 1
  fi
  echo "PASS selftest: the clean log does not count as firing, the fault log does not count as silent"
  exit 0
fi

if ! silent "$folder/clean.log" "$clean_code"; then
  echo "FAIL the workload does not pass cleanly without the fault (exit $clean_code), see $folder/clean.log"
  exit 1
fi
if ! fires "$folder/fault.log" "$fault_code"; then
  echo "FAIL row_one_hot stayed silent with a second bit set in the row select (exit $fault_code), see $folder/fault.log"
  exit 1
fi
echo "PASS row_one_hot: silent on the workload, fires with a second bit forced into the row select"
