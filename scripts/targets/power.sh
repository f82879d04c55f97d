#!/usr/bin/env bash
set -uo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

usage="usage: power.sh [--selftest]"
selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
(($# == 0)) || fail "$usage"
require_tools sta python3 timeout /usr/bin/time
started=$SECONDS

gate=${GATE_WORK:-$repository/build/targets/gate}
work=$repository/build/targets/power
((selftest)) && work+=-selftest
rm -rf "$work"
mkdir -p "$work"
liberty=$(typical_liberty) || exit 1
scope=TOP/gate_harness/bench/dut

# OpenSTA on both levels at the typical corner, one report per window
analyse() {
  local netlists=$1 top_spef=$2 block_spef=$3 windows=$4 log=$5
  LIBERTY=$liberty NETLISTS=$netlists TOP=esc_cluster TOP_SPEF=$top_spef BLOCK_SPEF=$block_spef \
    BLOCK_CELL=esc_tile SCOPE=$scope WINDOWS=$windows OUTPUT=$work \
    timeout 7200 /usr/bin/time -v -o "$work/power.time" sta -no_splash -exit "$scripts/power.tcl" > "$log" 2>&1
  local status=$?
  if ((status != 0)) || grep -qE "^(Error|POWER ERROR)" "$log"; then
    grep -m 5 -E "^(Error|POWER ERROR)" "$log"
    echo "power analysis ended with status $status, see $log: FAIL"
    return 1
  fi
  awk -F': ' '/Elapsed/ {time=$2} /Maximum resident/ {memory=$2/1048576}
    END {printf "power analysis: %s wall clock, %.1f GB peak memory\n", time, memory}' "$work/power.time"
}

# standard-cell power of each window against full load, and the share of pins
# that the activity annotates
judge() {
  python3 - "$work" "$1" "$2" << 'EOF'
import json, os, re, sys

work, windows_file, log = sys.argv[1], sys.argv[2], sys.argv[3]
limits = {"idle": 12.0, "tworow": 40.0}
coverage_limit = 95.0
spans = {}
for line in open(windows_file):
    name, start, end = line.split()
    spans[name] = (float(start), float(end))

# read_saif reports the pins of its own file, while the annotation report also
# counts pins that an earlier window annotated
annotated = {}
count = None
for line in open(log):
    found = re.match(r"Annotated (\d+) pin activities\.$", line.strip())
    if found:
        count = int(found.group(1))
    found = re.match(r"POWER window (\w+) ", line)
    if found and count is not None:
        annotated[found.group(1)] = count
        count = None
power = {}
tiles = {}
passed = True
print(f"{'window':8s}{'from ns':>11s}{'to ns':>11s}{'cells mW':>11s}{'macros mW':>11s}{'annotated':>11s}")
for name in ("full", "idle", "tworow"):
    try:
        report = json.load(open(os.path.join(work, f"{name}.power.json")))
        text = open(os.path.join(work, f"{name}.annotation.txt")).read()
    except (OSError, ValueError) as error:
        print(f"window {name}: {error}: FAIL")
        sys.exit(1)
    counts = {kind: int(count) for kind, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.MULTILINE)}
    total = sum(counts.values())
    if name not in annotated or total == 0:
        print(f"window {name}: no count of the pins annotated from its SAIF: FAIL")
        sys.exit(1)
    coverage = 100.0 * annotated[name] / total
    cells = report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"]
    power[name] = cells
    blocks = {}
    if os.path.exists(os.path.join(work, f"{name}.blocks.txt")):
        for line in open(os.path.join(work, f"{name}.blocks.txt")):
            found = re.match(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(\S+)$", line)
            if found and found.group(5) != "Power":
                blocks[found.group(5)] = float(found.group(4))
    tiles[name] = blocks
    start, end = spans[name]
    print(f"{name:8s}{start:11.1f}{end:11.1f}{cells * 1e3:11.3f}{report['Macro']['total'] * 1e3:11.3f}{coverage:10.2f}%")
    if coverage < coverage_limit:
        print(f"window {name}: {coverage:.2f} % of pins annotated (at least {coverage_limit:g}): FAIL")
        passed = False
for name, blocks in tiles.items():
    if blocks:
        listed = ", ".join(f"{block} {value * 1e3:.2f}" for block, value in sorted(blocks.items()))
        print(f"{name}: tiles {listed} mW, top {(power[name] - sum(blocks.values())) * 1e3:.2f} mW")
if power["full"] <= 0:
    print("no power at full load: FAIL")
    sys.exit(1)
for name, limit in limits.items():
    ratio = 100.0 * power[name] / power["full"]
    verdict = ratio <= limit
    passed &= verdict
    print(f"power_{name} {ratio:.2f} % of full load (at most {limit:g}): {'PASS' if verdict else 'FAIL'}")
sys.exit(0 if passed else 1)
EOF
}

if ((selftest == 0)); then
  for file in "$gate/cluster.v" "$gate/tile.v" "$gate/windows.txt" "$cluster_spef" "$tile_spef" \
    "$gate"/saif/{full,idle,tworow}.saif; do
    [[ -s $file ]] || fail "$file is missing or empty"
  done
  echo "netlists $gate/cluster.v and $gate/tile.v, parasitics $cluster_spef and $tile_spef"
  analyse "$gate/cluster.v $gate/tile.v" "$cluster_spef" "$tile_spef" \
    "full $gate/saif/full.saif idle $gate/saif/idle.saif tworow $gate/saif/tworow.saif" \
    "$work/power.log" || exit 1
  grep -E "^Found .* unannotated drivers" "$work/parasitics.txt" | sed 's/^/parasitics: /'
  judge "$gate/windows.txt" "$work/power.log"
  status=$?
  echo "power: $((SECONDS - started)) s: $( ((status == 0)) && echo PASS || echo FAIL)"
  exit $status
fi

# a small top passes with quiet windows, and fails when its idle window
# toggles as much as full load or its activity sits under another scope
cat > "$work/cluster.v" << 'EOF'
module esc_cluster (clk, a, y);
 input clk;
 input a;
 output y;
 wire q;
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(a), .QN(q));
 INVx1_ASAP7_75t_R inverter (.A(q), .Y(y));
endmodule
EOF
activity() {
  local top=$1 clock=$2 toggles=$3
  cat << EOF
(SAIFILE
(SAIFVERSION "2.0")
(DIVIDER / )
(TIMESCALE 1ps)
(DURATION 1000000)
(INSTANCE TOP (INSTANCE gate_harness (INSTANCE bench (INSTANCE $top
 (NET (clk (T0 500000) (T1 500000) (TC $clock)) (a (T0 500000) (T1 500000) (TC $toggles))
   (y (T0 500000) (T1 500000) (TC $toggles)))
 (INSTANCE flop (NET (CLK (T0 500000) (T1 500000) (TC $clock)) (D (T0 500000) (T1 500000) (TC $toggles))
   (QN (T0 500000) (T1 500000) (TC $toggles))))
 (INSTANCE inverter (NET (A (T0 500000) (T1 500000) (TC $toggles)) (Y (T0 500000) (T1 500000) (TC $toggles))))
))))
)
EOF
}
activity dut 2000 900 > "$work/full.saif"
activity dut 0 0 > "$work/quiet.saif"
activity elsewhere 0 0 > "$work/elsewhere.saif"
printf 'full 0 1000\nidle 0 1000\ntworow 0 1000\n' > "$work/windows.txt"

rejected=0
for case in "quiet idle window:quiet:quiet:0" "idle window at full load:full:quiet:1" \
  "activity under another scope:elsewhere:elsewhere:1"; do
  IFS=: read -r name idle tworow expected <<< "$case"
  echo "== selftest: $name"
  analyse "$work/cluster.v" "" "" "full $work/full.saif idle $work/$idle.saif tworow $work/$tworow.saif" \
    "$work/$idle.log" || { rejected=1; continue; }
  judge "$work/windows.txt" "$work/$idle.log"
  status=$?
  if ((status == 0 && expected == 1)) || ((status != 0 && expected == 0)); then
    echo "selftest: $name was judged wrongly: FAIL"
    rejected=1
  fi
done
echo "power --selftest: $((SECONDS - started)) s: $( ((rejected == 0)) && echo PASS || echo FAIL)"
exit $rejected
