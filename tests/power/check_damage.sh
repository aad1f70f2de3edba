#!/bin/bash
# Expect power_run.py to fail on a damaged dump and database of a finished run
set -u
cd "$(dirname "$0")/../.."

good=${1:-build/power}
damaged=${2:-$good/damaged}
threads=${THREADS:-2}

# Copies of the finished run's inputs, so that the good run stays as it is.
mkdir -p "$damaged"
for name in netlist.v design.odb design.spef parasitics.txt \
            workload.vcd idle.vcd narrow.vcd workload.window.log idle.window.log narrow.window.log; do
  if [ ! -e "$good/$name" ]; then
    echo "FAIL missing $good/$name"
    exit 1
  fi
  cp "$good/$name" "$damaged/$name"
done

# damage
# The narrow dump loses the pins of every fifth cell scope, and every clock
# gate of the database is bypassed.
python3 tests/power/damage_vcd.py "$damaged/narrow.vcd" --every 5 || exit 1
env ODB="$damaged/design.odb" openroad -no_init -exit tests/faults/ungate_clocks.tcl > "$damaged/ungate.log" 2>&1 || {
  echo "FAIL could not bypass the clock gates, see $damaged/ungate.log"
  exit 1
}

python3 scripts/power_run.py --build "$damaged" --threads "$threads" --stage power > "$damaged/power_run.log" 2>&1
python3 scripts/power_run.py --build "$damaged" --threads "$threads" --stage summary > "$damaged/summary.log" 2>&1
status=$?
tail -12 "$damaged/summary.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL power_run.py passed on a damaged dump and database"
  exit 1
fi
for miss in "annotated share" "gated flop share"; do
  if ! grep -q "^fail: .*$miss" "$damaged/summary.log"; then
    echo "FAIL power_run.py failed, but not on the $miss"
    exit 1
  fi
done
echo "PASS power_run.py fails on the damaged dump and database"
