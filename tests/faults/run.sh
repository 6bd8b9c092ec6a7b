#!/bin/sh
# Plants each row of tests/faults/table.tsv in its own copy of the project and runs
# the row's check there. A row is caught when that check fails. The last line is
# "N passed, N failed", a caught fault counting as passed.
#   tests/faults/run.sh [--check unit|sdc] [ROW ...]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
table=$root/tests/faults/table.tsv
work=${GRIDPATCH_FAULT_BUILD:-$root/build/faults}
only=""
if [ "${1:-}" = "--check" ]; then
    only=$2
    shift 2
fi
rows=$(grep -v -e '^#' -e '^file' "$table" | grep -c .)
if [ $# -gt 0 ]; then list="$*"; else list=$(seq 1 "$rows"); fi
if [ -n "$only" ]; then
    list=$(for row in $list; do
        [ "$(grep -v -e '^#' -e '^file' "$table" | sed -n "${row}p" | cut -f4)" = "$only" ] && echo "$row"
    done)
fi
# an equivalent row stays in the table but is never run
list=$(for row in $list; do
    if [ "$(grep -v -e '^#' -e '^file' "$table" | sed -n "${row}p" | cut -f4)" = equivalent ]; then
        echo "fault $row is equivalent and not run" >&2
    else
        echo "$row"
    fi
done)
units=$(for row in $list; do grep -v -e '^#' -e '^file' "$table" | sed -n "${row}p" | cut -f4; done | grep -c '^unit$')

# The clean project's unit results, file by file in GRIDPATCH_TEST_BUILD (else build/tests), against which a unit
# row is judged. GRIDPATCH_CLEAN_LOG names the output of a unit run made there just before, else one is made.
clean_build=${GRIDPATCH_TEST_BUILD:-$root/build/tests}
clean=${GRIDPATCH_CLEAN_LOG:-}
if [ -z "$clean" ] && [ "$units" -gt 0 ]; then
    clean=$work/clean.log
    mkdir -p "$work"
    (cd "$root" && GRIDPATCH_TEST_BUILD=$clean_build sh tests/run.sh -j 4) > "$clean" 2>&1
fi

unit_jobs=${GRIDPATCH_FAULT_JOBS:-4}
# the clean run's per-file statuses and times, from its own build folder
clean_logs=${GRIDPATCH_CLEAN_LOGS:-$clean_build/logs}
caught=0
missed=0
for row in $list; do
    copy=$work/row$row
    rm -rf "$copy"
    mkdir -p "$copy"
    (cd "$root" && git ls-files -z | xargs -0 cp --parents -p -t "$copy")
    mkdir -p "$copy/build"
    check=$(grep -v -e '^#' -e '^file' "$table" | sed -n "${row}p" | cut -f4)
    log=$work/row$row.log
    if ! tclsh "$root/tests/faults/plant.tcl" "$table" "$row" "$copy" > "$log" 2>&1; then
        echo "FAIL fault $row: could not be planted"
        tail -n 2 "$log" | sed 's/^/    | /'
        missed=$((missed + 1))
        continue
    fi
    case $check in
    unit)
        # the cases are the same scripts, so the copy starts from their built databases;
        # a hang counts as a failure, so a shorter time-out serves
        mkdir -p "$copy/build/tests"
        cp -a "$clean_build/cases" "$copy/build/tests/" 2>/dev/null
        (cd "$copy" && GRIDPATCH_TEST_BUILD=$copy/build/tests GRIDPATCH_TEST_CLEAN_TIMES=$clean_logs \
            exec setsid sh tests/run.sh -j "$unit_jobs") >> "$log" 2>&1 &
        suite=$!
        # The suite stops at the first test that passes on the clean project and fails here, or at the first
        # file that ends badly here and ended well on the clean project. Each file is compared with its own
        # clean log because test names repeat across files.
        lost=""
        while kill -0 "$suite" 2>/dev/null; do
            sleep 5
            for file in "$copy"/build/tests/logs/*.log; do
                name=$(basename "$file" .log)
                [ -f "$copy/tests/unit/$name.test.tcl" ] && [ -f "$clean_logs/$name.log" ] || continue
                found=$(sed -n 's/^FAIL \([^ ]*\).*/PASS \1/p' "$file" | grep -xF -f - "$clean_logs/$name.log" | head -n 3 | tr '\n' ' ')
                if [ -n "$found" ]; then lost="$lost${lost:+ }$name: ${found% }"; fi
            done
            for status in "$copy"/build/tests/logs/*.status; do
                [ -f "$status" ] || continue
                name=$(basename "$status" .status)
                if [ "$(cat "$status")" != 0 ] && [ "$(cat "$clean_logs/$name.status" 2>/dev/null)" = 0 ]; then
                    lost="$lost${lost:+ }file $name ended with status $(cat "$status")"
                fi
            done
            if [ -n "$lost" ]; then
                pkill -TERM -s "$suite" 2>/dev/null
                break
            fi
        done
        wait "$suite" 2>/dev/null
        # after a whole run, caught also when a test that passes on the clean project did not run here
        if [ -z "$lost" ]; then
            lost=$(for status in "$clean_logs"/*.status; do
                name=$(basename "$status" .status)
                [ -f "$copy/tests/unit/$name.test.tcl" ] || continue
                grep '^PASS ' "$clean_logs/$name.log" | while read -r line; do
                    grep -qxF "$line" "$copy/build/tests/logs/$name.log" 2>/dev/null || echo "$name: $line"
                done
            done | head -n 3 | tr '\n' ' ')
        fi
        if [ -n "$lost" ]; then verdict=1; else verdict=0; fi
        echo "lost: $lost" >> "$log" ;;
    sdc)
        # caught only when signoff ran and failed its sdc or constrained check; a check that could not run is a miss
        (cd "$copy" && sh tests/faults/check_sdc.sh "$root") >> "$log" 2>&1
        if tail -n 1 "$log" | grep -qE '^SIGNOFF FAIL .*failed: ([a-z_]+, )*(sdc|constrained)\b'; then verdict=1; else verdict=0; fi ;;
    *)
        echo "FAIL fault $row: unknown check '$check'"
        missed=$((missed + 1))
        continue ;;
    esac
    if [ "$verdict" -ne 0 ]; then
        echo "PASS fault $row caught by $check ($(tail -n 1 "$log"))"
        caught=$((caught + 1))
    else
        echo "FAIL fault $row not caught by $check"
        missed=$((missed + 1))
    fi
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
