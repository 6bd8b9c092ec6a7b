#!/bin/sh
# make test: freeze checks, unit suite, the small pktbuf end to end, planted faults.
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
step manifest sh tests/check_manifest.sh pktbuf
step manifest_hdrparse sh tests/check_manifest.sh hdrparse
step manifest_fault sh tests/manifest_fault.sh pktbuf
step em_judge sh tests/em_test.sh
cat "$results" > "$logs/part_freeze.txt"

# The unit suite and then its planted faults run beside the small block's flow, each writing its own part
unit_jobs=2
flow_cores=$((cores - unit_jobs > 2 ? cores - unit_jobs : 2))
(
    part=$logs/part_unit.txt
    : > "$part"
    sh tests/run.sh -j "$unit_jobs" > "$logs/unit.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$logs/unit.log" | sed 's/^\(PASS\|FAIL\) /\1 unit:/' >> "$part"
    grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/unit.log" || echo "FAIL unit:closing_line" >> "$part"
    GRIDPATCH_CLEAN_LOG=$root/$logs/unit.log GRIDPATCH_FAULT_JOBS=$unit_jobs sh tests/faults/run.sh --check unit \
        > "$logs/faults_unit.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$logs/faults_unit.log" >> "$part"
    grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/faults_unit.log" || echo "FAIL faults:unit_closing_line" >> "$part"
) &
side=$!

# Small pktbuf end to end. The SDC faults need its start, and run beside its judges. The tool has a shorter time
# limit, which every make call below must see so that the tool stage is not run again.
: > "$results"
: > "$logs/part_sdc.txt"
export TOOL_MINUTES="${CI_TOOL_MINUTES:-4}"
# The unit suite is done by then, so the router's checker gets twice the default processes
export TOOL_SETTINGS="checker_processes $((cores / 2 > 4 ? cores / 2 : 4))"
if step small_flow make pktbuf-small-start PKTBUF_SMALL_CORES="$flow_cores"; then
    (
        sh tests/faults/run.sh --check sdc > "$logs/faults_sdc.log" 2>&1
        grep -E '^(PASS|FAIL) ' "$logs/faults_sdc.log" > "$logs/part_sdc.txt"
        grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/faults_sdc.log" || echo "FAIL faults:sdc_closing_line" >> "$logs/part_sdc.txt"
    ) &
    sdc=$!
    if step small_baseline make pktbuf-small-baseline &&
       step small_judge_start_baseline make -j 2 build/pktbuf_small/judged/start.drop.tsv build/pktbuf_small/judged/baseline.drop.tsv &&
       step small_tool make -j 3 pktbuf-small-tool build/pktbuf_small/judged/start.done build/pktbuf_small/judged/baseline.done &&
       step small_judge_tool make build/pktbuf_small/judged/tool.done; then
        tclsh tests/compare.tcl build/pktbuf_small/judged build/signoff/pktbuf_small-tool > "$logs/compare.log" 2>&1
        grep -E '^(PASS|FAIL) ' "$logs/compare.log" | sed 's/^\(PASS\|FAIL\) /\1 small:/' | tee -a "$results"
        grep -q '^PASS \|^FAIL ' "$logs/compare.log" || item FAIL "small:compare"
    fi
    wait "$sdc"
else
    echo "FAIL fault sdc rows: the small block's start was not built" > "$logs/part_sdc.txt"
fi
cp "$results" "$logs/part_small.txt"

wait "$side"
cat "$logs/part_unit.txt" "$logs/part_sdc.txt"
cat "$logs/part_freeze.txt" "$logs/part_unit.txt" "$logs/part_sdc.txt" "$logs/part_small.txt" > "$results"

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
