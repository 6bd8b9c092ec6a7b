#!/bin/sh
# stages/verdict.sh on copies of the hand-written judged block of tests/cases/full_verdict: sh tests/full_verdict_test.sh

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
base=$here/cases/full_verdict
build=${FULL_VERDICT_TEST_BUILD:-$root/build/tests/full_verdict}
checks=power,ir,routing,lvs,timing,drc,placement,equiv,antenna,frozen
mkdir -p "$build"
passed=0
failed=0

# make_case NAME: a copy of the base case in $build/NAME, with the report given to every stage
make_case() {
    folder=$build/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$base/judged" "$folder/judged"
    cp "$base/known_misses.tsv" "$folder/known_misses.tsv"
    for stage in start baseline rerun tool; do
        mkdir -p "$folder/signoff/case-$stage"
        cp "$base/report.json" "$folder/signoff/case-$stage/report.json"
    done
}

# check NAME STATUS TEXT [STAGES]: the verdict's exit status, TEXT among its lines and the closing line
check() {
    name=$1
    status=$2
    text=$3
    stages=${4:-start baseline rerun tool}
    folder=$build/$name
    sh "$root/stages/verdict.sh" case "$folder/judged" "$folder/signoff/case" "$checks" "$stages" \
        "$folder/known_misses.tsv" "$folder/out" -em > "$folder/verdict.log" 2>&1
    got=$?
    closing=$([ "$status" -eq 0 ] && echo "case: verdict PASS" || echo "case: verdict FAIL")
    if [ "$got" -eq "$status" ] && grep -qF -- "$text" "$folder/verdict.log" &&
       [ "$(tail -n 1 "$folder/verdict.log")" = "$closing" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $got, expected $status, '$text' and '$closing')"
        sed 's/^/    | /' "$folder/verdict.log"
        failed=$((failed + 1))
    fi
}

# Every bar holds, and slack fails on every stage as listed
make_case pass
check pass 0 "listed: tool:slack"

# Unlisted misses
make_case more_violations
sed -i 's/^\(VSS\t[0-9]*\t[0-9]*\t[0-9]*\t\)0\t/\13\t/' "$build/more_violations/judged/tool.em.tsv"
check more_violations 1 "not listed: em_violations_VSS"

make_case worse_hold
sed -i 's/^fast\t3500.001\t0.000\t10.500/fast\t3500.001\t0.000\t10.499/' "$build/worse_hold/judged/tool.timing.tsv"
check worse_hold 1 "not listed: hold_wns_ps_fast"

make_case lvs_short
sed -i 's/"lvs": {"status": "pass"/"lvs": {"status": "fail"/' "$build/lvs_short/signoff/case-tool/report.json"
check lvs_short 1 "not listed: tool:lvs"

# Listed items that no longer fail as listed
make_case listed_passes
printf 'case\tdrop_cut_VDD\t^FAIL drop_cut_VDD \\(\tThe cut falls short of 20%%.\n' >> "$build/listed_passes/known_misses.tsv"
check listed_passes 1 "listed but passed: drop_cut_VDD"

make_case hold_fails_too
sed -i 's/"name": "hold\/func\/slow", "status": "pass"/"name": "hold\/func\/slow", "status": "fail"/' \
    "$build/hold_fails_too/signoff/case-tool/report.json"
check hold_fails_too 1 "listed but failed for another reason: tool:slack"

make_case listed_stage_not_judged
check listed_stage_not_judged 1 "listed but not run: rerun:slack" "start baseline tool"

make_case no_pattern
printf 'case\ttool:drc\t\tA row without a pattern.\n' >> "$build/no_pattern/known_misses.tsv"
sed -i 's/"drc": {"status": "pass"/"drc": {"status": "fail"/' "$build/no_pattern/signoff/case-tool/report.json"
check no_pattern 1 "listed without a pattern: tool:drc"

# Missing judged files and report sections
make_case no_tool_timing
rm "$build/no_tool_timing/judged/tool.timing.tsv"
check no_tool_timing 1 "not listed: compare"

make_case no_tool_em
rm "$build/no_tool_em/judged/tool.em.tsv"
check no_tool_em 1 "FAIL em_violations_VDD (not judged: missing tool.em.tsv)"

make_case no_equiv_section
sed -i '/"equiv": {/d' "$build/no_equiv_section/signoff/case-tool/report.json"
check no_equiv_section 1 "FAIL tool:equiv (could not run: no status in"

make_case equiv_not_run
sed -i '/"equiv": {/d; s/"not_run": \["lock",/"not_run": ["equiv", "lock",/' "$build/equiv_not_run/signoff/case-start/report.json"
check equiv_not_run 1 "FAIL start:equiv (could not run: $build/equiv_not_run/signoff/case-start/report.json has it under not_run)"

make_case no_baseline_report
rm "$build/no_baseline_report/signoff/case-baseline/report.json"
check no_baseline_report 1 "not listed: baseline:power"

make_case truncated_report
head -c 300 "$base/report.json" > "$build/truncated_report/signoff/case-rerun/report.json"
check truncated_report 1 "FAIL rerun:lvs (could not run: $build/truncated_report/signoff/case-rerun/report.json: unreadable"

make_case no_list
rm "$build/no_list/known_misses.tsv"
check no_list 1 "no list $build/no_list/known_misses.tsv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
