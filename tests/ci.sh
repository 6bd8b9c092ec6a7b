#!/bin/sh
# make test: freeze checks, unit suite, the small pktbuf end to end, planted faults.
# Every item prints PASS or FAIL; the last line is "N passed, N failed". The exit
# status is 0 only when every failure is listed in tests/known_failures.tsv, fails
# as its row's pattern says, and every listed item ran and failed.
#   sh tests/ci.sh --verdict RESULTS [KNOWN]   judges a results file alone

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# Verdict on a results file. An item's evidence is its own line, the indented lines under it and,
# for a step, its log beside the results file.
verdict() {
    list=$2
    if [ ! -f "$list" ]; then
        echo "no list $list"
        return 1
    fi
    errors=0
    for failed in $(awk '$1 == "FAIL" { print $2 }' "$1" | sort -u); do
        row=$(awk -F '\t' -v name="$failed" '$1 == name' "$list" | head -n 1)
        if [ -z "$row" ]; then
            echo "not listed: $failed"
            errors=$((errors + 1))
            continue
        fi
        pattern=$(printf '%s\n' "$row" | cut -s -f3)
        if [ -z "$pattern" ]; then
            echo "listed: $failed"
            continue
        fi
        {
            awk -v name="$failed" '
                $1 == "FAIL" && $2 == name { inside = 1; print; next }
                inside && /^    / { print; next }
                { inside = 0 }' "$1"
            if [ -f "$(dirname "$1")/$failed.log" ]; then cat "$(dirname "$1")/$failed.log"; fi
        } | grep -Eq -- "$pattern"
        case $? in
        0) echo "listed: $failed" ;;
        1) echo "listed but failed for another reason: $failed (nothing matches $pattern)"
           errors=$((errors + 1)) ;;
        *) echo "listed with a bad pattern: $failed ($pattern)"
           errors=$((errors + 1)) ;;
        esac
    done

    # Rows under which nothing failed
    while IFS= read -r row || [ -n "$row" ]; do
        listed=$(printf '%s\n' "$row" | cut -f1)
        case $listed in ''|'#'*|name) continue ;; esac
        if [ -z "$(printf '%s\n' "$row" | cut -s -f2)" ]; then
            echo "listed without a reason: $listed"
            errors=$((errors + 1))
        fi
        outcome=$(awk -v name="$listed" '$2 == name && ($1 == "PASS" || $1 == "FAIL") { print $1 }' "$1" | sort -u | tr '\n' ' ')
        case $outcome in
        *FAIL*) continue ;;
        *PASS*) echo "listed but passed: $listed" ;;
        *) echo "listed but not run: $listed" ;;
        esac
        errors=$((errors + 1))
    done < "$list"

    echo "$(grep -c '^PASS ' "$1") passed, $(grep -c '^FAIL ' "$1") failed"
    [ "$errors" -eq 0 ]
}

if [ "${1:-}" = "--verdict" ]; then
    verdict "${2:?usage: sh tests/ci.sh --verdict RESULTS [KNOWN]}" "${3:-tests/known_failures.tsv}"
    exit
fi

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
        tail -n 15 "$logs/$name.log" | sed 's/^/    | /' | tee -a "$results"
        return 1
    fi
}

# Freeze
step manifest sh tests/check_manifest.sh pktbuf
step manifest_hdrparse sh tests/check_manifest.sh hdrparse
step manifest_pktbuf_v2 sh tests/check_manifest.sh pktbuf_v2
step manifest_macarray sh tests/check_manifest.sh macarray
step manifest_fault sh tests/manifest_fault.sh pktbuf
step em_judge sh tests/em_test.sh
step compare_test sh tests/compare_test.sh
step full_verdict_test sh tests/full_verdict_test.sh
step cut_floor_test sh tests/cut_floor_test.sh
step check_report_test sh tests/check_report_test.sh
step verdict_test sh tests/verdict_test.sh
step block_judge_test sh tests/block_judge_test.sh
step no_block_names_test sh tests/no_block_names_test.sh
step eco_compare_test sh tests/eco_compare_test.sh
cat "$results" > "$logs/part_freeze.txt"

