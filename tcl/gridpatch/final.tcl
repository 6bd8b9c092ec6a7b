# Final checks: timing after the edits, connectivity and the outputs

# Whether an extraction has timed exactly the tool shapes that stand
proc gridpatch::job::verified {} {
    variable verification
    if {![dict exists $verification on] || ![dict get $verification on]} {
        return 0
    }
    expr {[lsort [gridpatch::edit::live]] eq [lsort [dict get $verification live]]}
}

proc gridpatch::job::verified_figures {} {
    variable verification
    variable judged
    set end [expr {[dict exists $verification end_figures] ? [dict get $verification end_figures] : [dict get $verification figures]}]
    set result [expr {[dict exists $verification end_result] ? [dict get $verification end_result] : [dict get $judged start]}]
    set_final_figures [dict get $verification figures] $end $result
}

# Summary figures: the session's on the start's extraction and the end's, and the judge's on both
proc gridpatch::job::set_final_figures {start end result} {
    variable final_figures
    variable judged
    dict set judged end $result
    set final_figures {}
    foreach {name values} [list extracted_start $start extracted_end $end \
        judged_start [gridpatch::judge::figures [dict get $judged start]] judged_end [gridpatch::judge::figures $result]] {
        dict for {corner entries} $values {
            dict for {key value} $entries {
                dict set final_figures ${name}_${key}_$corner $value
            }
        }
    }
}

# timing.tsv: the judge's figures of the start and the end, and the findings of the last judge that failed
proc gridpatch::job::write_timing {path} {
    variable judged
    set channel [open $path w]
    puts $channel "stage\tcorner\tkey\tvalue"
    foreach stage {start end} {
        if {![dict exists $judged $stage]} continue
        dict for {corner figures} [gridpatch::judge::figures [dict get $judged $stage]] {
            dict for {key value} $figures {
                puts $channel [join [list $stage $corner $key $value] \t]
            }
        }
    }
    if {[dict exists $judged failed]} {
        lassign [dict get $judged failed] tag findings
        foreach finding $findings {
            set text [string map {\t " " \n " "} "[dict get $finding kind] [dict get $finding text]"]
            puts $channel [join [list $tag [dict get $finding corner] finding $text] \t]
        }
    }
    close $channel
}

