#!/bin/sh
# The known-failures verdict of ci.sh on fake results: sh tests/verdict_test.sh

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${VERDICT_TEST_BUILD:-$(dirname "$here")/build/tests/verdict}
mkdir -p "$build"
passed=0
failed=0

# check NAME STATUS TEXT: the verdict on $build/NAME/results.txt against $build/list.tsv
check() {
    name=$1
    status=$2
    text=$3
    sh "$here/ci.sh" --verdict "$build/$name/results.txt" "$build/list.tsv" > "$build/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -qxF -- "$text" "$build/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $got, expected $status and the line '$text')"
        sed 's/^/    | /' "$build/$name.log"
        failed=$((failed + 1))
    fi
}

# results NAME: the lines on stdin become $build/NAME/results.txt
results() {
    rm -rf "${build:?}/$1"
    mkdir -p "$build/$1"
    cat > "$build/$1/results.txt"
}

tab=$(printf '\t')
cat > "$build/list.tsv" <<LIST
name${tab}reason${tab}pattern
unit:cut_pitch${tab}The cut is refused for its enclosure too.${tab}^    got: +illegal \\{cut_spacing enclosure\\}\$
small:drop_cut_VDD${tab}The cut falls short of 20%.${tab}^FAIL small:drop_cut_VDD \\([0-9.]+ mV against [0-9.]+ mV at the start, [0-9]+\\.[0-9]% less\\)\$
small_flow${tab}The flow stops in its router.${tab}^\\[ERROR DRT-[0-9]+\\]
unit:slow_test${tab}Any failure will do.
LIST

# As listed
results listed <<RESULTS
PASS manifest
FAIL small_flow
    | make: *** [route] Error 1
FAIL unit:cut_pitch
    expected: illegal cut_spacing
    got:      illegal {cut_spacing enclosure}
PASS unit:other
FAIL unit:slow_test
    expected: 1
    got:      0
FAIL small:drop_cut_VDD (7.604 mV against 7.668 mV at the start, 0.8% less)
RESULTS
echo "[ERROR DRT-0305] Net clk has an open." > "$build/listed/small_flow.log"
check listed 0 "2 passed, 4 failed"

# A listed item that passed
sed 's/^FAIL unit:slow_test$/PASS unit:slow_test/' "$build/listed/results.txt" | results listed_but_passed
cp "$build/listed/small_flow.log" "$build/listed_but_passed/"
check listed_but_passed 1 "listed but passed: unit:slow_test"

# A listed item that failed for another reason, in its detail, its own line or its step's log
sed 's/{cut_spacing enclosure}/{cut_spacing enclosure width}/' "$build/listed/results.txt" | results wrong_detail
cp "$build/listed/small_flow.log" "$build/wrong_detail/"
check wrong_detail 1 "listed but failed for another reason: unit:cut_pitch (nothing matches ^    got: +illegal \\{cut_spacing enclosure\\}\$)"

sed 's/0\.8% less/-0.4% less/' "$build/listed/results.txt" | results wrong_line
cp "$build/listed/small_flow.log" "$build/wrong_line/"
check wrong_line 1 "listed but failed for another reason: small:drop_cut_VDD (nothing matches ^FAIL small:drop_cut_VDD \\([0-9.]+ mV against [0-9.]+ mV at the start, [0-9]+\\.[0-9]% less\\)\$)"

results wrong_log < "$build/listed/results.txt"
echo "timing.tcl: no fast corner parasitics" > "$build/wrong_log/small_flow.log"
check wrong_log 1 "listed but failed for another reason: small_flow (nothing matches ^\\[ERROR DRT-[0-9]+\\])"

# A listed item that did not run, and a failure not listed
grep -v 'small:drop_cut_VDD' "$build/listed/results.txt" | results not_run
cp "$build/listed/small_flow.log" "$build/not_run/"
check not_run 1 "listed but not run: small:drop_cut_VDD"

{ cat "$build/listed/results.txt"; echo "FAIL small:no_worse_drop_VDD (7.669 mV against 7.668 mV at the start)"; } | results not_listed
cp "$build/listed/small_flow.log" "$build/not_listed/"
check not_listed 1 "not listed: small:no_worse_drop_VDD"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
