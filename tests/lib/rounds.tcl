# Whole runs in the background, their logs read round by round, and a small
# block for the reach of the capacitance estimate

namespace eval rounds {}

# Background runs
#
# Each run is a fresh openroad on the asap7_method case under a hard
# time-out. A shell around it writes the exit status, so a killed or crashed
# child still ends the wait, and its missing answer reads as a run that did
# not end. A preamble, when given, runs after the package is loaded and
# before the run.

proc rounds::launch {name options kill_seconds {preamble ""}} {
    set file [harness::scratch $name.run.tcl]
    set answer [harness::scratch $name.result]
    set status [harness::scratch $name.status]
    file delete $answer $status
    set script [list source [harness::repo tests lib harness.tcl]]\n
    append script [list set harness::scratch [harness::scratch]]\n
    append script {lappend ::auto_path [harness::repo tcl]} \n
    append script {package require gridpatch} \n
    append script $preamble\n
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
    set command "timeout -k 10 $kill_seconds openroad -exit -no_init -no_splash -threads 1 '$file'\
        > '[harness::scratch $name.log]' 2>&1; echo \$? > '$status'"
    exec sh -c $command &
    return $name
}

# Waits for a launched run and returns dict seconds, code and message
proc rounds::collect {name kill_seconds} {
    set status [harness::scratch $name.status]
    set answer [harness::scratch $name.result]
    set deadline [expr {[clock seconds] + $kill_seconds + 30}]
    while {![file exists $status] && [clock seconds] < $deadline} {
        after 2000
    }
    if {![file exists $answer]} {
        set tail [string range [harness::read_text [harness::scratch $name.log]] end-400 end]
        return [list seconds - code killed message "no answer from the run: $tail"]
    }
    harness::read_text $answer
}

# summary.tsv as a dict
proc rounds::summary {out} {
    set values {}
    set lines [split [string trim [harness::read_text [file join $out summary.tsv]]] \n]
    if {[lindex $lines 0] ne "key\tvalue"} {
        error "summary.tsv starts with [lindex $lines 0]"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 2} { error "summary.tsv row $line" }
        dict set values {*}$fields
    }
    return $values
}

# The messages of gridpatch.log without their times
proc rounds::messages {out} {
    set found {}
    foreach line [split [string trimright [harness::read_text [file join $out gridpatch.log]] \n] \n] {
        if {![regexp {^\s*[0-9.]+ s  (.*)$} $line - message]} {
            error "gridpatch.log line without a time: $line"
        }
        lappend found $message
    }
    return $found
}

proc rounds::first {messages pattern} {
    lsearch -glob $messages $pattern
}

# Rounds as the log tells them
#
# Each round is a dict: check (passed or failed), figures (the text after
# "round extraction:", empty for a failed round) and batches, the removed or
# kept batches that follow the check. A batch is a dict with number, net,
# outcome, reason, next (the size of the hot spot's next batch), named (1
# when the removal names a net that grew by so many fF on a layer) and the
# attempt that made it, which is {spot committed made}: the hot spot's
# position, the straps committed and those left after the estimate took
# some out.

proc rounds::rounds {messages} {
    set result {}
    set round {}
    set attempts {}
    set last ""
    foreach message $messages {
        if {[regexp {^hot spot (\S+) of (\S+) at \S+ mV: \d+ candidates, (\d+) committed} $message - spot net committed]} {
            dict set attempts $net [list $spot $committed $committed]
            set last $net
        } elseif {[regexp {^timing: strap } $message]} {
            if {$last eq ""} { error "a strap taken out before any hot spot: $message" }
            lassign [dict get $attempts $last] spot committed made
            dict set attempts $last [list $spot $committed [expr {$made - 1}]]
        } elseif {[regexp {^round extraction: (.*)$} $message - figures]} {
            if {[llength $round]} { lappend result $round }
            set round [dict create check passed figures $figures batches {}]
        } elseif {[regexp {^the round's extraction times worse than the start's} $message]} {
            if {[llength $round]} { lappend result $round }
            set round [dict create check failed figures {} batches {}]
        } elseif {[regexp {^batch (\d+) on (\S+)(?: at \S+)? (kept|removed)(.*)$} $message - number net outcome rest]} {
            if {![llength $round]} continue
            set batch [dict create number $number net $net outcome $outcome reason {} next {} named 0 \
                attempt [expr {[dict exists $attempts $net] ? [dict get $attempts $net] : {}}]]
            if {$outcome eq "removed"} {
                if {![regexp {^: (\S+) \((.*)\); next batch (\d+) straps$} $rest - reason detail next]} {
                    error "removed batch line not understood: $message"
                }
                dict set batch reason $reason
                dict set batch next $next
                dict set batch named [regexp { \+[0-9.]+ fF on \S+} $detail]
            }
            dict with round { lappend batches $batch }
        }
    }
    if {[llength $round]} { lappend result $round }
    return $result
}

