#!/bin/sh
# Detailed route of an ECO (flow/eco1_route.tcl), started again where the router stops on DRT-1231
#
# usage: eco_route.sh LOG RIP_LIST TRIES command...
# The command runs flow/eco1_route.tcl and writes its log to LOG. When it fails on DRT-1231 (a pin
# without an access point), the pin goes into RIP_LIST, whose nets the next attempt routes again with
# the ECO's nets. After TRIES such attempts the last one routes the whole layout again
# (PCD_ECO_ROUTE=full); with TRIES at 0 the first attempt does. Any other failure, or a stop at a pin
# that is already listed, ends the stage.
set -u
log=$1
rip=$2
tries=$3
shift 3
: > "$rip"
attempt=1
mode=incremental
if [ "$tries" -eq 0 ]; then mode=full; fi
while :; do
  echo "eco_route: attempt $attempt, route mode $mode, from $(date -u +%H:%M:%S)"
  if PCD_ECO_ROUTE=$mode "$@"; then
    echo "eco_route: attempt $attempt ($mode) routed at $(date -u +%H:%M:%S)"
    exit 0
  fi
  cp "$log" "${log%.log}.try$attempt.log"
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ "$mode" = full ] || [ -z "$pin" ]; then
    echo "eco_route: ERROR: attempt $attempt ($mode) failed, not on DRT-1231; log ${log%.log}.try$attempt.log"
    exit 1
  fi
  if grep -qxF "$pin" "$rip"; then
    echo "eco_route: ERROR: attempt $attempt stopped again at $pin, whose net had already lost its wires"
    exit 1
  fi
  echo "$pin" >> "$rip"
  echo "eco_route: attempt $attempt stopped on DRT-1231 at $pin; its net is routed again in the next attempt"
  attempt=$((attempt + 1))
  if [ "$attempt" -gt "$tries" ]; then mode=full; fi
done
