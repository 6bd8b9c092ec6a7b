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

# Counted instances of a rail
proc gridpatch::job::counted {inputs net} {
    set names {}
    dict for {name info} [dict get $inputs instances] {
        if {[dict get $info counted] && $net in [dict get $info rails]} {
            lappend names $name
        }
    }
    lsort $names
}

# Highest routing level that carries the rail's special wiring
proc gridpatch::job::feed_level {net} {
    variable levels
    if {[dict exists $levels $net]} {
        return [dict get $levels $net]
    }
    set level 1
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    dict set levels $net $level
    return $level
}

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
    expr {[dict get $spot straps] + [dict get $spot vias] > 0}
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
        if {$id in [gridpatch::edit::live]} {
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
        set made [expr {[dict get $spot straps] + [dict get $spot vias]}]
        set counts [join [lmap {name count} [dict get $spot reasons] {format "%s %d" $name $count}] {, }]
        if {$made} {
            set detail "[dict get $spot straps] straps and [dict get $spot vias] vias here were taken back, at [mv [dict get $spot now]] mV"
        } else {
            set detail "no metal stood here when the run failed"
        }
        if {$counts ne ""} {
            append detail " (candidates turned down: $counts)"
        }
        foreach key {straps pads vias} {
            dict set spot $key 0
        }
        dict set spot now [dict get $spot start]
        dict set spot status left
        dict set spot reason failed
        dict set spot detail $detail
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

proc gridpatch::job::body {options state_name} {
    upvar 1 $state_name state
    upvar #0 gridpatch::job::summary summary gridpatch::job::spots spots gridpatch::job::left_out left_out
    variable work
    variable final_figures
    variable instances
    variable costs
    variable verification
    variable judged
    set final_figures {}
    set verification [dict create on 0]
    set judged {}
    set gridpatch::job::levels {}
    set dry [expr {[dict exists $options -dry] && [dict get $options -dry] ni {0 false no}}]

    # Kit and settings
    set kit_file [dict get $options -kit]
    set kit [gridpatch::kit::load $kit_file]
    if {[dict exists $options -settings]} {
        set settings [dict get $kit settings]
        foreach {key value} [dict get $options -settings] {
            dict set settings $key $value
        }
        dict set kit settings $settings
        dict set gridpatch::kit::current settings $settings
    }
    set settings [dict get $kit settings]
    foreach key $gridpatch::kit::per_kit {
        if {![dict exists $settings $key]} {
            error "gridpatch: kit file $kit_file sets no $key, which depends on the kit and has no default; set it in the kit's settings or with -settings"
        }
    }
    foreach {key value} {solver_tolerance_pct 5.0 max_batches 100 batch_size 8 time_limit_min 30 target_guard 0.05
        feed_radius_um 3.0 spot_attempts 6 checker_processes 4 verify_rounds 1} {
        if {![dict exists $settings $key]} { dict set settings $key $value }
    }
    dict set kit settings $settings

    # Rails: as given, else those of the drop map
    if {[llength [dict get $options -drop_map]] % 2} {
        error "gridpatch: -drop_map is {NET FILE ...}"
    }
    if {[dict exists $options -rails]} {
        set rails [dict get $options -rails]
    } else {
        set rails [dict keys [dict get $options -drop_map]]
    }
    set kit [gridpatch::kit::take_rails $kit $rails]
    log "kit [dict get $kit name] ([file normalize $kit_file]), rails [dict get $kit rails], settings $settings"

    # Timing views come first, so that the index takes its clock nets from the timer
    set timing_on 0
    if {[dict exists $options -views]} {
        log "reading the timing views [dict get $options -views]"
        gridpatch::timing::load [dict get $options -views]
        set gridpatch::timing::disabled 0
        set timing_on 1
    } elseif {[dict exists $options -no_timing] && [dict get $options -no_timing] ni {0 false no}} {
        set gridpatch::timing::disabled 1
        log "timing is not checked (-no_timing)"
    } else {
        error "gridpatch::run: give -views FILE, or -no_timing to run without the timing steps"
    }

    # Inputs
    log "checking the inputs"
    set inputs [gridpatch::inputs::check $kit [dict get $options -drop_map] [dict get $options -power] [dict get $options -sources]]
    log "inputs: [dict size [dict get $inputs instances]] instances, [dict size [dict get $inputs power]] in the power file"
    set instances [dict get $inputs instances]

    # Index, connectivity and the start solve
    set index_options {}
    if {[dict exists $options -reference]} {
        lappend index_options -reference [dict get $options -reference]
    }
    gridpatch::index::build {*}$index_options
    gridpatch::candidates::setup
    dict set state start_fingerprint [gridpatch::changes::fingerprint]
    log "shape index: [gridpatch::index::count] records"
    set sources_dbu [gridpatch::connect::read_sources [dict get $options -sources]]
    set gridpatch::job::feeds $sources_dbu
    set costs [dict create timing $timing_on processes [dict get $settings checker_processes]]
    set connect_started [elapsed]
    set start_rails [gridpatch::connect::check $rails $sources_dbu]
    # The start's report stays even when the run fails, since it describes the design as given
    gridpatch::connect::write_report $start_rails $rails [file join $gridpatch::job::out rails_start]
    dict set costs connect [expr {[elapsed] - $connect_started}]
    set shorts [llength [dict get $start_rails shorts]]
    set opens [llength [dict get $start_rails opens]]
    log "start connectivity: $shorts shorts, $opens opens (rails_start/)"
    if {$shorts} {
        error "gridpatch: the rails are already shorted at the start ($shorts shorts, see rails_start/rails.rpt); no metal is added to a shorted rail"
    }

    gridpatch::solver::setup $kit $inputs [file join $work solve]
    gridpatch::hotspots::setup [dict get $settings gcell_um]
    set cut_ohms {}
    dict for {layer ohms} $gridpatch::solver::ohms {
        if {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} { dict set cut_ohms $layer $ohms }
    }
    set extraction {}
    if {$timing_on} {
        gridpatch::timing::calibrate $kit [file join $work calibration]
        log "capacitance calibration by OpenRCX: [file join $work calibration calibration.tsv]"
        file copy -force [file join $work calibration calibration.tsv] [output calibration.tsv]
    }
    set start_odb [file join $work start.odb]
    set write_started [elapsed]
    write_db $start_odb
    dict set costs write [expr {[elapsed] - $write_started}]
    if {$timing_on} {
        set extraction [gridpatch::timing::extract_spawn $kit [file join $work extract] start $start_odb $cut_ohms]
    }
    set solved [gridpatch::solver::solve $rails start $start_odb]
    set start_solved $solved
    set start_spefs {}
    set judging {}
    if {$timing_on} {
        set start_spefs [gridpatch::timing::extract_finish $extraction]
        dict set costs extract [extraction_seconds $extraction]
        # The judge times the start's own extraction once, as the reference of every verdict, while the
        # session takes its snapshot
        set judge_started [elapsed]
        set judging [gridpatch::judge::spawn $gridpatch::timing::views $start_odb $start_spefs [file join $work judge] start]
    }
    set start_solve [dict get $solved [lindex $rails 0] seconds]
    dict set costs solve $start_solve
    log "start solve of [join $rails { and }] in [format %.1f $start_solve] s"

    set tolerance [dict get $settings solver_tolerance_pct]
    set difference 0.0
    set rail_state [dict create]
    set summary [dict create status passed]
    foreach net $rails {
        set names [counted $inputs $net]
        lassign [gridpatch::solver::worst [dict get $solved $net drops] $names] ours ours_at
        lassign [gridpatch::solver::worst [gridpatch::solver::map_drops $net [dict get $inputs maps $net]] $names] theirs theirs_at
        if {$theirs <= 0} {
            error "gridpatch: the drop map of $net shows no drop at any counted instance"
        }
        set percent [expr {100.0 * abs($ours - $theirs) / $theirs}]
        log "$net: worst counted drop [mv $ours] mV at $ours_at, drop map [mv $theirs] mV at $theirs_at, [format %.2f $percent]% apart"
        dict set summary map_mv_$net [mv $theirs]
        dict set summary start_mv_$net [mv $ours]
        dict set summary solver_diff_pct_$net [format %.3f $percent]
        if {$percent > $tolerance} {
            dict set summary solver_tolerance_pct $tolerance
            error "gridpatch: the solver and the drop map disagree on $net by [format %.2f $percent]% (tolerance $tolerance%); decisions on this solve would be worthless"
        }
        set difference [expr {max($difference, $percent)}]
        set em {}
        if {[dict size $gridpatch::solver::limits]} {
            set em [gridpatch::solver::em_violations $net [dict get $solved $net current]]
            log "$net: [llength $em] segments above the current density limit at the start"
        }
        dict set rail_state $net [dict create names $names drops [dict get $solved $net drops] worst $ours \
            start $ours em $em em_start [llength $em] current [dict get $solved $net current] \
            tiles [gridpatch::hotspots::tiles [dict get $solved $net drops] [dict get $inputs instances] [dict keys [dict get $solved $net drops]]]]
    }

    # Targets: the kit's share of the start, or the flow's figure less the margin the solver earned
    set margin [expr {$difference / 100.0}]
    dict set summary solver_tolerance_pct $tolerance
    dict set summary solver_margin_pct [format %.3f $difference]
    set passed {}
    if {[dict exists $options -target]} {
        set passed [dict get $options -target]
    }
    foreach net $rails {
        set target [expr {[dict get $settings target_share] * [dict get $rail_state $net start]}]
        if {[dict exists $passed $net]} {
            set given [expr {[dict get $passed $net] / 1e3 * (1.0 - $margin)}]
            set target [expr {min($target, $given)}]
        }
        # Hot spots start a guard band below the target, because cells just under it rise a little wherever
        # a new strap draws current from the grid
        dict set rail_state $net target $target
        dict set rail_state $net threshold [expr {$target * (1.0 - [dict get $settings target_guard])}]
        dict set summary target_mv_$net [mv $target]
        log "$net: target [mv $target] mV, hot spots from [mv [dict get $rail_state $net threshold]] mV"
    }

    # Timing snapshot
    set figures_start {}
    if {$timing_on} {
        set snapshot_started [elapsed]
        set figures_start [gridpatch::timing::snapshot]
        # Annotating a new extraction reads its SPEF and times the design afresh, about twice the first update
        dict set costs annotate [expr {2.0 * ([elapsed] - $snapshot_started)}]
        log "timing snapshot: $figures_start"
    }

    # Every round is then timed on its own extraction against the start's, so the session holds the start's
    # extraction from here and the estimates charge on top of it
    if {$timing_on && !$dry && [dict get $settings verify_rounds]} {
        set annotate_started [elapsed]
        lassign [gridpatch::timing::annotate $start_spefs] figures_extracted slacks_extracted
        set gridpatch::timing::start $slacks_extracted
        set gridpatch::timing::figures_start $figures_extracted
        dict set costs annotate [expr {[elapsed] - $annotate_started}]
        set verification [dict create on 1 kit $kit cut_ohms $cut_ohms start_spefs $start_spefs \
            figures $figures_extracted slacks $slacks_extracted passed $start_spefs live {} \
            margin [dict get $settings timing_margin_ps] end_figures $figures_extracted]
        log "start extraction: $figures_extracted"
    }
    if {$timing_on} {
        set judged [dict create kit $kit margin [dict get $settings timing_margin_ps] spefs $start_spefs \
            start [gridpatch::judge::finish $judging]]
        dict set costs judge [expr {[elapsed] - $judge_started}]
        log "start judged: [judged_text [dict get $judged start]]"
    }

    # Hot spots
    set spots {}
    foreach net $rails {
        set found [gridpatch::hotspots::find $net [dict get $rail_state $net drops] [dict get $inputs instances] \
            [dict get $rail_state $net names] [dict get $rail_state $net threshold]]
        foreach spot $found {
            dict set spot start [dict get $spot worst]
            dict set spot now [dict get $spot worst]
            dict set spot status open
            dict set spot straps 0
            dict set spot pads 0
            dict set spot vias 0
            dict set spot reasons {}
            dict set spot rejected {}
            dict set spot detail ""
            lappend spots $spot
        }
        log "$net: [llength $found] hot spots above [mv [dict get $rail_state $net threshold]] mV"
    }
    set spots [lsort -command gridpatch::hotspots::compare $spots]
    set left_out [uncounted_spots $inputs $rail_state $rails $settings]

    # The checker's rate is measured on the start around the worst hot spots while the first batches run
    set gridpatch::job::drc [dict create start_odb $start_odb]
    if {!$dry && [llength $spots]} {
        drc_probe $spots $rail_state
    }

    # Batches, and again after a repair that leaves a target unmet
    set units {}
    set batches 0
    set kept 0
    set removed 0
    set limit [expr {[dict get $settings time_limit_min] * 60.0}]
    set budget [final_budget $units]
    set deadline [expr {$limit - [dict get $budget total] - [dict get $costs solve] - [dict get $costs write]}]
    log "batches stop at [format %.0f $deadline] s of the [format %.0f $limit] s limit"
    set spent [dict create checker 0.0 extraction 0.0 solves 0.0 connectivity 0.0 outputs 0.0]
    set verified {}
    for {set round 1} {$round <= 3} {incr round} {
        set stop [batch_loop $kit $settings $rails $dry $timing_on spots rail_state units batches kept removed $limit]
        if {$dry} break
        # A later round that kept nothing new leaves the design as the last checks found it
        if {$round > 1 && [gridpatch::edit::live] eq $verified} break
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
        dict set spent extraction [expr {[dict get $spent extraction] + [elapsed] - $step_started}]
        set verified [gridpatch::edit::live]
        if {!$repaired} break
        # Shapes came out, so both rails are solved again, unless none is left and the start's solve stands
        set step_started [elapsed]
        if {[llength $verified]} {
            set solved [gridpatch::solver::solve $rails repair$round]
        } else {
            set solved $start_solved
        }
        dict set spent solves [expr {[dict get $spent solves] + [elapsed] - $step_started}]
        set unmet 0
        foreach net $rails {
            update_rail rail_state $net [dict get $solved $net drops] [dict get $solved $net current]
            if {[dict get $rail_state $net worst] > [dict get $rail_state $net target]} { incr unmet }
        }
        for {set index 0} {$index < [llength $spots]} {incr index} {
            set spot [lindex $spots $index]
            dict set spot now [gridpatch::hotspots::worst $spot [dict get $rail_state [dict get $spot net] drops]]
            lset spots $index $spot
        }
        if {!$unmet || $stop eq "limit"} break
        log "a target is unmet after the repair; back to the candidates"
        for {set index 0} {$index < [llength $spots]} {incr index} {
            set spot [lindex $spots $index]
            if {[dict get $spot status] eq "patched" && [dict get $spot now] > [dict get $rail_state [dict get $spot net] target]} {
                dict set spot status open
                dict unset spot exhausted
                lset spots $index $spot
            }
        }
    }
    if {$dry || !$timing_on} {
        if {$timing_on} {
            set step_started [elapsed]
            final_timing $kit $settings $rails $start_spefs $cut_ohms spots rail_state units
            dict set spent extraction [expr {[dict get $spent extraction] + [elapsed] - $step_started}]
        }
    }
    foreach net $rails {
        dict set summary end_mv_$net [mv [dict get $rail_state $net worst]]
    }

    # Final connectivity and current density, then the outputs
    drc_settle
    set step_started [elapsed]
    set end_rails [gridpatch::connect::check $rails $sources_dbu]
    # The end's report stays on failure, since its chains name the shapes that made a new short
    gridpatch::connect::write_report $end_rails $rails [file join $gridpatch::job::out rails_end]
    dict set spent connectivity [expr {[elapsed] - $step_started}]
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

    set live [gridpatch::edit::live]
    lassign [shape_counts $live] straps pads vias
    dict set summary straps $straps
    dict set summary pads $pads
    dict set summary vias $vias
    dict set summary batches $batches
    dict set summary batches_kept $kept
    dict set summary batches_removed $removed
    if {[dict get $verification on]} {
        foreach key {checks failures} {
            dict set summary round_$key [expr {[dict exists $verification $key] ? [dict get $verification $key] : 0}]
        }
    }
    foreach {name figures} [list start $figures_start] {
        dict for {corner values} $figures {
            dict for {key value} $values {
                dict set summary ${name}_${key}_$corner $value
            }
        }
    }
    foreach {key value} [dict get $gridpatch::job::final_figures] {
        dict set summary $key $value
    }
    if {$timing_on} {
        write_timing [output timing.tsv]
    }
    set times $gridpatch::solver::times
    dict set summary solves [llength $times]
    if {[llength $times]} {
        dict set summary solve_seconds_mean [format %.1f [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 3 }]] / [llength $times]}]]
        dict set summary solve_seconds_max [format %.1f [tcl::mathfunc::max {*}[lmap entry $times { lindex $entry 3 }]]]
    }

    set step_started [elapsed]
    set used [dict merge $settings [dict create dry $dry targets [list {*}$passed] margin_pct [format %.3f $difference]]]
    gridpatch::changes::write [output changes.tcl] $used
    write_db [output patched.odb]
    write_def [output patched.def]
    write_hotspots [file join $gridpatch::job::out hotspots.tsv] $spots $left_out
    dict set spent outputs [expr {[elapsed] - $step_started}]
    log "final checks took [format %.0f [tcl::mathop::+ {*}[dict values $spent]]] s against [format %.0f [dict get $budget total]] s budgeted: [spent_text $spent]"
    dict set summary run_seconds [format %.1f [elapsed]]
    dict set summary peak_memory_mb [peak_mb]
    write_summary [file join $gridpatch::job::out summary.tsv] $summary
    file delete -force $work
    log "wrote [llength $live] shapes ($straps straps, $pads pads, $vias vias) to changes.tcl, patched.odb and patched.def"
    return $summary
}