# Final timing: the judge times the extraction against the start's, with the whole verdict, and the straps that
# its findings name are taken out until it passes. Returns 1 when shapes were taken out.
proc gridpatch::job::final_timing {kit settings rails start_spefs cut_ohms spots_name rail_name units_name} {
    upvar 1 $spots_name spots $rail_name rail_state $units_name units
    variable work
    variable verification
    variable judged
    set checked [expr {[dict exists $verification on] && [dict get $verification on]}]
    if {$checked} {
        set figures_start [dict get $verification figures]
        set slacks_start [dict get $verification slacks]
    } else {
        lassign [gridpatch::timing::annotate $start_spefs] figures_start slacks_start
        log "start extraction: $figures_start"
    }
    set repaired 0
    set passes [expr {[dict exists $settings repair_passes] ? [dict get $settings repair_passes] : 8}]
    set limit [expr {[dict exists $settings time_limit_min] ? 60.0 * [dict get $settings time_limit_min] : Inf}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        guard $limit "in pass $pass of the final timing check"
        set odb [file join $work final$pass.odb]
        set pass_started [elapsed]
        set ahead [expr {$pass == 1 ? [final_ahead_take] : {}}]
        if {[llength $ahead]} {
            lassign $ahead odb spefs
        } else {
            write_db $odb
            set spefs [gridpatch::timing::extract_finish [gridpatch::timing::extract_spawn $kit [file join $work extract] final$pass $odb $cut_ohms]]
        }
        lassign [judge_copy $odb $spefs final$pass] result findings figures
        file delete -force $odb
        set pass_seconds [expr {[elapsed] - $pass_started}]
        log "extraction after the edits (pass $pass): $figures"
        log "judged after the edits (pass $pass): [judged_text $result]"
        if {![llength $findings]} {
            break
        }
        log "the judge finds the design worse than the start: [findings_text $findings]"
        if {![llength $units]} {
            error "gridpatch: the judge finds the design worse than the start with no tool shape left ([findings_text $findings])"
        }
        lassign [named $units $result $findings $spefs] named facts neighbours
        set culprits [dict keys $named]
        dict for {index reason} $named {
            log "  [label [dict get [lindex $units $index] key]]: [named_text $reason]"
        }
        if {![llength $culprits]} {
            set culprits [gridpatch::repair::near_paths $facts $neighbours]
            log "no strap is named, so the [llength $culprits] straps within reach of the worsened paths go"
        }
        set revert 0
        if {$pass >= $passes - 1} {
            # The repair has not converged within its passes. The design goes back to the last shapes that a
            # round's judge passed where they all stand, and to the start otherwise.
            set culprits [lsearch -all $units *]
            if {$checked} {
                set standing [dict create]
                foreach id [gridpatch::edit::live] {
                    dict set standing $id 1
                }
                set checked_ids [dict get $verification live]
                set gone 0
                foreach id $checked_ids {
                    if {![dict exists $standing $id]} {
                        incr gone
                    }
                }
                if {!$gone} {
                    set kept_ids [dict create]
                    foreach id $checked_ids {
                        dict set kept_ids $id 1
                    }
                    set culprits {}
                    for {set index 0} {$index < [llength $units]} {incr index} {
                        foreach id [dict get [lindex $units $index] ids] {
                            if {![dict exists $kept_ids $id]} {
                                lappend culprits $index
                                break
                            }
                        }
                    }
                    set revert 1
                }
            }
        } elseif {![llength $culprits]} {
            # Nothing lies near those paths, so the newest goes, as the only move left
            set culprits [list [expr {[llength $units] - 1}]]
        }
        set culprits [with_dependents $units $culprits]
        foreach index [lsort -integer -decreasing $culprits] {
            set unit [lindex $units $index]
            undo_ids [dict get $unit ids]
            set spot_index [dict get $unit spot]
            set spot [lindex $spots $spot_index]
            gridpatch::hotspots::add spot straps [expr {-[dict get $unit straps]}]
            gridpatch::hotspots::add spot pads [expr {-[dict get $unit pads]}]
            gridpatch::hotspots::add spot vias [expr {-[dict get $unit vias]}]
            gridpatch::hotspots::mark spot [dict get $unit key] timing_backout
            gridpatch::hotspots::turned_down spot timing_backout
            if {![standing $spot]} {
                gridpatch::hotspots::set_field spot status left
                gridpatch::hotspots::set_field spot reason timing_backout
                gridpatch::hotspots::set_field spot detail "its straps were named by the judge's findings: [dict get [lindex $findings 0] text]"
            }
            lset spots $spot_index $spot
            set units [lreplace $units $index $index]
        }
        log "took out [llength $culprits] straps with their vias for [llength $findings] findings"
        set repaired 1
        if {$revert && [verified]} {
            # The shapes that stand are those of the last round that passed, so its judge stands for them
            set figures [dict get $verification end_figures]
            set result [dict get $verification end_result]
            set spefs [dict get $verification passed]
            gridpatch::timing::annotate $spefs
            set findings {}
            log "back to the shapes of the last round that passed, whose judge stands for the design"
            break
        }
        if {![llength [gridpatch::edit::live]]} {
            # With no tool shape left the design is the start, so the start's judge stands for it
            lassign [gridpatch::timing::annotate $start_spefs] figures slacks
            set result [dict get $judged start]
            set spefs $start_spefs
            set findings {}
            log "no tool shape is left, so the start's extraction stands for the design"
            break
        }
    }
    if {[llength $findings]} {
        error "gridpatch: the judge still finds the design worse than the start after the repair ([findings_text $findings])"
    }
    # Later batches are screened on this extraction, against the start's own
    set gridpatch::timing::start $slacks_start
    set gridpatch::timing::figures_start $figures_start
    if {$checked} {
        set_passed $spefs
        dict set verification live [gridpatch::edit::live]
        dict set verification end_figures $figures
        dict set verification end_result $result
    }
    set_final_figures $figures_start $figures $result
    return $repaired
}

