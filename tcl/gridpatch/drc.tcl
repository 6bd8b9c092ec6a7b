# The router's checker around the edits, against the start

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

# One process a group of boxes
proc gridpatch::job::drc_spawn_all {odb boxes groups tag} {
    set checks {}
    set part 0
    foreach group $groups {
        incr part
        lappend checks [drc_spawn $odb $boxes $group $tag.$part]
    }
    return $checks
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
        set net [gridpatch::hotspots::field $spot net]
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
# than half the memory now free, or would take the run past its memory limit.
proc gridpatch::job::drc_plan {boxes {reserve 0}} {
    variable costs
    set rates [drc_rates]
    set estimate {expr {[dict get $rates call] + [checked_area $box] * [dict get $rates rate]}}
    set estimates [lmap box $boxes $estimate]
    set room [expr {0.5 * [free_mb]}]
    set limit [expr {[dict exists $costs memory_limit] ? [dict get $costs memory_limit] : 0}]
    if {$limit > 0} {
        set left [expr {max(0.0, $limit - [resident_mb])}]
        set room [expr {$room > 0 ? min($room, $left) : $left}]
    }
    # Without a limit and without a reading of free memory nothing bounds the plan
    set bounded [expr {$limit > 0 || $room > 0}]
    # RESERVE megabytes are left to a child that runs beside the checker
    set room [expr {max(0.0, $room - $reserve)}]
    for {set count [dict get $costs processes]} {$count >= 1} {incr count -1} {
        set pieces [drc_balance $boxes $estimates $count]
        set each [drc_memory $rates $pieces]
        if {$count == 1 || !$bounded || 2 * $count * $each <= $room} break
    }
    # A single process over the memory limit would check smaller pieces in turn, since its memory grows with the
    # largest piece and not with their sum, and that is slow on a large box. The pieces are therefore shared out
    # over as many processes as the room holds, each sized for its largest piece, where that is quicker.
    if {$bounded && $each > $room && [dict get $rates growth] > 0} {
        set best {}
        for {set count [dict get $costs processes]} {$count >= 1} {incr count -1} {
            set cut [drc_fit $rates [drc_balance $boxes $estimates $count] [expr {$room / $count}]]
            set cut_each [drc_memory $rates $cut]
            if {$count > 1 && $count * $cut_each > $room} continue
            lassign [drc_share [lmap box $cut $estimate] $count] - loads
            set seconds [tcl::mathfunc::max {*}$loads]
            if {![llength $best] || $seconds < [lindex $best 0]} {
                set best [list $seconds $count $cut $cut_each]
            }
        }
        lassign $best - count pieces each
    }
    set boxes $pieces
    set areas [lmap box $boxes { checked_area $box }]
    set estimates [lmap box $boxes $estimate]
    lassign [drc_share $estimates $count] groups loads
    set seconds [expr {[dict get $rates fixed] + [tcl::mathfunc::max {*}$loads]}]
    # Where even one process a design would pass the limit, the two designs are checked one after the other
    set together [expr {!$bounded || 2 * $count * $each <= $room}]
    if {!$together} {
        set seconds [expr {2 * $seconds}]
    }
    dict create boxes $boxes groups $groups areas $areas seconds $seconds memory $each together $together
}

# Boxes cut so that COUNT processes share them about evenly
proc gridpatch::job::drc_balance {boxes estimates count} {
    set share [expr {max(1e-3, [tcl::mathop::+ {*}$estimates] / $count)}]
    set pieces {}
    foreach box $boxes seconds $estimates {
        lappend pieces {*}[drc_cut $box [expr {int(ceil($seconds / $share))}]]
    }
    return $pieces
}

# Planned megabytes of a checker process, which grow with the largest piece it checks
# The probe on a small box underestimates the growth on a large one, so the estimate carries a quarter more
proc gridpatch::job::drc_memory {rates pieces} {
    set largest [tcl::mathfunc::max {*}[lmap box $pieces { checked_area $box }]]
    expr {1.25 * ([dict get $rates base] + [dict get $rates growth] * $largest)}
}

# Pieces cut until a process checking the largest of them fits in ROOM megabytes. Pieces are whole tiles, and a
# piece above a cut takes in one more row, so the count grows until they fit.
proc gridpatch::job::drc_fit {rates pieces room} {
    if {[dict get $rates growth] <= 0} {
        return $pieces
    }
    set most [expr {($room / 1.25 - [dict get $rates base]) / [dict get $rates growth]}]
    if {$most <= 0} {
        return $pieces
    }
    set cut {}
    foreach box $pieces {
        set count_here [expr {int(ceil([checked_area $box] / $most))}]
        while 1 {
            set parts [drc_cut $box $count_here]
            set largest [tcl::mathfunc::max {*}[lmap part $parts { checked_area $part }]]
            if {$largest <= $most || [llength $parts] < $count_here || $count_here >= 64} break
            incr count_here
        }
        lappend cut {*}$parts
    }
    return $cut
}

# Resident memory of this process now, in MB
proc gridpatch::job::resident_mb {} {
    if {[catch {open /proc/self/status} channel]} {
        return 0
    }
    set text [read $channel]
    close $channel
    expr {[regexp {VmRSS:\s+(\d+)} $text - kb] ? $kb / 1024.0 : 0}
}

proc gridpatch::job::free_mb {} {
    if {[catch {open /proc/meminfo} channel]} {
        return 0
    }
    set text [read $channel]
    close $channel
    expr {[regexp {MemAvailable:\s+(\d+)} $text - kb] ? $kb / 1024.0 : 0}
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
    # The start and the edited design are checked on the same boxes, each over a few processes, side by side
    # where the memory limit allows
    set started [elapsed]
    final_ahead_drop
    set ahead_mb [final_ahead_mb]
    set plan [drc_plan [drc_boxes $units] $ahead_mb]
    set boxes [dict get $plan boxes]
    set indices [lsearch -all $boxes *]
    set edited [file join $work drc$round.odb]
    write_db $edited
    set start_checks [drc_spawn_all [dict get $drc start_odb] $boxes [dict get $plan groups] start$round]
    if {$ahead_mb > 0} {
        final_ahead_spawn $edited
    }
    if {[dict get $plan together]} {
        set edited_checks [drc_spawn_all $edited $boxes [dict get $plan groups] edited$round]
        end_connectivity_ahead
        set start_result [drc_collect $start_checks]
    } else {
        end_connectivity_ahead
        set start_result [drc_collect $start_checks]
        set edited_checks [drc_spawn_all $edited $boxes [dict get $plan groups] edited$round]
    }
    set edited_result [drc_collect $edited_checks]
    set start [dict get $start_result markers]
    set found [dict get $edited_result markers]
    set peak [tcl::mathfunc::max {*}[dict values [dict get $start_result memory]] {*}[dict values [dict get $edited_result memory]]]
    if {$ahead_mb <= 0} {
        file delete -force $edited
    }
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
        gridpatch::hotspots::add spot straps [expr {-[dict get $unit straps]}]
        gridpatch::hotspots::add spot pads [expr {-[dict get $unit pads]}]
        gridpatch::hotspots::add spot vias [expr {-[dict get $unit vias]}]
        gridpatch::hotspots::mark spot [dict get $unit key] rules
        gridpatch::hotspots::turned_down spot rules
        if {![standing $spot]} {
            gridpatch::hotspots::set_field spot status left
            gridpatch::hotspots::set_field spot reason rules
            gridpatch::hotspots::set_field spot detail "the router's checker found markers at its straps"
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
