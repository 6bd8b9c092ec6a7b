#!/bin/sh
# Unit tests: tests/run.sh [-j JOBS] [FILE.test.tcl ...]
#
# The last line is the total, "N passed, N failed". A file that stops before
# its closing line, or a case that does not build, counts as a failure.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
jobs=2
if [ "${1:-}" = "-j" ]; then
    jobs=$2
    shift 2
fi
build=${GRIDPATCH_TEST_BUILD:-$root/build/tests}
export GRIDPATCH_TEST_BUILD=$build GRIDPATCH_TEST_TIMEOUT=${GRIDPATCH_TEST_TIMEOUT:-900}
mkdir -p "$build/cases" "$build/logs"

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set; the cases read the kits' LEF files from it" >&2
    echo "0 passed, 1 failed"
    exit 1
fi

# Cases, rebuilt when the script or the builders are newer than the database
status=0
for script in "$here"/cases/*.tcl; do
    name=$(basename "$script" .tcl)
    stamp="$build/cases/$name.done"
    if [ -f "$stamp" ] && [ "$stamp" -nt "$script" ] && [ "$stamp" -nt "$here/lib/case.tcl" ] && [ "$stamp" -nt "$here/lib/drop_map.tcl" ]; then
        continue
    fi
    echo "$script"
done | xargs -r -P "$jobs" -I{} sh -c '
    name=$(basename "{}" .tcl)
    log="$GRIDPATCH_TEST_BUILD/logs/case_$name.log"
    rm -f "$GRIDPATCH_TEST_BUILD/cases/$name.done"
    if timeout 600 openroad -exit -no_init -no_splash -threads 1 "{}" > "$log" 2>&1; then
        touch "$GRIDPATCH_TEST_BUILD/cases/$name.done"
    else
        echo "case $name failed; see $log" >&2
    fi'

# Unit files, two at a time by default, the whole-run file first because
# it takes longest
if [ $# -gt 0 ]; then
    files="$*"
else
    files=$(ls "$here"/unit/method.test.tcl; ls "$here"/unit/*.test.tcl | grep -v '/method\.test\.tcl$')
fi
# With GRIDPATCH_TEST_CLEAN_TIMES naming the logs of an earlier run, each file gets twice its time there and a
# minute, so that a hang shows early without cutting a long file short
export GRIDPATCH_TEST_CLEAN_TIMES=${GRIDPATCH_TEST_CLEAN_TIMES:-}
for file in $files; do echo "$file"; done | xargs -r -P "$jobs" -I{} sh -c '
    name=$(basename "{}" .test.tcl)
    limit=${GRIDPATCH_TEST_TIMEOUT:-900}
    if [ -n "$GRIDPATCH_TEST_CLEAN_TIMES" ] && [ -s "$GRIDPATCH_TEST_CLEAN_TIMES/$name.seconds" ]; then
        limit=$((2 * $(cat "$GRIDPATCH_TEST_CLEAN_TIMES/$name.seconds") + 60))
    fi
    started=$(date +%s)
    timeout "$limit" openroad -exit -no_init -no_splash -threads 1 "{}" \
        > "$GRIDPATCH_TEST_BUILD/logs/$name.log" 2>&1
    echo $? > "$GRIDPATCH_TEST_BUILD/logs/$name.status"
    echo $(($(date +%s) - started)) > "$GRIDPATCH_TEST_BUILD/logs/$name.seconds"'

passed=0
failed=0
for file in $files; do
    name=$(basename "$file" .test.tcl)
    log="$build/logs/$name.log"
    echo "== $name"
    grep -E '^(PASS|FAIL) |^    |^setup: ' "$log"
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$closing" ]; then
        # A file that stopped early counts as one more failure.
        echo "FAIL $name (ended without its closing line, status $(cat "$build/logs/$name.status"))"
        tail -n 5 "$log" | sed 's/^/    | /'
        failed=$((failed + 1))
    fi
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
done
for script in "$here"/cases/*.tcl; do
    name=$(basename "$script" .tcl)
    if [ ! -f "$build/cases/$name.done" ]; then
        echo "FAIL case $name (see $build/logs/case_$name.log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