# The unit suite and then its planted faults run beside the small block's flow, each writing its own part
unit_jobs=2
flow_cores=$((cores - unit_jobs > 2 ? cores - unit_jobs : 2))
(
    part=$logs/part_unit.txt
    : > "$part"
    sh tests/run.sh -j "$unit_jobs" > "$logs/unit.log" 2>&1
    grep -E '^(PASS|FAIL) |^    ' "$logs/unit.log" | sed 's/^\(PASS\|FAIL\) /\1 unit:/' >> "$part"
    grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/unit.log" || echo "FAIL unit:closing_line" >> "$part"
    GRIDPATCH_CLEAN_LOG=$root/$logs/unit.log GRIDPATCH_FAULT_JOBS=$unit_jobs sh tests/faults/run.sh --check unit \
        > "$logs/faults_unit.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$logs/faults_unit.log" >> "$part"
    grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/faults_unit.log" || echo "FAIL faults:unit_closing_line" >> "$part"
) &
side=$!

# Small pktbuf end to end. The SDC faults need its start, and run beside its judges. The tool's wall-clock guard
# is set here, and every make call below must see it so that the tool stage is not run again.
: > "$results"
: > "$logs/part_sdc.txt"
export TOOL_MINUTES="${CI_TOOL_MINUTES:-10}"
# The make rules that judge a stage read these checks, and each judged stage's report must hold every one
export JUDGE_CHECKS=power,ir,routing,lvs,timing,drc
# The unit suite is done by then, so the router's checker gets twice the default processes
export TOOL_SETTINGS="checker_processes $((cores / 2 > 4 ? cores / 2 : 4))"
if step small_flow make pktbuf-small-start PKTBUF_SMALL_CORES="$flow_cores"; then
    (
        sh tests/faults/run.sh --check sdc > "$logs/faults_sdc.log" 2>&1
        grep -E '^(PASS|FAIL) ' "$logs/faults_sdc.log" > "$logs/part_sdc.txt"
        grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/faults_sdc.log" || echo "FAIL faults:sdc_closing_line" >> "$logs/part_sdc.txt"
        # The deck where the tool drew, on cuts of the small start with planted faults
        sh tests/drc_windows_test.sh > "$logs/drc_windows.log" 2>&1
        grep -E '^(PASS|FAIL) ' "$logs/drc_windows.log" | sed 's/^\(PASS\|FAIL\) /\1 drc:/' >> "$logs/part_sdc.txt"
        grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$logs/drc_windows.log" || echo "FAIL drc:closing_line" >> "$logs/part_sdc.txt"
    ) &
    sdc=$!
    if step small_baseline make pktbuf-small-baseline &&
       step small_judge_start_baseline make -j 2 build/pktbuf_small/judged/start.drop.tsv build/pktbuf_small/judged/baseline.drop.tsv &&
       step small_report_start sh tests/check_report.sh build/signoff/pktbuf_small-start/report.json "$JUDGE_CHECKS" &&
       step small_report_baseline sh tests/check_report.sh build/signoff/pktbuf_small-baseline/report.json "$JUDGE_CHECKS" &&
       step small_tool make -j 3 pktbuf-small-tool build/pktbuf_small/judged/start.done build/pktbuf_small/judged/baseline.done &&
       step small_judge_tool make build/pktbuf_small/judged/tool.done &&
       step small_report_tool sh tests/check_report.sh build/signoff/pktbuf_small-tool/report.json "$JUDGE_CHECKS"; then
        # compare.tcl fails when a bar could not be judged, and that is no listed failure
        tclsh tests/compare.tcl build/pktbuf_small/judged build/signoff/pktbuf_small-tool > "$logs/compare.log" 2>&1
        compared=$?
        grep -E '^(PASS|FAIL) ' "$logs/compare.log" | sed 's/^\(PASS\|FAIL\) /\1 small:/' | tee -a "$results"
        if [ "$compared" -ne 0 ]; then
            item FAIL small:compare
            tail -n 3 "$logs/compare.log" | sed 's/^/    | /' | tee -a "$results"
        fi
        # The cut must not fall below the one that the bound by work first gave the small block. Each rail is an
        # item of its own, so that a listed miss on one rail cannot hide a fall on the other.
        step small_cut_floor_VDD sh tests/cut_floor.sh build/pktbuf_small/judged tests/small_cut_floor.tsv VDD
        step small_cut_floor_VSS sh tests/cut_floor.sh build/pktbuf_small/judged tests/small_cut_floor.tsv VSS
        # The timing judge against sign-off on the small start, and the user guide's example as printed
        step small_judge_equal sh tests/judge_start.sh pktbuf_small "$logs/judge_start"
        step user_guide sh tests/user_guide_test.sh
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
verdict "$results" tests/known_failures.tsv
