#!/usr/bin/env bash
# test_pins_settle must pass with scan_en held ten cycles and fire with nine
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/assert/test_pins
mkdir -p "$folder"
sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tests/assert/test_pins_tb.sv"
if [ -z "${NOBUILD:-}" ] && ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps -Irtl --top-module test_pins_tb --Mdir "$folder/obj" -o bench $sources \
    > "$folder/build.log" 2>&1; then
  echo "FAIL the bench does not build, see $folder/build.log"
  exit 1
fi
"$folder/obj/bench" +gap=10 > "$folder/gap10.log" 2>&1
if ! grep -q "^BENCH PASS" "$folder/gap10.log" || grep -q "test_pins_settle\|changed within" "$folder/gap10.log"; then
  echo "FAIL the assertion fires with ten cycles between changes, see $folder/gap10.log"
  exit 1
fi
"$folder/obj/bench" +gap=9 > "$folder/gap9.log" 2>&1
if ! grep -q "changed within ten cycles" "$folder/gap9.log"; then
  echo "FAIL the assertion stays silent with nine cycles between changes, see $folder/gap9.log"
  exit 1
fi
echo "PASS test_pins_settle: silent at ten cycles, fires at nine"
