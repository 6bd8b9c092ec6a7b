#!/bin/sh
# stages/eco_compare.tcl on small hand-written ECO folders: sh tests/eco_compare_test.sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${GRIDPATCH_TEST_BUILD:-$root/build/tests}/eco_compare
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
eco_checks=power,ir,routing,lvs,timing,drc,antenna
failed=0
bars="clean_route_violations clean_routing_rules clean_routing_opens clean_routing_shorts clean_lvs_shorts
clean_lvs_opens clean_drc_violations clean_antenna_nets every_eco_net_routed supply_untouched tool_shapes_exact"
# The bars read from sign-off's report; clean_route_violations reads the router's own count in eco.tsv
signoff_bars="clean_routing_rules clean_routing_opens clean_routing_shorts clean_lvs_shorts clean_lvs_opens
clean_drc_violations clean_antenna_nets"

# Figures of one ECO run
eco_table() {
    printf 'figure\tvalue\n'
    printf 'cells_added\t1\ncells_resized\t2\ncells_removed\t0\ncells_moved\t0\ncells_reconnected\t1\n'
    printf 'overflow\t0\noverflow_max_h\t0\noverflow_max_v\t0\nrepair_seconds\t3\n'
    printf 'repair_view_slow_setup_before_ps\t-71.559\nrepair_view_slow_setup_after_ps\t-49.347\n'
    printf 'repair_view_slow_hold_before_ps\t27.112\nrepair_view_slow_hold_after_ps\t27.112\n'
    printf 'repair_view_fast_setup_before_ps\t308.073\nrepair_view_fast_setup_after_ps\t335.427\n'
    printf 'repair_view_fast_hold_before_ps\t19.396\nrepair_view_fast_hold_after_ps\t20.081\n'
    printf 'eco_nets\t3\neco_nets_access\t0\neco_nets_unrouted\t0\neco_wire_length_um\t5.040\neco_vias\t23\n'
    printf 'eco_global_length_um\t3.990\neco_hpwl_um\t4.610\nroute_violations\t0\nroute_attempts\t1\nroute_seconds\t9\n'
    printf 'supply_shapes_before\t%s\nsupply_shapes_after\t%s\nsupply_shapes_changed\t0\n' "$1" "$1"
}

eco_cells() {
    printf 'instance\tchange\tmaster_before\tmaster_after\tx_um\ty_um\n'
    printf '_48103_\tresized\tNAND2x1_ASAP7_75t_R\tNAND2x1_ASAP7_75t_L\t28.418\t30.740\n'
    printf '_48104_\tresized\tINVx1_ASAP7_75t_R\tINVx1_ASAP7_75t_L\t28.418\t30.470\n'
    printf '_48125_\treconnected\tOR4x1_ASAP7_75t_L\tOR4x1_ASAP7_75t_L\t28.094\t28.310\n'
    printf 'hold1\tadded\t-\tBUFx2_ASAP7_75t_R\t15.012\t23.490\n'
}

# The second net has only a global route of length 0, as short ECO nets do
eco_nets() {
    printf 'net\tcause\tpins\thpwl_um\tglobal_um\trouted_um\tvias\txlo_um\tylo_um\txhi_um\tyhi_um\n'
    printf '_00055_\teco\t4\t2.504\t2.28\t3.150\t13\t29.729\t32.067\t31.662\t32.638\n'
    printf '_00058_\teco\t3\t1.636\t1.71\t1.620\t6\t14.600\t23.025\t15.174\t24.087\n'
    printf '_04430_\teco\t2\t0.470\t0.0\t0.270\t4\t21.008\t22.195\t21.208\t22.465\n'
}

