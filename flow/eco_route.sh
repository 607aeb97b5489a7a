#!/bin/sh
# ECO detailed route
set -u

# Route incrementally, within an hour, unrouting the nets of pins the router found without an access
# point
pins=""
for attempt in 1 2; do
  log=$BUILD_DIR/6_eco_route_$attempt.log
  echo "eco route: incremental attempt $attempt"
  if ECO_ROUTE=incremental ECO_RIP_PINS="$pins" timeout 3600 $OPENROAD flow/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    echo "eco route: incremental attempt $attempt done"
    exec $OPENROAD flow/eco_close.tcl
  fi
  cat "$log"
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    echo "eco route: incremental attempt $attempt failed for another reason"
    break
  fi
  echo "eco route: pins without access: $found"
  pins="$pins $found"
done

# Fall back to routing every net again from the kept guides
echo "eco route: full route"
ECO_ROUTE=full $OPENROAD flow/eco_route.tcl && exec $OPENROAD flow/eco_close.tcl
