#!/usr/bin/env bash
# Checks of a fresh checkout: generated files, model, bench, coverage, mutants, flow to placement
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
source scripts/checks.sh

mkdir -p build/ci

# generated files
check generated bash -c 'python3 scripts/gen_coeffs.py && python3 tests/cases/generate.py > build/ci/cases.log && git diff --exit-code -- rtl/gen model/coeffs.py doc/gen tests/cases'
check model python3 model/test_model.py
check documents bash -c 'for f in doc/*.rst; do python3 -m docutils --halt=2 "$f" /dev/null || exit 1; done'

# sign-off function checks beside the flow
signoff run signoff/cahow_dfe.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_job=$!

check placement make place THREADS="$THREADS"
check floorplan python3 scripts/check_floorplan.py build/flow/7_place.odb
check early bash -c 'signoff run signoff/cahow_dfe.toml --early build/flow/7_place.odb > build/ci/early.log 2>&1; cat build/ci/early.log; grep -q "^SIGNOFF PARTIAL" build/ci/early.log'
check gated_flop_share env ODB=build/flow/7_place.odb openroad -no_init -exit scripts/check_gated_flops.tcl
check slvt_share_placed env ODB=build/flow/7_place.odb openroad -no_init -exit scripts/check_slvt_share.tcl
check start_utilization env ODB=build/flow/2_floorplan.odb openroad -no_init -exit scripts/check_start_utilization.tcl

wait "$function_job"
cat build/ci/function.log
check function verdict build/ci/function.log

echo "ci: $passed passed, $failed failed, $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
