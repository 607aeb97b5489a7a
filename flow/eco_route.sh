#!/bin/sh
# ECO detailed route
set -u

if [ ! -f "$BUILD_DIR/6_eco_repaired.odb" ]; then
  echo "eco route: the swaps closed the routed design, nothing to route"
  exit 0
fi

# Route every net again from the kept guides. An incremental route that kept the other wires
# stopped on pins of kept nets without an access point (DRT-1231) in both attempts of run 08.
echo "eco route: full route"
$OPENROAD flow/eco_route.tcl && exec $OPENROAD flow/eco_close.tcl
