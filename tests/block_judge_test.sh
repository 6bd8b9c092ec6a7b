#!/bin/sh
# Refusals of hdrparse's timing judge (blocks/hdrparse/flow/timing.tcl): sh tests/block_judge_test.sh
# The judge's figures on real layouts need the IHP block's build and are compared with sign-off's in runs/judge.md;
# here it must fail, with its reason and no report, on a signoff folder that lacks the database or a corner's
# parasitics. Prints PASS or FAIL per case and ends with "N passed, N failed". JUDGE_TEST_BUILD names the work folder.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${JUDGE_TEST_BUILD:-$root/build/tests/block_judge}
judge=$root/blocks/hdrparse/flow/timing.tcl
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

# A case: NAME SIGNOFF_FOLDER PATTERN; the judge must exit 1, print PATTERN and write no report
refused() {
    status=0
    tclsh "$judge" "$2" "$build/$1.tsv" > "$build/$1.log" 2>&1 || status=$?
    if [ "$status" -eq 1 ] && grep -Eq -- "$3" "$build/$1.log" && [ ! -e "$build/$1.tsv" ]; then
        echo "PASS block_judge:$1"
        passed=$((passed + 1))
    else
        echo "FAIL block_judge:$1 (exit $status)"
        sed 's/^/    | /' "$build/$1.log" | tail -n 8
        failed=$((failed + 1))
    fi
}

# No signoff folder at all
refused no_folder "$build/none" "timing.tcl: no .*/none/layout/final.odb"

# A netlist but no database: the judge reads the database, as sign-off does
mkdir -p "$build/netlist_only/layout" "$build/netlist_only/parasitics"
echo "module hdrparse; endmodule" > "$build/netlist_only/layout/final.v"
refused netlist_only "$build/netlist_only" "timing.tcl: no .*/netlist_only/layout/final.odb"

# A database but no parasitics of the slow corner
mkdir -p "$build/no_spef/layout" "$build/no_spef/parasitics"
: > "$build/no_spef/layout/final.odb"
refused no_spef "$build/no_spef" "timing.tcl: no slow corner parasitics"

# An unreadable database: the session fails and the judge says which corner
mkdir -p "$build/bad_odb/layout" "$build/bad_odb/parasitics"
echo "not a database" > "$build/bad_odb/layout/final.odb"
: > "$build/bad_odb/parasitics/slow_1p08V_125C.spef"
: > "$build/bad_odb/parasitics/fast_1p32V_m40C.spef"
refused bad_odb "$build/bad_odb" "timing.tcl: the slow corner's session failed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
