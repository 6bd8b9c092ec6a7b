#!/bin/sh
# stages/drc_windows.py on fixtures cut from the small pktbuf's start: sh tests/drc_windows_test.sh [START.gds]
# Prints PASS or FAIL per case and ends with "N passed, N failed". DRC_TEST_BUILD names the work folder.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
layout=${1:-$root/build/pktbuf_small/start/pktbuf_small.gds}
build=${DRC_TEST_BUILD:-$root/build/tests/drc_windows}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$build"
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

# check CASE START RESULT CHANGES [DECK]: the script on one case, in a small window so that CI can afford it
check() {
    timeout 900 python3 "$root/stages/drc_windows.py" --kit asap7 --start "$2" --result "$3" --changes "$4" \
        --out "$build/$1" --jobs 2 --window-um 4 ${5:+--deck "$5"} > "$build/$1.log" 2>&1
}

# Fixtures
# A pad drawn inside a stock M5 strap adds no metal, and a copy of that strap 12 nm beside it breaks the deck's
# 24 nm M5 side spacing (M5.S.1). The spot is the first along the straps, from the left, where nothing else on M5
# lies within 0.1 um of the copy.
if [ ! -f "$layout" ]; then
    echo "FAIL fixtures: no layout $layout"
    echo "0 passed, 1 failed"
    exit 1
fi
python3 - "$layout" "$build" > "$build/fixtures.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

source, folder = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
m5 = layout.find_layer(50, 0)
to_dbu = lambda um: round(um / layout.dbu)
metal = db.Region(top.begin_shapes_rec(m5))
metal.merge()
straps = sorted((polygon.bbox() for polygon in metal.each() if polygon.is_box()
                 and polygon.bbox().width() == to_dbu(0.12) and polygon.bbox().height() > to_dbu(20)),
                key=lambda box: (box.left, box.bottom))
if not straps:
    sys.exit("no 0.12 um M5 strap in the top cell")
gap, length = to_dbu(0.012), to_dbu(2.0)
spot = None
for strap in straps:
    for bottom in range(strap.bottom + to_dbu(2), strap.top - length - to_dbu(2), to_dbu(1)):
        for left in (strap.left - gap - strap.width(), strap.right + gap):
            copy = db.Box(left, bottom, left + strap.width(), bottom + length)
            neighbours = (metal & db.Region(copy.enlarged(to_dbu(0.1), to_dbu(0.1)))) - db.Region(strap)
            if neighbours.is_empty():
                spot = strap, copy
                break
        if spot:
            break
    if spot:
        break
if spot is None:
    sys.exit("no free spot beside an M5 strap")
strap, copy = spot
pad = db.Box(strap.left, copy.bottom, strap.right, copy.top)

# change lists are in the database's units, 1000 to the um
units = lambda box: " ".join(str(round(value * layout.dbu * 1000)) for value in (box.left, box.bottom, box.right, box.top))
header = "# gridpatch change list\ngridpatch::header {\n    format 1\n    fingerprint {units 1000}\n}\n"
for name, boxes in (("clean", [pad]), ("planted", [pad, copy])):
    with open(f"{folder}/{name}.tcl", "w") as changes:
        changes.write(header)
        for box in boxes:
            changes.write(f"gridpatch::strap -net VDD -layer M5 -rect {{{units(box)}}}\n")
        changes.write(f"gridpatch::trailer -count {len(boxes)} -supply_shapes 0 -supply_hash none\n")
    for box in boxes:
        top.shapes(m5).insert(box)
    layout.write(f"{folder}/{name}.gds")

# A V5 via of two cuts on the copy, which no layout holds
cut = db.Box(copy.left, copy.bottom + to_dbu(0.5), copy.left + to_dbu(0.024), copy.bottom + to_dbu(0.62))
pair = db.Box(cut.left, cut.bottom, cut.left + to_dbu(0.082), cut.top)
with open(f"{folder}/via.tcl", "w") as changes:
    changes.write(header + f"gridpatch::strap -net VDD -layer M5 -rect {{{units(pad)}}}\n"
                  f"gridpatch::via -net VDD -cut V5 -rect {{{units(pair)}}} -array {{1 2 24 120 58 0}}\n"
                  "gridpatch::trailer -count 2 -supply_shapes 0 -supply_hash none\n")
