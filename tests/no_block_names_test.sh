#!/bin/sh
# tests/no_block_names.sh on the tool as it is and on a copy with a block name planted in a comment
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${GRIDPATCH_TEST_BUILD:-$root/build/tests}/no_block_names
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0
if sh "$root/tests/no_block_names.sh" > "$scratch/clean.txt" 2>&1; then
    echo "PASS tool_names_no_block"; passed=$((passed + 1))
else
    echo "FAIL tool_names_no_block"; sed 's/^/    /' "$scratch/clean.txt"; failed=$((failed + 1))
fi
block=$(ls "$root/blocks" | head -n 1)
mkdir -p "$scratch/planted"
printf '# the estimate ran low on the full %s\n' "$block" > "$scratch/planted/batches.tcl"
if sh "$root/tests/no_block_names.sh" "$scratch/planted" > "$scratch/planted.txt" 2>&1; then
    echo "FAIL planted_block_name_found"; failed=$((failed + 1))
else
    echo "PASS planted_block_name_found"; passed=$((passed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
