#!/bin/bash
# Expect compare.sh to fail on damaged copies of rtl/decimator.sv
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/dec_damage}
seeds=${SEEDS:-2}
cycles=${CYCLES:-100000}

mkdir -p "$build"

# damage
# The shifted copy starts the one-hot step one place late, so every run takes the
# wrong taps. The late copy ignores an in_last that comes while the ten steps are
# still running, so only a restarted run goes wrong. The stopped copy never starts
# a run, so it must also miss the output and restart counts.
sed 's/step_hot <= STEPS.(1);/step_hot <= STEPS'"'"'(2);/' rtl/decimator.sv > "$build/decimator_shifted.sv"
sed '/logic \[STEPS-1:0\] step_hot;/,/step_hot <= step_hot << 1;/ s/else if (in_valid && in_last)/else if (in_valid \&\& in_last \&\& !running)/' \
  rtl/decimator.sv > "$build/decimator_late.sv"
sed 's/running <= 1.b1;/running <= 1'"'"'b0;/' rtl/decimator.sv > "$build/decimator_stopped.sv"

status=0
for damage in shifted late stopped; do
  copy="$build/decimator_$damage.sv"
  if cmp -s rtl/decimator.sv "$copy"; then
    echo "FAIL the $damage copy is not damaged"
    status=1
    continue
  fi
  BUILD="$build/$damage" SEEDS="$seeds" CYCLES="$cycles" tests/decimator/compare.sh "$copy" \
    > "$build/$damage.log" 2>&1
  result=$?
  if [ "$result" -eq 0 ]; then
    echo "FAIL compare.sh passed on the $damage copy"
    status=1
    continue
  fi
  expected=("out_sample differs")
  if [ "$damage" = stopped ]; then
    expected+=("miss: 0 output changes" "miss: no restart")
  fi
  missing=0
  for line in "${expected[@]}"; do
    if ! grep -q "$line" "$build/$damage/run.log"; then
      echo "FAIL compare.sh failed on the $damage copy, but without \"$line\""
      missing=1
    fi
  done
  if [ "$missing" -ne 0 ]; then
    status=1
    continue
  fi
  echo "PASS compare.sh fails on the $damage copy"
  grep -m 1 "out_sample differs" "$build/$damage/run.log"
done
exit $status
