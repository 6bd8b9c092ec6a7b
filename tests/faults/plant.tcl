#!/usr/bin/env tclsh
# Plants row ROW of tests/faults/table.tsv into the copy of the project at DIR.
#   tclsh tests/faults/plant.tcl TABLE ROW DIR
# The line is found again by its text, so a fault follows its line when the file around it
# changes. The row's last column says where the text is looked for: "text" is the whole file,
# "proc NAME" the body of that proc. The text must occur there exactly once. A line that is
# gone or that occurs more than once is an error, never a pass and never a guess.

lassign $argv table row folder

set stream [open $table]
set rows [lrange [lmap line [split [read $stream] \n] { if {$line eq "" || [string match #* $line]} continue; set line }] 1 end]
close $stream
if {$row < 1 || $row > [llength $rows]} { error "no row $row in $table" }
lassign [split [lindex $rows [expr {$row - 1}]] \t] file number operator check original changed located

set path [file join $folder $file]
set stream [open $path]
set lines [split [read -nonewline $stream] \n]
close $stream

# Where to look
set first 0
set last [expr {[llength $lines] - 1}]
switch -regexp -matchvar match -- $located {
    {^text$} {}
    {^proc (\S+)$} {
        set name [lindex $match 1]
        set first -1
        for {set index 0} {$index < [llength $lines]} {incr index} {
            if {[regexp {^proc\s+(\S+)} [lindex $lines $index] -> found] && $found eq $name} {
                set first [expr {$index + 1}]
                break
            }
        }
        if {$first < 0} { error "row $row: no proc $name in $file" }
        for {set last $first} {$last < [llength $lines]} {incr last} {
            if {[string match "\}*" [lindex $lines $last]]} break
        }
    }
    default { error "row $row: no rule to locate its line ('$located'); give text or proc NAME" }
}

set found {}
for {set index $first} {$index <= $last && $index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq $original} { lappend found $index }
}
if {![llength $found]} { error "row $row: line not found in $file ($located): $original" }
if {[llength $found] > 1} {
    error "row $row: text occurs [llength $found] times in $file ($located), at lines [lmap index $found { expr {$index + 1} }]: $original"
}
set best [lindex $found 0]

regexp {^\s*} [lindex $lines $best] indent
set lines [lreplace $lines $best $best [expr {$changed eq "" ? "" : "$indent$changed"}]]
set stream [open $path w]
puts $stream [join $lines \n]
close $stream
puts "planted row $row ($operator) in $file line [expr {$best + 1}]"
