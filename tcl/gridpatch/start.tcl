# Start of a run: kit and settings, inputs, the start solve, targets, timing and hot spots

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
            set spot [gridpatch::hotspots::begin $spot left]
            gridpatch::hotspots::set_field spot reason not_counted
            gridpatch::hotspots::set_field spot detail "[llength [gridpatch::hotspots::field $spot instances]] instances that the drop bar does not count"
            lappend rows $spot
        }
    }
    return $rows
}

# Kit, settings and rails
proc gridpatch::job::setup_kit {run_name options} {
    upvar 1 $run_name run
    dict set run dry [expr {[dict exists $options -dry] && [dict get $options -dry] ni {0 false no}}]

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
        feed_radius_um 3.0 spot_attempts 6 checker_processes 4 verify_rounds 1 memory_limit_mb 16000
        max_rounds 8 spot_candidates 48 spots_per_round 4 spot_apart_windows 4 protect_band_ps 2.0 protect_paths 200
        repair_passes 8} {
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
    dict set run kit $kit
    dict set run settings $settings
    dict set run rails $rails
}

# Timing views come first, so that the index takes its clock nets from the timer
proc gridpatch::job::setup_timing {run_name options} {
    upvar 1 $run_name run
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
    dict set run timing_on $timing_on
}

proc gridpatch::job::check_inputs {run_name options} {
    upvar 1 $run_name run
    variable instances
    log "checking the inputs"
    set inputs [gridpatch::inputs::check [dict get $run kit] [dict get $options -drop_map] [dict get $options -power] [dict get $options -sources]]
    log "inputs: [dict size [dict get $inputs instances]] instances, [dict size [dict get $inputs power]] in the power file"
    set instances [dict get $inputs instances]
    dict set run inputs $inputs
}

# Index and the start's connectivity
proc gridpatch::job::check_start {run_name options} {
    upvar 1 $run_name run
    variable costs
    set rails [dict get $run rails]
    set index_options {}
    if {[dict exists $options -reference]} {
        lappend index_options -reference [dict get $options -reference]
    }
    gridpatch::index::build {*}$index_options
    gridpatch::candidates::setup
    dict set run start_fingerprint [gridpatch::changes::fingerprint]
    log "shape index: [gridpatch::index::count] records"
    set sources_dbu [gridpatch::connect::read_sources [dict get $options -sources]]
    set gridpatch::job::feeds $sources_dbu
    dict set run sources $sources_dbu
    set costs [dict create timing [dict get $run timing_on] processes [dict get $run settings checker_processes] \
        memory_limit [dict get $run settings memory_limit_mb]]
}

# The start's connectivity, checked while the start is solved and extracted
proc gridpatch::job::check_start_rails {run_name} {
    upvar 1 $run_name run
    variable costs
    variable ahead
    set rails [dict get $run rails]
    set sources_dbu [dict get $run sources]
    set ahead [dict create rails $rails sources $sources_dbu]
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
    dict set run shorts $shorts
    dict set run opens $opens
}

# Start solve of both rails, while the start is extracted and its connectivity checked
proc gridpatch::job::solve_start {run_name} {
    upvar 1 $run_name run
    variable work
    variable costs
    set kit [dict get $run kit]
    set rails [dict get $run rails]
    set timing_on [dict get $run timing_on]
    gridpatch::solver::setup $kit [dict get $run inputs] [file join $work solve]
    gridpatch::hotspots::setup [dict get $run settings gcell_um]
    set cut_ohms {}
    dict for {layer ohms} $gridpatch::solver::ohms {
        if {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} { dict set cut_ohms $layer $ohms }
    }
    dict set run cut_ohms $cut_ohms

    set extraction {}
    if {$timing_on} {
        gridpatch::timing::calibrate $kit [file join $work calibration]
        log "capacitance calibration by OpenRCX: [file join $work calibration calibration.tsv]"
        file copy -force [file join $work calibration calibration.tsv] [output calibration.tsv]
    }
    set start_odb [file join $work start.odb]
    dict set run start_odb $start_odb
    set write_started [elapsed]
    write_db $start_odb
    dict set costs write [expr {[elapsed] - $write_started}]
    if {$timing_on} {
        set extraction [gridpatch::timing::extract_spawn $kit [file join $work extract] start $start_odb $cut_ohms]
    }
    dict set run extraction $extraction
    dict set run solving [gridpatch::solver::solve_spawn $rails start $start_odb]
}

proc gridpatch::job::solve_start_finish {run_name} {
    upvar 1 $run_name run
    variable work
    variable costs
    set rails [dict get $run rails]
    set timing_on [dict get $run timing_on]
    set extraction [dict get $run extraction]
    set start_odb [dict get $run start_odb]
    set solved [gridpatch::solver::solve_finish [dict get $run solving]]
    dict set run start_solved $solved
    set start_spefs {}
    dict set run judging {}
    if {$timing_on} {
        set start_spefs [gridpatch::timing::extract_finish $extraction]
        dict set costs extract [extraction_seconds $extraction]
        # The judge times the start's own extraction once, as the reference of every verdict, while the
        # session takes its snapshot
        dict set run judge_started [elapsed]
        dict set run judging [gridpatch::judge::spawn $gridpatch::timing::views $start_odb $start_spefs [file join $work judge] start]
    }
    dict set run start_spefs $start_spefs
    set start_solve [dict get $solved [lindex $rails 0] seconds]
    dict set costs solve $start_solve
    log "start solve of [join $rails { and }] in [format %.1f $start_solve] s"
}

