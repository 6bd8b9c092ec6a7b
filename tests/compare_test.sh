#!/bin/sh
# compare.tcl on the hand-written judged folders of tests/cases/compare: sh tests/compare_test.sh
# Each case gives the exit status and exactly the bars that must fail.

set -u
here=$(cd "$(dirname "$0")" && pwd)
cases=$here/cases/compare
build=${COMPARE_TEST_BUILD:-$(dirname "$here")/build/tests/compare}
mkdir -p "$build"
passed=0
failed=0

check() {
    name=$1
    status=$2
    bars=$3
    log=$build/$name.log
    tclsh "$here/compare.tcl" "$cases/$name" "$cases/$name" > "$log" 2>&1
    got_status=$?
    got_bars=$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
    judged=$(grep -cE '^(PASS|FAIL) ' "$log")
    if [ "$got_status" -eq "$status" ] && [ "$got_bars" = "$bars" ] && [ "$judged" -eq 17 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $got_status, failing bars '$got_bars', $judged bar lines; expected exit $status, '$bars', 17)"
        sed 's/^/    | /' "$log"
        failed=$((failed + 1))
    fi
}

# Every bar judged
check pass 0 ""
check timing_loss 0 "hold_wns_ps_fast"
check timing_loss_in_noise 0 ""
check worse_drop 0 "drop_cut_VDD drop_vs_owner_VDD no_worse_drop_VDD"

# Bars that can't be judged
check no_tool_timing 1 "setup_wns_ps_slow setup_tns_ps_slow hold_wns_ps_slow hold_tns_ps_slow setup_wns_ps_fast setup_tns_ps_fast hold_wns_ps_fast hold_tns_ps_fast"
check no_drc_check 1 "drc"
check no_report 1 "routing lvs drc"
check short_line 1 "drop_cut_VDD drop_vs_owner_VDD no_worse_drop_VDD drop_cut_VSS drop_vs_owner_VSS no_worse_drop_VSS"
check unparsed_figure 1 "hold_wns_ps_slow"

# Every case folder is checked above
for folder in "$cases"/*/; do
    name=$(basename "$folder")
    if ! grep -q "^check $name " "$0"; then
        echo "FAIL $name (a case folder with no expectation)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
