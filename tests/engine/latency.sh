#!/bin/bash
# Engine latency and release margin of the bench runs with engine traffic
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/engine_latency}
tests=${TESTS:-"kinds seam_up seam_down seam_farrow backpressure wrap"}
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module cahow_dfe_tb \
  -Mdir "$build/obj" -o bench -Irtl/gen -Irtl tests/engine/models.sv $files tb/cahow_dfe_tb.sv \
  tests/engine/latency_probe.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# A run counts only with its own BENCH PASS line, so a crash or a time-out fails.
failed=0
for test in $tests; do
  timeout 600 "$build/obj/bench" +test="$test" +period_ns=0.8138 > "$build/$test.log" 2>&1 || true
  grep -q "^BENCH PASS" "$build/$test.log" || { echo "FAIL $test"; failed=1; }
done
(cd "$build" && python3 "$OLDPWD/tests/engine/latency.py" $(for test in $tests; do echo "$test.log"; done))
exit $failed