# Our start solve against the drop map, rail by rail, and the state of each rail
proc gridpatch::job::compare_start {run_name} {
    upvar 1 $run_name run
    variable summary
    set inputs [dict get $run inputs]
    set solved [dict get $run start_solved]
    set tolerance [dict get $run settings solver_tolerance_pct]
    set difference 0.0
    set rail_state [dict create]
    set summary [dict create status passed]
    foreach net [dict get $run rails] {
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
    dict set run difference $difference
    dict set run rail_state $rail_state
}

# Targets: the kit's share of the start, or the flow's figure less the margin the solver earned
proc gridpatch::job::set_targets {run_name options} {
    upvar 1 $run_name run
    variable summary
    set settings [dict get $run settings]
    set rail_state [dict get $run rail_state]
    set difference [dict get $run difference]
    set margin [expr {$difference / 100.0}]
    dict set summary solver_tolerance_pct [dict get $settings solver_tolerance_pct]
    dict set summary solver_margin_pct [format %.3f $difference]
    set passed {}
    if {[dict exists $options -target]} {
        set passed [dict get $options -target]
    }
    foreach net [dict get $run rails] {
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
    dict set run passed $passed
    dict set run rail_state $rail_state
}

# Timing snapshot, the start's extraction in the session and the judge's figures of the start
proc gridpatch::job::time_start {run_name} {
    upvar 1 $run_name run
    variable costs
    variable verification
    variable judged
    set settings [dict get $run settings]
    set timing_on [dict get $run timing_on]
    set start_spefs [dict get $run start_spefs]
    set figures_start {}
    if {$timing_on} {
        set snapshot_started [elapsed]
        set figures_start [gridpatch::timing::snapshot]
        # Annotating a new extraction reads its SPEF and times the design afresh, about twice the first update
        dict set costs annotate [expr {2.0 * ([elapsed] - $snapshot_started)}]
        log "timing snapshot: $figures_start"
    }
    dict set run figures_start $figures_start

    # Every round is then timed on its own extraction against the start's, so the session holds the start's
    # extraction from here and the estimates charge on top of it
    if {$timing_on && ![dict get $run dry] && [dict get $settings verify_rounds]} {
        set annotate_started [elapsed]
        lassign [gridpatch::timing::annotate $start_spefs] figures_extracted slacks_extracted
        set gridpatch::timing::start $slacks_extracted
        set gridpatch::timing::figures_start $figures_extracted
        dict set costs annotate [expr {[elapsed] - $annotate_started}]
        set verification [dict create on 1 kit [dict get $run kit] cut_ohms [dict get $run cut_ohms] start_spefs $start_spefs \
            figures $figures_extracted slacks $slacks_extracted passed $start_spefs live {} \
            margin [dict get $settings timing_margin_ps] end_figures $figures_extracted]
        log "start extraction: $figures_extracted"
    }
    if {$timing_on} {
        set judged [dict create kit [dict get $run kit] margin [dict get $settings timing_margin_ps] spefs $start_spefs \
            start [gridpatch::judge::finish [dict get $run judging]]]
        dict set costs judge [expr {[elapsed] - [dict get $run judge_started]}]
        log "start judged: [judged_text [dict get $judged start]]"
    }

    # Paths near each corner's worst slacks, from the start's extraction in the session
    gridpatch::protect::clear
    if {$timing_on && ![dict get $run dry]} {
        set protect_started [elapsed]
        gridpatch::protect::collect [dict get $settings protect_band_ps] [dict get $settings protect_paths] [dict get $judged start]
        log "protected [dict size $gridpatch::protect::nets] nets in [format %.1f [expr {[elapsed] - $protect_started}]] s: [gridpatch::protect::counts_text]"
    }
}

# Hot spots of every rail, worst first, and the checker's probe around the worst ones
proc gridpatch::job::find_spots {run_name} {
    upvar 1 $run_name run
    variable spots
    variable left_out
    variable drc
    set rails [dict get $run rails]
    set inputs [dict get $run inputs]
    set rail_state [dict get $run rail_state]
    set spots {}
    foreach net $rails {
        set found [gridpatch::hotspots::find $net [dict get $rail_state $net drops] [dict get $inputs instances] \
            [dict get $rail_state $net names] [dict get $rail_state $net threshold]]
        foreach spot $found {
            lappend spots [gridpatch::hotspots::begin $spot open]
        }
        log "$net: [llength $found] hot spots above [mv [dict get $rail_state $net threshold]] mV"
    }
    set spots [lsort -command gridpatch::hotspots::compare $spots]
    set left_out [uncounted_spots $inputs $rail_state $rails [dict get $run settings]]

    # The checker's rate is measured on the start around the worst hot spots while the first batches run
    set drc [dict create start_odb [dict get $run start_odb]]
    if {![dict get $run dry] && [llength $spots]} {
        drc_probe $spots $rail_state
    }
}
