#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/fp/bench"
mkdir -p "$build"
cd "$root"

verilator --binary -j 4 --top-module esc_fp_tb \
  --Mdir "$build" -o esc_fp_tb \
  rtl/esc_pkg.sv rtl/esc_fp_lzc.sv rtl/esc_fp_align.sv rtl/esc_fp_csa_tree.sv rtl/esc_fadd.sv rtl/esc_fmul.sv \
  tests/unit/esc_fp_tb.sv > "$build/verilator.log" 2>&1 || {
  tail -n 40 "$build/verilator.log"
  exit 1
}

"$build/esc_fp_tb" +verilator+quiet | tee "$build/run.log"
tail -n 1 "$build/run.log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