# The hot-spot attempts of a net, in order, as {spot committed}
proc rounds::attempts {messages net} {
    set found {}
    foreach message $messages {
        if {[regexp {^hot spot (\S+) of (\S+) at \S+ mV: \d+ candidates, (\d+) committed} $message - spot owner committed]
            && $owner eq $net} {
            lappend found [list $spot $committed]
        }
    }
    return $found
}

# Index of a batch's own hot-spot attempt among the net's attempts: the
# attempts of the net before its removal line
proc rounds::attempts_before {messages net number} {
    set count 0
    foreach message $messages {
        if {[regexp "^batch $number on " $message]} { return $count }
        if {[regexp {^hot spot \S+ of (\S+) at } $message - owner] && $owner eq $net} { incr count }
    }
    error "no batch $number in the log"
}

# Whether any batch of a round was turned down for straps that a grown net names
proc rounds::names_straps {round} {
    foreach batch [dict get $round batches] {
        if {[dict get $batch named]} { return 1 }
    }
    return 0
}

# Whether the batches stop at a limit after the given batch
proc rounds::stops_after {messages number} {
    set batch [lsearch -regexp $messages "^batch $number on "]
    set stop [lsearch -glob $messages {stopping at the *}]
    expr {$batch >= 0 && $stop > $batch}
}

# Figure keys that are worse at the end than at the start, beyond a
# thousandth of a picosecond (the summary gives three decimals)
proc rounds::worse_end {summary} {
    set worse {}
    set count 0
    dict for {key start} $summary {
        if {![regexp {^extracted_start_(.*)$} $key - figure]} continue
        incr count
        if {![dict exists $summary extracted_end_$figure]} {
            lappend worse "no extracted_end_$figure"
            continue
        }
        set end [dict get $summary extracted_end_$figure]
        if {$end < $start - 0.001} { lappend worse "$figure $start -> $end" }
    }
    if {!$count} { return "no extracted_start figures" }
    return $worse
}

# A run's written design timed afresh
#
# A child extracts OUT/patched.odb with OpenRCX at every corner of the views
# and times it in the judge's own sessions, as a run times its start. Returns
# dict CORNER {KEY ps}.
proc rounds::fresh_judge {out views} {
    set odb [file join $out patched.odb]
    if {![file exists $odb]} { error "no $odb" }
    set work [harness::scratch fresh_[file tail $out]]
    file delete -force $work
    set script [string map [list @VIEWS@ [list $views] @KIT@ [list [harness::kit_file asap7]] \
        @ODB@ [list $odb] @WORK@ [list $work]] {
        set views [gridpatch::timing::read_views @VIEWS@]
        set kit [gridpatch::kit::load @KIT@]
        set cut_ohms {}
        dict for {layer ohms} [gridpatch::solver::resistances $kit] {
            if {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} { dict set cut_ohms $layer $ohms }
        }
        set gridpatch::timing::views $views
        set spefs [gridpatch::timing::extract_finish \
            [gridpatch::timing::extract_spawn $kit [file join @WORK@ extract] fresh @ODB@ $cut_ohms]]
        gridpatch::judge::figures [gridpatch::judge::finish \
            [gridpatch::judge::spawn $views @ODB@ $spefs [file join @WORK@ judge] fresh]]
    }]
    harness::child $odb $script
}

# Rows of one stage of a run's timing.tsv: dict CORNER {KEY VALUE}
proc rounds::timing_stage {out stage} {
    set path [file join $out timing.tsv]
    set lines [split [string trimright [harness::read_text $path] \n] \n]
    if {[lindex $lines 0] ne "stage\tcorner\tkey\tvalue"} {
        error "timing.tsv starts with [lindex $lines 0]"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4} { error "timing.tsv row $line" }
        lassign $fields name corner key value
        if {$name eq $stage} { dict set rows $corner $key $value }
    }
    return $rows
}

