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

# Nets of the worst path at each corner whose figure got worse. Endpoint slacks are taken over all corners, so a
# corner's own worst path is found here.
proc gridpatch::job::corner_path_nets {start end eps} {
    set nets [dict create]
    dict for {corner figures} $end {
        foreach delay {max min} prefix {setup hold} {
            set worse 0
            dict for {key value} $figures {
                if {[string match $prefix* $key] && $value < [dict get $start $corner $key] - $eps} { set worse 1 }
            }
            if {!$worse} continue
            if {[catch {find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1} ends]} {
                set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            ends_nets $ends nets
        }
    }
    dict keys $nets
}

# Indices of the units whose estimated loads include one of the nets
proc gridpatch::job::loading_units {units nets} {
    set found {}
    for {set index 0} {$index < [llength $units]} {incr index} {
        set loaded [dict get [lindex $units $index] loads]
        foreach name $nets {
            if {[dict exists $loaded $name]} {
                lappend found $index
                break
            }
        }
    }
    return $found
}

proc gridpatch::job::worse_figures {start end eps} {
    set worse {}
    dict for {corner figures} $end {
        dict for {key value} $figures {
            set before [dict get $start $corner $key]
            if {$value < $before - $eps} {
                lappend worse "$key $corner [format %.3f $before] -> [format %.3f $value] ps"
            }
        }
    }
    return $worse
}

# Whether a signal wire of a wanted net lies within a micrometre of the unit's shapes, on their layer or two layers off
proc gridpatch::job::near_nets {unit wanted} {
    set reach [gridpatch::tech::um2dbu 1.0]
    set routing [gridpatch::tech::routing_layers]
    foreach record [dict get $unit records] {
        lassign $record - layer xlo ylo xhi yhi
        set at [lsearch -exact $routing $layer]
        if {$at < 0} continue
        set box [gridpatch::geometry::grow [list $xlo $ylo $xhi $yhi] $reach]
        foreach other [lrange $routing [expr {max(0, $at - 2)}] [expr {$at + 2}]] {
            foreach near [gridpatch::index::query $other {*}$box] {
                if {[dict exists $wanted [lindex $near 7]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Endpoints that lost slack and now lie below the start's worst, or below zero
proc gridpatch::job::worse_endpoints {start end eps} {
    set worst_setup Inf
    set worst_hold Inf
    dict for {pin pair} $start {
        lassign $pair setup hold
        if {$setup ne "Inf" && ($worst_setup eq "Inf" || $setup < $worst_setup)} { set worst_setup $setup }
        if {$hold ne "Inf" && ($worst_hold eq "Inf" || $hold < $worst_hold)} { set worst_hold $hold }
    }
    set pins {}
    dict for {pin pair} $end {
        if {![dict exists $start $pin]} continue
        lassign [dict get $start $pin] setup0 hold0
        lassign $pair setup hold
        set lost_setup [expr {$setup0 ne "Inf" && $setup ne "Inf" && $setup < $setup0 - $eps}]
        set lost_hold [expr {$hold0 ne "Inf" && $hold ne "Inf" && $hold < $hold0 - $eps}]
        if {($lost_setup && ($setup < 0 || $setup < $worst_setup + $eps)) || ($lost_hold && ($hold < 0 || $hold < $worst_hold + $eps))} {
            lappend pins $pin
        }
    }
    return $pins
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
        {-kit -drop_map -power -sources -out -target -views -reference -settings -dry -no_timing} \
        {-kit -drop_map -power -sources -out}]
    set gridpatch::job::started [clock milliseconds]
    set out [file normalize [dict get $options -out]]
    file mkdir $out
    set gridpatch::job::out $out
    set gridpatch::job::written {}
    set gridpatch::job::work [file join $out work]
    file delete -force $gridpatch::job::work
    file mkdir $gridpatch::job::work
    foreach name {changes.tcl patched.odb patched.def hotspots.tsv summary.tsv rails_start rails_end} {
        file delete -force [file join $out $name]
    }
    set gridpatch::job::log [open [file join $out gridpatch.log] w]
    set state [dict create start_fingerprint {}]
    try {
        set result [gridpatch::job::body $options state]
    } on error {message details} {
        gridpatch::job::log "error: $message"
        gridpatch::job::rollback $state
        close $gridpatch::job::log
        set gridpatch::job::log ""
        return -code error -errorinfo [dict get $details -errorinfo] $message
    }
    gridpatch::job::log "done in [format %.1f [gridpatch::job::elapsed]] s"
    close $gridpatch::job::log
    set gridpatch::job::log ""
    return $result
}

# Any failure takes every tool shape back in reverse order, and leaves only the log and the start's connectivity report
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
    set start [dict get $state start_fingerprint]
    if {$start ne {}} {
        set now [gridpatch::changes::fingerprint]
        if {[gridpatch::changes::identity $now] ne [gridpatch::changes::identity $start] || [dict get $now supply_shapes] != [dict get $start supply_shapes]} {
            log "rollback: the design differs from the start after every tool shape was taken back"
        } else {
            log "rollback: every tool shape was taken back and the design is at its start fingerprint"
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
}

proc gridpatch::job::body {options state_name} {
    upvar 1 $state_name state
    variable work
    variable final_figures
    variable instances
    set final_figures {}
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
    foreach {key value} {reserve_window_um 5.4 timing_margin_ps 0 solver_tolerance_pct 5.0 max_batches 100 batch_size 8
        count_macros 0 gcell_um 1.0 time_limit_min 30 timing_noise_ps 0 target_guard 0.05 feed_radius_um 3.0
        spot_attempts 6} {
        if {![dict exists $settings $key]} { dict set settings $key $value }
    }
    dict set kit settings $settings
    set rails [dict keys [dict get $kit rails]]
    log "kit [dict get $kit name] ([file normalize $kit_file]), settings $settings"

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
    set gridpatch::timing::eps_ps [expr {max(1e-3, [dict get $settings timing_noise_ps])}]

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
    set start_rails [gridpatch::connect::check $rails $sources_dbu]
    # The start's report stays even when the run fails, since it describes the design as given
    gridpatch::connect::write_report $start_rails $rails [file join $gridpatch::job::out rails_start]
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
    write_db $start_odb
    if {$timing_on} {
        set extraction [gridpatch::timing::extract_spawn $kit [file join $work extract] start $start_odb $cut_ohms]
    }
    set solved [gridpatch::solver::solve $rails start $start_odb]
    set start_spefs {}
    if {$timing_on} {
        set start_spefs [gridpatch::timing::extract_finish $extraction]
    }
    set start_solve [dict get $solved [lindex $rails 0] seconds]
    log "start solve of [join $rails { and }] in [format %.1f $start_solve] s"

    set tolerance [dict get $settings solver_tolerance_pct]
    set difference 0.0
    set rail_state [dict create]
    set summary [dict create]
    foreach net $rails {
        set names [counted $inputs $net]
        lassign [gridpatch::solver::worst [dict get $solved $net drops] $names] ours ours_at
        lassign [gridpatch::solver::worst [gridpatch::solver::map_drops $net [dict get $inputs maps $net]] $names] theirs theirs_at
        if {$theirs <= 0} {
            error "gridpatch: the drop map of $net shows no drop at any counted instance"
        }
        set percent [expr {100.0 * abs($ours - $theirs) / $theirs}]
        log "$net: worst counted drop [mv $ours] mV at $ours_at, drop map [mv $theirs] mV at $theirs_at, [format %.2f $percent]% apart"
        if {$percent > $tolerance} {
            error "gridpatch: the solver and the drop map disagree on $net by [format %.2f $percent]% (tolerance $tolerance%); decisions on this solve would be worthless"
        }
        set difference [expr {max($difference, $percent)}]
        dict set summary map_mv_$net [mv $theirs]
        dict set summary start_mv_$net [mv $ours]
        dict set summary solver_diff_pct_$net [format %.3f $percent]
        set em {}
        if {[dict size $gridpatch::solver::limits]} {
            set em [gridpatch::solver::em_violations $net [dict get $solved $net current]]
            log "$net: [llength $em] segments above the current density limit at the start"
        }
        dict set rail_state $net [dict create names $names drops [dict get $solved $net drops] worst $ours \
            start $ours em $em em_start [llength $em] \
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
        set figures_start [gridpatch::timing::snapshot]
        log "timing snapshot: $figures_start"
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

    set gridpatch::job::drc [dict create start_odb $start_odb]

    # Batches, and again after a repair that leaves a target unmet
    set units {}
    set batches 0
    set kept 0
    set removed 0
    # The batches stop early enough for the final extraction, a repair or two, and the outputs
    set limit [expr {[dict get $settings time_limit_min] * 60.0}]
    # The router's checker around the edits takes about as long as an extraction.
    set final [expr {$timing_on ? 5.0 * $gridpatch::timing::extract_seconds + 6.0 * $start_solve + 60.0 : 4.0 * $start_solve + 60.0}]
    set deadline [expr {max(0.5 * $limit, $limit - $final)}]
    log "batches stop at [format %.0f $deadline] s of the [format %.0f $limit] s limit"
    for {set round 1} {$round <= 3} {incr round} {
        set stop [batch_loop $kit $settings $rails $dry $timing_on spots rail_state units batches kept removed $deadline]
        if {$dry} break
        set repaired [drc_guard $round spots units]
        if {$timing_on && [final_timing $kit $settings $rails $start_spefs $cut_ohms spots rail_state units]} {
            set repaired 1
        }
        if {!$repaired} break
        # Shapes came out, so both rails are solved again
        set solved [gridpatch::solver::solve $rails repair$round]
        set unmet 0
        foreach net $rails {
            update_rail rail_state $net [dict get $solved $net drops]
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
            final_timing $kit $settings $rails $start_spefs $cut_ohms spots rail_state units
        }
    }
    foreach net $rails {
        dict set summary end_mv_$net [mv [dict get $rail_state $net worst]]
    }

    # Final connectivity and current density, then the outputs
    set end_rails [gridpatch::connect::check $rails $sources_dbu]
    gridpatch::connect::write_report $end_rails $rails [output rails_end]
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
    set times $gridpatch::solver::times
    dict set summary solves [llength $times]
    if {[llength $times]} {
        dict set summary solve_seconds_mean [format %.1f [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 3 }]] / [llength $times]}]]
        dict set summary solve_seconds_max [format %.1f [tcl::mathfunc::max {*}[lmap entry $times { lindex $entry 3 }]]]
    }

    set used [dict merge $settings [dict create dry $dry targets [list {*}$passed] margin_pct [format %.3f $difference]]]
    gridpatch::changes::write [output changes.tcl] $used
    write_db [output patched.odb]
    write_def [output patched.def]
    write_hotspots [output hotspots.tsv] $spots $left_out
    dict set summary run_seconds [format %.1f [elapsed]]
    dict set summary peak_memory_mb [peak_mb]
    set channel [open [output summary.tsv] w]
    puts $channel "key\tvalue"
    dict for {key value} $summary {
        puts $channel "$key\t$value"
    }
    close $channel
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

proc gridpatch::job::update_rail {state_name net drops} {
    upvar 1 $state_name rail_state
    set entry [dict get $rail_state $net]
    lassign [gridpatch::solver::worst $drops [dict get $entry names]] worst
    dict set entry drops $drops
    dict set entry worst $worst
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
proc gridpatch::job::batch_loop {kit settings rails dry timing_on spots_name rail_name units_name batches_name kept_name removed_name deadline} {
    upvar 1 $spots_name spots $rail_name rail_state $units_name units
    upvar 1 $batches_name batches $kept_name kept $removed_name removed
    set batch_size [dict get $settings batch_size]
    set margin [dict get $settings timing_margin_ps]
    set stop done
    set round_number $batches
    while 1 {
        if {$batches >= [dict get $settings max_batches]} {
            set stop limit
            log "stopping at the batch limit [dict get $settings max_batches]"
            break
        }
        if {[elapsed] > $deadline} {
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
                threshold [dict get $rail_state $net threshold]]
            lassign [gridpatch::candidates::generate $context] candidates stats
            dict for {reason count} $stats {
                dict set spot reasons $reason [expr {([dict exists $spot reasons $reason] ? [dict get $spot reasons $reason] : 0) + $count}]
            }
            set made {}
            set size [expr {[dict exists $spot size] ? [dict get $spot size] : $batch_size}]
            if {!$dry} {
                foreach candidate $candidates {
                    if {[llength $made] >= $size} break
                    set result [gridpatch::candidates::commit $candidate $context]
                    if {[dict get $result ok]} {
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
            log "hot spot [format %.3f [gridpatch::tech::dbu2um [lindex [dict get $spot box] 0]]],[format %.3f [gridpatch::tech::dbu2um [lindex [dict get $spot box] 1]]] of $net at [mv [dict get $spot now]] mV: [llength $candidates] candidates, [llength $made] committed[expr {$dry ? " (dry run, none committed)" : ""}]"

            # Timing of the batch, shedding the riskiest strap until no endpoint is worse
            if {$timing_on && [llength $made]} {
                set made [timed_batch $made $rails $margin spot]
            }
            if {![llength $made]} {
                if {[dict get $spot status] eq "open" && [dict get $spot straps] <= 0} {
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

        # Solve the rails that changed, together
        incr round_number
        set solved [gridpatch::solver::solve [dict keys $batch] batch$round_number]
        dict for {net entry} $batch {
            lassign $entry index made
            set spot [lindex $spots $index]
            set drops [dict get $solved $net drops]
            dict set spot now [gridpatch::hotspots::worst $spot [dict get $rail_state $net drops]]
            set verdict [keep_verdict $spot $net $drops rail_state [dict get $solved $net current]]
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
                update_rail rail_state $net $drops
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
                    dict set spot rejected [dict get $unit key] kept
                }
                log "batch $batches on $net kept: hot spot [mv $before] -> [mv [dict get $spot now]] mV, rail worst [mv [dict get $rail_state $net worst]] mV ($straps straps, $vias vias)"
                foreach unit $made {
                    lassign [lindex [dict get $unit records] 0] - layer xlo ylo xhi yhi
                    set scan [expr {[llength [dict get $unit key]] > 3 ? [lindex [dict get $unit key] 3] : "local"}]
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
                undo_ids $ids
                if {$timing_on} {
                    foreach unit $made {
                        gridpatch::timing::uncharge [dict get $unit loads]
                    }
                }
                # A batch of several straps is tried again at half the size, and only a single strap is refused for good
                if {[llength $made] > 1} {
                    dict set spot size [expr {max(1, [llength $made] / 2)}]
                } else {
                    dict set spot size 1
                    dict set spot rejected [dict get [lindex $made 0] key] $reason
                    # A spot whose single straps keep failing is left, so that it does not use up the time of the rest
                    dict set spot fails [expr {([dict exists $spot fails] ? [dict get $spot fails] : 0) + 1}]
                    if {[dict get $spot fails] >= [dict get $settings spot_attempts]} {
                        dict set spot exhausted 1
                        if {[dict get $spot straps] <= 0} {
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
    }
    # Whatever is still above its target is left, with its reason
    for {set index 0} {$index < [llength $spots]} {incr index} {
        set spot [lindex $spots $index]
        set net [dict get $spot net]
        if {[dict get $spot status] eq "open" && [dict get $spot straps] > 0} {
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

# Charge a batch's loads; while an endpoint is worse, take out the strap with the largest delay estimate against slack
proc gridpatch::job::timed_batch {made rails margin spot_name} {
    upvar 1 $spot_name spot
    set loads_of {}
    foreach unit $made {
        set loads [dict get $unit loads]
        lappend loads_of $loads
        gridpatch::timing::charge $loads
    }
    while {[llength $made]} {
        set reasons [gridpatch::timing::verdict $margin]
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
        log "timing: strap [lindex [dict get $unit key] 0] at [format %.3f [gridpatch::tech::dbu2um [lindex [dict get $unit key] 2]]] taken out ([lindex $reasons 0])"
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

# Final timing: extract, time every corner against the start's own extraction, and take out the straps
# that load the worsened paths until nothing is worse. Returns 1 when shapes were taken out.
proc gridpatch::job::final_timing {kit settings rails start_spefs cut_ohms spots_name rail_name units_name} {
    upvar 1 $spots_name spots $rail_name rail_state $units_name units
    variable work
    variable final_figures
    set eps $gridpatch::timing::eps_ps
    lassign [gridpatch::timing::annotate $start_spefs] figures_start slacks_start
    log "start extraction: $figures_start"
    set repaired 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        set odb [file join $work final$pass.odb]
        write_db $odb
        set extract_started [elapsed]
        set spefs [gridpatch::timing::extract_finish [gridpatch::timing::extract_spawn $kit [file join $work extract] final$pass $odb $cut_ohms]]
        file delete -force $odb
        lassign [gridpatch::timing::annotate $spefs] figures slacks
        set extract_seconds [expr {[elapsed] - $extract_started}]
        log "extraction after the edits (pass $pass): $figures"
        set worse [worse_figures $figures_start $figures $eps]
        if {![llength $worse]} {
            break
        }
        log "timing is worse than the start's extraction: [join $worse {; }]"
        set pins [worse_endpoints $slacks_start $slacks $eps]
        set nets [path_nets $pins]
        set culprits [loading_units $units $nets]
        # A corner's worst figure can move on an endpoint whose worst slack is at another corner
        if {![llength $culprits]} {
            set nets [lsort -unique [concat $nets [corner_path_nets $figures_start $figures $eps]]]
            set culprits [loading_units $units $nets]
        }
        # Where the estimate names none, or has not converged in two passes, any strap with a wire of those
        # paths nearby is taken as well
        if {![llength $culprits] || $pass > 2} {
            set wanted [dict create]
            foreach name $nets {
                dict set wanted $name 1
            }
            for {set index 0} {$index < [llength $units]} {incr index} {
                if {[near_nets [lindex $units $index] $wanted]} {
                    lappend culprits $index
                }
            }
        }
        if {![llength $units]} {
            error "gridpatch: the extraction times worse than the start with no tool shape left ([join $worse {; }])"
        }
        set limit [expr {[dict exists $settings time_limit_min] ? 60.0 * [dict get $settings time_limit_min] : Inf}]
        if {$pass == 7 || [elapsed] + 1.5 * $extract_seconds > $limit} {
            # The repair has not converged, or another pass would run past the time limit, so every strap goes
            # and the design is the start again
            set culprits [lsearch -all $units *]
        } elseif {![llength $culprits]} {
            # No strap loads those paths by the estimate, so the newest goes, as the only move left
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
            if {[dict get $spot straps] <= 0} {
                dict set spot status left
                dict set spot reason timing_backout
                dict set spot detail "its straps loaded paths that the extraction timed worse"
            }
            lset spots $spot_index $spot
            set units [lreplace $units $index $index]
        }
        log "took out [llength $culprits] straps with their vias for the timing of [llength $pins] endpoints"
        set repaired 1
    }
    if {[llength $worse]} {
        error "gridpatch: the extraction still times worse than the start after the repair ([join $worse {; }])"
    }
    # Later batches are judged on this extraction, against the start's own
    set gridpatch::timing::start $slacks_start
    set final_figures {}
    foreach {name values} [list extracted_start $figures_start extracted_end $figures] {
        dict for {corner entries} $values {
            dict for {key value} $entries {
                dict set final_figures ${name}_${key}_$corner $value
            }
        }
    }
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

proc gridpatch::job::drc_spawn {odb boxes indices tag} {
    variable work
    set stem [file join $work drc.$tag]
    set channel [open $stem.run.tcl w]
    puts $channel [list read_db $odb]
    puts $channel [list set boxes $boxes]
    puts $channel [list set indices $indices]
    puts $channel [list set stem $stem]
    puts $channel {foreach index $indices {
    drt::check_drc -box [lindex $boxes $index] -output_file $stem.$index.rpt -marker_name gridpatch$index
}
puts GRIDPATCH_DRC_DONE}
    close $channel
    dict create pipe [gridpatch::solver::spawn [list openroad -exit -no_init -threads 1 $stem.run.tcl] $stem.log] \
        stem $stem indices $indices
}

# Markers of a finished check: dict INDEX {{TYPE LAYER X0 Y0 X1 Y1 SOURCES} ...}
proc gridpatch::job::drc_collect {check} {
    if {[llength [gridpatch::solver::wait_all [list [dict get $check pipe]]]]} {
        error "gridpatch: the router's checker failed; see [dict get $check stem].log"
    }
    set stem [dict get $check stem]
    if {![regexp {GRIDPATCH_DRC_DONE} [gridpatch::solver::read_file $stem.log]]} {
        error "gridpatch: the router's checker gave no verdict; see $stem.log"
    }
    set found [dict create]
    foreach index [dict get $check indices] {
        set markers {}
        if {[file exists $stem.$index.rpt]} {
            set text [gridpatch::solver::read_file $stem.$index.rpt]
            foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
                lappend markers [list [string trim $type] $layer $x0 $y0 $x1 $y1 [string trim $sources]]
            }
        }
        dict set found $index [lsort -unique $markers]
    }
    return $found
}

# A marker that only the edited design has and that names a rail is put right by taking out the straps whose
# shapes it touches. Returns 1 when shapes were taken out.
proc gridpatch::job::drc_guard {round spots_name units_name} {
    upvar 1 $spots_name spots $units_name units
    variable work
    variable drc
    if {![llength $units]} {
        return 0
    }
    # The start and the edited design are checked on the same boxes, side by side
    set boxes [drc_boxes $units]
    set indices [lsearch -all $boxes *]
    set edited [file join $work drc$round.odb]
    write_db $edited
    set start_check [drc_spawn [dict get $drc start_odb] $boxes $indices start$round]
    set edited_check [drc_spawn $edited $boxes $indices edited$round]
    set start [drc_collect $start_check]
    set found [drc_collect $edited_check]
    file delete -force $edited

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
        if {[dict get $spot straps] <= 0} {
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
        set action [expr {[dict get $spot status] eq "patched" && [dict get $spot straps] > 0 ? "patched" : "left"}]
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