start_shapes() {
    printf 'net\tlayer\tvia\txlo\tylo\txhi\tyhi\tshape\n'
    printf 'VDD\tM1\t-\t12420\t20151\t40412\t20169\tFOLLOWPIN\n'
    printf 'VSS\tM1\t-\t12420\t20421\t40412\t20439\tFOLLOWPIN\n'
    printf 'VDD\tM1-M2\tvia1_2_7992_18_1_222_36_36\t12427\t20151\t40405\t20169\tFOLLOWPIN\n'
    printf 'VDD\tM5\t-\t20000\t12420\t20120\t40000\tSTRIPE\n'
    printf 'VSS\tM5\t-\t25400\t12420\t25520\t40000\tSTRIPE\n'
    printf 'VDD\tM6\t-\t12420\t30000\t40412\t30288\tSTRIPE\n'
    printf 'VDD\tM5-M6\tvia5_6_120_288_1_2_58_58\t20000\t30000\t20120\t30288\tSTRIPE\n'
}

tool_shapes() {
    printf 'VDD\tM6\t-\t12420\t32700\t40412\t32988\tSTRIPE\n'
    printf 'VDD\tM5-M6\tgridpatch_V5_1x2_120x288_0x0_0_0_0_0\t20000\t32700\t20120\t32988\tSTRIPE\n'
    printf 'VSS\tM7\t-\t25400\t12420\t25688\t40000\tSTRIPE\n'
}

timing() {
    printf 'corner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\n'
    printf 'slow\t%s\t%s\t26.914\t0.000\nfast\t%s\t0.000\t19.396\t0.000\n' "$1" "$2" "$3"
}

drop() {
    printf 'net\tdrop_mv\tdrop_pct\tinstance\tx_um\ty_um\tpins\n'
    printf 'VDD\t%s\t2.506\tclkbuf_leaf_1_clk_core\t30.1940\t32.5900\t62\n' "$1"
    printf 'VSS\t%s\t2.263\tclkbuf_leaf_2_clk_core\t26.3500\t28.2800\t62\n' "$2"
}

status_of() {
    if [ "$1" = 0 ] || [ "$1" = none ]; then echo pass; else echo fail; fi
}

count_of() {
    if [ "$1" = none ]; then echo 0; else echo "$1"; fi
}

# Item of a sign-off check, left out for the count none
item() {
    [ "$2" = none ] && return
    printf '{"name": "%s", "status": "%s", "text": "%s"}' "$1" "$(status_of "$2")" "$(printf "$3" "$2")"
}

join() {
    separator=
    for part; do
        [ -n "$part" ] || continue
        printf '%s%s' "$separator" "$part"
        separator=', '
    done
}

figure() {
    [ "$2" = none ] && return
    printf '"%s": {"value": %s, "recorded": false, "scale": null}' "$1" "$2"
}

plain_figure() {
    [ "$2" = none ] && return
    printf '"%s": %s' "$1" "$2"
}

