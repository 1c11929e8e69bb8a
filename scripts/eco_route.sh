#!/usr/bin/env bash
# Detailed route of the ECO in fresh sessions, until no pin lacks access
set -uo pipefail

cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/fre}
THREADS=${THREADS:-4}
ATTEMPTS=${ECO_ATTEMPTS:-4}
blocked=$BUILD_DIR/6_eco_blocked_pins.txt
rm -f "$blocked" "$BUILD_DIR/6_eco.odb"
touch "$blocked"

for attempt in $(seq 1 "$ATTEMPTS"); do
  log=$BUILD_DIR/logs/6_eco_route_$attempt.log
  openroad -no_init -exit -threads "$THREADS" -log "$log" flow/eco_route.tcl
  status=$?
  if [ $status -eq 0 ] && [ -f "$BUILD_DIR/6_eco.odb" ]; then
    echo "eco_route: routed in attempt $attempt"
    {
      echo "routed in attempt $attempt of $ATTEMPTS"
      if [ -s "$blocked" ]; then
        echo "retry used: the nets of these pins lost their wires after DRT-1231"
        sed 's/^/  /' "$blocked"
      fi
    } >> "$BUILD_DIR/reports/6_eco.rpt"
    exit 0
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}' | sort -u)
  if [ -z "$pins" ]; then
    echo "eco_route: attempt $attempt failed (exit $status) without DRT-1231, see $log"
    exit 1
  fi
  echo "eco_route: attempt $attempt stopped on pins without access:"
  echo "$pins" | sed 's/^/  /'
  echo "$pins" >> "$blocked"
  sort -u -o "$blocked" "$blocked"
done
echo "eco_route: no clean route in $ATTEMPTS attempts"
exit 1
