#!/usr/bin/env bash
# each fault of bench_faults_tb.sv must make its cluster bench run fail with the message of the check it aims at
# usage: tests/assert/run_bench_faults.sh [--selftest]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/assert/bench_faults
mkdir -p "$folder"

faults=(
  "late_ack regpause no reg_ack within 10 reg_clk cycles"
  "dropped_missing material STATUS after a dropped staging write"
  "commit_unflagged regpause STATUS after a dropped write to 0x180"
  "dropped_lands material staging word 0 after a dropped write"
  "w0_clears material WRITE_DROPPED after writing 0 to it"
  "w1_ignored material WRITE_DROPPED after writing 1"
  "index_lost material STATUS after an out-of-range index behind a clearing write"
  "reg_reset_clears regreset after a register-port reset with a commit pending"
  "core_reset_keeps regreset WRITE_DROPPED after a core reset"
  "pause_idle pause STATUS in pause 0"
  "stage_kept stagereset staging word 21 after a core reset"
  "marker_lost stagereset staging word 0 written in the first cycle after a core reset"
  "abort_rdata stagereset an aborted staging write was acknowledged with nonzero reg_rdata"
  "abort_early stagereset CORE_ABORT set for a staging write acknowledged before the reset"
)

sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tb/esc_cluster_tb.sv tests/assert/bench_faults_tb.sv"
if [ -z "${NOBUILD:-}" ] && ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --timescale 1ns/1ps -Irtl \
    --top-module bench_faults_tb --Mdir "$folder/obj" -o bench $sources \
    > "$folder/build.log" 2>&1; then
  echo "FAIL the bench does not build, see $folder/build.log"
  exit 1
fi
if [ ! -x "$folder/obj/bench" ]; then
  echo "FAIL no bench in $folder/obj"
  exit 1
fi

run() {
  "$folder/obj/bench" +verilator+seed+1 "+test=$2" +period_ns=1.0 ${1:+"+fault=$1"} > "$3" 2>&1
}

tripped() {
  [ "$2" -ne 0 ] && grep -q "^BENCH FAIL .*$3" "$1"
}

# the runs without a fault, which the faults are judged against
for test in material regreset regpause pause stagereset; do
  run "" "$test" "$folder/clean.$test.log"
  echo $? > "$folder/clean.$test.code"
done
for test in material regreset regpause pause; do
  if [ "$(cat "$folder/clean.$test.code")" -ne 0 ] || ! grep -q "^BENCH PASS" "$folder/clean.$test.log"; then
    echo "FAIL run $test does not pass without a fault, see $folder/clean.$test.log"
    exit 1
  fi
done

failed=0
for line in "${faults[@]}"; do
  read -r name test message <<< "$line"
  log=$folder/$name.log
  if [ "${1:-}" = "--selftest" ]; then
    if tripped "$folder/clean.$test.log" "$(cat "$folder/clean.$test.code")" "$message"; then
      echo "FAIL selftest: the run $test without a fault counts as tripped by $name"
      failed=1
    fi
    continue
  fi
  run "$name" "$test" "$log"
  code=$?
  if tripped "$log" "$code" "$message"; then
    echo "PASS $name fails run $test: $message"
  else
    echo "FAIL $name did not fail run $test with \"$message\" (exit $code, $(grep -m1 "BENCH FAIL\|BENCH PASS" "$log")), see $log"
    failed=1
  fi
done
if [ "${1:-}" = "--selftest" ] && [ $failed -eq 0 ]; then
  echo "PASS selftest: no run without a fault counts as tripped"
fi
exit $failed
