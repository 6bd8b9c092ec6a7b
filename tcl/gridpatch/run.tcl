# The whole job on the loaded design

namespace eval gridpatch::job {
    variable log ""
    variable started 0
    variable out ""
    variable work ""
    variable written {}
    variable final_figures {}
    variable instances {}
    variable levels {}
    variable drc {}
    variable feeds {}
    variable costs {}
    # Rails and feed points of the end connectivity check made beside the router's checker
    variable ahead {}
    # The final extraction made beside the router's checker, with the shapes it saw
    variable final_ahead {}
    # Round checks by extraction: on, the start's figures and slacks in the session, the SPEFs of the last
    # round that passed and the tool shapes that the last exact check saw
    variable verification {}
    # Timing judge: kit, margin, the start's extraction and its judged result, the end's, and the last failure
    variable judged {}
    # What the run knows so far, written out by a failed run too: the summary, the hot spots and those left out
    variable summary {}
    variable spots {}
    variable left_out {}
}

proc gridpatch::job::log {message} {
    variable log
    variable started
    set line [format "%8.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $message]
    if {$log ne ""} {
        puts $log $line
        flush $log
    }
    puts "gridpatch: $message"
}

proc gridpatch::job::elapsed {} {
    variable started
    expr {([clock milliseconds] - $started) / 1000.0}
}

proc gridpatch::job::output {name} {
    variable out
    variable written
    set path [file join $out $name]
    lappend written $path
    return $path
}

proc gridpatch::job::mv {volts} {
    format %.3f [expr {$volts * 1e3}]
}

proc gridpatch::job::peak_mb {} {
    if {[catch {open /proc/self/status} channel]} {
        return 0
    }
    set text [read $channel]
    close $channel
    if {[regexp {VmHWM:\s+(\d+)} $text - kb]} {
        return [expr {$kb / 1024}]
    }
    return 0
}

proc gridpatch::run {args} {
    # -dry and -no_timing may stand alone
    set words {}
    while {[llength $args]} {
        set args [lassign $args word]
        lappend words $word
        if {$word in {-dry -no_timing}} {
            if {[llength $args] && [string is boolean -strict [lindex $args 0]]} {
                set args [lassign $args value]
                lappend words $value
            } else {
                lappend words 1
            }
        } elseif {[string match -* $word] && [llength $args]} {
            set args [lassign $args value]
            lappend words $value
        }
    }
    set options [gridpatch::parse_options gridpatch::run $words \
        {-kit -drop_map -power -sources -out -rails -target -views -reference -settings -dry -no_timing} \
        {-kit -drop_map -power -sources -out}]
    set gridpatch::job::started [clock milliseconds]
    set out [file normalize [dict get $options -out]]
    file mkdir $out
    set gridpatch::job::out $out
    set gridpatch::job::written {}
    set gridpatch::job::work [file join $out work]
    file delete -force $gridpatch::job::work
    file mkdir $gridpatch::job::work
    foreach name {changes.tcl patched.odb patched.def hotspots.tsv summary.tsv timing.tsv rails_start rails_end} {
        file delete -force [file join $out $name]
    }
    set gridpatch::job::log [open [file join $out gridpatch.log] w]
    set gridpatch::job::summary {}
    set gridpatch::job::spots {}
    set gridpatch::job::left_out {}
    set gridpatch::job::ahead {}
    set gridpatch::job::final_ahead {}
    set state [dict create start_fingerprint {}]
    try {
        set result [gridpatch::job::body $options state]
    } on error {message details} {
        gridpatch::job::log "error: $message"
        set restored [gridpatch::job::rollback $state]
        if {[catch { gridpatch::job::evidence $message $restored } problem]} {
            gridpatch::job::log "the failed run's summary and hot-spot record could not be written: $problem"
        }
        close $gridpatch::job::log
        set gridpatch::job::log ""
        return -code error -errorinfo [dict get $details -errorinfo] $message
    }
    gridpatch::job::log "done in [format %.1f [gridpatch::job::elapsed]] s"
    close $gridpatch::job::log
    set gridpatch::job::log ""
    return $result
}

# Any failure takes every tool shape back in reverse order and removes the design outputs. The log, both
# connectivity reports, the summary and the hot-spot record stay as the evidence. Returns yes when the design is
# back at its start fingerprint, no when it is not and "" when no fingerprint was taken.
proc gridpatch::job::rollback {state} {
    variable written
    variable work
    if {[catch {
        gridpatch::edit::undo_all
        if {[gridpatch::timing::active]} {
            gridpatch::timing::clear_charges
        }
    } message]} {
        log "rollback: $message"
    }
    set restored ""
    set start [dict get $state start_fingerprint]
    if {$start ne {}} {
        set now [gridpatch::changes::fingerprint]
        if {[gridpatch::changes::identity $now] ne [gridpatch::changes::identity $start] || [dict get $now supply_shapes] != [dict get $start supply_shapes]} {
            log "rollback: the design differs from the start after every tool shape was taken back"
            set restored no
        } else {
            log "rollback: every tool shape was taken back and the design is at its start fingerprint"
            set restored yes
        }
    }
    # Children still at work (the router's checker, an extraction) are waited for before their folder goes
    catch {
        gridpatch::solver::wait_all [array names gridpatch::solver::running]
    }
    foreach path $written {
        file delete -force $path
    }
    file delete -force $work
    return $restored
}

# summary.tsv and hotspots.tsv of a failed run: why it failed, what it had measured, and each hot spot as the
# rollback left it, with the metal that was taken back
proc gridpatch::job::evidence {message restored} {
    variable out
    variable summary
    variable spots
    variable left_out
    set facts [dict create status failed error [string map {\t " " \n " "} $message]]
    if {$restored ne ""} {
        dict set facts restored $restored
    }
    dict for {key value} $summary {
        if {$key ni {status error restored}} {
            dict set facts $key $value
        }
    }
    dict set facts run_seconds [format %.1f [elapsed]]
    dict set facts peak_memory_mb [peak_mb]
    write_summary [file join $out summary.tsv] $facts

    set rows {}
    foreach spot $spots {
        set made [expr {[gridpatch::hotspots::field $spot straps] + [gridpatch::hotspots::field $spot vias]}]
        set counts [join [lmap {name count} [gridpatch::hotspots::field $spot reasons] {format "%s %d" $name $count}] {, }]
        if {$made} {
            set detail "[gridpatch::hotspots::field $spot straps] straps and [gridpatch::hotspots::field $spot vias] vias here were taken back, at [mv [gridpatch::hotspots::field $spot now]] mV"
        } else {
            set detail "no metal stood here when the run failed"
        }
        if {$counts ne ""} {
            append detail " (candidates turned down: $counts)"
        }
        foreach key {straps pads vias} {
            gridpatch::hotspots::set_field spot $key 0
        }
        gridpatch::hotspots::set_field spot now [gridpatch::hotspots::field $spot start]
        gridpatch::hotspots::set_field spot status left
        gridpatch::hotspots::set_field spot reason failed
        gridpatch::hotspots::set_field spot detail $detail
        lappend rows $spot
    }
    write_hotspots [file join $out hotspots.tsv] $rows $left_out
    log "wrote summary.tsv and hotspots.tsv of the failed run"
}

proc gridpatch::job::write_summary {path summary} {
    set channel [open $path w]
    puts $channel "key\tvalue"
    dict for {key value} $summary {
        puts $channel "$key\t$value"
    }
    close $channel
}

# The run's steps. RUN holds what one step hands to the next, from the start fingerprint that the
# rollback checks to the counts of batches.
proc gridpatch::job::body {options state_name} {
    upvar 1 $state_name run
    variable final_figures
    variable verification
    variable judged
    set final_figures {}
    set verification [dict create on 0]
    set judged {}
    set gridpatch::job::levels {}

    setup_kit run $options
    setup_timing run $options
    check_inputs run $options
    check_start run $options
    solve_start run
    check_start_rails run
    solve_start_finish run
    compare_start run
    set_targets run $options
    time_start run
    find_spots run
    rounds run
    end_checks run
    write_outputs run
}
