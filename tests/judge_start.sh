#!/bin/sh
# Timing judge against sign-off on a start layout
#   sh tests/judge_start.sh pktbuf|pktbuf_small|pktbuf_mini|hdrparse WORK
#   sh tests/judge_start.sh [-extract KIT] [-spefs DIR] [-differ] VIEWS ODB SIGNOFF_OUT WORK [TIMING_TSV]
#
# The judge times ODB at every corner of VIEWS and each corner's worst setup and hold slack must equal
# sign-off's report.json (SIGNOFF_OUT) to 0.001 ps, and its TNS the block's timing table where one is
# given. The SPEFs are the views' own, the given folder's (same file names), or with -extract the tool's
# own extraction of ODB. -differ turns the check round: a difference must be found, and a figure that
# is missing or a session that fails is still a failure. A block name runs the three checks that count
# for that block: sign-off's SPEFs, the tool's extraction, and the baseline's SPEFs, which must differ.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

block_checks() {
    block=$1
    work=$2
    case $block in
    pktbuf|pktbuf_small|pktbuf_mini)
        kit=kits/asap7.tcl
        typical="typical $(for vt in RVT LVT; do for group in AO INVBUF OA SEQ SIMPLE; do
            ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*; done; done)
            $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib -- $root/build/signoff/$block-start/parasitics/TT.spef"
        ;;
    hdrparse)
        kit=kits/ihp-sg13g2.tcl
        views=$root/build/hdrparse/views
        typical="typical $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
            $views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib -- $root/build/signoff/hdrparse-start/parasitics/typ_1p20V_25C.spef"
        ;;
    *)
        echo "unknown block $block" >&2
        return 2
        ;;
    esac
    mkdir -p "$work" || return 1
    cp "$root/build/$block/tool/views" "$work/views" || return 1
    if ! grep -q 'role typical' "$work/views"; then
        # shellcheck disable=SC2086
        tclsh "$root/stages/views_typical.tcl" "$work/views" $typical || return 1
    fi
    status=0
    for check in signoff extract baseline; do
        case $check in
        signoff) options= ;;
        extract) options="-extract $root/$kit" ;;
        baseline) options="-spefs $root/build/signoff/$block-baseline/parasitics -differ" ;;
        esac
        echo "== $block, $check"
        # shellcheck disable=SC2086
        sh "$0" $options "$work/views" "$root/build/$block/start/$block.odb" "$root/build/signoff/$block-start" \
            "$work/$check" "$root/build/$block/judged/start.timing.tsv" || status=1
    done
    return $status
}

if [ $# -eq 2 ] && [ "${1#-}" = "$1" ] && [ ! -f "$1" ]; then
    block_checks "$1" "$2"
    exit $?
fi

kit=
spefs=
differ=0
while [ $# -gt 0 ]; do
    case $1 in
    -extract) kit=$2; shift 2 ;;
    -spefs) spefs=$2; shift 2 ;;
    -differ) differ=1; shift ;;
    *) break ;;
    esac
done
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    sed -n '2,5p' "$0" >&2
    exit 2
fi
views=$1
odb=$2
signoff=$3
work=$4
table=${5:-}
mkdir -p "$work" || exit 1

