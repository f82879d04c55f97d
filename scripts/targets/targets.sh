#!/usr/bin/env bash
set -uo pipefail
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

usage="usage: targets.sh [--selftest]"
(($# <= 1)) || fail "$usage"
gate=${GATE_WORK:-$repository/build/targets/gate}
results=()

record() {
  local name=$1
  shift
  echo "==== $name"
  "$@"
  local status=$?
  results+=("$name $( ((status == 0)) && echo PASS || echo FAIL)")
}

if [[ ${1:-} == --selftest ]]; then
  record cells "$scripts/cells.sh" --selftest
  record ir_drop_total python3 "$scripts/ir_drop_total.py" --selftest
  record wake_up python3 "$scripts/wake_up.py" --selftest
  record operand_isolation python3 "$scripts/operand_isolation.py" --selftest
  record saif_window python3 "$scripts/saif_window.py" --selftest
  record saif_pins python3 "$scripts/saif_pins.py" --selftest
  record power "$scripts/power.sh" --selftest
  record gate_sim "$scripts/gate_sim.sh" --selftest
else
  [[ -z ${1:-} ]] || fail "$usage"
  record cells "$scripts/cells.sh"
  record ir_drop_total python3 "$scripts/ir_drop_total.py"
  record gate_sim "$scripts/gate_sim.sh"
  record wake_up python3 "$scripts/wake_up.py" "$gate/run.tworow.log"
  record operand_isolation python3 "$scripts/operand_isolation.py" --netlist "$gate/tile.v" \
    --models "$gate/cells/cells.v" "$repository/models/ICGx1_ASAP7_75t_R.sv" \
    --stress "$gate/saif/stress.saif" --velocity "$gate/saif/velocity.saif"
  record power "$scripts/power.sh"
fi

echo "==== summary"
printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q FAIL
