#!/usr/bin/env bash
# link_clock_open must stay silent on the workload and fire when tile 3's clock enable is forced low in mid-pass
# usage: tests/assert/run_link_clock.sh [--selftest]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/assert/link_clock
mkdir -p "$folder"
message="tile 3 link transfer while its clock is stopped"

sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tb/esc_cluster_tb.sv tests/assert/link_clock_tb.sv"
if [ -z "${NOBUILD:-}" ] && ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --timescale 1ns/1ps -Irtl \
    --top-module link_clock_tb --Mdir "$folder/obj" -o bench $sources \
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
"$folder/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.0 +link_fault > "$folder/fault.log" 2>&1
fault_code=$?

silent() {
  [ "$2" -eq 0 ] && grep -q "^BENCH PASS" "$1" && ! grep -q "link_clock_open" "$1"
}

fires() {
  [ "$2" -ne 0 ] && grep -q "link_clock_open: $message" "$1" && ! grep -q "^BENCH PASS" "$1"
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
  echo "FAIL link_clock_open stayed silent with tile 3's clock closed in mid-pass (exit $fault_code), see $folder/fault.log"
  exit 1
fi
echo "PASS link_clock_open: silent on the workload, fires with tile 3's clock enable forced low"
