#!/usr/bin/env bash
# ECO route with retries: the command line that runs flow/eco_route.tcl
# follows. When the router stops with DRT-1231 (a pin without an access
# point), the pins it names go to reports/eco_route_strip.txt, and the next
# attempt strips the wiring of their nets before it routes, as the router
# would otherwise meet the same pins again. A stop without a new pin, or a
# third failure, ends the stage with an error.
set -uo pipefail
pnr=${PNR:?PNR must name the layout folder}
strip=$pnr/reports/eco_route_strip.txt
mkdir -p "$pnr/logs" "$pnr/reports"
rm -f "$strip"
: > "$strip"
for attempt in 1 2 3; do
  log=$pnr/logs/10_eco_route.log
  [ "$attempt" -gt 1 ] && log=$pnr/logs/10_eco_route_$attempt.log
  if ECO_ROUTE_STRIP=$strip env "$@" flow/eco_route.tcl > "$log" 2>&1; then
    exit 0
  fi
  tail -20 "$log"
  before=$(sort -u "$strip" | wc -l)
  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}' >> "$strip"
  after=$(sort -u "$strip" | wc -l)
  echo "eco_route.sh: attempt $attempt failed, pins without access point named: $((after - before)) new, $after in all"
  if [ "$after" -eq "$before" ]; then
    echo "eco_route.sh: no new pin to strip, stopping"
    exit 1
  fi
done
echo "eco_route.sh: three attempts failed"
exit 1
