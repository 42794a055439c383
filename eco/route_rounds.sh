#!/bin/bash
# ==============================================================================
# route_rounds.sh : ECO routing rounds of eco/route.py
# ==============================================================================
#
# Usage: eco/route_rounds.sh ROUNDS, with the environment of eco/route.py
#
# Each round routes the listed nets from the same placed database. A round
# that leaves violations lists the held nets near them for release and ends
# with status 3, and the next round routes those too.

set -u

rounds=$1
rm -f "$ECO_ROUTE_DIR/${ECO_ROUTE_NAME}_release.txt"
for round in $(seq 1 "$rounds"); do
    echo "route round $round"
    openroad -python -exit "$(dirname "$0")/route.py"
    status=$?
    if [ $status -eq 0 ]; then
        exit 0
    fi
    if [ $status -ne 3 ]; then
        echo "route round $round failed with status $status"
        exit 1
    fi
done
echo "route: violations left after $rounds rounds"
exit 1
