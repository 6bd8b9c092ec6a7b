#!/bin/sh
# The user guide's example on the small pktbuf's start, as printed: sh tests/user_guide_test.sh
# GUIDE_TEST_BUILD names the work folder, GUIDE_TEST_BLOCKS the build folder holding pktbuf_small/ and signoff/,
# and GUIDE_TEST_GUIDE another guide to try in place of doc/user_guide.rst.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
cases=$here/cases/user_guide
build=${GUIDE_TEST_BUILD:-$root/build/tests/user_guide}
blocks=${GUIDE_TEST_BLOCKS:-$root/build}
guide=${GUIDE_TEST_GUIDE:-$root/doc/user_guide.rst}
example=run-small-pktbuf
start=$blocks/pktbuf_small/start/pktbuf_small.odb
signoff=$blocks/signoff/pktbuf_small-start
mkdir -p "$build"
passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        [ -n "${3:-}" ] && [ -f "$3" ] && sed 's/^/    | /' "$3" | tail -n 12
        failed=$((failed + 1))
    fi
}

# The code block that follows ":name: NAME" in GUIDE, without its indent: extract GUIDE NAME
extract() {
    awk -v name="$2" '
        state == 0 && $0 ~ "^[ \t]*:name:[ \t]*" name "[ \t]*$" { state = 1; next }
        state == 1 && /^[ \t]*$/ { state = 2; next }
        state == 1 { next }
        state == 2 && /^[^ \t]/ { exit }
        state == 2 { lines[++count] = $0 }
        END {
            while (count > 0 && lines[count] ~ /^[ \t]*$/) count--
            indent = -1
            for (i = 1; i <= count; i++) {
                if (lines[i] ~ /^[ \t]*$/) continue
                match(lines[i], /^[ \t]*/)
                if (indent < 0 || RLENGTH < indent) indent = RLENGTH
            }
            for (i = 1; i <= count; i++) print substr(lines[i], indent + 1)
        }' "$1"
}

# A folder laid out as the repository's root, whose build/ holds only the small block's start and its
# sign-off, so that the example writes nowhere else: sandbox DIR
sandbox() {
    rm -rf "$1"
    mkdir -p "$1/build/signoff"
    for entry in "$root"/* "$root"/.[!.]*; do
        [ -e "$entry" ] || continue
        case $(basename "$entry") in
            build|.git) ;;
            *) ln -s "$entry" "$1/$(basename "$entry")" ;;
        esac
    done
    ln -s "$blocks/pktbuf_small" "$1/build/pktbuf_small"
    ln -s "$signoff" "$1/build/signoff/pktbuf_small-start"
}

# Runs the example of GUIDE in a new shell with a bare environment, in the sandbox DIR: try_guide GUIDE DIR.
# Returns 0 only when the block exits 0 and its -out folder holds summary.tsv with both rails' end drops.
try_guide() {
    dir=$2
    sandbox "$dir"
    extract "$1" "$example" > "$dir.sh"
    if [ ! -s "$dir.sh" ]; then
        echo "no code block named $example in $1" > "$dir.log"
        return 1
    fi
    out=$(sed -n 's/.*-out[ \t][ \t]*\([^ \t\\]*\).*/\1/p' "$dir.sh" | tail -n 1)
    if [ -z "$out" ]; then
        echo "the example in $1 names no -out folder" > "$dir.log"
        return 1
    fi
    (cd "$dir" && env -i HOME="${HOME:-/tmp}" PATH="$PATH" LANG=C.UTF-8 \
        timeout 1800 bash --noprofile --norc -e "$dir.sh") > "$dir.log" 2>&1
    status=$?
    echo "exit status $status" >> "$dir.log"
    summary=$dir/$out/summary.tsv
    [ "$status" -eq 0 ] && [ -f "$summary" ] \
        && grep -q '^end_mv_VDD	[0-9]' "$summary" && grep -q '^end_mv_VSS	[0-9]' "$summary"
}