# Centre of the hot spot's worst cell in the current solution
proc gridpatch::job::worst_point {spot drops} {
    variable instances
    set worst -1.0
    set where ""
    foreach name [dict get $spot instances] {
        if {[dict exists $drops $name] && [dict get $drops $name] > $worst} {
            set worst [dict get $drops $name]
            set where $name
        }
    }
    if {$where eq ""} {
        lassign [dict get $spot box] xlo ylo xhi yhi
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

# Macro hot spots on a kit that does not count macros, each one row of the record
proc gridpatch::job::uncounted_spots {inputs rail_state rails settings} {
    set rows {}
    foreach net $rails {
        set names {}
        dict for {name info} [dict get $inputs instances] {
            if {[dict get $info signals] && ![dict get $info counted] && $net in [dict get $info rails]} {
                lappend names $name
            }
        }
        if {![llength $names]} continue
        foreach spot [gridpatch::hotspots::find $net [dict get $rail_state $net drops] [dict get $inputs instances] \
            [lsort $names] [dict get $rail_state $net threshold]] {
            dict set spot start [dict get $spot worst]
            dict set spot now [dict get $spot worst]
            dict set spot status left
            dict set spot straps 0
            dict set spot pads 0
            dict set spot vias 0
            dict set spot reasons {}
            dict set spot rejected {}
            dict set spot reason not_counted
            dict set spot detail "[llength [dict get $spot instances]] instances that the drop bar does not count"
            lappend rows $spot
        }
    }
    return $rows
}

# Batches: one per rail at a time, both rails solved together
proc gridpatch::job::batch_loop {kit settings rails dry timing_on spots_name rail_name units_name batches_name kept_name removed_name limit} {
    upvar 1 $spots_name spots $rail_name rail_state $units_name units
    upvar 1 $batches_name batches $kept_name kept $removed_name removed
    variable costs
    variable verification
    set batch_size [dict get $settings batch_size]
    set margin [dict get $settings timing_margin_ps]
    set stop done
    set round_number $batches
    # A batch is begun only when it and the final checks of everything committed so far still fit in the limit
    set longest [expr {[dict get $costs solve] + [dict get $costs write]}]
    set began ""
    while 1 {
        if {$began ne ""} {
            set longest [expr {max($longest, [elapsed] - $began)}]
        }
        if {$batches >= [dict get $settings max_batches]} {
            set stop limit
            log "stopping at the batch limit [dict get $settings max_batches]"
            break
        }
        set final [dict get [final_budget $units] total]
        set began [elapsed]
        if {$began + $longest + $final > $limit} {
            set stop limit
            log "stopping at the time limit"
            break
        }

        # The worst open hot spot of each rail that is still above its target
        set picked [dict create]
        for {set index 0} {$index < [llength $spots]} {incr index} {
            set spot [lindex $spots $index]
            if {[dict get $spot status] ni {open patched}} continue
            set net [dict get $spot net]
            if {[dict get $spot now] <= [dict get $rail_state $net target]} continue
            if {[dict exists $spot exhausted]} continue
            if {![dict exists $picked $net] || [dict get $spot now] > [dict get [lindex $spots [dict get $picked $net]] now]} {
                dict set picked $net $index
            }
        }
        if {![dict size $picked]} {
            break
        }

        # Candidates and the batch of each picked hot spot
        set batch [dict create]
        foreach net [lsort [dict keys $picked]] {
            set index [dict get $picked $net]
            set spot [lindex $spots $index]
            set focus [worst_point $spot [dict get $rail_state $net drops]]
            set context [dict create net $net spot $spot kit $kit settings $settings rails $rails focus $focus \
                feeds [expr {[dict exists $gridpatch::job::feeds $net] ? [dict get $gridpatch::job::feeds $net] : {}}] \
                tiles [dict get $rail_state $net tiles] top_level [feed_level $net] rejected [dict get $spot rejected] \
                threshold [dict get $rail_state $net threshold] current [dict get $rail_state $net current]]
            lassign [gridpatch::candidates::generate $context] candidates stats
            dict for {reason count} $stats {
                dict set spot reasons $reason [expr {([dict exists $spot reasons $reason] ? [dict get $spot reasons $reason] : 0) + $count}]
            }
            set made {}
            set size [expr {[dict exists $spot size] ? [dict get $spot size] : $batch_size}]
            set upgrades 0
            set upgrades_made 0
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
                    set result [gridpatch::candidates::commit $candidate $context]
                    if {[dict get $result ok]} {
                        if {[dict get $candidate mode] eq "upgrade"} { incr upgrades_made }
                        lappend made [dict create key [dict get $candidate key] ids [dict get $result ids] \
                            records [dict get $result records] connections [dict get $result connections] \
                            loads [dict get $result loads] depends [dict get $result depends]]
                    } else {
                        set reason [dict get $result reason]
                        dict set spot rejected [dict get $candidate key] $reason
                        dict set spot reasons $reason [expr {([dict exists $spot reasons $reason] ? [dict get $spot reasons $reason] : 0) + 1}]
                        dict set spot detail [dict get $result detail]
                    }
                }
            }
            log "hot spot [format %.3f [gridpatch::tech::dbu2um [lindex [dict get $spot box] 0]]],[format %.3f [gridpatch::tech::dbu2um [lindex [dict get $spot box] 1]]] of $net at [mv [dict get $spot now]] mV: [llength $candidates] candidates, [llength $made] committed (crossing upgrades: $upgrades candidates, $upgrades_made committed[expr {[dict size $refused] ? ", larger arrays refused for [join [lmap {name count} $refused {format "%s %d" $name $count}] {, }]" : ""}])[expr {$dry ? " (dry run, none committed)" : ""}]"

            # Timing of the batch, shedding the riskiest strap until no endpoint is worse
            if {$timing_on && [llength $made]} {
                set made [timed_batch $made $rails $margin spot]
            }
            if {![llength $made]} {
                if {[dict get $spot status] eq "open" && ![standing $spot]} {
                    dict set spot status left
                    dict set spot reason [dominant [dict get $spot reasons] no_track]
                } else {
                    dict set spot exhausted 1
                }
                lset spots $index $spot
                continue
            }
            lset spots $index $spot
            dict set batch $net [list $index $made]
        }
        if {![dict size $batch]} {
            continue
        }

        # Solve the rails that changed, together, while the round is extracted from the same copy
        incr round_number
        set blamed {}
        set annotated [dict get $verification on]
        if {$annotated} {
            set odb [file join $gridpatch::job::work round$round_number.odb]
            write_db $odb
            set check [gridpatch::timing::extract_spawn [dict get $verification kit] [file join $gridpatch::job::work extract] \
                round$round_number $odb [dict get $verification cut_ohms]]
            set solved [gridpatch::solver::solve [dict keys $batch] batch$round_number $odb]
            set blamed [round_check $check $odb $batch round$round_number]
            file delete -force $odb
        } else {
            set solved [gridpatch::solver::solve [dict keys $batch] batch$round_number]
        }
        set dropped 0
        set round_kept {}
        dict for {net entry} $batch {
            lassign $entry index made
            set spot [lindex $spots $index]
            set drops [dict get $solved $net drops]
            dict set spot now [gridpatch::hotspots::worst $spot [dict get $rail_state $net drops]]
            set named {}
            if {[dict exists $blamed $net]} {
                set named [dict get $blamed $net units]
                set verdict [list 0 timing_extracted [dict get $blamed $net detail] {}]
            } else {
                set verdict [keep_verdict $spot $net $drops rail_state [dict get $solved $net current]]
            }
            lassign $verdict keep reason detail em
            set ids [concat {*}[lmap unit $made { dict get $unit ids }]]
            lassign [shape_counts $ids] straps pads vias
            incr batches
            set size [expr {[dict exists $spot size] ? [dict get $spot size] : $batch_size}]
            if {$keep} {
                dict set spot fails 0
                dict set spot size [expr {min($batch_size, 2 * $size)}]
                incr kept
                set before [dict get $spot now]
                update_rail rail_state $net $drops [dict get $solved $net current]
                dict set rail_state $net em $em
                dict set rail_state $net tiles [gridpatch::hotspots::tiles $drops $gridpatch::job::instances [dict keys $drops]]
                dict set spot now [gridpatch::hotspots::worst $spot $drops]
                dict set spot status patched
                dict incr spot straps $straps
                dict incr spot pads $pads
                dict incr spot vias $vias
                foreach unit $made {
                    lassign [shape_counts [dict get $unit ids]] unit_straps unit_pads unit_vias
                    lappend units [dict merge $unit [dict create net $net spot $index straps $unit_straps pads $unit_pads vias $unit_vias]]
                    lappend round_kept [dict get $unit loads]
                    dict set spot rejected [dict get $unit key] kept
                }
                log "batch $batches on $net kept: hot spot [mv $before] -> [mv [dict get $spot now]] mV, rail worst [mv [dict get $rail_state $net worst]] mV ($straps straps, $vias vias)"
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
                lset spots $index $spot
                for {set other 0} {$other < [llength $spots]} {incr other} {
                    set entry [lindex $spots $other]
                    if {[dict get $entry net] eq $net} {
                        dict set entry now [gridpatch::hotspots::worst $entry $drops]
                        lset spots $other $entry
                    }
                }
                set spot [lindex $spots $index]
            } else {
                incr removed
                set dropped 1
                undo_ids $ids
                # A round's extraction has already taken the place of its charges
                if {$timing_on && !$annotated} {
                    foreach unit $made {
                        gridpatch::timing::uncharge [dict get $unit loads]
                    }
                }
                # A batch of several straps is tried again at half the size, and only a single strap is refused for good.
                # Straps that the round's extraction named are refused at once, and the rest keep the batch's size.
                if {[llength $named]} {
                    foreach at [with_dependents $made $named] {
                        dict set spot rejected [dict get [lindex $made $at] key] timing_extracted
                    }
                    dict set spot size $size
                } elseif {[llength $made] > 1} {
                    dict set spot size [expr {max(1, [llength $made] / 2)}]
                } else {
                    dict set spot size 1
                    dict set spot rejected [dict get [lindex $made 0] key] $reason
                    # A spot whose single straps keep failing is left, so that it does not use up the time of the rest
                    dict set spot fails [expr {([dict exists $spot fails] ? [dict get $spot fails] : 0) + 1}]
                    if {[dict get $spot fails] >= [dict get $settings spot_attempts]} {
                        dict set spot exhausted 1
                        if {![standing $spot]} {
                            dict set spot status left
                            dict set spot reason $reason
                        }
                    }
                }
                dict set spot reasons $reason [expr {([dict exists $spot reasons $reason] ? [dict get $spot reasons $reason] : 0) + 1}]
                dict set spot detail $detail
                log "batch $batches on $net removed: $reason ($detail); next batch [dict get $spot size] straps"
            }
            lset spots $index $spot
        }
        if {$annotated} {
            round_settle $blamed $dropped $round_kept
        }
    }
    # Whatever is still above its target is left, with its reason
    for {set index 0} {$index < [llength $spots]} {incr index} {
        set spot [lindex $spots $index]
        set net [dict get $spot net]
        if {[dict get $spot status] eq "open" && [standing $spot]} {
            dict set spot status patched
            lset spots $index $spot
        } elseif {[dict get $spot status] eq "open"} {
            dict set spot status left
            if {[dict get $spot now] <= [dict get $rail_state $net target]} {
                dict set spot reason at_target
            } elseif {$stop eq "limit"} {
                dict set spot reason limit
            } else {
                dict set spot reason [dominant [dict get $spot reasons] no_track]
            }
            lset spots $index $spot
        }
    }
    return $stop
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
            if {[regexp {^(?:setup|hold) at (\S+) } $reason - pin]} break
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
        log "timing: [label [dict get $unit key]] taken out ([lindex $reasons 0])"
        dict set spot rejected [dict get $unit key] slack
        dict set spot reasons slack [expr {([dict exists $spot reasons slack] ? [dict get $spot reasons slack] : 0) + 1}]
        dict set spot detail [lindex $reasons 0]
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
# same extraction for the estimates and the path facts. Returns {RESULT FINDINGS FIGURES SLACKS}, the last two
# being the session's.
proc gridpatch::job::judge_copy {odb spefs tag} {
    variable judged
    variable work
    set judging [gridpatch::judge::spawn $gridpatch::timing::views $odb $spefs [file join $work judge] $tag]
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
    set moved 0
    if {[dict exists $moves arrivals]} {
        dict for {corner pins} [dict get $moves arrivals] {
            incr moved [dict size $pins]
        }
    }
    set references [expr {[dict exists $moves references] ? [llength [dict get $moves references]] : 0}]
    log "naming: [llength $endpoints] worsened endpoints, $references changed references, $moved moved clock arrivals,\
        [dict size $grown] nets grew; [dict size $named] of [llength $units] straps named"
    list $named $facts $neighbours
}

proc gridpatch::job::named_text {reason} {
    format "%s +%.4f fF on %s, %s" [dict get $reason net] [dict get $reason delta] [dict get $reason layer] [dict get $reason why]
}

# The round's extraction judged against the start's. Returns dict NET {detail TEXT units INDICES}: the straps of
# each batch that the findings name, or, where none is named, every batch of the round with no indices.
proc gridpatch::job::round_check {check odb batch tag} {
    variable verification
    set spefs [gridpatch::timing::extract_finish $check]
    lassign [judge_copy $odb $spefs $tag] result findings figures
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
    dict for {net entry} $batch {
        set made [lindex $entry 1]
        for {set index 0} {$index < [llength $made]} {incr index} {
            lappend units [lindex $made $index]
            lappend owners [list $net $index]
        }
    }
    lassign [named $units $result $findings $spefs] named
    set blamed [dict create]
    dict for {index reason} $named {
        lassign [lindex $owners $index] net at
        log "  [label [dict get [lindex $units $index] key]]: [named_text $reason]"
        dict set blamed $net detail "$detail; [dict get $reason net] +[format %.4f [dict get $reason delta]] fF on [dict get $reason layer]"
        dict lappend blamed $net units $at
    }
    if {![dict size $blamed]} {
        foreach net [dict keys $batch] {
            dict set blamed $net [dict create detail $detail units {}]
        }
    }
    foreach spef [lsort -unique [dict values $spefs]] {
        file delete -force $spef
    }
    return $blamed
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

# A batch stays when its own hot spot improves, the rail's worst counted drop has not risen, no counted
# pin that met the target is now above it, and no segment newly breaks a current density limit or
# breaks it by more than before
proc gridpatch::job::keep_verdict {spot net drops rail_name current_file} {
    upvar 1 $rail_name rail_state
    set entry [dict get $rail_state $net]
    set old [dict get $entry drops]
    set target [dict get $entry target]
    set eps 1e-6
    set before [gridpatch::hotspots::worst $spot $old]
    set after [gridpatch::hotspots::worst $spot $drops]
    if {$after >= $before - $eps} {
        return [list 0 no_gain "hot spot [mv $before] -> [mv $after] mV" {}]
    }
    lassign [gridpatch::solver::worst $drops [dict get $entry names]] worst where
    if {$worst > [dict get $entry worst] + $eps} {
        return [list 0 worst_rose "rail worst [mv [dict get $entry worst]] -> [mv $worst] mV at $where" {}]
    }
    # A pin that met the target may pass it only while it stays under what is left of this hot spot. Straps that
    # double the landing straps draw their current near the feed points, so a strict target here refused them all.
    set bound [expr {max($target, $after)}]
    foreach name [dict get $entry names] {
        if {![dict exists $old $name] || ![dict exists $drops $name]} continue
        if {[dict get $old $name] <= $target && [dict get $drops $name] > $bound + $eps} {
            return [list 0 worst_rose "$name met the target of [mv $target] mV at [mv [dict get $old $name]] mV and rose to [mv [dict get $drops $name]] mV, above the hot spot's [mv $after] mV" {}]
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
    for {set pass 1} {$pass <= 8} {incr pass} {
        set odb [file join $work final$pass.odb]
        set pass_started [elapsed]
        write_db $odb
        set spefs [gridpatch::timing::extract_finish [gridpatch::timing::extract_spawn $kit [file join $work extract] final$pass $odb $cut_ohms]]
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
        set limit [expr {[dict exists $settings time_limit_min] ? 60.0 * [dict get $settings time_limit_min] : Inf}]
        set revert 0
        if {$pass == 7 || [elapsed] + 1.5 * $pass_seconds + [after_repair_seconds] > $limit} {
            # The repair has not converged, or another pass with the solve and the end connectivity after it
            # would run past the time limit. The design goes back to the last shapes that a round's judge
            # passed where they all stand, and to the start otherwise.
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
            dict incr spot straps [expr {-[dict get $unit straps]}]
            dict incr spot pads [expr {-[dict get $unit pads]}]
            dict incr spot vias [expr {-[dict get $unit vias]}]
            dict set spot rejected [dict get $unit key] timing_backout
            dict set spot reasons timing_backout [expr {([dict exists $spot reasons timing_backout] ? [dict get $spot reasons timing_backout] : 0) + 1}]
            if {![standing $spot]} {
                dict set spot status left
                dict set spot reason timing_backout
                dict set spot detail "its straps were named by the judge's findings: [dict get [lindex $findings 0] text]"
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

# Boxes around the tool's shapes, a micrometre wide of them, merged where they meet
proc gridpatch::job::drc_boxes {units} {
    set grow [gridpatch::tech::um2dbu 1.0]
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    set boxes {}
    foreach unit $units {
        set box {}
        foreach record [dict get $unit records] {
            lassign $record - - xlo ylo xhi yhi
            set box [gridpatch::candidates::union $box [list $xlo $ylo $xhi $yhi]]
        }
        lassign [gridpatch::geometry::grow $box $grow] xlo ylo xhi yhi
        set box [list [expr {max($dxlo, $xlo)}] [expr {max($dylo, $ylo)}] [expr {min($dxhi, $xhi)}] [expr {min($dyhi, $yhi)}]]
        set merged 1
        while {$merged} {
            set merged 0
            set kept {}
            foreach other $boxes {
                if {[gridpatch::geometry::touches $box $other]} {
                    set box [gridpatch::candidates::union $box $other]
                    set merged 1
                } else {
                    lappend kept $other
                }
            }
            set boxes $kept
        }
        lappend boxes $box
    }
    return $boxes
}

# Checker tiles along x and y. The router's checker works on squares of seven gcells, so a box costs every
# tile it reaches, however little of it the box covers.
proc gridpatch::job::drc_tiles {} {
    variable drc
    if {[dict exists $drc tiles]} {
        return [dict get $drc tiles]
    }
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    set grid [[ord::get_db_block] getGCellGrid]
    set tiles {}
    if {$grid ne "NULL" && $grid ne ""} {
        foreach lines [list [$grid getGridX] [$grid getGridY]] high [list $dxhi $dyhi] {
            set edges {}
            for {set index 0} {$index < [llength $lines]} {incr index 7} {
                lappend edges [lindex $lines $index]
            }
            if {[lindex $edges end] < $high} {
                lappend edges $high
            }
            lappend tiles $edges
        }
    }
    dict set drc tiles $tiles
    return $tiles
}

# Square micrometres of the tiles that a box reaches
proc gridpatch::job::checked_area {box} {
    lassign [drc_tiles] xs ys
    if {[llength $xs] < 2 || [llength $ys] < 2} {
        lassign $box xlo ylo xhi yhi
        return [expr {[gridpatch::tech::dbu2um [expr {$xhi - $xlo}]] * [gridpatch::tech::dbu2um [expr {$yhi - $ylo}]]}]
    }
    set area 1.0
    foreach edges [list $xs $ys] lo [lrange $box 0 1] hi [lrange $box 2 3] {
        set last [expr {[llength $edges] - 2}]
        set first [expr {min($last, max(0, [lsearch -integer -sorted -bisect $edges $lo]))}]
        set final [expr {min($last, max($first, [lsearch -integer -sorted -bisect $edges [expr {$hi - 1}]]))}]
        set area [expr {$area * [gridpatch::tech::dbu2um [expr {[lindex $edges $final+1] - [lindex $edges $first]}]]}]
    }
    return $area
}

# Box indices in groups, one a process, the costliest box first onto the least loaded group
proc gridpatch::job::drc_share {costs count} {
    set count [expr {max(1, min($count, [llength $costs]))}]
    set loads [lrepeat $count 0.0]
    set groups [lrepeat $count {}]
    foreach index [lsort -real -decreasing -indices $costs] {
        set least 0
        for {set group 1} {$group < $count} {incr group} {
            if {[lindex $loads $group] < [lindex $loads $least]} { set least $group }
        }
        lset loads $least [expr {[lindex $loads $least] + [lindex $costs $index]}]
        lset groups $least [concat [lindex $groups $least] $index]
    }
    list [lmap group $groups { lsort -integer $group }] $loads
}

proc gridpatch::job::drc_spawn {odb boxes indices tag} {
    variable work
    set stem [file join $work drc.$tag]
    set channel [open $stem.run.tcl w]
    puts $channel [list read_db $odb]
    puts $channel [list set boxes $boxes]
    puts $channel [list set indices $indices]
    puts $channel [list set stem $stem]
    puts $channel {proc peak_kb {} {
    if {[catch {open /proc/self/status} channel]} { return 0 }
    set text [read $channel]
    close $channel
    expr {[regexp {VmHWM:\s+(\d+)} $text - kb] ? $kb : 0}
}
foreach index $indices {
    set started [clock milliseconds]
    drt::check_drc -box [lindex $boxes $index] -output_file $stem.$index.rpt -marker_name gridpatch$index
    puts "GRIDPATCH_DRC_BOX $index [expr {[clock milliseconds] - $started}] [peak_kb]"
}
puts "GRIDPATCH_DRC_DONE [clock milliseconds]"}
    close $channel
    dict create pipe [gridpatch::solver::spawn [list openroad -exit -no_init -threads 1 $stem.run.tcl] $stem.log] \
        stem $stem indices $indices spawned [clock milliseconds]
}

# Markers of finished checks, dict INDEX {{TYPE LAYER X0 Y0 X1 Y1 SOURCES} ...}, with each box's seconds, the
# process's peak memory after it in MB, and the longest process's seconds
proc gridpatch::job::drc_collect {checks} {
    set broken [gridpatch::solver::wait_all [lmap check $checks { dict get $check pipe }]]
    set found [dict create]
    set seconds [dict create]
    set memory [dict create]
    set wall 0.0
    foreach check $checks {
        set stem [dict get $check stem]
        if {[dict get $check pipe] in $broken} {
            error "gridpatch: the router's checker failed; see $stem.log"
        }
        set log [gridpatch::solver::read_file $stem.log]
        if {![regexp -line {^GRIDPATCH_DRC_DONE (\d+)} $log - done]} {
            error "gridpatch: the router's checker gave no verdict; see $stem.log"
        }
        set wall [expr {max($wall, ($done - [dict get $check spawned]) / 1000.0)}]
        foreach {- index milliseconds kb} [regexp -all -line -inline {^GRIDPATCH_DRC_BOX (\d+) (\d+) (\d+)} $log] {
            dict set seconds $index [expr {$milliseconds / 1000.0}]
            dict set memory $index [expr {$kb / 1024.0}]
        }
        foreach index [dict get $check indices] {
            if {![dict exists $seconds $index]} {
                error "gridpatch: the router's checker gave no verdict on box $index; see $stem.log"
            }
            set markers {}
            if {[file exists $stem.$index.rpt]} {
                set text [gridpatch::solver::read_file $stem.$index.rpt]
                foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
                    lappend markers [list [string trim $type] $layer $x0 $y0 $x1 $y1 [string trim $sources]]
                }
            }
            dict set found $index [lsort -unique $markers]
        }
    }
    dict create markers $found seconds $seconds memory $memory wall $wall
}

# The probe checks the start on a tile-sized box at the worst point of each rail's worst hot spot, after two
# boxes beyond the die. The first call reads the design for the router, and the second gives the cost that
# every call pays again.
proc gridpatch::job::drc_probe {spots rail_state} {
    variable drc
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    lassign [drc_tiles] xs
    set side [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : [gridpatch::tech::um2dbu 4.0]}]
    set away [gridpatch::tech::um2dbu 1.0]
    set outside [list [expr {$dxhi + $away}] [expr {$dyhi + $away}] [expr {$dxhi + 2 * $away}] [expr {$dyhi + 2 * $away}]]
    set boxes [list $outside $outside]
    set nets {}
    foreach spot $spots {
        set net [dict get $spot net]
        if {$net in $nets} continue
        lappend nets $net
        lassign [worst_point $spot [dict get $rail_state $net drops]] x y
        set half [expr {$side / 2}]
        lappend boxes [list [expr {max($dxlo, $x - $half)}] [expr {max($dylo, $y - $half)}] \
            [expr {min($dxhi, $x + $half)}] [expr {min($dyhi, $y + $half)}]]
    }
    dict set drc probe [dict create check [drc_spawn [dict get $drc start_odb] $boxes [lsearch -all $boxes *] probe] \
        areas [lmap box [lrange $boxes 2 end] { checked_area $box }]]
}

# Measured cost of the checker, dict fixed S call S rate S_PER_UM2 base MB growth MB_PER_UM2, once the probe is in
proc gridpatch::job::drc_rates {} {
    variable drc
    if {[dict exists $drc rates]} {
        return [dict get $drc rates]
    }
    set probe [dict get $drc probe]
    set result [drc_collect [list [dict get $probe check]]]
    set seconds [dict get $result seconds]
    set call [dict get $seconds 1]
    set checked 0.0
    set area 0.0
    foreach index [lrange [dict keys $seconds] 2 end] box_area [dict get $probe areas] {
        set checked [expr {$checked + [dict get $seconds $index]}]
        set area [expr {$area + $box_area}]
    }
    set boxes [llength [dict get $probe areas]]
    set rate [expr {max(0.0, $checked - $boxes * $call) / max(1e-3, $area)}]
    set fixed [expr {max(0.0, [dict get $result wall] - $checked - 2.0 * $call)}]
    # Memory grows with the largest box a process has checked
    set memory [dict get $result memory]
    set base [dict get $memory 1]
    set peak [tcl::mathfunc::max {*}[dict values $memory]]
    set growth [expr {max(0.0, $peak - $base) / max(1e-3, [tcl::mathfunc::max {*}[dict get $probe areas]])}]
    set rates [dict create fixed $fixed call $call rate $rate base $base growth $growth]
    dict set drc rates $rates
    log "router's checker on the start: $boxes boxes ([format %.1f $area] um2 checked) in [format %.1f $checked] s, [format %.3f $rate] s per um2, [format %.1f $call] s a box and [format %.1f $fixed] s to start, [format %.0f $peak] MB"
    return $rates
}

# A probe that no budget needed is waited for, so that it does not outlive its folder
proc gridpatch::job::drc_settle {} {
    variable drc
    if {[dict exists $drc probe] && ![dict exists $drc rates]} {
        gridpatch::solver::wait_all [list [dict get $drc probe check pipe]]
    }
}

# A box cut across its longer side into about COUNT pieces at tile edges. The checker takes in every tile that
# comes within 500 database units of a box, so each cut lies 600 units below a tile edge: the piece below then
# stays out of the tile above, and only the piece above takes in one more row of tiles.
proc gridpatch::job::drc_cut {box count} {
    lassign [drc_tiles] xs ys
    lassign $box xlo ylo xhi yhi
    set spans {}
    foreach edges [list $xs $ys] lo [list $xlo $ylo] hi [list $xhi $yhi] {
        set first [expr {max(0, [lsearch -integer -sorted -bisect $edges $lo])}]
        set final [expr {min([llength $edges] - 2, [lsearch -integer -sorted -bisect $edges [expr {$hi - 1}]])}]
        lappend spans [list $edges $first $final]
    }
    set axis [expr {[lindex $spans 1 2] - [lindex $spans 1 1] > [lindex $spans 0 2] - [lindex $spans 0 1] ? 1 : 0}]
    lassign [lindex $spans $axis] edges first final
    set tiles [expr {$final - $first + 1}]
    set count [expr {min($count, $tiles)}]
    if {$count < 2 || ![llength $xs]} {
        return [list $box]
    }
    set lo [lindex $box $axis]
    set end [lindex $box [expr {$axis + 2}]]
    set cuts {}
    for {set part 1} {$part < $count} {incr part} {
        set cut [expr {[lindex $edges [expr {$first + round(double($part) * $tiles / $count)}]] - 600}]
        if {$cut > $lo && $cut < $end} {
            lappend cuts $cut
        }
    }
    set pieces {}
    foreach hi [concat $cuts [list $end]] {
        set piece $box
        lset piece $axis $lo
        lset piece [expr {$axis + 2}] $hi
        lappend pieces $piece
        set lo $hi
    }
    return $pieces
}

# Estimated seconds of each box and the groups that share them out. A box that would hold up the others is cut
# first. Fewer processes are used where those of both designs, each sized for its largest box, would take more
# than half the memory now free.
proc gridpatch::job::drc_plan {boxes} {
    variable costs
    set rates [drc_rates]
    set estimate {expr {[dict get $rates call] + [checked_area $box] * [dict get $rates rate]}}
    set estimates [lmap box $boxes $estimate]
    set free [free_mb]
    for {set count [dict get $costs processes]} {$count >= 1} {incr count -1} {
        set share [expr {max(1e-3, [tcl::mathop::+ {*}$estimates] / $count)}]
        set pieces {}
        foreach box $boxes seconds $estimates {
            lappend pieces {*}[drc_cut $box [expr {int(ceil($seconds / $share))}]]
        }
        set areas [lmap box $pieces { checked_area $box }]
        set each [expr {[dict get $rates base] + [dict get $rates growth] * [tcl::mathfunc::max {*}$areas]}]
        if {$count == 1 || $free <= 0 || 2 * $count * $each <= 0.5 * $free} break
    }
    set boxes $pieces
    set estimates [lmap box $boxes $estimate]
    lassign [drc_share $estimates $count] groups loads
    set seconds [expr {[dict get $rates fixed] + [tcl::mathfunc::max {*}$loads]}]
    dict create boxes $boxes groups $groups areas $areas seconds $seconds memory $each
}

proc gridpatch::job::free_mb {} {
    if {[catch {open /proc/meminfo} channel]} {
        return 0
    }
    set text [read $channel]
    close $channel
    expr {[regexp {MemAvailable:\s+(\d+)} $text - kb] ? $kb / 1024.0 : 0}
}

# Seconds of the final checks for the committed units, by part
proc gridpatch::job::final_budget {units} {
    variable costs
    set write [dict get $costs write]
    set budget [dict create checker 0.0 boxes 0 area 0.0 processes 0]
    if {[llength $units]} {
        set plan [drc_plan [drc_boxes $units]]
        dict set budget checker [expr {$write + [dict get $plan seconds]}]
        dict set budget boxes [llength [dict get $plan boxes]]
        dict set budget area [tcl::mathop::+ {*}[dict get $plan areas]]
        dict set budget processes [llength [dict get $plan groups]]
    }
    # Each pass writes a copy, extracts, and annotates the session while the judge times it, and the start's own
    # extraction is annotated once first
    variable verification
    set pass 0.0
    set annotate 0.0
    set passes 3
    if {[dict get $costs timing]} {
        set annotate [dict get $costs annotate]
        set judge [expr {[dict exists $costs judge] ? [dict get $costs judge] : 0.0}]
        set pass [expr {$write + [dict get $costs extract] + max($annotate, $judge)}]
    }
    # With round checks the start's extraction is already in hand, and one pass covers a last round that the
    # solve or the router's checker left unchecked, since a repair that does not fit goes back to the last
    # checked shapes
    if {[dict exists $verification on] && [dict get $verification on]} {
        set annotate 0.0
        set passes 1
    }
    dict set budget pass $pass
    dict set budget passes $passes
    dict set budget extraction [expr {$passes * $pass + $annotate}]
    dict set budget solve [expr {[dict get $costs solve] + $write}]
    dict set budget connectivity [dict get $costs connect]
    # The DEF takes about half as long again as the database
    dict set budget outputs [expr {3.0 * $write}]
    dict set budget margin 30.0
    dict set budget total [expr {[dict get $budget checker] + [dict get $budget extraction] + 3 * [dict get $budget solve] \
        + [dict get $budget connectivity] + [dict get $budget outputs] + [dict get $budget margin]}]
    return $budget
}

proc gridpatch::job::budget_text {budget} {
    set parts {}
    if {[dict get $budget boxes]} {
        lappend parts [format "router's checker %.0f s (%d boxes, %.0f um2 checked, %d processes a design)" \
            [dict get $budget checker] [dict get $budget boxes] [dict get $budget area] [dict get $budget processes]]
    } else {
        lappend parts "router's checker 0 s (nothing committed)"
    }
    if {[dict get $budget pass] > 0 && [dict get $budget passes] > 1} {
        lappend parts [format "%d extractions at %.0f s and the start's annotation" [dict get $budget passes] [dict get $budget pass]]
    } elseif {[dict get $budget pass] > 0} {
        lappend parts [format "1 extraction at %.0f s" [dict get $budget pass]]
    }
    lappend parts [format "3 solves at %.0f s" [dict get $budget solve]]
    foreach {key name} {connectivity "end connectivity" outputs outputs margin margin} {
        lappend parts [format "%s %.0f s" $name [dict get $budget $key]]
    }
    join $parts {, }
}

proc gridpatch::job::spent_text {spent} {
    set parts {}
    foreach {key name} {checker "router's checker" extraction "extraction and repair" solves "solves after a repair"
        connectivity "end connectivity" outputs outputs} {
        lappend parts [format "%s %.0f s" $name [dict get $spent $key]]
    }
    join $parts {, }
}

# What follows a final timing repair: both rails solved, the end connectivity and the outputs. Nothing is
# known when the repair runs outside a whole run.
proc gridpatch::job::after_repair_seconds {} {
    variable costs
    if {![dict exists $costs solve]} {
        return 0.0
    }
    expr {[dict get $costs solve] + 4.0 * [dict get $costs write] + [dict get $costs connect]}
}

# Seconds that the extraction itself took. It runs beside the start's solve and is collected after it, so its
# children's logs tell when it ended.
proc gridpatch::job::extraction_seconds {extraction} {
    set ended 0
    foreach spef [dict values [dict get $extraction jobs]] {
        set ended [expr {max($ended, [file mtime [file rootname $spef].log])}]
    }
    # Modification times are whole seconds
    set seconds [expr {$ended + 1 - [dict get $extraction started] / 1000.0}]
    expr {min($gridpatch::timing::extract_seconds, max(0.0, $seconds))}
}

# A marker that only the edited design has and that names a rail is put right by taking out the straps whose
# shapes it touches. Returns 1 when shapes were taken out.
proc gridpatch::job::drc_guard {round spots_name units_name} {
    upvar 1 $spots_name spots $units_name units
    variable work
    variable drc
    variable costs
    if {![llength $units]} {
        return 0
    }
    # The start and the edited design are checked on the same boxes, side by side, each over a few processes
    set started [elapsed]
    set plan [drc_plan [drc_boxes $units]]
    set boxes [dict get $plan boxes]
    set indices [lsearch -all $boxes *]
    set edited [file join $work drc$round.odb]
    write_db $edited
    set start_checks {}
    set edited_checks {}
    set part 0
    foreach group [dict get $plan groups] {
        incr part
        lappend start_checks [drc_spawn [dict get $drc start_odb] $boxes $group start$round.$part]
        lappend edited_checks [drc_spawn $edited $boxes $group edited$round.$part]
    }
    set start_result [drc_collect $start_checks]
    set edited_result [drc_collect $edited_checks]
    set start [dict get $start_result markers]
    set found [dict get $edited_result markers]
    set peak [tcl::mathfunc::max {*}[dict values [dict get $start_result memory]] {*}[dict values [dict get $edited_result memory]]]
    file delete -force $edited
    log [format "router's checker on %d boxes (%.0f um2 checked) in %d processes a design: %.1f s and %.0f MB a process at most, %.1f s and %.0f MB estimated" \
        [llength $boxes] [tcl::mathop::+ {*}[dict get $plan areas]] [llength [dict get $plan groups]] \
        [expr {[elapsed] - $started}] $peak [expr {[dict get $costs write] + [dict get $plan seconds]}] [dict get $plan memory]]

    set rails [gridpatch::kit::rails]
    set new {}
    set before 0
    set after 0
    foreach index $indices {
        incr before [llength [dict get $start $index]]
        incr after [llength [dict get $found $index]]
        foreach marker [dict get $found $index] {
            if {$marker ni [dict get $start $index] && $marker ni $new} {
                lappend new $marker
            }
        }
    }
    log "router's checker around the edits: $before markers at the start, $after after, [llength $new] new"
    set culprits {}
    set unresolved {}
    foreach marker $new {
        lassign $marker type layer x0 y0 x1 y1 sources
        set rail 0
        foreach net $rails {
            if {[string first "net:$net" $sources] >= 0} { set rail 1 }
        }
        if {!$rail} continue
        set box [gridpatch::geometry::grow [lmap value [list $x0 $y0 $x1 $y1] { gridpatch::tech::um2dbu $value }] 2]
        set hit 0
        for {set index 0} {$index < [llength $units]} {incr index} {
            foreach record [dict get [lindex $units $index] records] {
                lassign $record - record_layer xlo ylo xhi yhi
                if {$record_layer eq $layer && [gridpatch::geometry::touches $box [list $xlo $ylo $xhi $yhi]]} {
                    if {$index ni $culprits} { lappend culprits $index }
                    set hit 1
                }
            }
        }
        if {!$hit} {
            lappend unresolved "$type on $layer at $x0,$y0 ($sources)"
        }
    }
    if {[llength $unresolved]} {
        error "gridpatch: the router's checker finds new markers on the rails that no tool strap explains: [join [lrange $unresolved 0 2] {; }]"
    }
    set culprits [with_dependents $units $culprits]
    foreach index [lsort -integer -decreasing $culprits] {
        set unit [lindex $units $index]
        undo_ids [dict get $unit ids]
        if {[gridpatch::timing::active]} {
            gridpatch::timing::uncharge [dict get $unit loads]
        }
        set spot_index [dict get $unit spot]
        set spot [lindex $spots $spot_index]
        dict incr spot straps [expr {-[dict get $unit straps]}]
        dict incr spot pads [expr {-[dict get $unit pads]}]
        dict incr spot vias [expr {-[dict get $unit vias]}]
        dict set spot rejected [dict get $unit key] rules
        dict set spot reasons rules [expr {([dict exists $spot reasons rules] ? [dict get $spot reasons rules] : 0) + 1}]
        if {![standing $spot]} {
            dict set spot status left
            dict set spot reason rules
            dict set spot detail "the router's checker found markers at its straps"
        }
        lset spots $spot_index $spot
        set units [lreplace $units $index $index]
    }
    if {[llength $culprits]} {
        log "took out [llength $culprits] straps with their vias for [llength $new] new markers of the router's checker"
        drc_guard $round.again spots units
        return 1
    }
    return 0
}

proc gridpatch::job::write_hotspots {path spots left_out} {
    set all [lsort -command gridpatch::job::by_start [concat $spots $left_out]]
    set channel [open $path w]
    puts $channel [join {rank net xlo ylo xhi yhi tiles start_mv end_mv straps vias action reason detail} \t]
    set rank 0
    foreach spot $all {
        incr rank
        lassign [dict get $spot box] xlo ylo xhi yhi
        set action [expr {[dict get $spot status] eq "patched" && [standing $spot] ? "patched" : "left"}]
        set reason [expr {$action eq "patched" ? "" : ([dict exists $spot reason] ? [dict get $spot reason] : "no_gain")}]
        set detail [string map {\t { } \n { }} [dict get $spot detail]]
        set counts [join [lmap {name count} [dict get $spot reasons] {format "%s %d" $name $count}] {, }]
        if {$action eq "patched"} {
            set detail [expr {$counts eq "" ? "" : "candidates turned down: $counts"}]
        } elseif {$detail eq ""} {
            set detail $counts
        }
        puts $channel [join [list $rank [dict get $spot net] \
            {*}[lmap value [list $xlo $ylo $xhi $yhi] { format %.3f [gridpatch::tech::dbu2um $value] }] \
            [llength [dict get $spot tiles]] [mv [dict get $spot start]] [mv [dict get $spot now]] \
            [dict get $spot straps] [dict get $spot vias] $action $reason $detail] \t]
    }
    close $channel
}

proc gridpatch::job::by_start {a b} {
    set sa [dict get $a start]
    set sb [dict get $b start]
    if {$sa != $sb} { return [expr {$sa > $sb ? -1 : 1}] }
    gridpatch::hotspots::compare $a $b
}
