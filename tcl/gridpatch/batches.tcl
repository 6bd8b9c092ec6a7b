# Batches of straps and the rounds that judge them

# Straps, pads and vias among tool shape ids
proc gridpatch::job::shape_counts {ids} {
    set straps 0
    set pads 0
    set vias 0
    foreach id $ids {
        lassign [gridpatch::edit::shape $id] kind net layer rect extra
        if {$kind eq "via"} {
            incr vias
        } elseif {$extra eq "pad"} {
            incr pads
        } else {
            incr straps
        }
    }
    list $straps $pads $vias
}

# Indices of the units that land on shapes of the given units, and of those that land on theirs
proc gridpatch::job::with_dependents {units indices} {
    set result $indices
    set queue $indices
    while {[llength $queue]} {
        set queue [lassign $queue index]
        set owned [dict create]
        foreach record [dict get [lindex $units $index] records] {
            dict set owned [lindex $record 0] 1
        }
        for {set other 0} {$other < [llength $units]} {incr other} {
            if {$other in $result} continue
            foreach id [dict get [lindex $units $other] depends] {
                if {[dict exists $owned $id]} {
                    lappend result $other
                    lappend queue $other
                    break
                }
            }
        }
    }
    lsort -integer -unique $result
}

# Whether any shape of a hot spot's kept batches still stands; a crossing upgrade has vias and pads only
proc gridpatch::job::standing {spot} {
    expr {[gridpatch::hotspots::field $spot straps] + [gridpatch::hotspots::field $spot vias] > 0}
}

# A unit's name in the log, from its candidate key
proc gridpatch::job::label {key} {
    if {[lindex $key 3] eq "upgrade"} {
        lassign $key cut x y
        return [format "upgrade of %s at %.3f, %.3f" $cut [gridpatch::tech::dbu2um $x] [gridpatch::tech::dbu2um $y]]
    }
    format "strap %s at %.3f" [lindex $key 0] [gridpatch::tech::dbu2um [lindex $key 2]]
}

proc gridpatch::job::undo_ids {ids} {
    foreach id [lreverse $ids] {
        if {[gridpatch::edit::is_live $id]} {
            gridpatch::edit::undo $id
        }
    }
}

proc gridpatch::job::dominant {reasons fallback} {
    set best $fallback
    set count 0
    foreach name [lsort [dict keys $reasons]] {
        if {[dict get $reasons $name] > $count} {
            set best $name
            set count [dict get $reasons $name]
        }
    }
    return $best
}

# Nets on the worst setup and hold paths into the given endpoints
proc gridpatch::job::path_nets {pins} {
    set nets [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} continue
        foreach delay {max min} {
            ends_nets [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] nets
        }
    }
    dict keys $nets
}

