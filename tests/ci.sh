#!/bin/sh
# make test: manifest, unit suite, the reduced pktbuf end to end, planted faults.
# Every item prints PASS or FAIL; the last line is "N passed, N failed". The exit
# status is 0 only when every failure is listed in tests/known_failures.tsv.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
cores=${CI_CORES:-8}
logs=build/ci
mkdir -p "$logs"
results=$logs/results.txt
: > "$results"

item() {
    echo "$1 $2" | tee -a "$results"
}

step() {
    name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        item PASS "$name"
    else
        item FAIL "$name"
        tail -n 15 "$logs/$name.log" | sed 's/^/    | /'
        return 1
    fi
}

# Freeze
step manifest sh tests/check_manifest.sh
cat "$results" > "$logs/part_freeze.txt"

# The unit suite and then the planted faults run beside the reduced block, each writing its own part
unit_jobs=$((cores / 3 > 2 ? cores / 3 : 2))
flow_cores=$((cores - unit_jobs > 2 ? cores - unit_jobs : 2))
(
    part=$logs/part_unit.txt
    : > "$part"
    sh tests/run.sh -j "$unit_jobs" > "$logs/unit.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$logs/unit.log" | sed 's/^\(PASS\|FAIL\) /\1 unit:/' >> "$part"
    grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/unit.log" || echo "FAIL unit:closing_line" >> "$part"
    GRIDPATCH_CLEAN_LOG=$root/$logs/unit.log sh tests/faults/run.sh > "$logs/faults.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$logs/faults.log" >> "$part"
    grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/faults.log" || echo "FAIL faults:closing_line" >> "$part"
) &
side=$!

# Reduced pktbuf end to end; the start's and the baseline's judges run together, and the tool has a shorter
# time limit, which every make call below must see so that the tool stage is not run again
: > "$results"
export TOOL_MINUTES="${CI_TOOL_MINUTES:-10}"
if step mini_flow make pktbuf-mini-start PKTBUF_MINI_CORES="$flow_cores" &&
   step mini_baseline make pktbuf-mini-baseline &&
   step mini_judge_start_baseline make -j 2 build/pktbuf_mini/judged/start.done build/pktbuf_mini/judged/baseline.done &&
   step mini_tool make pktbuf-mini-tool &&
   step mini_judge_tool make build/pktbuf_mini/judged/tool.done; then
    tclsh tests/compare.tcl build/pktbuf_mini/judged build/signoff/pktbuf_mini-tool > "$logs/compare.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$logs/compare.log" | sed 's/^\(PASS\|FAIL\) /\1 mini:/' | tee -a "$results"
    grep -q '^PASS \|^FAIL ' "$logs/compare.log" || item FAIL "mini:compare"
fi
cp "$results" "$logs/part_mini.txt"

wait "$side"
cat "$logs/part_unit.txt"
cat "$logs/part_freeze.txt" "$logs/part_unit.txt" "$logs/part_mini.txt" > "$results"

# Verdict
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
unlisted=0
for name in $(grep '^FAIL ' "$results" | cut -d' ' -f2); do
    if grep -q "^$name	" tests/known_failures.tsv 2>/dev/null; then
        echo "listed: $name"
    else
        echo "not listed: $name"
        unlisted=$((unlisted + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
