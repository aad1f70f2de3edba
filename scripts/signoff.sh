#!/usr/bin/env bash
# Whole sign-off of the built block: signoff itself, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
POWER_THREADS=${POWER_THREADS:-4}
source scripts/checks.sh

PNR=build/pnr
OUT=build/signoff/cahow_dfe
LOGS=build/signoff/own
rm -rf "$LOGS"
mkdir -p "$LOGS"

record=()
if [ "${RECORD:-}" = 1 ]; then
  record=(--record)
fi

# gate-level runs
# They read only the final netlist, database and views, so they run beside
# signoff, each writing its log and exit status.
run_logged() {
  local log=$1
  shift
  "$@" > "$LOGS/$log.log" 2>&1
  echo $? > "$LOGS/$log.status"
}
(
  run_logged scan_shift python3 scripts/scan_shift.py --netlist $PNR/11_final.v --build build/gate/scan
  run_logged four_state python3 scripts/xstate_sim.py --netlist $PNR/11_final.v --build build/gate/xstate
) &
gate_runs=$!
run_logged power python3 scripts/power_run.py --netlist $PNR/11_final.v --odb $PNR/11_final.odb \
  --spef $PNR/views/cahow_dfe_tt.spef --build build/power --threads "$POWER_THREADS" &
power_run=$!

signoff run signoff/cahow_dfe.toml -j "$THREADS" --out "$OUT" "${record[@]}" > "$LOGS/signoff.log" 2>&1
tail -60 "$LOGS/signoff.log"
check signoff verdict "$LOGS/signoff.log"

# own checks on the final layout
logged() {
  tail -25 "$LOGS/$1.log"
  [ -f "$LOGS/$1.status" ] && [ "$(cat "$LOGS/$1.status")" = 0 ]
}
quick() {
  local log=$1
  shift
  run_logged "$log" "$@"
  logged "$log"
}
check floorplan/start_utilization quick start_utilization env ODB=build/flow/2_floorplan.odb openroad -no_init -exit scripts/check_start_utilization.tcl
check gated_flop_share quick gated_flop_share env ODB=$PNR/11_final.odb openroad -no_init -exit scripts/check_gated_flops.tcl
check slvt_share quick slvt_share env ODB=$PNR/11_final.odb openroad -no_init -exit scripts/check_slvt_share.tcl
check views quick views python3 scripts/check_views.py $PNR/views --jobs 3 --logs "$LOGS/views"

wait $gate_runs
check scan_shift logged scan_shift
check four_state logged four_state

# workload power at TT, one gate-level run a workload
wait $power_run
logged power
check idle_power_ratio grep -q "^PASS idle" build/power/power_summary.txt
check narrow_power_ratio grep -q "^PASS narrow" build/power/power_summary.txt
check power_annotation grep -q "^PASS annotated share" build/power/power_summary.txt

echo "signoff: $passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ]