# Inputs as CI builds them
missing=""
for file in "$start" "$blocks/pktbuf_small/results/asap7/pktbuf_small/base/2_floorplan.odb" \
    "$signoff/ir/VDD.voltage.csv" "$signoff/ir/VSS.voltage.csv" "$signoff/power/instances.tsv" \
    "$signoff/parasitics/SS.spef" "$signoff/parasitics/FF.spef"; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    echo "missing:$missing" > "$build/inputs.log"
    echo "build them with: make pktbuf-small-start build/pktbuf_small/judged/start.drop.tsv" >> "$build/inputs.log"
fi
[ -z "$missing" ]
verdict $? inputs "$build/inputs.log"
start_hash=$(sha256sum "$start" 2>/dev/null | cut -d' ' -f1)

# The guide's example exactly as printed
try_guide "$guide" "$build/guide"
verdict $? guide_example "$build/guide.log"

# A guide that quotes -target with braces: the shell splits the list, and the wrapper must stop at the
# first stray word with status 1 before it reads the design
try_guide "$cases/extra_word.rst" "$build/extra_word"
status=$?
[ "$status" -ne 0 ] \
    && grep -q '^exit status 1$' "$build/extra_word.log" \
    && grep -q 'gridpatch run: unexpected word "6.226" after -target "{VDD"' "$build/extra_word.log" \
    && [ ! -e "$build/extra_word/build/gridpatch/pktbuf_small/summary.tsv" ] \
    && [ ! -e "$build/extra_word/build/gridpatch/pktbuf_small/gridpatch.log" ] \
    && [ -n "$start_hash" ] && [ "$(sha256sum "$start" | cut -d' ' -f1)" = "$start_hash" ]
verdict $? extra_word_refused "$build/extra_word.log"

# A guide without the named block fails rather than passing on nothing
try_guide "$cases/no_example.rst" "$build/no_example"
status=$?
[ "$status" -ne 0 ] && grep -q "^no code block named $example" "$build/no_example.log"
verdict $? no_example_refused "$build/no_example.log"

# Stray words and a missing value on the other commands
wrapper() {
    name=$1
    shift
    (cd "$build" && "$root/bin/gridpatch" "$@") > "$build/$name.log" 2>&1
    echo "exit status $?" >> "$build/$name.log"
}
wrapper check_stray check -db "$start" -nets VDD VSS -sources "$root/signoff/pktbuf_small.feeds.toml" -out stray_check
grep -q '^exit status 1$' "$build/check_stray.log" \
    && grep -q 'gridpatch check: unexpected word "VSS" after -nets "VDD"' "$build/check_stray.log" \
    && [ ! -e "$build/stray_check" ]
verdict $? check_stray_word "$build/check_stray.log"

wrapper trace_stray trace -db "$start" -from M7 7.1 18.4 -to "M7 28.7 18.4"
grep -q '^exit status 1$' "$build/trace_stray.log" \
    && grep -q 'gridpatch trace: unexpected word "7.1" after -from "M7" (2 words in all: 7.1 18.4)' "$build/trace_stray.log"
verdict $? trace_stray_words "$build/trace_stray.log"

wrapper replay_two replay -db "$start" first.tcl second.tcl -write replay_two.odb
grep -q '^exit status 1$' "$build/replay_two.log" \
    && grep -q 'gridpatch replay: unexpected word "second.tcl"' "$build/replay_two.log" \
    && [ ! -e "$build/replay_two.odb" ]
verdict $? replay_second_list "$build/replay_two.log"

wrapper missing_value run -db "$start" -kit "$root/kits/asap7.tcl" -out
grep -q '^exit status 1$' "$build/missing_value.log" \
    && grep -q 'gridpatch run: option -out has no value' "$build/missing_value.log"
verdict $? missing_value "$build/missing_value.log"

[ -n "$start_hash" ] && [ "$(sha256sum "$start" | cut -d' ' -f1)" = "$start_hash" ]
verdict $? start_untouched

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
