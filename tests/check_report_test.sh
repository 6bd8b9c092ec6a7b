#!/bin/sh
# check_report.sh on good and broken signoff reports: sh tests/check_report_test.sh
# The broken ones are made here from the hand-written report of tests/cases/compare/pass.

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${CHECK_REPORT_TEST_BUILD:-$(dirname "$here")/build/tests/check_report}
good=$here/cases/compare/pass/report.json
asked=power,ir,routing,lvs,timing,drc
mkdir -p "$build"
passed=0
failed=0

# check NAME STATUS TEXT REPORT CHECKS: the exit status, and TEXT in the output where it is given
check() {
    name=$1
    status=$2
    text=$3
    shift 3
    sh "$here/check_report.sh" "$@" > "$build/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && { [ -z "$text" ] || grep -qF -- "$text" "$build/$name.log"; }; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $got, expected $status${text:+ and '$text'})"
        sed 's/^/    | /' "$build/$name.log"
        failed=$((failed + 1))
    fi
}

# Broken reports
sed 's/"clocks": {"status": "pass"/"clocks": {"status": ""/' "$good" > "$build/empty_status.json"
head -c 400 "$good" > "$build/truncated.json"
echo '{"checks": ["routing", "lvs"]}' > "$build/list_of_checks.json"
grep -q '"clocks": {"status": ""' "$build/empty_status.json" || echo "FAIL setup (the clocks status was not emptied)"

check every_check_present 0 "a status for each of 13 checks asked" "$good" "$asked"
check drc_not_run 1 "no status for drc (not run)" "$here/cases/compare/no_drc_check/report.json" "$asked"
check drc_not_asked 0 "" "$here/cases/compare/no_drc_check/report.json" power,ir,routing,lvs,timing
check missing_report 1 "missing" "$build/no_such_report.json" "$asked"
check truncated_report 1 "unreadable" "$build/truncated.json" "$asked"
check checks_not_a_table 1 "no status for routing" "$build/list_of_checks.json" routing
check empty_status_in_group 1 "no status for clocks" "$build/empty_status.json" "$asked"
check empty_status_not_asked 0 "" "$build/empty_status.json" power,ir,routing,lvs,drc
check nothing_asked 1 "no check asked" "$good" ","
check unknown_check 1 "no status for antenna" "$good" routing,antenna
check usage 2 "usage" "$good"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
