# Replayed database read back in a fresh process and compared with its change list, and its layout with the tool's
#   openroad -exit -no_init stages/replay.tcl   with REPLAY_ODB, REPLAY_CHANGES, REPLAY_KIT, REPLAY_OUT
#   tclsh stages/replay.tcl gds TOOL.gds REPLAY.gds
#
# The replay command compares the trailer before it writes. Here the written file itself is judged, so a fault in
# writing or reading the database is caught too. The start keys of the header must hold as well, because a replay
# adds supply metal and nothing else.

# GDS streams, record by record
#
# Only the dates of the library and its structures may differ
if {[llength $argv] && [lindex $argv 0] eq "gds"} {
    if {[llength $argv] != 3} {
        puts stderr "usage: tclsh replay.tcl gds TOOL.gds REPLAY.gds"
        exit 2
    }
    set data {}
    foreach path [lrange $argv 1 2] {
        set channel [open $path rb]
        lappend data [read $channel]
        close $channel
    }
    lassign $data tool replay
    set size [string length $tool]
    if {$size != [string length $replay]} {
        puts stderr "replay check: the streams differ in length ($size and [string length $replay] bytes)"
        exit 1
    }
    set position 0
    set dated 0
    while {$position < $size} {
        binary scan $tool @${position}SuSu length type
        if {$length < 4} {
            puts stderr "replay check: $length-byte record at byte $position of [lindex $argv 1]"
            exit 1
        }
        set last [expr {$position + $length - 1}]
        if {![string equal [string range $tool $position $last] [string range $replay $position $last]]} {
            # BGNLIB and BGNSTR
            if {$type != 0x0102 && $type != 0x0502} {
                puts stderr "replay check: the streams differ in a record of type [format 0x%04x $type] at byte $position"
                exit 1
            }
            incr dated
        }
        set position [expr {$last + 1}]

        # ENDLIB, then padding
        if {$type == 0x0400} {
            if {![string equal [string range $tool $position end] [string range $replay $position end]]} {
                puts stderr "replay check: the streams differ after the end of the library"
                exit 1
            }
            break
        }
    }
    if {$type != 0x0400} {
        puts stderr "replay check: [lindex $argv 1] ends without ENDLIB"
        exit 1
    }
    puts "replay check: the layouts are equal ($size bytes, $dated dated records differ)"
    exit 0
}

lappend auto_path [file join [file dirname [file dirname [file normalize [info script]]]] tcl]
package require gridpatch

set list [gridpatch::changes::parse $::env(REPLAY_CHANGES)]
set trailer [dict get $list trailer]
set start [dict get $list header fingerprint]

read_db $::env(REPLAY_ODB)
gridpatch::prepare $::env(REPLAY_KIT)
set replayed [gridpatch::changes::fingerprint]

# Shapes that carry the tool's origin
set tool_shapes 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        set property [odb::dbStringProperty_find $swire gridpatch]
        if {$property ne "NULL" && $property ne ""} {
            incr tool_shapes
        }
    }
}

set rows [list \
    [list tool_shapes [dict get $trailer -count] $tool_shapes] \
    [list supply_shapes [dict get $trailer -supply_shapes] [dict get $replayed supply_shapes]] \
    [list supply_hash [dict get $trailer -supply_hash] [dict get $replayed supply]]]
foreach key {die tech units instances signal} {
    lappend rows [list $key [dict get $start $key] [dict get $replayed $key]]
}

set out [open $::env(REPLAY_OUT) w]
puts $out [join {item change_list replayed verdict} "\t"]
set failures 0
foreach row $rows {
    lassign $row item expected found
    set verdict [expr {$expected eq $found ? "same" : "DIFFERS"}]
    if {$verdict ne "same"} {
        incr failures
    }
    puts $out [join [list $item $expected $found $verdict] "\t"]
    puts [format "%-14s %-8s %s" $item $verdict $found]
}
close $out
if {$failures} {
    puts stderr "replay check: $failures items of $::env(REPLAY_ODB) differ from $::env(REPLAY_CHANGES)"
    exit 1
}