# Nets along each path end, the capture clock's tree too, since its load moves the required time
proc gridpatch::job::ends_nets {ends nets_name} {
    upvar 1 $nets_name nets
    foreach end $ends {
        set steps [[$end path] pins]
        set clock [$end target_clk_path]
        if {$clock ne "NULL" && $clock ne ""} {
            lappend steps {*}[$clock pins]
        }
        foreach step $steps {
            set net [$step net]
            if {$net ne "NULL" && $net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
}

# Centre of the hot spot's worst cell in the current solution
proc gridpatch::job::worst_point {spot drops} {
    variable instances
    set worst -1.0
    set where ""
    foreach name [gridpatch::hotspots::field $spot instances] {
        if {[dict exists $drops $name] && [dict get $drops $name] > $worst} {
            set worst [dict get $drops $name]
            set where $name
        }
    }
    if {$where eq ""} {
        lassign [gridpatch::hotspots::field $spot box] xlo ylo xhi yhi
    } else {
        lassign [dict get $instances $where box] xlo ylo xhi yhi
    }
    list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]
}

proc gridpatch::job::update_rail {state_name net drops current} {
    upvar 1 $state_name rail_state
    set entry [dict get $rail_state $net]
    lassign [gridpatch::solver::worst $drops [dict get $entry names]] worst
    dict set entry drops $drops
    dict set entry worst $worst
    dict set entry current $current
    dict set rail_state $net $entry
}

# Rounds until the targets are met, no candidate is left or the round count is spent, each time followed by the
# final checks, and again after a repair that leaves a target unmet
proc gridpatch::job::rounds {run_name} {
    upvar 1 $run_name run
    variable costs
    variable spots
    set kit [dict get $run kit]
    set settings [dict get $run settings]
    set rails [dict get $run rails]
    set dry [dict get $run dry]
    set timing_on [dict get $run timing_on]
    set start_spefs [dict get $run start_spefs]
    set cut_ohms [dict get $run cut_ohms]
    set rail_state [dict get $run rail_state]
    set units {}
    dict set run batches 0
    dict set run kept 0
    dict set run removed 0
    dict set run rounds 0
    dict set run single {}
    set limit [expr {[dict get $settings time_limit_min] * 60.0}]
    dict set run limit $limit
    set budget [final_budget $units]
    log "rounds are bounded by max_rounds [dict get $settings max_rounds] and spot_candidates [dict get $settings spot_candidates]; the run fails past [format %.0f $limit] s"
    set spent [dict create checker 0.0 extraction 0.0 solves 0.0 connectivity 0.0 outputs 0.0]
    set verified {}
    for {set round 1} {$round <= 3} {incr round} {
        dict set run units $units
        dict set run rail_state $rail_state
        set stop [batch_loop run]
        set units [dict get $run units]
        set rail_state [dict get $run rail_state]
        if {$dry} break
        # A later round that kept nothing new leaves the design as the last checks found it
        if {$round > 1 && [gridpatch::edit::live] eq $verified} break

        # Final checks of what stands
        set budget [final_budget $units]
        log "final checks budgeted at [format %.0f [dict get $budget total]] s: [budget_text $budget]"
        set step_started [elapsed]
        set repaired [drc_guard $round spots units]
        dict set spent checker [expr {[dict get $spent checker] + [elapsed] - $step_started}]
        set step_started [elapsed]
        if {[verified]} {
            log "the last round's extraction saw exactly the shapes that stand, so it is the final timing"
            verified_figures
        } elseif {$timing_on && [final_timing $kit $settings $rails $start_spefs $cut_ohms spots rail_state units]} {
            set repaired 1
        }
        final_ahead_drop
        dict set spent extraction [expr {[dict get $spent extraction] + [elapsed] - $step_started}]
        set verified [gridpatch::edit::live]
        if {!$repaired} break

        # Shapes came out, so both rails are solved again, unless none is left and the start's solve stands
        set step_started [elapsed]
        if {[llength $verified]} {
            set solved [gridpatch::solver::solve $rails repair$round]
        } else {
            set solved [dict get $run start_solved]
        }
        dict set spent solves [expr {[dict get $spent solves] + [elapsed] - $step_started}]
        set unmet 0
        foreach net $rails {
            update_rail rail_state $net [dict get $solved $net drops] [dict get $solved $net current]
            if {[dict get $rail_state $net worst] > [dict get $rail_state $net target]} { incr unmet }
        }
        for {set index 0} {$index < [llength $spots]} {incr index} {
            set spot [lindex $spots $index]
            gridpatch::hotspots::set_field spot now \
                [gridpatch::hotspots::worst $spot [dict get $rail_state [gridpatch::hotspots::field $spot net] drops]]
            lset spots $index $spot
        }
        guard $limit "after the final checks of round [dict get $run rounds]"
        if {!$unmet || $stop eq "rounds"} break

        log "a target is unmet after the repair; back to the candidates"
        for {set index 0} {$index < [llength $spots]} {incr index} {
            set spot [lindex $spots $index]
            if {[gridpatch::hotspots::field $spot status] eq "patched"
                && [gridpatch::hotspots::field $spot now] > [dict get $rail_state [gridpatch::hotspots::field $spot net] target]} {
                gridpatch::hotspots::set_field spot status open
                gridpatch::hotspots::unset_field spot exhausted
                lset spots $index $spot
            }
        }
    }

    # A dry run leaves the loop before the final checks, so its timing is checked here
    if {$dry && $timing_on} {
        set step_started [elapsed]
        final_timing $kit $settings $rails $start_spefs $cut_ohms spots rail_state units
        dict set spent extraction [expr {[dict get $spent extraction] + [elapsed] - $step_started}]
    }
    dict set run units $units
    dict set run rail_state $rail_state
    dict set run budget $budget
    dict set run spent $spent
}

# Rounds of batches. A round takes every hot spot that pick_spots gives, both rails solved together from one
# written copy while the copy is extracted and judged. RUN gives the kit, settings, rails, dry, timing_on and the
# time guard, and carries rail_state, units, single and the counts of rounds, batches, kept and removed.
proc gridpatch::job::batch_loop {run_name} {
    upvar 1 $run_name run
    variable verification
    variable spots
    set settings [dict get $run settings]
    set timing_on [dict get $run timing_on]
    set limit [dict get $run limit]
    set rail_state [dict get $run rail_state]
    set units [dict get $run units]
    set stop done
    while 1 {
        guard $limit "before round [expr {[dict get $run rounds] + 1}]"
        if {[dict get $run rounds] >= [dict get $settings max_rounds]} {
            set stop rounds
            log "stopping at the round limit [dict get $settings max_rounds]"
            break
        }
        if {[dict get $run batches] >= [dict get $settings max_batches]} {
            set stop rounds
            log "stopping at the batch limit [dict get $settings max_batches]"
            break
        }
        set picked [pick_spots $rail_state $settings [dict get $run single]]
        dict set run single {}
        if {![llength $picked]} {
            break
        }
        set batch [dict create]
        foreach index $picked {
            # A hot spot's candidates take a while on a loaded machine, so the guard is asked before each one
            guard $limit "in round [expr {[dict get $run rounds] + 1}], before a hot spot of [gridpatch::hotspots::field [lindex $spots $index] net]"
            set made [spot_batch $run $rail_state $index]
            if {[llength $made]} {
                dict set batch $index $made
            }
        }
        if {[dict get $run dry] || ![dict size $batch]} {
            if {[dict get $run dry]} break
            continue
        }
        if {$timing_on && [dict get $verification on]} {
            set batch [reference_screen $batch]
            if {![dict size $batch]} continue
        }

        # Solve the rails that changed, together, while the round is extracted from the same copy
        dict incr run rounds
        set round [dict get $run rounds]
        set nets [lsort -unique [lmap index [dict keys $batch] { gridpatch::hotspots::field [lindex $spots $index] net }]]
        set blamed {}
        set annotated [dict get $verification on]
        if {$annotated} {
            set odb [file join $gridpatch::job::work round$round.odb]
            write_db $odb
            set check [gridpatch::timing::extract_spawn [dict get $verification kit] [file join $gridpatch::job::work extract] \
                round$round $odb [dict get $verification cut_ohms]]
            # The round is judged while the rails are still being solved
            set solving [gridpatch::solver::solve_spawn $nets batch$round $odb]
            set blamed [round_check $check $odb $batch round$round]
            set solved [gridpatch::solver::solve_finish $solving]
            file delete -force $odb
        } else {
            set solved [gridpatch::solver::solve $nets batch$round]
        }
        log "round $round: [dict size $batch] batches on [join $nets { and }]"

        # Each batch kept or taken out; a failed round takes out every batch
        set dropped 0
        set round_kept {}
        foreach net $nets {
            set indices {}
            foreach index [lsort -integer [dict keys $batch]] {
                if {[gridpatch::hotspots::field [lindex $spots $index] net] eq $net} { lappend indices $index }
            }
            set drops [dict get $solved $net drops]
            set current [dict get $solved $net current]
            set verdicts [dict create]
            set exact 0
            if {[dict size $blamed]} {
                foreach index $indices {
                    set entry [dict get $blamed $index]
                    dict set verdicts $index [list 0 timing_extracted [dict get $entry detail] {} [dict get $entry units] \
                        [dict exists $entry retry]]
                }
            } else {
                set verdicts [rail_verdicts $net $indices $drops $current rail_state]
                # A batch that raised its own hot spot stood in the solve that judged the others, so its rise was
                # charged to them too. Where that took them out, it goes first and the rail is solved again.
                set lost [lmap index $indices {
                    if {[lindex [dict get $verdicts $index] 1] ne "no_gain"} continue
                    set index
                }]
                set others [lmap index $indices { if {$index in $lost} continue; set index }]
                set refused 0
                foreach index $others {
                    if {![lindex [dict get $verdicts $index] 0]} { set refused 1 }
                }
                if {[llength $lost] && $refused} {
                    foreach index $lost {
                        undo_ids [concat {*}[lmap unit [dict get $batch $index] { dict get $unit ids }]]
                    }
                    set apart [gridpatch::solver::solve [list $net] apart$round]
                    set drops [dict get $apart $net drops]
                    set current [dict get $apart $net current]
                    set exact 1
                    if {[dict exists $run single $net]} { dict unset run single $net }
                    log "round $round: [llength $lost] batches on $net raised their own hot spots and the rail's other batches failed beside them; those go and $net is solved again"
                    set again [rail_verdicts $net $others $drops $current rail_state]
                    foreach index $others {
                        dict set verdicts $index [dict get $again $index]
                    }
                }
            }
            set kept_here {}
            foreach index $indices {
                lassign [dict get $verdicts $index] keep reason detail em named retry
                set made [dict get $batch $index]
                if {$keep} {
                    lappend kept_here $index
                    keep_batch run $index $net $made units
                    foreach unit $made { lappend round_kept [dict get $unit loads] }
                } else {
                    set dropped 1
                    remove_batch run $index $net $made $reason $detail $named $retry $annotated
                }
            }
            if {![llength $kept_here]} continue

            # Drops of the rail as it now stands: the round's solve where every batch on it stayed, or the solve
            # without the batches that raised their hot spots where the others all stayed, else a solve of the
            # batches that stayed
            if {[llength $kept_here] < [llength $indices] && !($exact && [llength $kept_here] == [llength $others])} {
                set again [gridpatch::solver::solve [list $net] settle$round]
                set drops [dict get $again $net drops]
                set current [dict get $again $net current]
                set em [expr {[dict size $gridpatch::solver::limits] ? [gridpatch::solver::em_violations $net $current] : {}}]
            } else {
                set em [lindex [dict get $verdicts [lindex $kept_here 0]] 3]
            }
            set before [dict get $rail_state $net worst]
            update_rail rail_state $net $drops $current
            dict set rail_state $net em $em
            dict set rail_state $net tiles [gridpatch::hotspots::tiles $drops $gridpatch::job::instances [dict keys $drops]]
            for {set other 0} {$other < [llength $spots]} {incr other} {
                set entry [lindex $spots $other]
                if {[gridpatch::hotspots::field $entry net] eq $net} {
                    gridpatch::hotspots::set_field entry now [gridpatch::hotspots::worst $entry $drops]
                    lset spots $other $entry
                }
            }
            foreach index $kept_here {
                set spot [lindex $spots $index]
                log "batch [gridpatch::hotspots::field $spot number] on $net at [spot_text $spot] kept: hot spot [mv [gridpatch::hotspots::field $spot before]] -> [mv [gridpatch::hotspots::field $spot now]] mV, rail worst [mv $before] -> [mv [dict get $rail_state $net worst]] mV"
                log_units [dict get $batch $index]
            }
        }
        if {$annotated} {
            round_settle $blamed $dropped $round_kept
        }
    }
    leave_spots $rail_state $stop
    dict set run rail_state $rail_state
    dict set run units $units
    return $stop
}

# The run fails plainly once it passes its wall-clock guard, because a result cut short by the clock would
# depend on the machine's load
proc gridpatch::job::guard {limit where} {
    if {[elapsed] > $limit} {
        error "gridpatch: the run passed its wall-clock guard of [format %.0f $limit] s $where; the rounds and candidates are bounded by the kit's counts, so the machine was too slow for them"
    }
}

proc gridpatch::job::spot_text {spot} {
    lassign [gridpatch::hotspots::field $spot box] xlo ylo
    format "%.3f,%.3f" [gridpatch::tech::dbu2um $xlo] [gridpatch::tech::dbu2um $ylo]
}

# Verdicts of the batches of one rail that its solve judged, dict INDEX {KEEP REASON DETAIL EM NAMED RETRY}. Each
# batch must lower its own hot spot. The rail's worst drop, the pins that met the target and the current limits
# are judged once for the rail; a breach there takes out every batch of the rail, and the next round tries
# the rail's hot spots one at a time.
proc gridpatch::job::rail_verdicts {net indices drops current rail_name} {
    upvar 1 $rail_name rail_state
    upvar 1 run run
    variable spots
    set entry [dict get $rail_state $net]
    set old [dict get $entry drops]
    set eps 1e-6
    set verdicts [dict create]
    set afters {}
    foreach index $indices {
        set spot [lindex $spots $index]
        set before [gridpatch::hotspots::worst $spot $old]
        set after [gridpatch::hotspots::worst $spot $drops]
        gridpatch::hotspots::set_field spot before $before
        lset spots $index $spot
        if {$after >= $before - $eps} {
            dict set verdicts $index [list 0 no_gain "hot spot [mv $before] -> [mv $after] mV" {} {} 0]
        } else {
            lappend afters $after
        }
    }
    if {![llength $afters]} {
        return $verdicts
    }
    lassign [rail_check $net $drops $current [tcl::mathfunc::max {*}$afters] rail_state] keep reason detail em
    if {!$keep && [llength $indices] > 1} {
        dict set run single $net 1
        append detail " (with [llength $indices] batches on the rail, the next round takes its hot spots one at a time)"
    }
    foreach index $indices {
        if {[dict exists $verdicts $index]} continue
        dict set verdicts $index [list $keep $reason $detail $em {} 0]
    }
    return $verdicts
}

# The rail's worst counted drop has not risen, no counted pin that met the target is above it and above BOUND,
# and no segment newly breaks a current density limit or breaks it by more than before
proc gridpatch::job::rail_check {net drops current_file bound rail_name} {
    upvar 1 $rail_name rail_state
    set entry [dict get $rail_state $net]
    set old [dict get $entry drops]
    set target [dict get $entry target]
    set eps 1e-6
    lassign [gridpatch::solver::worst $drops [dict get $entry names]] worst where
    if {$worst > [dict get $entry worst] + $eps} {
        return [list 0 worst_rose "rail worst [mv [dict get $entry worst]] -> [mv $worst] mV at $where" {}]
    }
    # A pin that met the target may pass it only while it stays under what is left of the hot spots. Straps that
    # double the landing straps draw their current near the feed points, so a strict target here refused them all.
    set bound [expr {max($target, $bound)}]
    foreach name [dict get $entry names] {
        if {![dict exists $old $name] || ![dict exists $drops $name]} continue
        if {[dict get $old $name] <= $target && [dict get $drops $name] > $bound + $eps} {
            return [list 0 worst_rose "$name met the target of [mv $target] mV at [mv [dict get $old $name]] mV and rose to [mv [dict get $drops $name]] mV, above the hot spot's [mv $bound] mV" {}]
        }
    }
    set em {}
    if {[dict size $gridpatch::solver::limits]} {
        set em [gridpatch::solver::em_violations $net $current_file]
        set known [dict create]
        foreach item [dict get $entry em] {
            dict set known [lrange $item 0 2] [lindex $item 3]
        }
        foreach item $em {
            lassign $item layer x y density limit
            set key [lrange $item 0 2]
            if {![dict exists $known $key]} {
                return [list 0 em "$layer at $x,$y carries $density against $limit" $em]
            }
            # Currents and densities both come to four figures, so a rise within 0.1% is rounding and not growth.
            if {$density > 1.001 * [dict get $known $key]} {
                return [list 0 em "$layer at $x,$y carries $density against $limit, up from [dict get $known $key]" $em]
            }
        }
    }
    list 1 {} {} $em
}

# A kept batch joins the units and its hot spot's record; the rail's drops are updated by the caller
proc gridpatch::job::keep_batch {run_name index net made units_name} {
    upvar 1 $run_name run $units_name units
    variable spots
    set settings [dict get $run settings]
    set spot [lindex $spots $index]
    set ids [concat {*}[lmap unit $made { dict get $unit ids }]]
    lassign [shape_counts $ids] straps pads vias
    dict incr run batches
    dict incr run kept
    gridpatch::hotspots::set_field spot number [dict get $run batches]
    set size [gridpatch::hotspots::field $spot size [dict get $settings batch_size]]
    gridpatch::hotspots::set_field spot fails 0
    gridpatch::hotspots::set_field spot size [expr {min([dict get $settings batch_size], 2 * $size)}]
    gridpatch::hotspots::set_field spot status patched
    gridpatch::hotspots::add spot straps $straps
    gridpatch::hotspots::add spot pads $pads
    gridpatch::hotspots::add spot vias $vias
    foreach unit $made {
        lassign [shape_counts [dict get $unit ids]] unit_straps unit_pads unit_vias
        lappend units [dict merge $unit [dict create net $net spot $index straps $unit_straps pads $unit_pads vias $unit_vias]]
        gridpatch::hotspots::mark spot [dict get $unit key] kept
    }
    lset spots $index $spot
}

# A removed batch's shapes are taken back. A batch of several straps is tried again at half the size, and only a
# single strap is refused for good. Straps that the round's judge named are refused at once, and the rest keep the
# batch's size.
proc gridpatch::job::remove_batch {run_name index net made reason detail named retry annotated} {
    upvar 1 $run_name run
    variable spots
    set settings [dict get $run settings]
    set spot [lindex $spots $index]
    set ids [concat {*}[lmap unit $made { dict get $unit ids }]]
    dict incr run batches
    dict incr run removed
    undo_ids $ids
    # A round's extraction has already taken the place of its charges
    if {[dict get $run timing_on] && !$annotated} {
        foreach unit $made {
            gridpatch::timing::uncharge [dict get $unit loads]
        }
    }
    set size [gridpatch::hotspots::field $spot size [dict get $settings batch_size]]
    if {[llength $named]} {
        foreach at [with_dependents $made $named] {
            gridpatch::hotspots::mark spot [dict get [lindex $made $at] key] timing_extracted
        }
        gridpatch::hotspots::set_field spot size $size
    } elseif {$retry} {
        gridpatch::hotspots::set_field spot size $size
    } elseif {[llength $made] > 1} {
        gridpatch::hotspots::set_field spot size [expr {max(1, [llength $made] / 2)}]
    } else {
        gridpatch::hotspots::set_field spot size 1
        gridpatch::hotspots::mark spot [dict get [lindex $made 0] key] $reason
        # A spot whose single straps keep failing is left, so that its attempts go to the others
        gridpatch::hotspots::set_field spot fails [expr {[gridpatch::hotspots::field $spot fails 0] + 1}]
        if {[gridpatch::hotspots::field $spot fails] >= [dict get $settings spot_attempts]} {
            gridpatch::hotspots::set_field spot exhausted 1
            if {![standing $spot]} {
                gridpatch::hotspots::set_field spot status left
                gridpatch::hotspots::set_field spot reason $reason
            }
        }
    }
    gridpatch::hotspots::turned_down spot $reason
    gridpatch::hotspots::set_field spot detail $detail
    log "batch [dict get $run batches] on $net at [spot_text $spot] removed: $reason ($detail); next batch [gridpatch::hotspots::field $spot size] straps"
    lset spots $index $spot
}

# Hot spots of the next round: on each rail the worst open ones above the target, each at least spot_apart_windows
# reserve windows from every one picked before it on the same rail, so that the rail's solve judges each batch
# apart, up to spots_per_round a rail (one on a rail in SINGLE). A hot spot that has had spot_candidates
# candidates judged is exhausted. Returns the indices, worst first.
proc gridpatch::job::pick_spots {rail_state settings single} {
    variable spots
    set apart [gridpatch::tech::um2dbu [expr {[dict get $settings spot_apart_windows] * [dict get $settings reserve_window_um]}]]
    set open {}
    for {set index 0} {$index < [llength $spots]} {incr index} {
        set spot [lindex $spots $index]
        if {[gridpatch::hotspots::field $spot status] ni {open patched}} continue
        set net [gridpatch::hotspots::field $spot net]
        if {[gridpatch::hotspots::field $spot now] <= [dict get $rail_state $net target]} continue
        if {[gridpatch::hotspots::has $spot exhausted]} continue
        if {[gridpatch::hotspots::field $spot judged 0] >= [dict get $settings spot_candidates]} {
            gridpatch::hotspots::set_field spot exhausted 1
            gridpatch::hotspots::set_field spot count_spent 1
            lset spots $index $spot
            continue
        }
        lappend open [list $index [gridpatch::hotspots::field $spot now]]
    }
    set picked {}
    set taken [dict create]
    foreach entry [lsort -real -decreasing -index 1 $open] {
        set index [lindex $entry 0]
        set spot [lindex $spots $index]
        set net [gridpatch::hotspots::field $spot net]
        set most [expr {[dict exists $single $net] ? 1 : [dict get $settings spots_per_round]}]
        set others [expr {[dict exists $taken $net] ? [dict get $taken $net] : {}}]
        if {[llength $others] >= $most} continue
        set box [gridpatch::hotspots::field $spot box]
        set near 0
        foreach other $others {
            if {[box_distance $box [gridpatch::hotspots::field [lindex $spots $other] box]] < $apart} {
                set near 1
                break
            }
        }
        if {$near} continue
        dict lappend taken $net $index
        lappend picked $index
    }
    return $picked
}

proc gridpatch::job::box_distance {first second} {
    lassign $first axlo aylo axhi ayhi
    lassign $second bxlo bylo bxhi byhi
    set dx [expr {max(0, max($axlo - $bxhi, $bxlo - $axhi))}]
    set dy [expr {max(0, max($aylo - $byhi, $bylo - $ayhi))}]
    expr {hypot($dx, $dy)}
}

# Candidates of the hot spot at INDEX, committed up to its batch size and screened by the timing estimate.
# Returns the units that stand, each a dict of key, ids, records, connections, loads and depends.
proc gridpatch::job::spot_batch {run rail_state index} {
    variable spots
    set kit [dict get $run kit]
    set settings [dict get $run settings]
    set rails [dict get $run rails]
    set dry [dict get $run dry]
    set spot [lindex $spots $index]
    set net [gridpatch::hotspots::field $spot net]
    set focus [worst_point $spot [dict get $rail_state $net drops]]
    set context [dict create net $net spot $spot kit $kit settings $settings rails $rails focus $focus \
        feeds [expr {[dict exists $gridpatch::job::feeds $net] ? [dict get $gridpatch::job::feeds $net] : {}}] \
        tiles [dict get $rail_state $net tiles] top_level [feed_level $net] rejected [gridpatch::hotspots::field $spot rejected] \
        threshold [dict get $rail_state $net threshold] current [dict get $rail_state $net current] \
        macros [macro_drops [dict get $rail_state $net drops]]]
    lassign [gridpatch::candidates::generate $context] candidates stats
    dict for {reason count} $stats {
        gridpatch::hotspots::turned_down spot $reason $count
    }
    set made {}
    set size [gridpatch::hotspots::field $spot size [dict get $settings batch_size]]
    set upgrades 0
    set upgrades_made 0
    set protected 0
    set refused [dict create]
    foreach candidate $candidates {
        if {[dict get $candidate mode] ne "upgrade"} continue
        incr upgrades
        foreach reason [dict get $candidate refused] {
            dict incr refused $reason
        }
    }
    if {!$dry} {
        foreach candidate $candidates {
            if {[llength $made] >= $size} break
            # The strap alone is asked first, so that most protected candidates are never drawn
            if {[dict exists $candidate rect]} {
                set hit [gridpatch::protect::hit [list [list 0 [dict get $candidate layer] {*}[dict get $candidate rect]]] 0]
                if {$hit ne ""} {
                    gridpatch::hotspots::mark spot [dict get $candidate key] protected
                    gridpatch::hotspots::turned_down spot protected
                    gridpatch::hotspots::set_field spot detail "within coupling reach of [lindex $hit 0], on the [lindex $hit 1]"
                    incr protected
                    continue
                }
            }
            set result [gridpatch::candidates::commit $candidate $context]
            if {[dict get $result ok]} {
                set hit [gridpatch::protect::hit [dict get $result records]]
                if {$hit ne ""} {
                    undo_ids [dict get $result ids]
                    gridpatch::hotspots::mark spot [dict get $candidate key] protected
                    gridpatch::hotspots::turned_down spot protected
                    gridpatch::hotspots::set_field spot detail "within coupling reach of [lindex $hit 0], on the [lindex $hit 1]"
                    incr protected
                    continue
                }
                if {[dict get $candidate mode] eq "upgrade"} { incr upgrades_made }
                lappend made [dict create key [dict get $candidate key] ids [dict get $result ids] \
                    records [dict get $result records] connections [dict get $result connections] \
                    loads [dict get $result loads] depends [dict get $result depends]]
            } else {
                set reason [dict get $result reason]
                gridpatch::hotspots::mark spot [dict get $candidate key] $reason
                gridpatch::hotspots::turned_down spot $reason
                gridpatch::hotspots::set_field spot detail [dict get $result detail]
            }
        }
    }
    lassign [gridpatch::hotspots::field $spot box] xlo ylo
    log "hot spot [format %.3f [gridpatch::tech::dbu2um $xlo]],[format %.3f [gridpatch::tech::dbu2um $ylo]] of $net at [mv [gridpatch::hotspots::field $spot now]] mV: [llength $candidates] candidates, [llength $made] committed, $protected near protected paths (crossing upgrades: $upgrades candidates, $upgrades_made committed[expr {[dict size $refused] ? ", larger arrays refused for [join [lmap {name count} $refused {format "%s %d" $name $count}] {, }]" : ""}])[expr {$dry ? " (dry run, none committed)" : ""}]"

    # Timing of the batch, shedding the riskiest strap until no endpoint is worse
    if {[dict get $run timing_on] && [llength $made]} {
        set made [timed_batch $made $rails [dict get $settings timing_margin_ps] spot]
    }
    gridpatch::hotspots::set_field spot judged [expr {[gridpatch::hotspots::field $spot judged 0] + [llength $made]}]
    if {![llength $made]} {
        if {[gridpatch::hotspots::field $spot status] eq "open" && ![standing $spot]} {
            gridpatch::hotspots::set_field spot status left
            gridpatch::hotspots::set_field spot reason [dominant [gridpatch::hotspots::field $spot reasons] no_track]
        } else {
            gridpatch::hotspots::set_field spot exhausted 1
        }
    }
    lset spots $index $spot
    return $made
}

# Macros of the rail in the current solution, {XLO YLO XHI YHI VOLTS COUNTED} each, for the candidates' sites
proc gridpatch::job::macro_drops {drops} {
    variable instances
    set macros {}
    dict for {name info} $instances {
        if {![dict get $info macro] || ![dict exists $drops $name]} continue
        lappend macros [list {*}[dict get $info box] [dict get $drops $name] [dict get $info counted]]
    }
    return $macros
}

# Log lines of the units of a kept batch
proc gridpatch::job::log_units {made} {
    foreach unit $made {
        lassign [lindex [dict get $unit records] 0] - layer xlo ylo xhi yhi
        set scan [expr {[llength [dict get $unit key]] > 3 ? [lindex [dict get $unit key] 3] : "local"}]
        if {$scan eq "upgrade"} {
            lassign [shape_counts [dict get $unit ids]] - unit_pads
            log "  [label [dict get $unit key]]: [dict get $unit connections] new cuts, $unit_pads pads"
            continue
        }
        log "  $scan strap on $layer ([join [lmap value [list $xlo $ylo $xhi $yhi] { format %.3f [gridpatch::tech::dbu2um $value] }] {, }]), [dict get $unit connections] connections"
    }
}

# Whatever is still above its target says why: the round count ran out, its own candidate count ran out, or the
# reason most of its candidates were turned down for. A patched hot spot above its target says so too.
proc gridpatch::job::leave_spots {rail_state stop} {
    variable spots
    for {set index 0} {$index < [llength $spots]} {incr index} {
        set spot [lindex $spots $index]
        set net [gridpatch::hotspots::field $spot net]
        set status [gridpatch::hotspots::field $spot status]
        if {$status eq "open" && [standing $spot]} {
            set status patched
            gridpatch::hotspots::set_field spot status patched
        }
        if {$status ni {open patched}} continue
        if {$status eq "open"} {
            gridpatch::hotspots::set_field spot status left
        }
        if {[gridpatch::hotspots::field $spot now] <= [dict get $rail_state $net target]} {
            gridpatch::hotspots::set_field spot reason [expr {$status eq "open" ? "at_target" : ""}]
        } elseif {[gridpatch::hotspots::has $spot count_spent]} {
            gridpatch::hotspots::set_field spot reason candidate_limit
        } elseif {$stop eq "rounds" && ![gridpatch::hotspots::has $spot exhausted]} {
            gridpatch::hotspots::set_field spot reason round_limit
        } else {
            gridpatch::hotspots::set_field spot reason [dominant [gridpatch::hotspots::field $spot reasons] no_track]
        }
        lset spots $index $spot
    }
}

# Endpoint of the session that lost most slack since the start, those below the margin first; "" when none lost any
proc gridpatch::job::most_lost {margin} {
    set start $gridpatch::timing::start
    set best ""
    set best_key {0 0.0}
    dict for {pin pair} [gridpatch::timing::endpoint_slacks] {
        if {![dict exists $start $pin]} continue
        foreach before [dict get $start $pin] after $pair {
            if {$before eq "Inf" || $after eq "Inf" || $after >= $before} continue
            set key [list [expr {$after < $margin}] [expr {$before - $after}]]
            if {[lindex $key 0] > [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
                set best $pin
                set best_key $key
            }
        }
    }
    return $best
}

# Charge a batch's loads; while the estimate breaks the verdict, take out the strap that loads the first worsened
# path most
proc gridpatch::job::timed_batch {made rails margin spot_name} {
    upvar 1 $spot_name spot
    set loads_of {}
    foreach unit $made {
        set loads [dict get $unit loads]
        lappend loads_of $loads
        gridpatch::timing::charge $loads
    }
    while {[llength $made]} {
        # The figures are left to the judge. The estimate charges no clock net, so it would count a strap's
        # losses on the data paths and never the setup that its load on a capture clock gives back.
        set reasons [gridpatch::timing::verdict $margin 0]
        if {![llength $reasons]} {
            return $made
        }
        # The strap that loads the nets of the first worse path most goes first
        set worst -1
        set worst_risk -1e30
        set pin ""
        foreach reason $reasons {
            if {[dict get $reason kind] eq "endpoint"} {
                set pin [dict get $reason pin]
                break
            }
        }
        # A corner's figure names no endpoint, so the one that lost most stands for its path
        if {$pin eq ""} {
            set pin [most_lost $margin]
        }
        if {$pin ne ""} {
            set nets [path_nets [list $pin]]
            for {set index 0} {$index < [llength $made]} {incr index} {
                set load 0.0
                foreach name $nets {
                    if {[dict exists [lindex $loads_of $index] $name]} {
                        set load [expr {$load + [dict get [lindex $loads_of $index] $name]}]
                    }
                }
                if {$load > 0 && $load > $worst_risk} {
                    set worst $index
                    set worst_risk $load
                }
            }
        }
        for {set index 0} {$worst < 0 && $index < [llength $made]} {incr index} {
            set risk 0.0
            dict for {name femtofarads} [lindex $loads_of $index] {
                set info [gridpatch::timing::net $name]
                set slack [dict get $info slack]
                if {$slack eq "Inf"} continue
                set delay [expr {[dict get $info resistance] * $femtofarads}]
                set risk [expr {max($risk, $delay / max(1e-3, abs($slack) + 1.0) + ($slack < $margin ? 1e3 * $delay : 0))}]
            }
            if {$risk > $worst_risk} {
                set best $index
                set worst_risk $risk
            }
        }
        if {$worst < 0} {
            set worst $best
        }
        set unit [lindex $made $worst]
        set first [dict get [lindex $reasons 0] text]
        log "timing: [label [dict get $unit key]] taken out ($first)"
        gridpatch::hotspots::mark spot [dict get $unit key] slack
        gridpatch::hotspots::turned_down spot slack
        gridpatch::hotspots::set_field spot detail $first
        foreach index [lsort -integer -decreasing [with_dependents $made [list $worst]]] {
            gridpatch::timing::uncharge [lindex $loads_of $index]
            undo_ids [dict get [lindex $made $index] ids]
            set made [lreplace $made $index $index]
            set loads_of [lreplace $loads_of $index $index]
        }
    }
    return {}
}

# Figures of a judged result as one line for the log
proc gridpatch::job::judged_text {result} {
    set parts {}
    dict for {corner figures} [gridpatch::judge::figures $result] {
        lappend parts "$corner {$figures}"
    }
    join $parts { }
}

# The judge times a written copy from its extraction, one session a corner, while the loaded session annotates the
# same extraction for the estimates and the path facts. JUDGING is the judge when it was started with the
# extraction. Returns {RESULT FINDINGS FIGURES SLACKS}, the last two being the session's.
proc gridpatch::job::judge_copy {odb spefs tag {judging ""}} {
    variable judged
    variable work
    if {$judging eq ""} {
        set judging [gridpatch::judge::spawn $gridpatch::timing::views $odb $spefs [file join $work judge] $tag]
    } else {
        gridpatch::judge::release $judging go
    }
    lassign [gridpatch::timing::annotate $spefs] figures slacks
    set result [gridpatch::judge::finish $judging]
    # A full block's sessions write megabytes each, and a run has many rounds
    foreach file [glob -nocomplain -directory [file join $work judge] $tag.*] {
        file delete -force $file
    }
    set findings [gridpatch::judge::verdict [dict get $judged start] $result [dict get $judged margin] [dict get $judged kit]]
    if {[llength $findings]} {
        dict set judged failed [list $tag $findings]
    }
    list $result $findings $figures $slacks
}

proc gridpatch::job::findings_text {findings {count 3}} {
    set texts [lmap finding [lrange $findings 0 [expr {$count - 1}]] { dict get $finding text }]
    set text [join $texts {; }]
    if {[llength $findings] > $count} {
        append text " and [expr {[llength $findings] - $count}] more"
    }
    return $text
}

# Straps among UNITS that a failed judge names, with the session annotated with the same extraction.
# Returns {NAMED FACTS NEIGHBOURS}, NAMED as gridpatch::repair::name_straps gives it.
proc gridpatch::job::named {units result findings spefs} {
    variable judged
    set start [dict get $judged start]
    set endpoints [gridpatch::repair::worsened $start $result $findings]
    set facts [gridpatch::repair::facts $endpoints $findings $start $result]
    set moves [gridpatch::judge::moves $start $result]
    set grown [gridpatch::repair::growth [dict get $judged spefs] $spefs]
    set neighbours [gridpatch::repair::unit_neighbours $units]
    set named [gridpatch::repair::name_straps $findings $moves $facts $grown $neighbours]
    # A changed reference names the straps by their share of the clock's move, the largest first, until they hold
    # half of it
    set references [gridpatch::protect::references $start]
    foreach change [gridpatch::repair::part $moves references] {
        lassign $change corner clock old new
        if {![dict exists $references $corner $clock]} continue
        set only [dict create $corner [dict create $clock [dict get $references $corner $clock]]]
        lassign [gridpatch::protect::predict $only [lmap unit $units { dict get $unit loads }]] - shares
        set total [tcl::mathop::+ 0.0 {*}[lmap share $shares { expr {abs($share)} }]]
        if {$total <= 0} continue
        set order {}
        for {set index 0} {$index < [llength $shares]} {incr index} {
            if {abs([lindex $shares $index]) > 0} { lappend order [list $index [expr {abs([lindex $shares $index])}]] }
        }
        set held 0.0
        foreach entry [lsort -real -decreasing -index 1 [lsort -integer -index 0 $order]] {
            lassign $entry index share
            if {![dict exists $named $index]} {
                dict set named $index [dict create net $clock delta $share layer tree nets [list $clock] \
                    why "reference of $clock ($corner) $old -> $new, [format %.4f $share] ps of the estimated move"]
            }
            set held [expr {$held + $share}]
            if {$held >= 0.5 * $total} break
        }
    }
    set moved 0
    if {[dict exists $moves arrivals]} {
        dict for {corner pins} [dict get $moves arrivals] {
            incr moved [dict size $pins]
        }
    }
    set references [expr {[dict exists $moves references] ? [llength [dict get $moves references]] : 0}]
    log "naming: [llength $endpoints] traced endpoints, $references changed references, $moved moved clock arrivals,\
        [dict size $grown] nets grew; [dict size $named] of [llength $units] straps named"
    dict set facts traced $endpoints
    list $named $facts $neighbours $grown
}

# A failed round that names no strap: the traced paths in the start's judge and the round's, arc by arc, in the log
proc gridpatch::job::log_traced {facts odb spefs tag} {
    variable judged
    variable drc
    variable work
    set trace {}
    foreach entry [gridpatch::repair::part $facts traced] {
        lassign $entry corner pin check
        lappend trace [list $check $pin]
    }
    set trace [lsort -unique $trace]
    if {![llength $trace] || ![dict exists $drc start_odb]} {
        log "no strap is named and no path was traced"
        return
    }
    set directory [file join $work trace]
    set before [gridpatch::judge::spawn $gridpatch::timing::views [dict get $drc start_odb] [dict get $judged spefs] $directory $tag.start $trace]
    set after [gridpatch::judge::spawn $gridpatch::timing::views $odb $spefs $directory $tag.round $trace]
    set results [list start [gridpatch::judge::finish $before] round [gridpatch::judge::finish $after]]
    log "no strap is named; the traced paths in both sessions follow"
    foreach entry [gridpatch::repair::part $facts traced] {
        lassign $entry corner pin check
        foreach {stage result} $results {
            if {![dict exists $result $corner traces "$check $pin"]} continue
            log "  $stage, $check at $pin ($corner):"
            foreach line [dict get $result $corner traces "$check $pin"] {
                log "    $line"
            }
        }
    }
    file delete -force $directory
}

proc gridpatch::job::named_text {reason} {
    format "%s +%.4f fF on %s, %s" [dict get $reason net] [dict get $reason delta] [dict get $reason layer] [dict get $reason why]
}

# The round's extraction judged against the start's. BATCH is dict SPOT UNITS. Returns dict SPOT {detail TEXT units
# INDICES ?retry 1?}: the straps of each batch that the findings name, or, where none is named, every batch of the
# round with no indices.
proc gridpatch::job::round_check {check odb batch tag} {
    variable verification
    set spefs [extraction_judged $check $odb $tag judging]
    lassign [judge_copy $odb $spefs $tag $judging] result findings figures
    dict incr verification checks
    log "round judged: [judged_text $result]"
    if {![llength $findings]} {
        log "round extraction: $figures"
        set_passed $spefs
        dict set verification round_figures $figures
        dict set verification round_result $result
        return {}
    }
    dict incr verification failures
    set detail "judge: [dict get [lindex $findings 0] text]"
    log "the round's extraction times worse than the start's: [findings_text $findings]"

    set units {}
    set owners {}
    dict for {spot made} $batch {
        for {set index 0} {$index < [llength $made]} {incr index} {
            lappend units [lindex $made $index]
            lappend owners [list $spot $index]
        }
    }
    lassign [named $units $result $findings $spefs] named facts
    set blamed [dict create]
    dict for {index reason} $named {
        lassign [lindex $owners $index] spot at
        log "  [label [dict get [lindex $units $index] key]]: [named_text $reason]"
        dict set blamed $spot detail "$detail; [dict get $reason net] +[format %.4f [dict get $reason delta]] fF on [dict get $reason layer]"
        dict lappend blamed $spot units $at
    }
    # A failed round leaves no batch standing, so that the design is always one that the judge passed. When no
    # strap is named, every batch is tried again at half its size, and the log shows what the judge traced.
    if {![dict size $blamed]} {
        log_traced $facts $odb $spefs $tag
        foreach spot [dict keys $batch] {
            dict set blamed $spot [dict create detail $detail units {}]
        }
    } else {
        foreach spot [dict keys $batch] {
            if {![dict exists $blamed $spot]} {
                dict set blamed $spot [dict create detail "$detail; no strap of this batch named" units {} retry 1]
            }
        }
    }
    foreach spef [lsort -unique [dict values $spefs]] {
        file delete -force $spef
    }
    return $blamed
}

# The extraction's SPEFs, with the judge's sessions started beside it, so that they read their libraries and the
# database meanwhile. They are told to stop when the extraction fails.
proc gridpatch::job::extraction_judged {check odb tag judging_name} {
    upvar 1 $judging_name judging
    variable work
    set judging [gridpatch::judge::spawn $gridpatch::timing::views $odb [dict get $check spefs] [file join $work judge] $tag {} 1]
    try {
        set spefs [gridpatch::timing::extract_finish $check]
    } on error {message options} {
        gridpatch::judge::release $judging stop
        catch { gridpatch::judge::finish $judging }
        return -options $options $message
    }
    return $spefs
}

# SPEFs of the last round that timed no worse than the start; the older ones go, except the start's
proc gridpatch::job::set_passed {spefs} {
    variable verification
    set keep [concat [dict values [dict get $verification start_spefs]] [dict values $spefs]]
    foreach spef [dict values [dict get $verification passed]] {
        if {$spef ni $keep} {
            file delete -force $spef
        }
    }
    dict set verification passed $spefs
}

# After the round: a failed round's parasitics give way to the last passed ones with the batches that stay
# charged on top, and a round that passed with nothing taken out is the exact state of the design
proc gridpatch::job::round_settle {blamed dropped round_kept} {
    variable verification
    if {[dict size $blamed]} {
        gridpatch::timing::annotate [dict get $verification passed]
        foreach loads $round_kept {
            gridpatch::timing::charge $loads
        }
    } elseif {!$dropped} {
        dict set verification live [gridpatch::edit::live]
        dict set verification end_figures [dict get $verification round_figures]
        dict set verification end_result [dict get $verification round_result]
    }
}

# One hot spot's batch judged on its own: the spot must improve, and the rail as rail_check says
proc gridpatch::job::keep_verdict {spot net drops rail_name current_file} {
    upvar 1 $rail_name rail_state
    set old [dict get $rail_state $net drops]
    set before [gridpatch::hotspots::worst $spot $old]
    set after [gridpatch::hotspots::worst $spot $drops]
    if {$after >= $before - 1e-6} {
        return [list 0 no_gain "hot spot [mv $before] -> [mv $after] mV" {}]
    }
    rail_check $net $drops $current_file $after rail_state
}

# Batches screened for the port budgets' references. While the estimate makes another register the nearest to a
# clock's mean arrival at some corner, the unit with the largest share of the move goes, with what depends on it.
# BATCH is dict SPOT UNITS; returns it as screened.
proc gridpatch::job::reference_screen {batch} {
    variable judged
    variable spots
    set references [gridpatch::protect::references [dict get $judged start]]
    if {![dict size $references]} {
        return $batch
    }
    while 1 {
        set loads {}
        set owners {}
        dict for {index made} $batch {
            for {set at 0} {$at < [llength $made]} {incr at} {
                lappend loads [dict get [lindex $made $at] loads]
                lappend owners [list $index $at]
            }
        }
        if {![llength $loads]} {
            return $batch
        }
        lassign [gridpatch::protect::predict $references $loads] flips shares
        if {![llength $flips]} {
            return $batch
        }
        set most -1
        set largest 0.0
        for {set at 0} {$at < [llength $shares]} {incr at} {
            if {abs([lindex $shares $at]) > $largest} {
                set largest [expr {abs([lindex $shares $at])}]
                set most $at
            }
        }
        set text [join [lmap flip $flips { lassign $flip corner clock old new; format "%s of %s (%s) -> %s" $old $clock $corner $new }] {, }]
        if {$most < 0} {
            log "reference: the estimate moves $text with no strap on the clock's tree; left to the judge"
            return $batch
        }
        lassign [lindex $owners $most] index at
        set made [dict get $batch $index]
        set spot [lindex $spots $index]
        log "reference: [label [dict get [lindex $made $at] key]] taken out ([format %.4f $largest] ps of the move), it would make $text"
        foreach gone [lsort -integer -decreasing [with_dependents $made [list $at]]] {
            set unit [lindex $made $gone]
            gridpatch::timing::uncharge [dict get $unit loads]
            undo_ids [dict get $unit ids]
            gridpatch::hotspots::mark spot [dict get $unit key] port_reference
            gridpatch::hotspots::turned_down spot port_reference
            set made [lreplace $made $gone $gone]
        }
        gridpatch::hotspots::set_field spot detail "the estimate makes another register the reference of a port budget: $text"
        lset spots $index $spot
        if {[llength $made]} {
            dict set batch $index $made
        } else {
            dict unset batch $index
        }
    }
}
