repository=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
liberty_dir=${ASAP7_LIBERTY_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
export PYTHONDONTWRITEBYTECODE=1

fail() {
  echo "FAIL: $*"
  exit 1
}

require_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
  done
}

check_level() {
  case "$1" in
    esc_tile | esc_cluster) ;;
    *) fail "unknown level '$1' (esc_tile or esc_cluster)" ;;
  esac
}

# logical netlist from a database, or a netlist taken as it is
make_netlist() {
  local database=$1 netlist=$2
  [[ -f $database ]] || fail "$database not found"
  case "$database" in
    *.odb)
      require_tools openroad
      DATABASE=$database NETLIST=$netlist timeout 600 \
        openroad -no_splash -exit -threads 1 "$repository/scripts/dft/write_netlist.tcl" \
        > "$netlist.log" 2>&1 || fail "netlist from $database: see $netlist.log"
      ;;
    *.v | *.v.gz)
      if [[ $database == *.gz ]]; then
        zcat "$database" > "$netlist"
      else
        cp "$database" "$netlist"
      fi
      ;;
    *) fail "$database is neither a database (.odb) nor a netlist (.v)" ;;
  esac
  [[ -s $netlist ]] || fail "empty netlist from $database"
}

# functional models of the standard cells, all three threshold flavours
make_cell_models() {
  local directory=$1 script=$1/cells.ys library count=0
  require_tools yosys
  mkdir -p "$directory/liberty"
  : > "$script"
  for library in "$liberty_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
    [[ -f $library ]] || continue
    local copy=$directory/liberty/$(basename "${library%.gz}")
    if [[ $library == *.gz ]]; then
      zcat "$library" > "$copy"
    else
      cp "$library" "$copy"
    fi
    echo "read_liberty -ignore_miss_func $copy" >> "$script"
    count=$((count + 1))
  done
  ((count == 15)) || fail "found $count of the 15 ASAP7 Liberty files in $liberty_dir"
  echo "write_verilog -noattr $directory/cells.v" >> "$script"
  timeout 600 yosys -q -l "$directory/cells.log" -s "$script" > /dev/null 2>&1 \
    || fail "cell models: see $directory/cells.log"
  [[ -s $directory/cells.v ]] || fail "yosys wrote no cell models"
}
