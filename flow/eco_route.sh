#!/usr/bin/env bash
# ECO route with retries: the command line that runs flow/eco_route.tcl
# follows. When an attempt fails, the next one strips the wiring of more nets
# before it routes (reports/eco_route_strip.txt): the pins that the router
# named with DRT-1231 (a pin without an access point, seen in run
# signoff_third), and every net of a marker that touched the ECO's nets or
# cells (reports/eco_route_markers.txt), the other nets of a short too, which
# the marker names in braces. An attempt that names nothing new, or
# a third failure, ends the stage with an error, so buffers are never left
# unrouted.
set -uo pipefail
pnr=${PNR:?PNR must name the layout folder}
strip=$pnr/reports/eco_route_strip.txt
markers=$pnr/reports/eco_route_markers.txt
mkdir -p "$pnr/logs" "$pnr/reports"
rm -f "$strip" "$markers"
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
  if [ -f "$markers" ]; then
    sed -n 's/^.*: //p' "$markers" | tr ' {}' '\n\n\n' | grep '^net:' >> "$strip"
  fi
  after=$(sort -u "$strip" | wc -l)
  echo "eco_route.sh: attempt $attempt failed, nets and pins to strip: $((after - before)) new, $after in all"
  if [ "$after" -eq "$before" ]; then
    echo "eco_route.sh: nothing new to strip, stopping"
    exit 1
  fi
done
echo "eco_route.sh: three attempts failed"
exit 1
