# SPEF files, strap units and a timed run for the final repair's tests

namespace eval repair {
    variable spefs 0
}

# SPEF text with one driver and one load a net
#
# NETS is a list of {NAME TOTAL}, TOTAL in the file's own unit. Names are
# written as SPEF spells them (a\[3\]). With MAPPED the nets and instances go
# through *NAME_MAP, else they are written out in full.
proc repair::spef_text {unit nets {mapped 1}} {
    set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"asap7_method\"\n*DATE \"Thu Jan  1 00:00:00 1970\"\n"
    append text "*VENDOR \"gridpatch tests\"\n*PROGRAM \"hand\"\n*VERSION \"1.0\"\n"
    append text "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
    append text "*T_UNIT 1 PS\n*C_UNIT $unit\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"

    set map {}
    set number 0
    foreach entry $nets {
        set name [lindex $entry 0]
        dict set map $name [incr number]
        dict set map ${name}_drv [incr number]
        dict set map ${name}_load [incr number]
    }
    if {$mapped} {
        append text "*NAME_MAP\n"
        dict for {name id} $map { append text "*$id $name\n" }
        append text \n
    }

    foreach entry $nets {
        lassign $entry name total
        if {$mapped} {
            set net *[dict get $map $name]
            set driver *[dict get $map ${name}_drv]
            set load *[dict get $map ${name}_load]
        } else {
            set net $name
            set driver ${name}_drv
            set load ${name}_load
        }
        set half [expr {$total / 2.0}]
        append text "*D_NET $net $total\n*CONN\n*I $driver:Y O *D INVx1_ASAP7_75t_R\n*I $load:A I *L 0.5\n"
        append text "*CAP\n1 $net:1 $half\n2 $net:2 $half\n"
        append text "*RES\n1 $driver:Y $net:1 10.0\n2 $net:1 $net:2 12.5\n3 $net:2 $load:A 10.0\n*END\n\n"
    }
    return $text
}

# Each file gets its own name, since the reader keeps totals by path, size and time of change
proc repair::spef_file {text} {
    variable spefs
    harness::write_text [harness::scratch spef[incr spefs].spef] $text
}

proc repair::spef {unit nets {mapped 1}} {
    spef_file [spef_text $unit $nets $mapped]
}

# Growth rounded to a thousandth of a fF, so results compare as text
proc repair::rounded {grown} {
    set result {}
    dict for {corner nets} $grown {
        set row {}
        foreach name [lsort [dict keys $nets]] {
            lappend row $name [format %.3f [dict get $nets $name]]
        }
        lappend result $corner $row
    }
    return $result
}

# A strap unit as the run keeps it, with one record a shape in the tool's own record form
proc repair::unit {args} {
    set records {}
    set id 900000
    foreach {layer rect} $args {
        lappend records [list [incr id] $layer {*}$rect tool VDD list:$id]
    }
    dict create net VDD records $records
}

# Layers on which the database holds a wire or via of NET within DISTANCE of the box, read from the
# database rather than the index
proc repair::net_layers_near {net box distance} {
    lassign $box xlo ylo xhi yhi
    set grown [list [expr {$xlo - $distance}] [expr {$ylo - $distance}] [expr {$xhi + $distance}] [expr {$yhi + $distance}]]
    set layers {}
    foreach line [harness::signal_shapes] {
        set fields [split $line]
        if {[lindex $fields 0] ne $net} continue
        if {[harness::overlaps [lrange $fields 2 5] $grown]} { lappend layers [lindex $fields 1] }
    }
    lsort -unique $layers
}

# A whole run in a child under a hard time-out
#
# The child writes its own elapsed time and outcome. When the time-out kills
# it the answer file is missing, which the caller reports as a run that did
# not end.
proc repair::timed_run {options kill_seconds} {
    set file [harness::scratch timed_run.tcl]
    set answer [harness::scratch timed_run.result]
    file delete $answer
    set script [list source [harness::repo tests lib harness.tcl]]\n
    append script [list set harness::scratch [harness::scratch]]\n
    append script {lappend ::auto_path [harness::repo tcl]} \n
    append script {package require gridpatch} \n
    append script [list harness::load asap7_method]\n
    append script [list set options $options]\n
    append script [list set answer $answer]\n
    append script {
        set started [clock milliseconds]
        set code [catch { gridpatch::run {*}$options } message]
        set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
        harness::write_text $answer [list seconds $seconds code $code message $message]
    }
    harness::write_text $file $script
    set started [clock milliseconds]
    catch { exec timeout -k 10 $kill_seconds openroad -exit -no_init -no_splash -threads 1 $file >& [harness::scratch timed_run.log] }
    set wall [expr {([clock milliseconds] - $started) / 1000.0}]
    if {![file exists $answer]} {
        return [list seconds $wall code killed message "no answer after $wall s"]
    }
    harness::read_text $answer
}
