#!/usr/bin/env bash
# reset_mask must stay silent on the runs with core resets and fire when queue 0 misses a reset of tile 0 or when res_valid rises with a release
# usage: tests/assert/run_reset_mask.sh [--selftest]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/assert/reset_mask
mkdir -p "$folder"
entry_message="tile 0 reset copy is 0 while its queue's copy is 1"
queue_message="queue 0 not in its reset state after the first cycle of the tile's reset"
release_message="tile 0 res_valid 0 in the cycle before its reset release and 1 in the cycle after"
tests="midreset reset stagereset regreset"

sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tb/esc_cluster_tb.sv tests/assert/reset_mask_tb.sv tests/assert/reset_mask.sv"
if [ -z "${NOBUILD:-}" ] && ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --timescale 1ns/1ps -Irtl \
    --top-module reset_mask_tb --Mdir "$folder/obj" -o bench $sources \
    > "$folder/build.log" 2>&1; then
  echo "FAIL the bench does not build, see $folder/build.log"
  exit 1
fi
if [ ! -x "$folder/obj/bench" ]; then
  echo "FAIL no bench in $folder/obj"
  exit 1
fi

declare -A code
for test in $tests; do
  "$folder/obj/bench" +verilator+seed+1 +test=$test +period_ns=1.0 > "$folder/$test.log" 2>&1
  code[$test]=$?
done

# Each fault breaks two checks, so the runs stop at the second error. The
# missed queue reset fails the copy check and, one edge later, the queue
# check. The forced result entry is offered while tile 0's clock is stopped,
# so link_clock_open fails at the same edge as the release check.
"$folder/obj/bench" +verilator+seed+1 +verilator+error+limit+2 +test=midreset +period_ns=1.0 +mask_fault \
  > "$folder/entry_fault.log" 2>&1
entry_code=$?
"$folder/obj/bench" +verilator+seed+1 +verilator+error+limit+2 +test=midreset +period_ns=1.0 +mask_fault=release \
  > "$folder/release_fault.log" 2>&1
release_code=$?

# The power-up reset alone gives one release and at most one entry, so every
# tile must show two releases and one entry to prove a reset within the run.
# The second argument is the least number of entries with res_valid high.
counted() {
  awk -v least="$2" '
    /^reset mask: tile [0-7], [0-9]+ releases, [0-9]+ entries \([0-9]+ with res_valid high before the entry\)$/ {
      tile = $4 + 0
      offered = substr($9, 2) + 0
      if ($5 >= 2 && $7 >= 1 && offered >= least && !(tile in good)) {
        good[tile] = 1
        tiles++
      }
    }
    END { exit tiles == 8 ? 0 : 1 }' "$1"
}

silent() {
  [ "$2" -eq 0 ] && grep -q "^BENCH PASS" "$1" && ! grep -q "reset_mask" "$1" && counted "$1" "$3"
}

fires() {
  local log=$1 status=$2 message
  shift 2
  [ "$status" -ne 0 ] && ! grep -q "^BENCH PASS" "$log" || return 1
  for message in "$@"; do
    grep -qF "reset_mask: $message" "$log" || return 1
  done
}

# each judgement must reject the other runs' logs
if [ "${1:-}" = "--selftest" ]; then
  if silent "$folder/entry_fault.log" "$entry_code" 0 || silent "$folder/release_fault.log" "$release_code" 0 \
      || fires "$folder/midreset.log" "${code[midreset]}" "$entry_message" \
      || fires "$folder/midreset.log" "${code[midreset]}" "$release_message" \
      || fires "$folder/midreset.log" "${code[midreset]}" "$queue_message" \
      || fires "$folder/release_fault.log" "$release_code" "$entry_message" \
      || fires "$folder/release_fault.log" "$release_code" "$queue_message" \
      || fires "$folder/entry_fault.log" "$entry_code" "$release_message"; then
    echo "FAIL selftest: a judgement accepted the wrong log"
    exit 1
  fi
  echo "PASS selftest: the clean log does not count as firing, neither fault log counts as silent or as the other fault"
  exit 0
fi

# the midreset and reset runs hold results in the tiles when a reset falls,
# so there every tile must enter a reset with res_valid high at least once
for test in $tests; do
  least=0
  case $test in midreset|reset) least=1 ;; esac
  if ! silent "$folder/$test.log" "${code[$test]}" $least; then
    echo "FAIL the $test run does not pass cleanly with every tile's resets judged (exit ${code[$test]}), see $folder/$test.log"
    exit 1
  fi
done
if ! fires "$folder/entry_fault.log" "$entry_code" "$entry_message" "$queue_message"; then
  echo "FAIL reset_mask did not fire twice with queue 0's reset copy held high at a reset entry (exit $entry_code), see $folder/entry_fault.log"
  exit 1
fi
if ! fires "$folder/release_fault.log" "$release_code" "$release_message"; then
  echo "FAIL reset_mask stayed silent with res_valid set at a reset release (exit $release_code), see $folder/release_fault.log"
  exit 1
fi
echo "PASS reset_mask: silent on the $tests runs with every tile's resets judged, fires at a reset entry that misses queue 0 and at a release with res_valid high"
