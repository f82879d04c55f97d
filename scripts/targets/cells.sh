#!/usr/bin/env bash
set -uo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

usage="usage: cells.sh [--selftest] [TILE.v|TILE.odb CLUSTER.v|CLUSTER.odb]"
selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
(($# == 0 || $# == 2)) || fail "$usage"
if (($# == 2)); then
  tile_netlist=$1
  cluster_netlist=$2
fi
require_tools sta python3 timeout
slvt_limit=35
gated_limit=90

work=$repository/build/targets/cells
((selftest)) && work+=-selftest
rm -rf "$work"
mkdir -p "$work"
liberty=$(typical_liberty) || exit 1

count_level() {
  local top=$1 netlist=$2 log=$3
  LIBERTY=$liberty NETLIST=$netlist TOP=$top timeout 1800 sta -no_splash -exit "$scripts/cells.tcl" \
    > "$log" 2>&1
  local status=$?
  if ((status != 0)) || grep -qE "^(Error|CELLS ERROR)" "$log" || ! grep -q "^CELLS gated " "$log"; then
    grep -m 5 -E "^(Error|CELLS ERROR)" "$log"
    echo "cell count of $top ended with status $status, see $log: FAIL"
    return 1
  fi
}

# SLVT share and gated flops over both levels, each tile counted once per instance
judge() {
  python3 - "$1" "$2" "$slvt_limit" "$gated_limit" << 'EOF'
import re, sys

def counts(path):
    values = {}
    for line in open(path):
        found = re.match(r"CELLS (\w+) (\d+)$", line.strip())
        if found:
            values[found.group(1)] = int(found.group(2))
        found = re.match(r"CELLS block (\S+) (\d+)$", line.strip())
        if found:
            values["block " + found.group(1)] = int(found.group(2))
    return values

tile, top = counts(sys.argv[1]), counts(sys.argv[2])
slvt_limit, gated_limit = float(sys.argv[3]), float(sys.argv[4])
tiles = top.get("block esc_tile", 0)
others = [key for key in top if key.startswith("block ") and key != "block esc_tile"]
if tiles == 0 or others:
    print(f"the top holds {tiles} esc_tile instances and other unknown blocks {others}: FAIL")
    sys.exit(1)
if tile.get("flops", 0) == 0 or any(key.startswith("block ") for key in tile):
    print("the tile has no flip-flops or holds unknown blocks: FAIL")
    sys.exit(1)

print(f"{'':14s}{'tile':>10s}{'top':>10s}{'total':>10s}")
total = {}
for key in ("cells", "slvt", "lvt", "rvt", "flops", "gated"):
    total[key] = tiles * tile[key] + top[key]
    print(f"{key:14s}{tile[key]:10d}{top[key]:10d}{total[key]:10d}")
print(f"tiles {tiles}, macros {top['macros']} (not counted as cells)")

slvt = 100.0 * total["slvt"] / total["cells"]
gated = 100.0 * total["gated"] / total["flops"]
results = [("slvt_share", slvt, f"at most {slvt_limit:g}", slvt <= slvt_limit),
           ("gated_flops", gated, f"at least {gated_limit:g}", gated >= gated_limit)]
for name, value, limit, passed in results:
    print(f"{name} {value:.2f} % ({limit}): {'PASS' if passed else 'FAIL'}")
sys.exit(0 if all(result[3] for result in results) else 1)
EOF
}

check() {
  local name=$1 tile=$2 cluster=$3
  echo "== $name: tile $tile, top $cluster"
  make_netlist "$tile" "$work/$name.tile.v"
  make_netlist "$cluster" "$work/$name.cluster.v"
  count_level esc_tile "$work/$name.tile.v" "$work/$name.tile.log" || return 1
  count_level esc_cluster "$work/$name.cluster.v" "$work/$name.cluster.log" || return 1
  grep "^CELLS ungated" "$work/$name.tile.log" | sed 's/^CELLS/tile/'
  grep "^CELLS ungated" "$work/$name.cluster.log" | sed 's/^CELLS/top/'
  judge "$work/$name.tile.log" "$work/$name.cluster.log"
}

if ((selftest == 0)); then
  check views "$tile_netlist" "$cluster_netlist"
  status=$?
  echo "cells: $( ((status == 0)) && echo PASS || echo FAIL)"
  exit $status
fi

# a small tile and top that meet both limits, and a tile with SLVT buffers and
# a flop on the free clock that breaks both
tile_netlist() {
  local flavour=$1 clock=$2
  cat << EOF
module esc_tile (clk, clk_en, a, y);
 input clk;
 input clk_en;
 input a;
 output y;
 wire gated;
 wire leaf;
 wire q0;
 wire q1;
 wire n0;
 ICGx1_ASAP7_75t_R \\u_root_gate.u_icg  (.CLK(clk), .ENA(clk_en), .SE(1'b0), .GCLK(gated));
 BUFx2_ASAP7_75t_$flavour clock_buffer (.A(gated), .Y(leaf));
 DFFHQNx1_ASAP7_75t_R flop0 (.CLK(leaf), .D(a), .QN(q0));
 DFFHQNx1_ASAP7_75t_R flop1 (.CLK($clock), .D(q0), .QN(q1));
 INVx1_ASAP7_75t_SL inverter (.A(q1), .Y(n0));
 AND2x2_ASAP7_75t_$flavour gate (.A(n0), .B(q0), .Y(y));
endmodule
EOF
}

{
  echo "module esc_cluster (clk, enable, a, y);"
  echo " input clk;"
  echo " input enable;"
  echo " input a;"
  echo " output y;"
  echo " wire gated;"
  echo " wire [8:0] chain;"
  echo " ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));"
  echo " DFFHQNx1_ASAP7_75t_R flop (.CLK(gated), .D(a), .QN(chain[0]));"
  for tile in 0 1 2 3 4 5 6 7; do
    echo " esc_tile u_tile$tile (.clk(clk), .clk_en(enable), .a(chain[$tile]), .y(chain[$((tile + 1))]));"
  done
  echo " BUFx2_ASAP7_75t_R output_buffer (.A(chain[8]), .Y(y));"
  echo "endmodule"
} > "$work/cluster.v"
tile_netlist R leaf > "$work/good.v"
tile_netlist SL clk > "$work/bad.v"

rejected=0
if check good "$work/good.v" "$work/cluster.v"; then
  echo "selftest: the small design within both limits passes"
else
  echo "selftest: the small design within both limits was rejected: FAIL"
  rejected=1
fi
check bad "$work/bad.v" "$work/cluster.v"
if (($? != 0)) && grep -q "^slvt_share .*: FAIL$" <(judge "$work/bad.tile.log" "$work/bad.cluster.log") \
  && grep -q "^gated_flops .*: FAIL$" <(judge "$work/bad.tile.log" "$work/bad.cluster.log"); then
  echo "selftest: SLVT cells and an ungated flop in the tile are rejected"
else
  echo "selftest: SLVT cells and an ungated flop in the tile were not rejected: FAIL"
  rejected=1
fi
echo "cells --selftest: $( ((rejected == 0)) && echo PASS || echo FAIL)"
exit $rejected