# report FOLDER [routing_rules=N] [routing_opens=N] [routing_shorts=N] [router=N] [lvs_shorts=N] [lvs_opens=N]
#   [lvs=none] [drc=N] [antenna=N]; a count of none leaves the item, figure or whole check out
report() {
    folder=$1
    shift
    case $(basename "$folder") in
        *-start|*-tool) setup_slow=-0.071559 setup_typical=0.219102 setup_fast=0.308073 ;;
        *-eco_start) setup_slow=-0.070866 setup_typical=0.221230 setup_fast=0.349532 ;;
        *) setup_slow=-0.07118 setup_typical=0.221411 setup_fast=0.349816 ;;
    esac
    routing_rules=0 routing_opens=0 routing_shorts=0 router=0 lvs=yes lvs_shorts=0 lvs_opens=0 drc=0 antenna=0
    for setting; do
        case ${setting%%=*} in
            routing_rules|routing_opens|routing_shorts|router|lvs|lvs_shorts|lvs_opens|drc|antenna) ;;
            *) echo "report: unknown setting $setting" >&2; exit 2 ;;
        esac
        eval "${setting%%=*}=\${setting#*=}"
    done
    mkdir -p "$folder"

    routing_failed=$(($(count_of "$routing_rules") + $(count_of "$routing_opens") + $(count_of "$routing_shorts")))
    routing_items=$(join "$(item inside 0 '%s signal nets have a wire or pin wholly outside the die')" \
        "$(item opens "$routing_opens" '%s of 412 signal nets open')" \
        "$(item rules "$routing_rules" '%s violations')" \
        "$(item shorts "$routing_shorts" '%s shorts')")
    routing_figures=$(join "$(figure wire_length_um 2811.052)" "$(figure vias 5700)" "$(figure router_violations "$router")")
    checks="\"routing\": {\"status\": \"$(status_of $routing_failed)\", \"seconds\": 3.2, \"items\": [$routing_items],
      \"figures\": {$routing_figures}, \"notes\": []}"

    if [ "$lvs" != none ]; then
        lvs_failed=$(($(count_of "$lvs_shorts") + $(count_of "$lvs_opens")))
        lvs_items=$(join "$(item gds/wires 0 '%s wires, vias or pins of the database are missing from the GDS')" \
            "$(item shorts "$lvs_shorts" '%s shorts')" \
            "$(item opens "$lvs_opens" '%s of 414 nets open')")
        checks="$checks,
    \"lvs\": {\"status\": \"$(status_of $lvs_failed)\", \"seconds\": 0.9, \"items\": [$lvs_items], \"figures\": {},
      \"notes\": []}"
    fi

    drc_item=$(item deck 0 'ran 258 rules; markers in drc/violations.txt')
    checks="$checks,
    \"drc\": {\"status\": \"$(status_of "$drc")\", \"seconds\": 1.1, \"items\": [$drc_item],
      \"figures\": {$(figure drc_violations "$drc")}, \"notes\": []}"

    if [ "$antenna" != none ]; then
        checks="$checks,
    \"antenna\": {\"status\": \"$(status_of "$antenna")\", \"seconds\": 0.4,
      \"items\": [$(item nets "$antenna" '%s nets break an antenna rule')], \"figures\": {}, \"notes\": []}"
    fi

    figures=$(join '"wire_length_um": 2811.052' '"vias": 5700' "$(plain_figure drc_violations "$drc")" \
        "\"setup_slack_func_SS_ns\": $setup_slow" '"hold_slack_func_SS_ns": 0.026928' \
        "\"setup_slack_func_TT_ns\": $setup_typical" '"hold_slack_func_TT_ns": 0.025161' \
        "\"setup_slack_func_FF_ns\": $setup_fast" '"hold_slack_func_FF_ns": 0.020081')
    cat > "$folder/report.json" << EOF
{"version": "1.6d", "name": "$(basename "$folder")", "top": "blk", "verdict": "PARTIAL", "release": false,
  "not_run": ["lock", "design"],
  "figures": {$figures},
  "checks": {
    $checks
  },
  "inputs": {}}
EOF
}

# Good pair: the tool adds three shapes to the start's grid, and neither ECO touches a supply shape
base=$scratch/base
for run in eco_start eco_tool; do
    mkdir -p "$base/build/$run"
    eco_cells > "$base/build/$run/eco_cells.tsv"
    eco_nets > "$base/build/$run/eco_nets.tsv"
done
start_shapes > "$base/build/eco_start/supply_before.tsv"
{ start_shapes; tool_shapes; } > "$base/build/eco_tool/supply_before.tsv"
for run in eco_start eco_tool; do
    cp "$base/build/$run/supply_before.tsv" "$base/build/$run/supply_after.tsv"
    eco_table $(($(wc -l < "$base/build/$run/supply_before.tsv") - 1)) > "$base/build/$run/eco.tsv"
done

mkdir -p "$base/build/judged"
timing -71.559 -12491.408 308.073 > "$base/build/judged/start.timing.tsv"
timing -71.559 -12473.815 308.076 > "$base/build/judged/tool.timing.tsv"
timing -70.866 -9747.723 349.532 > "$base/build/judged/eco_start.timing.tsv"
timing -71.180 -9301.345 349.816 > "$base/build/judged/eco_tool.timing.tsv"
drop 17.543 15.838 > "$base/build/judged/start.drop.tsv"
drop 13.670 11.814 > "$base/build/judged/tool.drop.tsv"
drop 17.544 15.837 > "$base/build/judged/eco_start.drop.tsv"
drop 13.671 11.816 > "$base/build/judged/eco_tool.drop.tsv"