print(f"strap {strap.to_dtype(layout.dbu)}, copy {copy.to_dtype(layout.dbu)}")
EOF
verdict $? fixtures "$build/fixtures.log"
if [ "$failed" -ne 0 ]; then
    # A deck run that outlasts its limit: stopped, unchecked, status 2
timeout 300 python3 "$root/stages/drc_windows.py" --kit asap7 --start "$layout" --result "$build/planted.gds" \
    --changes "$build/planted.tcl" --out "$build/slow" --jobs 2 --window-um 4 --timeout-min 0.02 \
    > "$build/slow.log" 2>&1
status=$?
[ $status -eq 2 ] && grep -q "^UNCHECKED .*timed out" "$build/slow.log"
verdict $? timeout_unchecked "$build/slow.log"

echo "$passed passed, $failed failed"
    exit 1
fi

# The pad alone: every window checked, no new marker
check clean "$layout" "$build/clean.gds" "$build/clean.tcl"
status=$?
[ $status -eq 0 ] && grep -q "^PASS: no new marker" "$build/clean.log" && [ -s "$build/clean/summary.tsv" ] \
    && ! grep -q "unchecked" "$build/clean/summary.tsv"
verdict $? clean_passes "$build/clean.log"

# The copy beside the strap: status 1, the spacing rule named with its new marker
check planted "$layout" "$build/planted.gds" "$build/planted.tcl"
status=$?
[ $status -eq 1 ] && grep -q "^FAIL M5.S.1 in " "$build/planted.log" && grep -q "new marker" "$build/planted.log" \
    && awk -F '\t' '$6 == "M5.S.1" && $10 == "rise" { found = 1 } END { exit !found }' "$build/planted/summary.tsv"
verdict $? planted_spacing_caught "$build/planted.log"

# The planted list against a layout that lacks its shapes: the files do not belong together
check mismatched "$layout" "$build/clean.gds" "$build/planted.tcl"
status=$?
[ $status -eq 2 ] && grep -q "not in the result's layout" "$build/mismatched.log"
verdict $? mismatched_files_refused "$build/mismatched.log"

# A via of the list that the layout lacks, found before any deck run
check via "$layout" "$build/clean.gds" "$build/via.tcl"
status=$?
[ $status -eq 2 ] && grep -q "not in the result's layout, first line 7 (via on V5" "$build/via.log"
verdict $? missing_via_refused "$build/via.log"

# A deck that stops half way: the windows are unchecked and the status is 2, never a pass
python3 - "$flow_home/platforms/asap7/drc/asap7.lydrc" "$build/broken.lydrc" <<'EOF'
import sys
text = open(sys.argv[1]).read()
at = text.index("###   M4")
open(sys.argv[2], "w").write(text[:at] + 'raise "stopped"\n' + text[at:])
EOF
check broken "$layout" "$build/planted.gds" "$build/planted.tcl" "$build/broken.lydrc"
status=$?
[ $status -eq 2 ] && grep -q "^UNCHECKED .*klayout ended with status" "$build/broken.log" \
    && grep -q "unchecked" "$build/broken/summary.tsv"
verdict $? broken_deck_unchecked "$build/broken.log"

# A deck run that outlasts its limit: stopped, unchecked, status 2
timeout 300 python3 "$root/stages/drc_windows.py" --kit asap7 --start "$layout" --result "$build/planted.gds" \
    --changes "$build/planted.tcl" --out "$build/slow" --jobs 2 --window-um 4 --timeout-min 0.02 \
    > "$build/slow.log" 2>&1
status=$?
[ $status -eq 2 ] && grep -q "^UNCHECKED .*timed out" "$build/slow.log"
verdict $? timeout_unchecked "$build/slow.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
