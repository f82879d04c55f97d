source "$(dirname "${BASH_SOURCE[0]}")/../dft/common.sh"

scripts=$repository/scripts/targets
platform=${ASAP7_PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# final views of both levels, read from the build folder of the flow
views=${VIEWS_BUILD:-$repository/build}
tile_results=${TILE_RESULTS:-$views/esc_tile/results/asap7/esc_tile/eco}
cluster_results=${CLUSTER_RESULTS:-$views/esc_cluster/results/asap7/esc_cluster/base}
tile_netlist=${TILE_NETLIST:-$tile_results/6_final.v}
cluster_netlist=${CLUSTER_NETLIST:-$cluster_results/6_final.v}
tile_spef=${TILE_SPEF:-$tile_results/6_final.spef}
cluster_spef=${CLUSTER_SPEF:-$cluster_results/6_final.spef}

# typical corner, every threshold flavour of the standard cells and the SRAM
typical_liberty() {
  local files
  files=$(ls "$liberty_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2> /dev/null)
  (($(wc -w <<< "$files") == 15)) || fail "found $(wc -w <<< "$files") of the 15 TT Liberty files in $liberty_dir"
  [[ -f $liberty_dir/fakeram7_64x256.lib ]] || fail "no SRAM Liberty in $liberty_dir"
  echo $files "$liberty_dir/fakeram7_64x256.lib"
}

# value of "KEY VALUE" in a log, or failure
figure() {
  local key=$1 log=$2 value
  value=$(grep -m1 -E "^$key " "$log" | awk '{print $NF}')
  [[ -n $value ]] || fail "no '$key' in $log"
  echo "$value"
}