for stage in start tool eco_start eco_tool; do
    report "$base/signoff/blk-$stage"
done

# Edits of a case's copy
fresh() {
    dir=$scratch/$1
    rm -rf "$dir"
    cp -R "$base" "$dir"
}

set_figure() {
    awk -F '\t' -v OFS='\t' -v key="$2" -v value="$3" '$1 == key { $2 = value } { print }' "$1" > "$1.new"
    mv "$1.new" "$1"
}

drop_lines() {
    grep -v -- "$2" "$1" > "$1.new"
    mv "$1.new" "$1"
}

edit() {
    sed "$2" "$1" > "$1.new"
    mv "$1.new" "$1"
}

sorted() {
    printf '%s\n' $1 | sort | tr '\n' ' ' | sed 's/ $//'
}

# pair NAME STATUS FAILING_BARS: every bar has exactly one line, and exactly the bars named fail
pair() {
    name=$1
    status=$2
    wanted=$(sorted "$3")
    log=$dir/out.txt
    tclsh "$root/stages/eco_compare.tcl" pair "$dir/build" "$dir/signoff/blk" "$dir/out" "$root/kits/asap7.tcl" "$eco_checks" \
        > "$log" 2>&1
    got_status=$?
    got=$(sorted "$(sed -n 's/^FAIL \([^ ]*\).*/\1/p' "$log")")
    lines=$(grep -cE '^(PASS|FAIL) ' "$log")
    missing=
    for bar in $bars; do
        [ "$(grep -cE "^(PASS|FAIL) $bar( |$)" "$log")" -eq 1 ] || missing="$missing $bar"
    done
    if [ "$got_status" -eq "$status" ] && [ "$got" = "$wanted" ] && [ "$lines" -eq 11 ] && [ -z "$missing" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $got_status, failing bars '$got', $lines bar lines, not once:${missing:- none};" \
            "expected exit $status, '$wanted', 11)"
        sed 's/^/    | /' "$log"
        failed=$((failed + 1))
    fi
}

# Every bar passes
fresh good
pair good 0 ""

fresh one_pin_net_without_wire
printf '_04431_\teco\t1\t0.0\t0.0\t0.000\t0\t21.008\t22.195\t21.008\t22.195\n' >> "$dir/build/eco_tool/eco_nets.tsv"
pair one_pin_net_without_wire 0 ""

# A fault on the tool's result alone fails its bar
fresh route_violations_on_tool
set_figure "$dir/build/eco_tool/eco.tsv" route_violations 3
report "$dir/signoff/blk-eco_tool" router=3
pair route_violations_on_tool 1 clean_route_violations

fresh routing_rules_on_tool
report "$dir/signoff/blk-eco_tool" routing_rules=2
pair routing_rules_on_tool 1 clean_routing_rules

fresh routing_opens_on_tool
report "$dir/signoff/blk-eco_tool" routing_opens=1
pair routing_opens_on_tool 1 clean_routing_opens

fresh routing_short_on_tool
report "$dir/signoff/blk-eco_tool" routing_shorts=1
pair routing_short_on_tool 1 clean_routing_shorts

fresh lvs_short_on_tool
report "$dir/signoff/blk-eco_tool" lvs_shorts=1
pair lvs_short_on_tool 1 clean_lvs_shorts

fresh lvs_open_on_tool
report "$dir/signoff/blk-eco_tool" lvs_opens=2
pair lvs_open_on_tool 1 clean_lvs_opens

fresh drc_on_tool
report "$dir/signoff/blk-eco_tool" drc=4
pair drc_on_tool 1 clean_drc_violations

fresh antenna_on_tool
report "$dir/signoff/blk-eco_tool" antenna=2
pair antenna_on_tool 1 clean_antenna_nets

fresh unrouted_net_on_tool
edit "$dir/build/eco_tool/eco_nets.tsv" 's/^_00058_\teco\t3\t1.636\t1.71\t1.620\t6\t/_00058_\teco\t3\t1.636\t1.71\t0.000\t0\t/'
set_figure "$dir/build/eco_tool/eco.tsv" eco_nets_unrouted 1
pair unrouted_net_on_tool 1 every_eco_net_routed