# Where a run's end figures and a fresh judge's differ at 0.001 ps, or a
# figure of either is missing
proc rounds::end_against_fresh {out fresh} {
    set written [timing_stage $out end]
    if {![dict size $fresh]} { return "the fresh judge gave no figures" }
    if {![dict size $written]} { return "timing.tsv has no end figures" }
    set faults {}
    foreach corner [lsort -unique [concat [dict keys $fresh] [dict keys $written]]] {
        foreach key {setup_worst_ps setup_tns_ps hold_worst_ps hold_tns_ps} {
            if {![dict exists $fresh $corner $key]} {
                lappend faults "no fresh $key at $corner"
            } elseif {![dict exists $written $corner $key]} {
                lappend faults "no end $key at $corner in timing.tsv"
            } else {
                set ours [dict get $written $corner $key]
                set theirs [dict get $fresh $corner $key]
                if {round($ours * 1000) != round($theirs * 1000)} {
                    lappend faults "$key $corner $ours in timing.tsv, $theirs fresh"
                }
            }
        }
    }
    return $faults
}

# Reach of the estimate
#
# Each column of the block holds one M7 strap site with the wiring around it,
# 10 um from the next, so no column's wires reach another's strap. Signal
# shapes wider than a route (the ones between strap and wire) are special
# wires of a signal net, which the index files as signal wiring.

proc rounds::reach_case {} {
    case::begin asap7 rounds_reach 80000 20000

    foreach name {open_m4 shielded_m4 under_m5 between_m5 under_m6 between_m6 full_m3 half_m3 far_m2} {
        case::net $name
    }

    # Column 1: an M4 wire, nothing on M5 and M6
    case::route open_m4 M4 {1000 10000 9000 10000}

    # Column 2: the same, an M6 supply shape over the crossing
    case::route shielded_m4 M4 {11000 10000 19000 10000}
    case::stripe VDD M6 14500 9500 15500 10500

    # Columns 3 and 4: the same, a signal shape on M5 or M6 over the crossing
    case::route under_m5 M4 {21000 10000 29000 10000}
    case::stripe between_m5 M5 24500 9500 25500 10500
    case::route under_m6 M4 {31000 10000 39000 10000}
    case::stripe between_m6 M6 34500 9500 35500 10500

    # Columns 5 and 6: an M3 wire along the strap, fully and half under it
    case::route full_m3 M3 {45000 3000 45000 13000}
    case::route half_m3 M3 {55000 3000 55000 13000}

    # Column 7: an M2 wire, five layers under the strap
    case::route far_m2 M2 {61000 10000 69000 10000}
    return [ord::get_db_block]
}

# Strap records over each column, 0.16 um wide; the strap of column 6 ends
# halfway along the M3 wire below it
proc rounds::reach_straps {} {
    dict create \
        open {1 M7 4920 2000 5080 18000 tool VDD list:1} \
        shielded {2 M7 14920 2000 15080 18000 tool VDD list:2} \
        between_m5 {3 M7 24920 2000 25080 18000 tool VDD list:3} \
        between_m6 {4 M7 34920 2000 35080 18000 tool VDD list:4} \
        full_m3 {5 M7 44920 2000 45080 14000 tool VDD list:5} \
        half_m3 {6 M7 54920 2000 55080 8000 tool VDD list:6} \
        far_m2 {7 M7 64920 2000 65080 18000 tool VDD list:7}
}

# Loads of one strap record as a dict rounded to 1e-6 fF, nets in order
proc rounds::loads {record} {
    set loads [gridpatch::timing::loads [list $record] {VDD VSS}]
    set result {}
    foreach name [lsort [dict keys $loads]] {
        set value [dict get $loads $name]
        if {$value != 0} { lappend result $name [format %.6f $value] }
    }
    return $result
}

# Length of a net's M3 wire that lies under a strap record, read from the
# database
proc rounds::length_under {net record} {
    lassign $record - - xlo ylo xhi yhi
    set total 0
    foreach line [harness::signal_shapes] {
        lassign [split $line] owner layer left bottom right top
        if {$owner ne $net || $layer ne "M3"} continue
        if {$left >= $xhi || $right <= $xlo} continue
        incr total [expr {max(0, min($top, $yhi) - max($bottom, $ylo))}]
    }
    return $total
}
