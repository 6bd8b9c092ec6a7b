#!/bin/sh
# Verdict on a judged full-size block, against its rows of the allowed misses
#   sh stages/verdict.sh BLOCK JUDGED_DIR SIGNOFF_PREFIX CHECKS STAGES LIST OUT [-em]
# Each stage's sign-off report is SIGNOFF_PREFIX-STAGE/report.json, and the bars are judged on JUDGED_DIR
# with the tool stage's report. -em is passed to tests/compare.tcl.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 7 ] || [ $# -gt 8 ]; then
    echo "usage: sh stages/verdict.sh BLOCK JUDGED_DIR SIGNOFF_PREFIX CHECKS STAGES LIST OUT [-em]" >&2
    exit 2
fi
block=$1
judged=$2
signoff=$3
checks=$4
stages=$5
list=$6
shift 6
rm -rf "$1"
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
results=$out/results.txt
: > "$results"

# Sign-off's checks on every stage
if [ -z "$stages" ]; then
    echo "FAIL stages (no stage given)" >> "$results"
fi
for stage in $stages; do
    log=$out/$stage.checks.log
    sh "$root/tests/check_report.sh" --items "$stage" "$signoff-$stage/report.json" "$checks" > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) |^    ' "$log" >> "$results"
    if [ "$status" -gt 1 ] || grep -qvE '^(PASS|FAIL) |^    ' "$log"; then
        echo "FAIL $stage:report (check_report.sh exited with $status or printed an unparsed line, in $log)" >> "$results"
    fi
done
awk '$1 == "FAIL" { inside = 1; print; next } inside && /^    / { print; next } { inside = 0 }' "$results"

# Bars
tclsh "$root/tests/compare.tcl" "$@" "$judged" "$signoff-tool" > "$out/compare.log" 2>&1
compared=$?
grep -E '^(PASS|FAIL) ' "$out/compare.log" >> "$results"
if [ "$compared" -ne 0 ]; then
    echo "FAIL compare ($(tail -n 1 "$out/compare.log"))" >> "$results"
fi

# This block's rows of the list, in the columns of tests/known_failures.tsv
if [ ! -f "$list" ]; then
    echo "no list $list"
    echo "$block: verdict FAIL"
    exit 1
fi
awk -F '\t' -v block="$block" 'BEGIN { OFS = "\t"; print "name", "reason", "pattern" }
    $1 == block { print $2, $4, $3 }' "$list" > "$out/known.tsv"
unpatterned=$(awk -F '\t' -v block="$block" '$1 == block && $3 == "" { print $2 }' "$list")

cat "$out/compare.log"
sh "$root/tests/ci.sh" --verdict "$results" "$out/known.tsv" > "$out/verdict.log" 2>&1
listed=$?
for name in $unpatterned; do
    echo "listed without a pattern: $name" >> "$out/verdict.log"
done
cat "$out/verdict.log"
if [ "$listed" -eq 0 ] && [ -z "$unpatterned" ]; then
    echo "$block: verdict PASS"
    exit 0
fi
echo "$block: verdict FAIL"
exit 1
