#!/bin/sh
# Fails unless a signoff report exists and gives a status for every asked check.
#   sh tests/check_report.sh REPORT_JSON CHECK,...
#   sh tests/check_report.sh --items STAGE REPORT_JSON CHECK,...
# A group of signoff's block checks (timing, layout, ...) asks for each check in it.
# With --items, each asked check prints PASS or FAIL STAGE:CHECK, and fails unless it passed or had
# nothing to judge; a check without a status shows as could not run.

set -u
stage=""
if [ $# -eq 4 ] && [ "$1" = "--items" ] && [ -n "$2" ]; then
    stage=$2
    shift 2
fi
if [ $# -ne 2 ]; then
    echo "usage: sh tests/check_report.sh [--items STAGE] REPORT_JSON CHECK,..." >&2
    exit 2
fi

REPORT=$1 CHECKS=$2 STAGE=$stage exec tclsh <<'EOF'
package require json

# Groups as 'signoff help checks' gives them for a block
set groups {
    function {design bench coverage mutants gatesim}
    logic {size equiv rtl structure crossings frozen}
    layout {placement macros grid routing antenna power ir}
    decks {drc lvs}
    timing {corners parasitics slack clocks electrical sdc constrained exceptions}
    project {lock rebuilt levels goals faults record}
}

set asked {}
foreach name [split $env(CHECKS) ,] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[dict exists $groups $name]} {
        lappend asked {*}[dict get $groups $name]
    } else {
        lappend asked $name
    }
}

set stage $env(STAGE)
set path $env(REPORT)
set problem ""
if {![file exists $path]} {
    set problem "$path: missing"
} elseif {[catch {
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
    set checks [dict get $report checks]
    dict size $checks
} message]} {
    set problem "$path: unreadable ($message)"
}

# One line for each asked check, with the items that did not pass under a failed one
if {$stage ne ""} {
    if {[llength $asked] == 0} {
        puts "FAIL $stage:checks (no check asked)"
        exit 1
    }
    set not_run {}
    if {$problem eq ""} { catch { set not_run [dict get $report not_run] } }
    set failures 0
    foreach check [lsort -unique $asked] {
        set name $stage:$check
        if {$problem ne ""} {
            puts "FAIL $name (could not run: $problem)"
            incr failures
            continue
        }
        if {[catch { string trim [dict get $checks $check status] } status] || $status eq ""} {
            puts "FAIL $name (could not run: [expr {$check in $not_run ? "$path has it under not_run" : "no status in $path"}])"
            incr failures
            continue
        }
        if {$status eq "pass"} {
            puts "PASS $name (pass)"
            continue
        }
        if {$status eq "n/a"} {
            set notes {}
            catch { set notes [dict get $checks $check notes] }
            puts "PASS $name (n/a[expr {[llength $notes] > 0 ? ": [regsub -all {\s+} [join $notes {; }] { }]" : ""}])"
            continue
        }
        set items {}
        catch { set items [dict get $checks $check items] }
        set failed {}
        set lines {}
        foreach item $items {
            if {[catch { dict get $item status } item_status] || $item_status in {pass n/a}} continue
            set item_name [expr {[dict exists $item name] ? [dict get $item name] : "?"}]
            lappend failed $item_name
            set text [expr {[dict exists $item text] ? [dict get $item text] : ""}]
            lappend lines "    $item_status $item_name: [regsub -all {\s+} $text { }]"
        }
        puts "FAIL $name ($status[expr {[llength $failed] > 0 ? ": [join $failed {, }]" : ""}])"
        foreach line $lines { puts $line }
        incr failures
    }
    exit [expr {$failures > 0}]
}

if {$problem ne ""} {
    puts $problem
    exit 1
}
if {[llength $asked] == 0} {
    puts "$path: no check asked"
    exit 1
}

set not_run {}
catch { set not_run [dict get $report not_run] }
set missing {}
foreach check [lsort -unique $asked] {
    if {[catch { string trim [dict get $checks $check status] } status] || $status eq ""} {
        lappend missing [expr {$check in $not_run ? "$check (not run)" : $check}]
    }
}
if {[llength $missing] > 0} {
    puts "$path: no status for [join $missing {, }]"
    exit 1
}
puts "$path: a status for each of [llength [lsort -unique $asked]] checks asked"
EOF