fresh unrouted_net_on_start
edit "$dir/build/eco_start/eco_nets.tsv" 's/^_04430_\teco\t2\t0.470\t0.0\t0.270\t4\t/_04430_\teco\t2\t0.470\t0.0\t0.000\t0\t/'
set_figure "$dir/build/eco_start/eco.tsv" eco_nets_unrouted 1
pair unrouted_net_on_start 1 every_eco_net_routed

# The tables are judged, not only the route session's own counts
fresh unrouted_net_in_table_only
edit "$dir/build/eco_tool/eco_nets.tsv" 's/^_00058_\teco\t3\t1.636\t1.71\t1.620\t6\t/_00058_\teco\t3\t1.636\t1.71\t0.000\t0\t/'
pair unrouted_net_in_table_only 1 every_eco_net_routed

fresh supply_after_differs_only
edit "$dir/build/eco_start/supply_after.tsv" 's/^VSS\tM5\t-\t25400\t12420\t25520\t/VSS\tM5\t-\t25454\t12420\t25574\t/'
pair supply_after_differs_only 1 supply_untouched

fresh supply_shape_moved
edit "$dir/build/eco_start/supply_after.tsv" 's/^VSS\tM5\t-\t25400\t12420\t25520\t/VSS\tM5\t-\t25454\t12420\t25574\t/'
set_figure "$dir/build/eco_start/eco.tsv" supply_shapes_changed 1
pair supply_shape_moved 1 supply_untouched

# The ECO took a tool strap away, so it changed a supply shape too
fresh tool_shape_lost
drop_lines "$dir/build/eco_tool/supply_after.tsv" '	32700	40412	32988	'
set_figure "$dir/build/eco_tool/eco.tsv" supply_shapes_after 9
set_figure "$dir/build/eco_tool/eco.tsv" supply_shapes_changed 1
pair tool_shape_lost 1 "supply_untouched tool_shapes_exact"

fresh tool_result_lacks_start_shape
drop_lines "$dir/build/eco_tool/supply_before.tsv" '^VSS	M5	'
drop_lines "$dir/build/eco_tool/supply_after.tsv" '^VSS	M5	'
set_figure "$dir/build/eco_tool/eco.tsv" supply_shapes_before 9
set_figure "$dir/build/eco_tool/eco.tsv" supply_shapes_after 9
pair tool_result_lacks_start_shape 1 tool_shapes_exact

# A fault that the start has too passes
fresh routing_short_on_both
report "$dir/signoff/blk-eco_start" routing_shorts=1
report "$dir/signoff/blk-eco_tool" routing_shorts=1
pair routing_short_on_both 0 ""

fresh drc_on_both
report "$dir/signoff/blk-eco_start" drc=2
report "$dir/signoff/blk-eco_tool" drc=4
pair drc_on_both 0 ""

fresh route_violations_on_both
for run in eco_start eco_tool; do
    set_figure "$dir/build/$run/eco.tsv" route_violations 1
    report "$dir/signoff/blk-$run" router=1
done
pair route_violations_on_both 0 ""

fresh routing_short_on_start
report "$dir/signoff/blk-eco_start" routing_shorts=1
pair routing_short_on_start 0 ""

# What can't be judged fails
fresh no_tool_report
rm "$dir/signoff/blk-eco_tool/report.json"
pair no_tool_report 1 "$signoff_bars"

fresh no_start_report
rm "$dir/signoff/blk-eco_start/report.json"
pair no_start_report 1 "$signoff_bars"

fresh no_lvs_check
report "$dir/signoff/blk-eco_tool" lvs=none
pair no_lvs_check 1 "clean_lvs_shorts clean_lvs_opens"

fresh no_routing_shorts_item
report "$dir/signoff/blk-eco_tool" routing_shorts=none
pair no_routing_shorts_item 1 clean_routing_shorts

fresh no_drc_figure
report "$dir/signoff/blk-eco_tool" drc=none
pair no_drc_figure 1 clean_drc_violations

