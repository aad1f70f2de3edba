#!/usr/bin/env bash
# Whole sign-off of the built block: signoff itself, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
source scripts/checks.sh

PNR=build/pnr
OUT=build/signoff/cahow_dfe
LOGS=build/signoff/own
mkdir -p "$LOGS"

record=()
if [ "${RECORD:-}" = 1 ]; then
  record=(--record)
fi

signoff run signoff/cahow_dfe.toml -j "$THREADS" --out "$OUT" "${record[@]}" > "$LOGS/signoff.log" 2>&1
tail -60 "$LOGS/signoff.log"
check signoff verdict "$LOGS/signoff.log"

# own checks on the final layout
run_logged() {
  local log=$1
  shift
  "$@" > "$LOGS/$log.log" 2>&1
  local status=$?
  tail -25 "$LOGS/$log.log"
  return $status
}
check scan_shift run_logged scan_shift python3 scripts/scan_shift.py --netlist $PNR/11_final.v --build build/gate/scan
check four_state run_logged four_state python3 scripts/xstate_sim.py --netlist $PNR/11_final.v --build build/gate/xstate
check start_utilization run_logged start_utilization env ODB=build/flow/2_floorplan.odb openroad -no_init -exit scripts/check_start_utilization.tcl
check gated_flop_share run_logged gated_flop_share env ODB=$PNR/11_final.odb openroad -no_init -exit scripts/check_gated_flops.tcl
check slvt_share run_logged slvt_share env ODB=$PNR/11_final.odb openroad -no_init -exit scripts/check_slvt_share.tcl
check views run_logged views python3 scripts/check_views.py $PNR/views

# workload power at TT, one gate-level run a workload
run_logged power python3 scripts/power_run.py --netlist $PNR/11_final.v --odb $PNR/11_final.odb \
  --spef $PNR/views/cahow_dfe_tt.spef --build build/power
check idle_power_ratio grep -q "^PASS idle" build/power/power_summary.txt
check narrow_power_ratio grep -q "^PASS narrow" build/power/power_summary.txt
check power_annotation grep -q "^PASS annotated share" build/power/power_summary.txt

echo "signoff: $passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ]