# Judge
cat > "$work/judge.tcl" <<'EOF'
lappend auto_path $::env(JUDGE_ROOT)/tcl
package require gridpatch
set views [gridpatch::timing::read_views $::env(JUDGE_VIEWS)]
set work $::env(JUDGE_WORK)
set spefs [dict create]
set names [dict create]
dict for {corner entry} [dict get $views corners] {
    set spef [dict get $entry spef]
    dict set names $corner [file rootname [file tail $spef]]
    if {$::env(JUDGE_SPEFS) ne ""} {
        set spef [file join $::env(JUDGE_SPEFS) [file tail $spef]]
    }
    dict set spefs $corner $spef
}
if {$::env(JUDGE_KIT) ne ""} {
    read_db $::env(JUDGE_ODB)
    set kit [gridpatch::kit::load [file normalize $::env(JUDGE_KIT)]]
    set cut_ohms {}
    dict for {layer ohms} [gridpatch::solver::resistances $kit] {
        if {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} { dict set cut_ohms $layer $ohms }
    }
    set gridpatch::timing::views $views
    set started [clock milliseconds]
    set spefs [gridpatch::timing::extract_finish \
        [gridpatch::timing::extract_spawn $kit [file join $work extract] start $::env(JUDGE_ODB) $cut_ohms]]
    puts "extraction: [expr {([clock milliseconds] - $started) / 1000.0}] s"
}
set started [clock milliseconds]
set result [gridpatch::judge::finish [gridpatch::judge::spawn $views $::env(JUDGE_ODB) $spefs $work start]]
puts "judge: [expr {([clock milliseconds] - $started) / 1000.0}] s"
set out [open [file join $work figures.tsv] w]
dict for {corner figures} [gridpatch::judge::figures $result] {
    puts $out [join [list $corner [dict get $names $corner] [dict get [dict get $result $corner] role] \
        {*}[lmap key {setup_worst_ps setup_tns_ps hold_worst_ps hold_tns_ps} { dict get $figures $key }]] \t]
}
close $out
EOF
rm -f "$work/figures.tsv"
JUDGE_ROOT=$root JUDGE_VIEWS=$views JUDGE_ODB=$odb JUDGE_WORK=$work JUDGE_SPEFS=$spefs JUDGE_KIT=$kit \
    openroad -exit -no_init -no_splash "$work/judge.tcl" > "$work/judge.log" 2>&1
if [ ! -s "$work/figures.tsv" ]; then
    tail -n 20 "$work/judge.log"
    echo "FAIL: the judge gave no figures (see $work/judge.log)"
    exit 1
fi
grep -E '^(extraction|judge):' "$work/judge.log"
for log in "$work"/start.*.log; do
    grep -H 'judge session:' "$log" || { echo "FAIL: $log has no end"; exit 1; }
done

# Comparison, in integer fs so that the tolerance is exact
python3 - "$work/figures.tsv" "$signoff/report.json" "$table" "$differ" <<'EOF'
import json
import sys

figures, report, table, differ = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] == "1"
signoff = json.load(open(report))["figures"]
rows = []
missing = []
tns = {}
if table:
    lines = [line.split("\t") for line in open(table).read().splitlines() if line.strip()]
    head = lines[0]
    if head[0] != "corner" or "setup_tns_ps" not in head or "hold_tns_ps" not in head:
        sys.exit(f"FAIL: {table} has no corner, setup_tns_ps and hold_tns_ps columns")
    tns = {line[0]: dict(zip(head, line)) for line in lines[1:]}


def fs(text):
    return round(float(text) * 1000)


for line in open(figures).read().splitlines():
    corner, name, role, setup, setup_tns, hold, hold_tns = line.split("\t")
    for what, ours, key, scale in (("setup", setup, f"setup_slack_func_{name}_ns", 1e6),
                                   ("hold", hold, f"hold_slack_func_{name}_ns", 1e6)):
        if key not in signoff:
            missing.append(f"{key} in {report}")
            continue
        theirs = round(signoff[key] * scale)
        rows.append((corner, what, fs(ours), theirs))
    if table and role != "typical":
        if corner not in tns:
            missing.append(f"{corner} in {table}")
            continue
        for what, ours in (("setup_tns", setup_tns), ("hold_tns", hold_tns)):
            rows.append((corner, what, fs(ours), fs(tns[corner][what + "_ps"])))

print(f"{'corner':10} {'figure':10} {'judge ps':>12} {'reference ps':>12} {'diff ps':>9}")
apart = 0
for corner, what, ours, theirs in rows:
    gap = ours - theirs
    apart += abs(gap) > 1
    print(f"{corner:10} {what:10} {ours / 1000:12.3f} {theirs / 1000:12.3f} {gap / 1000:9.3f}{'  <-' if abs(gap) > 1 else ''}")
for one in missing:
    print(f"missing: {one}")
if missing or not rows:
    sys.exit("FAIL: a figure is missing")
if differ:
    print("PASS: the judge tells the layouts apart" if apart else "FAIL: no figure differs, though the SPEFs are another layout's")
    sys.exit(0 if apart else 1)
print("FAIL: figures differ from the reference" if apart else "PASS: every figure equals the reference to 0.001 ps")
sys.exit(1 if apart else 0)
EOF
