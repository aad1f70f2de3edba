#!/bin/bash
# Random comparison of rtl/align_buffer.sv (or the file given) with the module at the RTL freeze
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl/align_buffer.sv}
build=${BUILD:-build/align_compare}
seeds=${SEEDS:-16}
cycles=${CYCLES:-1000000}
frozen=61d96e5
# The frozen buffer keeps the framer that it was compared with before the
# count epoch reached the framer's ports.
framer_frozen=cd5a08b

mkdir -p "$build"
git show "$frozen:rtl/align_buffer.sv" \
  | sed 's/^module align_buffer /module align_buffer_frozen /; s/^  out_framer u_framer /  out_framer_frozen u_framer /' \
  > "$build/align_buffer_frozen.sv"
grep -q "^module align_buffer_frozen " "$build/align_buffer_frozen.sv"
grep -q "^  out_framer_frozen u_framer " "$build/align_buffer_frozen.sv"
git show "$framer_frozen:rtl/out_framer.sv" \
  | sed 's/^module out_framer /module out_framer_frozen /' > "$build/out_framer_frozen.sv"
grep -q "^module out_framer_frozen " "$build/out_framer_frozen.sv"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module align_compare_tb \
  -Mdir "$build/obj" -o align_compare tests/align/compare_tb.sv "$build/align_buffer_frozen.sv" "$build/out_framer_frozen.sv" \
  "$rtl" rtl/out_framer.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/models/fakeram_256x64.v \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# A seed passes only on its own PASS line, so a crash or a time-out fails.
failed=0
: > "$build/run.log"
for seed in $(seq 1 "$seeds"); do
  timeout 600 "$build/obj/align_compare" +seed="$seed" +cycles="$cycles" > "$build/seed_$seed.log" 2>&1 || true
  cat "$build/seed_$seed.log" >> "$build/run.log"
  if grep -q "^PASS seed $seed," "$build/seed_$seed.log"; then
    grep "^PASS" "$build/seed_$seed.log"
  else
    echo "FAIL seed $seed"
    failed=1
  fi
done
exit $failed
