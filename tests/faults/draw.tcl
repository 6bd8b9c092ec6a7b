#!/usr/bin/env tclsh
# Draws fault rows for tests/faults/table.tsv.
#   tclsh tests/faults/draw.tcl ?-proc NAME? ?-lines FROM-TO ...? SEED COUNT CHECK FILE... >> tests/faults/table.tsv
# The first line printed is a comment that holds the command itself, then one row for each drawn
# line. Existing rows are never redrawn: a later draw only adds rows, and plant.tcl finds each
# row's line again by its text. -proc keeps the draw inside one proc's body and -lines inside
# ranges of line numbers (it may be given more than once), so that a draw can aim at decision
# lines.

set operators {relation negate constant arith delete}

# own generator, so that a draw repeats on any Tcl version
proc next_random {} {
    set ::state [expr {(1103515245 * $::state + 12345) % 2147483648}]
    return $::state
}

proc pick {list} {
    lindex $list [expr {[next_random] % [llength $list]}]
}

proc mutations {text} {
    set found {}

    # relation
    foreach {from to} {<= < >= > == != != == < <= > >=} {
        set at [string first " $from " $text]
        if {$at >= 0} {
            lappend found relation [string replace $text [expr {$at + 1}] [expr {$at + [string length $from]}] $to]
            break
        }
    }

    # negate
    if {[regexp {^(\s*(?:\}\s*else)?\s*(?:if|elseif|while)\s*)\{(.*)\}(\s*\{.*)$} $text -> head condition tail]} {
        lappend found negate "${head}{!($condition)}$tail"
    }

    # constant
    if {[regexp -indices {(?:^|[^\w.$:-])(\d+(?:\.\d+)?)(?![\w.])} $text -> span]} {
        lassign $span first last
        set value [string range $text $first $last]
        if {[string first . $value] >= 0} {
            set changed [format %g [expr {$value * 1.5}]]
        } else {
            set changed [expr {$value + 1}]
        }
        lappend found constant [string replace $text $first $last $changed]
    }

    # arith
    foreach {from to} {" + " " - " " - " " + " " * " " / " " / " " * "} {
        set at [string first $from $text]
        if {$at >= 0} {
            lappend found arith [string replace $text $at [expr {$at + 2}] $to]
            break
        }
    }

    # delete: a whole command line, never a brace or a comment
    if {[regexp {^\s*[a-z_:][\w:]*\s} $text] && ![regexp {[\{\\]\s*$} $text]} {
        lappend found delete ""
    }
    return $found
}

# Line numbers of the body of proc NAME, which ends at the first closing brace in the first column
proc proc_body {texts name} {
    set inside 0
    set result {}
    set number 0
    foreach text $texts {
        incr number
        if {!$inside && [regexp {^proc\s+(\S+)} $text -> found] && $found eq $name} {
            set inside 1
            continue
        }
        if {$inside && [string match "\}*" $text]} break
        if {$inside} { lappend result $number }
    }
    return $result
}

set command [concat tclsh tests/faults/draw.tcl $argv]
set only_proc ""
set ranges {}
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -proc { set only_proc $value }
        -lines {
            if {![regexp {^(\d+)-(\d+)$} $value -> from to]} { error "-lines takes FROM-TO, not $value" }
            lappend ranges $from $to
        }
        default { error "unknown option $option" }
    }
}
if {[llength $argv] < 4} {
    error "usage: tclsh tests/faults/draw.tcl ?-proc NAME? ?-lines FROM-TO ...? SEED COUNT CHECK FILE..."
}
lassign $argv seed count check
set files [lrange $argv 3 end]
set ::state $seed

# Candidate lines. A line whose text occurs twice in its file is never drawn, because plant.tcl
# could not tell which one the row means.
set lines {}
foreach file [lsort $files] {
    set stream [open $file]
    set texts [split [read $stream] \n]
    close $stream
    set seen {}
    foreach text $texts {
        dict incr seen [string trim $text]
    }
    if {$only_proc ne ""} {
        set numbers [proc_body $texts $only_proc]
    } else {
        set numbers {}
        for {set number 1} {$number <= [llength $texts]} {incr number} { lappend numbers $number }
    }
    foreach number $numbers {
        set text [lindex $texts [expr {$number - 1}]]
        if {[llength $ranges]} {
            set within 0
            foreach {from to} $ranges {
                if {$number >= $from && $number <= $to} { set within 1 }
            }
            if {!$within} continue
        }
        if {[regexp {^\s*(#|$)} $text]} continue
        if {[dict get $seen [string trim $text]] > 1} continue
        if {[llength [mutations $text]]} { lappend lines [list $file $number $text] }
    }
}
if {![llength $lines]} {
    error "no line to draw from in $files"
}

# The drawn line numbers hold for the files as they were, so the comment names their commit
set note ""
if {![catch {exec git rev-parse --short HEAD 2>/dev/null} commit]} {
    if {[catch {exec git diff --quiet HEAD -- {*}$files}]} {
        set note " (files changed since commit $commit)"
    } else {
        set note " (files as at commit $commit)"
    }
}
puts "# $command$note"
for {set drawn 0} {$drawn < $count && [llength $lines]} {incr drawn} {
    set index [expr {[next_random] % [llength $lines]}]
    lassign [lindex $lines $index] file number text
    set lines [lreplace $lines $index $index]
    set choice [pick [dict keys [mutations $text]]]
    set changed [dict get [mutations $text] $choice]
    puts [join [list $file $number $choice $check [string trim $text] [string trim $changed] text] \t]
}
