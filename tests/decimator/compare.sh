#!/bin/bash
# Random comparison of rtl/decimator.sv (or the file given) with the module at the RTL freeze
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl/decimator.sv}
build=${BUILD:-build/dec_compare}
seeds=${SEEDS:-16}
cycles=${CYCLES:-1000000}
frozen=61d96e5

mkdir -p "$build"
git show "$frozen:rtl/decimator.sv" \
  | sed 's/^module decimator /module decimator_frozen /' > "$build/decimator_frozen.sv"
grep -q "^module decimator_frozen " "$build/decimator_frozen.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module dec_compare_tb \
  -Mdir "$build/obj" -o dec_compare rtl/gen/dfe_coeff_pkg.sv tests/decimator/compare_tb.sv \
  "$build/decimator_frozen.sv" "$rtl" rtl/mul_csa.sv rtl/booth_csa_tree.sv rtl/clock_gate.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# A seed passes only on its own PASS line, so a crash or a time-out fails.
failed=0
: > "$build/run.log"
for seed in $(seq 1 "$seeds"); do
  timeout 600 "$build/obj/dec_compare" +seed="$seed" +cycles="$cycles" > "$build/seed_$seed.log" 2>&1 || true
  cat "$build/seed_$seed.log" >> "$build/run.log"
  if grep -q "^PASS seed $seed," "$build/seed_$seed.log"; then
    grep "^PASS" "$build/seed_$seed.log"
  else
    grep -m 3 "differ" "$build/seed_$seed.log" || true
    echo "FAIL seed $seed"
    failed=1
  fi
done
exit $failed
