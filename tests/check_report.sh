#!/bin/sh
# Fails unless a signoff report exists and gives a status for every asked check.
#   sh tests/check_report.sh REPORT_JSON CHECK,...
# A group of signoff's block checks (timing, layout, ...) asks for each check in it.

set -u
if [ $# -ne 2 ]; then
    echo "usage: sh tests/check_report.sh REPORT_JSON CHECK,..." >&2
    exit 2
fi

REPORT=$1 CHECKS=$2 exec tclsh <<'EOF'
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

set path $env(REPORT)
if {![file exists $path]} {
    puts "$path: missing"
    exit 1
}
if {[catch {
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
    set checks [dict get $report checks]
    dict size $checks
} message]} {
    puts "$path: unreadable ($message)"
    exit 1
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
