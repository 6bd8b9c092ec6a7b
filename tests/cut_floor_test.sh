#!/bin/sh
# tests/cut_floor.sh on hand-made judged folders: each case must give the verdict it names
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${GRIDPATCH_TEST_BUILD:-$root/build/tests}/cut_floor
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

table() {
    printf 'net\tdrop_mv\tdrop_pct\tinstance\tx_um\ty_um\tpins\n'
    printf 'VDD\t%s\t1.0\tu1\t1.0\t1.0\t10\n' "$1"
    printf 'VSS\t%s\t1.0\tu2\t1.0\t1.0\t10\n' "$2"
}

# case NAME WANTED(0|1) START_VDD START_VSS TOOL_VDD TOOL_VSS FLOORS
case_of() {
    name=$1; wanted=$2
    dir=$scratch/$name
    mkdir -p "$dir"
    table "$3" "$4" > "$dir/start.drop.tsv"
    [ "$5" = none ] || table "$5" "$6" > "$dir/tool.drop.tsv"
    printf 'net\tfloor_pct\n%b' "$7" > "$dir/floors.tsv"
    sh "$root/tests/cut_floor.sh" "$dir" "$dir/floors.tsv" > "$dir/out.txt" 2>&1
    got=$?
    if [ "$got" -eq "$wanted" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        sed 's/^/    /' "$dir/out.txt"
        failed=$((failed + 1))
    fi
}

case_of both_above_the_floor 0 8.0 8.0 7.8 7.9 'VDD\t2.0\nVSS\t1.0\n'
case_of vdd_below_the_floor 1 8.0 8.0 7.9 7.9 'VDD\t2.0\nVSS\t1.0\n'
case_of vss_below_the_floor 1 8.0 8.0 7.8 8.0 'VDD\t2.0\nVSS\t1.0\n'
case_of no_tool_table 1 8.0 8.0 none none 'VDD\t2.0\nVSS\t1.0\n'
case_of rail_missing_from_the_tables 1 8.0 8.0 7.8 7.9 'VDD\t2.0\nVCC\t1.0\n'
case_of floors_name_no_rail 1 8.0 8.0 7.8 7.9 ''

# One rail judged alone: a fall on the other rail does not show, and a rail absent from the floors fails
only_of() {
    name=$1; wanted=$2; net=$3
    dir=$scratch/$name
    mkdir -p "$dir"
    table 8.0 8.0 > "$dir/start.drop.tsv"
    table 7.8 8.0 > "$dir/tool.drop.tsv"
    printf 'net\tfloor_pct\nVDD\t2.0\nVSS\t1.0\n' > "$dir/floors.tsv"
    sh "$root/tests/cut_floor.sh" "$dir" "$dir/floors.tsv" "$net" > "$dir/out.txt" 2>&1
    got=$?
    if [ "$got" -eq "$wanted" ] && ! grep -q "cut_floor_$4" "$dir/out.txt"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        sed 's/^/    /' "$dir/out.txt"
        failed=$((failed + 1))
    fi
}
only_of vdd_alone_passes 0 VDD VSS
only_of vss_alone_fails 1 VSS VDD
only_of unknown_rail_alone_fails 1 VCC VDD

# The listed miss of the VDD floor admits the cut that the tool gives now and nothing lower
pattern=$(awk -F '\t' '$1 == "small_cut_floor_VDD" { print $3 }' "$root/tests/known_failures.tsv")
listed_of() {
    name=$1; wanted=$2; cut=$3
    line="FAIL cut_floor_VDD (7.62 mV against 7.69 mV at the start, $cut% less, floor 1.2%)"
    if [ -n "$pattern" ] && printf '%s\n' "$line" | grep -Eq -- "$pattern"; then got=0; else got=1; fi
    if [ "$got" -eq "$wanted" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (pattern: ${pattern:-none})"
        failed=$((failed + 1))
    fi
}
listed_of listed_cut_now 0 0.8
listed_of listed_cut_just_under_the_floor 0 1.1
listed_of listed_cut_at_the_floor_fails 1 1.2
listed_of listed_cut_lower_fails 1 0.7
listed_of listed_no_cut_fails 1 0.0
listed_of listed_drop_grew_fails 1 -0.5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