# The final extraction, made from the checker's copy while the checker runs: the MB it takes, or 0 when no final
# timing is due or the extraction's size is not known yet
proc gridpatch::job::final_ahead_mb {} {
    variable verification
    if {![gridpatch::timing::active] || ![dict exists $verification on] || ![dict get $verification on] || [verified]} {
        return 0
    }
    return $gridpatch::timing::extract_mb
}

proc gridpatch::job::final_ahead_spawn {odb} {
    variable verification
    variable final_ahead
    variable work
    set check [gridpatch::timing::extract_spawn [dict get $verification kit] [file join $work extract] final.ahead $odb \
        [dict get $verification cut_ohms]]
    set final_ahead [dict create odb $odb check $check shapes [gridpatch::connect::state {} {}]]
}

# The extraction made ahead, {ODB SPEFS}, where the tool shapes are still those it saw, else {}
proc gridpatch::job::final_ahead_take {} {
    variable final_ahead
    if {![dict exists $final_ahead shapes] || [dict get $final_ahead shapes] ne [gridpatch::connect::state {} {}]} {
        final_ahead_drop
        return {}
    }
    set ahead $final_ahead
    set final_ahead {}
    list [dict get $ahead odb] [gridpatch::timing::extract_finish [dict get $ahead check]]
}

# An extraction made ahead and not used is waited for and removed
proc gridpatch::job::final_ahead_drop {} {
    variable final_ahead
    if {![dict exists $final_ahead check]} {
        return
    }
    set check [dict get $final_ahead check]
    gridpatch::solver::wait_all [dict get $check pipes]
    dict for {key spef} [dict get $check jobs] {
        file delete -force $spef $spef.raw
    }
    file delete -force [dict get $final_ahead odb]
    set final_ahead {}
}

# The end's connectivity, checked in this process while the router's checker runs in its children. It stands
# for the end check while the shapes stay as they are.
proc gridpatch::job::end_connectivity_ahead {} {
    variable ahead
    if {![dict exists $ahead rails]} {
        return
    }
    set started [elapsed]
    gridpatch::connect::check_ahead [dict get $ahead rails] [dict get $ahead sources]
    log "end connectivity checked beside the router's checker in [format %.1f [expr {[elapsed] - $started}]] s"
}

# Final connectivity and current density
proc gridpatch::job::end_checks {run_name} {
    upvar 1 $run_name run
    variable summary
    set rails [dict get $run rails]
    set rail_state [dict get $run rail_state]
    set spent [dict get $run spent]
    foreach net $rails {
        dict set summary end_mv_$net [mv [dict get $rail_state $net worst]]
    }

    drc_settle
    set step_started [elapsed]
    set end_rails [gridpatch::connect::check $rails [dict get $run sources]]
    # The end's report stays on failure, since its chains name the shapes that made a new short
    gridpatch::connect::write_report $end_rails $rails [file join $gridpatch::job::out rails_end]
    dict set spent connectivity [expr {[elapsed] - $step_started}]
    dict set run spent $spent
    set shorts [dict get $run shorts]
    set opens [dict get $run opens]
    set end_shorts [llength [dict get $end_rails shorts]]
    set end_opens [llength [dict get $end_rails opens]]
    log "end connectivity: $end_shorts shorts, $end_opens opens (rails_end/)"
    if {$end_shorts > $shorts || $end_opens > $opens} {
        error "gridpatch: the tool's shapes made [expr {$end_shorts - $shorts}] shorts and [expr {$end_opens - $opens}] opens (see rails_end/rails.rpt)"
    }
    foreach net $rails {
        set count [llength [dict get $rail_state $net em]]
        dict set summary em_start_$net [dict get $rail_state $net em_start]
        dict set summary em_end_$net $count
        if {$count > [dict get $rail_state $net em_start]} {
            error "gridpatch: $net has $count segments above the current density limit, [dict get $rail_state $net em_start] at the start"
        }
    }
}

