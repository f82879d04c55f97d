#!/usr/bin/env bash
# usage: tests/run_bench.sh [cluster|tile] [run ...]
# MONITORS=1 binds the cluster monitors of sign-off's bench into the cluster bench
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cluster_runs="workload material geometry variation stalls reset midreset regreset regpause pause stagereset tworow special narrow narrowpair"
tile_runs="stress velocity narrow gaps stalls reset clkgate special"

benches=${1:-"tile cluster"}
jobs=${BENCH_JOBS:-3}
shift || true
failed=0

for bench in $benches; do
  folder=build/bench/$bench
  sources="$(ls rtl/*_pkg.sv) $(ls models/*.sv rtl/*.sv | grep -v _pkg.sv) tb/esc_${bench}_tb.sv"
  if [ "${MONITORS:-0}" = 1 ] && [ "$bench" = cluster ]; then
    folder=build/bench/cluster-monitors
    sources="$sources tb/esc_cluster_monitors.sv"
  fi
  mkdir -p "$folder"

  echo "build esc_${bench}_tb"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --timescale 1ns/1ps -Irtl \
      --top-module "esc_${bench}_tb" --Mdir "$folder/obj" -o bench $sources \
      > "$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log"
    echo "FAIL esc_${bench}_tb does not build, see $folder/build.log"
    failed=1
    continue
  fi

  runs="$*"
  if [ -z "$runs" ]; then
    runs_name=${bench}_runs
    runs=${!runs_name}
  fi

  total=0
  for run in $runs; do
    log=$folder/run.$run.log
    start=$(date +%s.%N)
    "$folder/obj/bench" +verilator+seed+1 "+test=$run" +period_ns=1.0 > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(sed -n '/^- .*Verilog \$finish/q; /^- S i m u l a t i o n/q; p' "$log" | grep -v -e "^FIGURE " -e "^ *$" | tail -1)
    if grep -q "BENCH FAIL" "$log" || [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
      result="FAIL $(grep -m1 "BENCH FAIL" "$log" || echo "$verdict")"
      failed=1
    else
      result="PASS"
    fi
    printf "%-8s %-10s %6.1f s  %s\n" "$bench" "$run" "$seconds" "$result"
    grep "^FIGURE " "$log" | sed 's/^/                             /'
  done
  printf "%-8s %-10s %6.1f s\n" "$bench" "total" "$total"
done

exit $failed
