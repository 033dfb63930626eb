#!/bin/sh
# usage: route_overflow.sh GLOBAL_ROUTE_LOG
# prints the overflow that the last global route of laypnr's global route
# stage left before detailed routing, as two lines of figures. the last route
# ends with one of two lines:
#   [INFO GRT-9038] Overflow: N tracks on M gcell edges, ...
#   [INFO GRT-9010] M gcell edges exceed the adjusted capacity by N tracks; ...
# the overflow of the first routes (GRT-9038 "Overflow of the first routes")
# is not a final figure and is skipped. a log without a final line fails.
set -eu
log=$1
line=$(grep -E 'GRT-9038\] Overflow: [0-9]+ tracks on [0-9]+ gcell edges|GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by [0-9]+ tracks' "$log" | tail -n 1) || true
case "$line" in
  *GRT-9038*)
    tracks=$(printf '%s\n' "$line" | sed -E 's/.*Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges.*/\1/')
    edges=$(printf '%s\n' "$line" | sed -E 's/.*Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges.*/\2/') ;;
  *GRT-9010*)
    tracks=$(printf '%s\n' "$line" | sed -E 's/.*\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks.*/\2/')
    edges=$(printf '%s\n' "$line" | sed -E 's/.*\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks.*/\1/') ;;
  *)
    echo "no final overflow line of the global route in $log" >&2
    exit 1 ;;
esac
echo "overflow_tracks $tracks"
echo "overflow_edges $edges"
