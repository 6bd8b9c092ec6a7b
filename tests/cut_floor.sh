#!/bin/sh
# The small block's cut of each rail's worst drop against the floor that CI first recorded for it.
#   tests/cut_floor.sh JUDGED_DIR FLOOR_TSV [NET]
# FLOOR_TSV: net and floor_pct a line. Prints PASS or FAIL a rail (only NET when it is given); exits 1 on a fall
# below the floor or a rail that cannot be read.

set -u
judged=$1
floors=$2
only=${3:-}
status=0
if [ ! -f "$floors" ]; then
    echo "FAIL cut_floor: no $floors"
    exit 1
fi
for file in "$judged/start.drop.tsv" "$judged/tool.drop.tsv"; do
    if [ ! -f "$file" ]; then
        echo "FAIL cut_floor: no $file"
        exit 1
    fi
done
rails=$(awk -v only="$only" 'NR > 1 && NF && (only == "" || $1 == only) { print $1 }' "$floors")
if [ -z "$rails" ]; then
    echo "FAIL cut_floor: $floors names no rail${only:+ $only}"
    exit 1
fi
for net in $rails; do
    floor=$(awk -v net="$net" 'NR > 1 && $1 == net { print $2 }' "$floors")
    start=$(awk -v net="$net" 'NR > 1 && $1 == net { print $2 }' "$judged/start.drop.tsv")
    end=$(awk -v net="$net" 'NR > 1 && $1 == net { print $2 }' "$judged/tool.drop.tsv")
    if [ -z "$start" ] || [ -z "$end" ]; then
        echo "FAIL cut_floor_$net: no figure for $net"
        status=1
        continue
    fi
    verdict=$(awk -v start="$start" -v end="$end" -v floor="$floor" 'BEGIN {
        cut = 100.0 * (start - end) / start
        printf "%s %.1f", (cut + 1e-9 >= floor ? "PASS" : "FAIL"), cut }')
    set -- $verdict
    echo "$1 cut_floor_$net ($end mV against $start mV at the start, $2% less, floor $floor%)"
    [ "$1" = PASS ] || status=1
done
exit $status
