#!/bin/sh
# Electromigration check of stages/em.tcl on a hand-made pair of rails: sh tests/em_test.sh
# Prints PASS or FAIL per case and ends with "N passed, N failed". EM_TEST_BUILD names the work folder.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
cases=$here/cases/em
build=${EM_TEST_BUILD:-$root/build/tests/em}
mkdir -p "$build"
passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        [ -n "${3:-}" ] && sed 's/^/    | /' "$3" | tail -n 8
        failed=$((failed + 1))
    fi
}

# A field of the summary line of NET: field FILE NET COLUMN
field() {
    awk -F '\t' -v net="$2" -v column="$3" '
        NR == 1 { for (i = 1; i <= NF; i++) if ($i == column) index_of = i; next }
        $1 == net && index_of { print $index_of }' "$1"
}

# check CASE [LEF]: runs the check on the case's current files, with its own log and outputs
check() {
    rm -f "$build/$1.tsv" "$build/$1.violations.tsv"
    EM_LEF=${2:-$cases/tech.lef} EM_DIR=$cases/$1 EM_ODB=$build/rails.odb EM_OUT=$build/$1.tsv \
        EM_VIOLATIONS=$build/$1.violations.tsv \
        timeout 300 openroad -exit -no_init -no_splash "$root/stages/em.tcl" > "$build/$1.log" 2>&1
}

# Database of the two rails
cat > "$build/rails.tcl" <<EOF
read_lef $cases/tech.lef
read_def $cases/rails.def
write_db $build/rails.odb
EOF
timeout 300 openroad -exit -no_init -no_splash "$build/rails.tcl" > "$build/rails.log" 2>&1
verdict $? database "$build/rails.log"

# A wire and a via over their limits on VDD, nothing on VSS. The solver has split the current of the
# planted via between two rows, which are added up.
check planted
status=$?
[ $status -eq 0 ] \
    && [ "$(field "$build/planted.tsv" VDD violations)" = 2 ] \
    && [ "$(field "$build/planted.tsv" VDD segments)" = 6 ] \
    && [ "$(field "$build/planted.tsv" VDD vias)" = 4 ] \
    && [ "$(field "$build/planted.tsv" VDD cuts)" = 6 ] \
    && [ "$(field "$build/planted.tsv" VDD worst_ratio)" = 1.500 ] \
    && [ "$(field "$build/planted.tsv" VDD layer)" = Via1 ] \
    && [ "$(field "$build/planted.tsv" VSS violations)" = 0 ] \
    && grep -q "^VDD	Metal2	20.0000	10.0000	20.0000	20.0000	.*	1.250	1.000	-$" "$build/planted.violations.tsv" \
    && grep -q "^VDD	Via1	19.6000	9.9050	20.4000	10.0950	.*	1.500	-	2$" "$build/planted.violations.tsv" \
    && [ "$(wc -l < "$build/planted.violations.tsv")" -eq 3 ]
verdict $? planted_wire_and_via "$build/planted.log"

# The same rails below every limit
check clean
[ $? -eq 0 ] \
    && [ "$(field "$build/clean.tsv" VDD violations)" = 0 ] \
    && [ "$(field "$build/clean.tsv" VSS violations)" = 0 ] \
    && [ "$(field "$build/clean.tsv" VDD worst_ratio)" = 0.750 ]
verdict $? clean "$build/clean.log"

# The 0.5 um Metal2 strap is widened to 1 um by the via enclosures at its ends, but only its narrowest
# width counts. Its limit lies between the table's 0.2 and 1.0 um entries: 2.125 mA/um, so 1.0625 mA.
check table
[ $? -eq 0 ] \
    && [ "$(field "$build/table.tsv" VDD worst_ratio)" = 0.941 ] \
    && [ "$(field "$build/table.tsv" VDD layer)" = Metal2 ] \
    && [ "$(field "$build/table.tsv" VDD x0_um)" = 40.0000 ]
verdict $? width_table "$build/table.log"

# Cuts that share the solver's nodes are judged together. The Via2 row at (20, 20) carries 0.6 mA, over one
# cut's 0.4 mA: alone the via breaks its limit, and with a second single-cut Via2 0.6 um away the pair holds it.
check grouped
[ $? -eq 0 ] && [ "$(field "$build/grouped.tsv" VDD violations)" = 1 ] \
    && [ "$(field "$build/grouped.tsv" VDD layer)" = Via2 ]
verdict $? via_alone_over_its_limit "$build/grouped.log"
sed 's|NEW Metal2 0 + SHAPE STRIPE ( 20000 20000 ) Via2_1cut|&\
    NEW Metal2 0 + SHAPE STRIPE ( 20000 20600 ) Via2_1cut|' "$cases/rails.def" > "$build/grouped.def"
cat > "$build/grouped.tcl" <<EOF
read_lef $cases/tech.lef
read_def $build/grouped.def
write_db $build/grouped.odb
EOF
timeout 300 openroad -exit -no_init -no_splash "$build/grouped.tcl" > "$build/grouped_db.log" 2>&1
rm -f "$build/grouped.tsv"
EM_LEF=$cases/tech.lef EM_DIR=$cases/grouped EM_ODB=$build/grouped.odb EM_OUT=$build/grouped.tsv \
    timeout 300 openroad -exit -no_init -no_splash "$root/stages/em.tcl" > "$build/grouped.log" 2>&1
[ $? -eq 0 ] && [ "$(field "$build/grouped.tsv" VDD violations)" = 0 ]
verdict $? neighbouring_cuts_share_the_current "$build/grouped.log"

# Broken inputs must stop the check and leave no summary
for case in malformed missing empty; do
    check $case
    status=$?
    [ $status -ne 0 ] && [ ! -e "$build/$case.tsv" ] && grep -q '^Error' "$build/$case.log"
    verdict $? "$case refused" "$build/$case.log"
done
grep -q 'line 6: 6 fields' "$build/malformed.log"
verdict $? "malformed line named" "$build/malformed.log"

# A layer that the LEF leaves without a limit
sed '/DCCURRENTDENSITY AVERAGE 2 ;/d' "$cases/tech.lef" > "$build/no_metal3_limit.lef"
check clean "$build/no_metal3_limit.lef"
status=$?
[ $status -ne 0 ] && [ ! -e "$build/clean.tsv" ] && grep -q 'Metal3 carries current but the LEF gives it no DC limit' "$build/clean.log"
verdict $? "layer without limit refused" "$build/clean.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
