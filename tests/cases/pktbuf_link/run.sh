#!/bin/sh
# Builds the link bound bench on pktbuf_small and runs it for seeds 1 to 20
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${GRIDPATCH_TEST_BUILD:-$root/build/tests}/pktbuf_link
mkdir -p "$out"
cd "$root" || exit 1
files=$(python3 -c "import json; print(' '.join(json.load(open('blocks/pktbuf/design_small.json'))['files']))")
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module link_bound_tb -o sim --Mdir "$out/obj" \
    $files blocks/pktbuf/tb/fakeram7_256x32.sv tests/cases/pktbuf_link/link_bound_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; exit 1; }
failed=0
for seed in $(seq 1 20); do
    "$out/obj/sim" +seed=$seed > "$out/seed$seed.log" 2>&1
    grep -q "^LINK PASS" "$out/seed$seed.log" || failed=$((failed + 1))
    grep "^periods\|^FAIL\|^LINK" "$out/seed$seed.log"
done
echo "$((20 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
