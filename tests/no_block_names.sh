#!/bin/sh
# The tool's code and kit files name no test block: a figure of a block belongs in runs/ and the review table.
#   tests/no_block_names.sh [DIR...]   (default: tcl bin kits)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
[ $# -gt 0 ] || set -- tcl bin kits
names=$(ls blocks)
if [ -z "$names" ]; then
    echo "FAIL no_block_names: no block under blocks/"
    exit 1
fi
status=0
for name in $names; do
    if grep -rnw -i -- "$name" "$@" > /dev/null 2>&1; then
        grep -rnw -i -- "$name" "$@" | sed "s/^/FAIL no_block_names: $name in /"
        status=1
    fi
done
[ "$status" -eq 0 ] && echo "PASS no_block_names ($(echo $names | wc -w) blocks, $*)"
exit $status
