#!/usr/bin/env bash
# Checks of a fresh checkout: generated files, model, bench, coverage, mutants, flow to placement
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
source scripts/checks.sh

mkdir -p build/ci
rm -f build/ci/*.rc build/ci/*.time

# generated files
check generated bash -c 'python3 scripts/gen_coeffs.py && python3 tests/cases/generate.py > build/ci/cases.log && git diff --exit-code -- rtl/gen model/coeffs.py doc/gen tests/cases'
check model python3 model/test_model.py
check documents bash -c 'for f in doc/*.rst; do python3 -m docutils --halt=2 "$f" /dev/null || exit 1; done'

# sign-off function checks beside the flow
(
  start=$SECONDS
  signoff run signoff/cahow_dfe.toml --only lock,design,bench,coverage,mutants -j "$THREADS" \
    --out build/signoff/ci-function > build/ci/function.log 2>&1
  echo $((SECONDS - start)) > build/ci/function.time
) &
function_job=$!

check placement make place THREADS="$THREADS"

# checks of the placed database, side by side
spawn() {
  local key=$1
  shift
  (
    start=$SECONDS
    "$@" > "build/ci/$key.log" 2>&1
    echo $? > "build/ci/$key.rc"
    echo $((SECONDS - start)) > "build/ci/$key.time"
  ) &
}

result() {
  cat "build/ci/$1.log"
  echo "TIME $1 $(cat "build/ci/$1.time") s (side by side)"
  timings+="$1 $(cat "build/ci/$1.time") s (side by side)"$'\n'
  [ -f "build/ci/$1.rc" ] && [ "$(cat "build/ci/$1.rc")" = 0 ]
}

result_early() {
  result early
  grep -q "^SIGNOFF PARTIAL" build/ci/early.log
}

spawn floorplan python3 scripts/check_floorplan.py build/flow/7_place.odb
spawn early bash -c 'signoff run signoff/cahow_dfe.toml --early build/flow/7_place.odb; true'
spawn gated_flop_share env ODB=build/flow/7_place.odb openroad -no_init -exit scripts/check_gated_flops.tcl
spawn slvt_share_placed env ODB=build/flow/7_place.odb openroad -no_init -exit scripts/check_slvt_share.tcl
spawn start_utilization env ODB=build/flow/2_floorplan.odb openroad -no_init -exit scripts/check_start_utilization.tcl
wait $(jobs -p | grep -v "^$function_job$")

check floorplan result floorplan
check early result_early
check gated_flop_share result gated_flop_share
check slvt_share_placed result slvt_share_placed
check floorplan/start_utilization result start_utilization

wait "$function_job"
cat build/ci/function.log
echo "TIME function $(cat build/ci/function.time) s (beside the flow)"
timings+="function $(cat build/ci/function.time) s (beside the flow)"$'\n'
check function verdict build/ci/function.log

echo "== step times (the placed-database checks run side by side, the function checks beside the flow)"
printf "%s" "$timings"
echo "ci: $passed passed, $failed failed, $open open, $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