# Summary figures, then the change list, the patched design and the records. Returns the summary.
proc gridpatch::job::write_outputs {run_name} {
    upvar 1 $run_name run
    variable summary
    variable spots
    variable left_out
    variable verification
    variable work
    set spent [dict get $run spent]
    set live [gridpatch::edit::live]
    lassign [shape_counts $live] straps pads vias
    dict set summary straps $straps
    dict set summary pads $pads
    dict set summary vias $vias
    dict set summary batches [dict get $run batches]
    dict set summary batches_kept [dict get $run kept]
    dict set summary batches_removed [dict get $run removed]
    if {[dict get $verification on]} {
        foreach key {checks failures} {
            dict set summary round_$key [expr {[dict exists $verification $key] ? [dict get $verification $key] : 0}]
        }
    }
    dict for {corner values} [dict get $run figures_start] {
        dict for {key value} $values {
            dict set summary start_${key}_$corner $value
        }
    }
    foreach {key value} [dict get $gridpatch::job::final_figures] {
        dict set summary $key $value
    }
    if {[dict get $run timing_on]} {
        write_timing [output timing.tsv]
    }
    set times $gridpatch::solver::times
    dict set summary solves [llength $times]
    if {[llength $times]} {
        dict set summary solve_seconds_mean [format %.1f [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 3 }]] / [llength $times]}]]
        dict set summary solve_seconds_max [format %.1f [tcl::mathfunc::max {*}[lmap entry $times { lindex $entry 3 }]]]
    }

    set step_started [elapsed]
    set used [dict merge [dict get $run settings] [dict create dry [dict get $run dry] targets [list {*}[dict get $run passed]] \
        margin_pct [format %.3f [dict get $run difference]]]]
    gridpatch::changes::write [output changes.tcl] $used
    write_db [output patched.odb]
    write_def [output patched.def]
    write_hotspots [file join $gridpatch::job::out hotspots.tsv] $spots $left_out
    dict set spent outputs [expr {[elapsed] - $step_started}]
    log "final checks took [format %.0f [tcl::mathop::+ {*}[dict values $spent]]] s against [format %.0f [dict get $run budget total]] s budgeted: [spent_text $spent]"
    dict set summary run_seconds [format %.1f [elapsed]]
    dict set summary peak_memory_mb [peak_mb]
    write_summary [file join $gridpatch::job::out summary.tsv] $summary
    file delete -force $work
    log "wrote [llength $live] shapes ($straps straps, $pads pads, $vias vias) to changes.tcl, patched.odb and patched.def"
    return $summary
}

proc gridpatch::job::write_hotspots {path spots left_out} {
    set all [lsort -command gridpatch::job::by_start [concat $spots $left_out]]
    set channel [open $path w]
    puts $channel [join {rank net xlo ylo xhi yhi tiles start_mv end_mv straps vias action reason detail} \t]
    set rank 0
    foreach spot $all {
        incr rank
        lassign [gridpatch::hotspots::field $spot box] xlo ylo xhi yhi
        set action [expr {[gridpatch::hotspots::field $spot status] eq "patched" && [standing $spot] ? "patched" : "left"}]
        set reason [expr {$action eq "patched" ? [gridpatch::hotspots::field $spot reason ""] : [gridpatch::hotspots::field $spot reason no_gain]}]
        set detail [string map {\t { } \n { }} [gridpatch::hotspots::field $spot detail]]
        set counts [join [lmap {name count} [gridpatch::hotspots::field $spot reasons] {format "%s %d" $name $count}] {, }]
        if {$action eq "patched"} {
            set detail [expr {$counts eq "" ? "" : "candidates turned down: $counts"}]
        } elseif {$detail eq ""} {
            set detail $counts
        }
        puts $channel [join [list $rank [gridpatch::hotspots::field $spot net] \
            {*}[lmap value [list $xlo $ylo $xhi $yhi] { format %.3f [gridpatch::tech::dbu2um $value] }] \
            [llength [gridpatch::hotspots::field $spot tiles]] [mv [gridpatch::hotspots::field $spot start]] [mv [gridpatch::hotspots::field $spot now]] \
            [gridpatch::hotspots::field $spot straps] [gridpatch::hotspots::field $spot vias] $action $reason $detail] \t]
    }
    close $channel
}

proc gridpatch::job::by_start {a b} {
    set sa [gridpatch::hotspots::field $a start]
    set sb [gridpatch::hotspots::field $b start]
    if {$sa != $sb} { return [expr {$sa > $sb ? -1 : 1}] }
    gridpatch::hotspots::compare $a $b
}
