#!/bin/bash
# Cycle-by-cycle comparison of the engine's results and stage writes with the RTL of a reference
# commit, over every bench run
set -euo pipefail
cd "$(dirname "$0")/../.."

reference=${1:-61d96e5}
build=${BUILD:-build/engine_compare}
tests="workload idle narrow seam_up seam_down seam_farrow kinds backpressure apb wrap resets resets_clk"

rm -rf "$build"
mkdir -p "$build/reference"
git archive "$reference" rtl design.json | tar -x -C "$build/reference"

# $1 is the root of the RTL and design.json, $2 the build folder
build_bench() {
  local files
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$1")
  verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module cahow_dfe_tb -Mdir "$2" -o bench -I"$1/rtl/gen" -I"$1/rtl" \
    tests/engine/models.sv $files tb/cahow_dfe_tb.sv tests/engine/result_probe.sv \
    > "$2.log" 2>&1 || { tail -20 "$2.log"; exit 1; }
}

build_bench "$build/reference" "$build/reference_obj"
build_bench . "$build/current_obj"

# A run counts only if both benches reached their verdict line, so a crash or a time-out fails.
failed=0
for test in $tests; do
  for side in reference current; do
    timeout 900 "$build/${side}_obj/bench" +test="$test" > "$build/$side.$test.log" 2>&1 || true
    grep "^ENGINE " "$build/$side.$test.log" > "$build/$side.$test.trace" || true
  done
  events=$(wc -l < "$build/current.$test.trace")
  if ! grep -q "BENCH \(PASS\|FAIL\)" "$build/reference.$test.log" || ! grep -q "BENCH \(PASS\|FAIL\)" "$build/current.$test.log"; then
    echo "FAIL $test: a bench run did not finish"
    failed=1
  elif cmp -s "$build/reference.$test.trace" "$build/current.$test.trace"; then
    echo "PASS $test, $events engine events"
  else
    echo "FAIL $test: first difference $(diff "$build/reference.$test.trace" "$build/current.$test.trace" | grep -m1 '^[<>]')"
    failed=1
  fi
done
exit $failed