# The checks name antenna, and sign-off did not run it
fresh no_antenna_check
for stage in start tool eco_start eco_tool; do
    report "$dir/signoff/blk-$stage" antenna=none
done
pair no_antenna_check 1 clean_antenna_nets

fresh no_supply_after
rm "$dir/build/eco_tool/supply_after.tsv"
pair no_supply_after 1 "supply_untouched tool_shapes_exact"

# A missing report of the layouts before the ECO is never a pass
fresh no_report_before_eco
rm "$dir/signoff/blk-tool/report.json"
tclsh "$root/stages/eco_compare.tcl" pair "$dir/build" "$dir/signoff/blk" "$dir/out" "$root/kits/asap7.tcl" "$eco_checks" \
    > "$dir/out.txt" 2>&1
if [ $? -eq 1 ]; then
    echo "PASS no_report_before_eco"
    passed=$((passed + 1))
else
    echo "FAIL no_report_before_eco (exit 0 without the tool's report before the ECO)"
    sed 's/^/    | /' "$dir/out.txt"
    failed=$((failed + 1))
fi

# Two ECO runs on one layout
run_folder() {
    folder=$1
    mkdir -p "$folder"
    cat > "$folder/blk.def" << 'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 3 ;
    - _48103_ NAND2x1_ASAP7_75t_L + PLACED ( 28418 30740 ) N ;
    - _48104_ INVx1_ASAP7_75t_L + PLACED ( 28418 30470 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 15012 23490 ) N ;
END COMPONENTS
NETS 2 ;
    - _00055_ ( _48103_ Y ) ( _48104_ A ) + USE SIGNAL
      + ROUTED M2 ( 28480 30605 ) ( 28520 * )
      NEW M1 ( 28480 30605 ) VIA12 ;
    - _00058_ ( _48104_ Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M3 ( 15066 23535 ) ( * 30535 ) ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 12420 20160 ) ( 40412 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 12420 20430 ) ( 40412 * ) ;
END SPECIALNETS
END DESIGN
EOF
    printf 'blk odb 0001\n' > "$folder/blk.odb"
    printf 'global route odb 0001\n' > "$folder/global_route.odb"
    eco_table 7 > "$folder/eco.tsv"
    eco_cells > "$folder/eco_cells.tsv"
    eco_nets > "$folder/eco_nets.tsv"
}

# repeat NAME: the same column of each item, as "item same" lines
repeat() {
    dir=$scratch/$1
    tclsh "$root/stages/eco_compare.tcl" repeat "$dir/first" "$dir/second" "$dir/repeat.tsv" > "$dir/out.txt" 2>&1
    repeat_status=$?
    awk -F '\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "same") column = i; next }
        column { print $1, $column }' "$dir/repeat.tsv" > "$dir/same.txt" 2> /dev/null
}

repeat_failed() {
    echo "FAIL $1 ($2)"
    sed 's/^/    | /' "$dir/out.txt"
    [ -f "$dir/repeat.tsv" ] && sed 's/^/    : /' "$dir/repeat.tsv"
    failed=$((failed + 1))
}

run_folder "$scratch/repeat_same/first"
run_folder "$scratch/repeat_same/second"
repeat repeat_same
if [ "$repeat_status" -eq 0 ] && [ -s "$dir/same.txt" ] && ! grep -qv ' yes$' "$dir/same.txt"; then
    echo "PASS repeat_same"
    passed=$((passed + 1))
else
    repeat_failed repeat_same "exit $repeat_status; expected exit 0 and every item the same"
fi

run_folder "$scratch/repeat_moved_cell/first"
run_folder "$scratch/repeat_moved_cell/second"
edit "$scratch/repeat_moved_cell/second/blk.def" 's/PLACED ( 15012 23490 )/PLACED ( 15066 23490 )/'
repeat repeat_moved_cell
if grep -q '^placement no$' "$dir/same.txt"; then
    echo "PASS repeat_moved_cell"
    passed=$((passed + 1))
else
    repeat_failed repeat_moved_cell "exit $repeat_status; expected placement not the same"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
