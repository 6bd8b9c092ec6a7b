# Macro, feed-scan and row-scan rules of the candidate step and the round verdict, as checks that name what breaks them

namespace eval macro_sites {}

proc macro_sites::vertical {layer} {
    expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}
}

proc macro_sites::pitch {layer} {
    [[ord::get_db_tech] findLayer $layer] getPitch
}

proc macro_sites::grid {} {
    set tech [ord::get_db_tech]
    expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}
}

# {lo hi} of a box along a layer's direction, and across it
proc macro_sites::along {layer box} {
    lassign $box xlo ylo xhi yhi
    expr {[vertical $layer] ? [list $ylo $yhi] : [list $xlo $xhi]}
}

proc macro_sites::across {layer box} {
    lassign $box xlo ylo xhi yhi
    expr {[vertical $layer] ? [list $xlo $xhi] : [list $ylo $yhi]}
}

proc macro_sites::centre {box} {
    lassign $box xlo ylo xhi yhi
    list [expr {($xlo + $xhi) / 2.0}] [expr {($ylo + $yhi) / 2.0}]
}

proc macro_sites::holds {box x y} {
    lassign $box xlo ylo xhi yhi
    expr {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi}
}

# Feed scan along a layer
#
# Feed positions are the feed points' coordinates along the layer: rows of
# points on the feed layer, landing straps on a layer across it. The nearest
# position beyond the worst point on each side limits the span a window
# further on, and a side with none ends a window past the hot spot's box.
# Off the feed layer a position within one window of the worst point lies
# under the hot spot and is passed over, and no span is due where it would
# reach no further than the local scan, a window past the hot spot. On the
# feed layer the nearest row bounds its side however close it lies. Nothing
# reaches past the die. Returns {LO HI}, or {} where no span is due.
proc macro_sites::expected_span {layer feeds focus spot window} {
    set index [expr {[vertical $layer] ? 2 : 1}]
    set positions [lsort -integer -unique [lmap point $feeds { lindex $point $index }]]
    set on_feed_layer [expr {$layer in [lmap point $feeds { lindex $point 0 }]}]
    set passed [expr {$on_feed_layer ? 0 : $window}]
    set focus_along [lindex $focus [expr {$index - 1}]]
    lassign [along $layer $spot] spot_lo spot_hi
    lassign [die_along $layer] die_lo die_hi

    set lo ""
    foreach position $positions {
        if {$position < $focus_along - $passed} { set lo [expr {$position - $window}] }
    }
    if {$lo eq ""} { set lo [expr {$spot_lo - $window}] }
    set hi ""
    foreach position [lreverse $positions] {
        if {$position > $focus_along + $passed} { set hi [expr {$position + $window}] }
    }
    if {$hi eq ""} { set hi [expr {$spot_hi + $window}] }
    set lo [expr {max($lo, $die_lo)}]
    set hi [expr {min($hi, $die_hi)}]

    set local_lo [expr {max($spot_lo - $window, $die_lo)}]
    set local_hi [expr {min($spot_hi + $window, $die_hi)}]
    if {!$on_feed_layer && $lo >= $local_lo && $hi <= $local_hi} { return {} }
    list $lo $hi
}

proc macro_sites::die_along {layer} {
    set area [[ord::get_db_block] getDieArea]
    along $layer [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
}

# Ends of a feed_scan answer that differ from the rule, as {END EXPECTED
# GOT}: form (not a feed span of the layer where one is due), made (a span
# where none is due), lo and hi
proc macro_sites::span_faults {layer feeds focus spot window span} {
    set expected [expected_span $layer $feeds $focus $spot $window]
    if {![llength $expected]} {
        return [expr {[llength $span] ? [list [list made {} $span]] : {}}]
    }
    if {[llength $span] != 8 || [lindex $span 0] ne "feed" || [lindex $span 1] ne $layer} {
        return [list [list form "feed $layer ..." $span]]
    }
    lassign $expected lo hi
    set faults {}
    if {[lindex $span 4] != $lo} { lappend faults [list lo $lo [lindex $span 4]] }
    if {[lindex $span 5] != $hi} { lappend faults [list hi $hi [lindex $span 5]] }
    return $faults
}

# Row scan
#
# The row scan is due only on the layer one level below the feed layer, and
# only where that layer runs along the rows of points, across the feed
# layer. Its row is the one nearest the worst point across the layer, within
# two windows of it, and its point the row's point nearest the worst point
# along the layer. Tracks lie within a quarter window of the row, and the
# span runs from the hot spot's box to the point and a window beyond both,
# inside the die. Returns {ROW POINT ACROSS_LO ACROSS_HI LO HI}, or {}.
proc macro_sites::expected_row {layer feeds focus spot window} {
    set tech [ord::get_db_tech]
    set level [[$tech findLayer $layer] getRoutingLevel]
    set across_index [expr {[vertical $layer] ? 1 : 2}]
    set along_index [expr {3 - $across_index}]
    set points {}
    foreach point $feeds {
        set feed_layer [lindex $point 0]
        if {[[$tech findLayer $feed_layer] getRoutingLevel] == $level + 1 && [vertical $feed_layer] != [vertical $layer]} {
            lappend points $point
        }
    }
    set focus_across [lindex $focus [expr {$across_index - 1}]]
    set focus_along [lindex $focus [expr {$along_index - 1}]]

    set row ""
    foreach point $points {
        set position [lindex $point $across_index]
        if {$row eq "" || abs($position - $focus_across) < abs($row - $focus_across)} { set row $position }
    }
    if {$row eq "" || abs($row - $focus_across) > 2 * $window} { return {} }
    set nearest ""
    foreach point $points {
        if {[lindex $point $across_index] != $row} continue
        set position [lindex $point $along_index]
        if {$nearest eq "" || abs($position - $focus_along) < abs($nearest - $focus_along)} { set nearest $position }
    }

    lassign [along $layer $spot] spot_lo spot_hi
    lassign [die_along $layer] die_lo die_hi
    set lo [expr {max(min($spot_lo, $nearest) - $window, $die_lo)}]
    set hi [expr {min(max($spot_hi, $nearest) + $window, $die_hi)}]
    list $row $nearest [expr {$row - $window / 4.0}] [expr {$row + $window / 4.0}] $lo $hi
}

# Parts of a row_scan answer that differ from the rule, as {PART EXPECTED
# GOT}: form, made (a scan where none is due), across (its track bounds are
# not a quarter window either side of the row, give or take a grid step),
# lo and hi
proc macro_sites::row_faults {layer feeds focus spot window scan} {
    set expected [expected_row $layer $feeds $focus $spot $window]
    if {![llength $expected]} {
        return [expr {[llength $scan] ? [list [list made {} $scan]] : {}}]
    }
    if {[llength $scan] != 8 || [lindex $scan 0] ne "row" || [lindex $scan 1] ne $layer} {
        return [list [list form "row $layer ..." $scan]]
    }
    lassign $expected row point across_lo across_hi lo hi
    set grid [grid]
    set faults {}
    if {abs([lindex $scan 2] - $across_lo) > $grid || abs([lindex $scan 3] - $across_hi) > $grid} {
        lappend faults [list across [list $across_lo $across_hi] [lrange $scan 2 3]]
    }
    if {[lindex $scan 4] != $lo} { lappend faults [list lo $lo [lindex $scan 4]] }
    if {[lindex $scan 5] != $hi} { lappend faults [list hi $hi [lindex $scan 5]] }
    return $faults
}

# Faults of a row-scan candidate of the candidate step for a hot spot with
# FOCUS and box SPOT: layer (no row scan is due on its layer), track (its
# centre line more than a quarter window from the row), span (it runs past
# the scan's ends), key (not {LAYER WIDTH AXIS row}, AXIS its centre line)
# and no_landing (no site on the feed layer whose crossing holds the row's
# point, where its via would land)
proc macro_sites::row_candidate_faults {candidate feeds focus spot window} {
    set layer [dict get $candidate layer]
    set rect [dict get $candidate rect]
    set expected [expected_row $layer $feeds $focus $spot $window]
    if {![llength $expected]} { return layer }
    lassign $expected row point across_lo across_hi lo hi
    lassign [across $layer $rect] left right
    lassign [along $layer $rect] start end
    set axis [expr {($left + $right) / 2}]
    set faults {}
    if {$axis < $across_lo || $axis > $across_hi} { lappend faults track }
    if {$start < $lo || $end > $hi} { lappend faults span }
    if {[dict get $candidate key] ne [list $layer [expr {$right - $left}] $axis row]} { lappend faults key }
    set feed_layers [lsort -unique [lmap entry $feeds { lindex $entry 0 }]]
    set lands 0
    foreach site [dict get $candidate sites] {
        lassign [along $layer [dict get $site cross]] cross_lo cross_hi
        if {[dict get $site layer] in $feed_layers && $cross_lo <= $point && $cross_hi >= $point} { set lands 1 }
    }
    if {!$lands} { lappend faults no_landing }
    return $faults
}

# Keys of row candidates ranked behind a local one
proc macro_sites::behind_local {candidates} {
    set found {}
    set local_seen 0
    foreach candidate $candidates {
        set mode [dict get $candidate mode]
        if {$mode eq "local"} { set local_seen 1 }
        if {$mode eq "row" && $local_seen} { lappend found [dict get $candidate key] }
    }
    return $found
}

# Drop readings
#
# A point reads its own tile, else the worst tile of the nearest ring around
# it that holds one, up to three tiles out, else 0. Inside a macro's box the
# macro's drop stands where that reading is less.
proc macro_sites::expected_drop {tiles macros x y} {
    set reading [tile_drop $tiles $x $y]
    foreach macro $macros {
        if {[holds [lrange $macro 0 3] $x $y]} { return [expr {max($reading, [lindex $macro 4])}] }
    }
    return $reading
}

proc macro_sites::tile_drop {tiles x y} {
    lassign [gridpatch::hotspots::tile_of $x $y] i j
    if {[dict exists $tiles [list $i $j]]} { return [lindex [dict get $tiles [list $i $j]] 0] }
    for {set ring 1} {$ring <= 3} {incr ring} {
        set worst ""
        for {set di -$ring} {$di <= $ring} {incr di} {
            for {set dj -$ring} {$dj <= $ring} {incr dj} {
                if {max(abs($di), abs($dj)) != $ring} continue
                set key [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {![dict exists $tiles $key]} continue
                set drop [lindex [dict get $tiles $key] 0]
                if {$worst eq "" || $drop > $worst} { set worst $drop }
            }
        }
        if {$worst ne ""} { return $worst }
    }
    return 0.0
}

# Readings {X Y VOLTS} that differ from the rule by more than a microvolt,
# as {X Y EXPECTED GOT}
proc macro_sites::reading_faults {tiles macros readings} {
    set faults {}
    foreach reading $readings {
        lassign $reading x y got
        set expected [expected_drop $tiles $macros $x $y]
        if {abs($got - $expected) > 1e-6} { lappend faults [list $x $y $expected $got] }
    }
    return $faults
}

# Sites and straps
#
# A connection over a macro is kept whatever the macro's drop. The expected
# crossings of a strap are the rail's own shapes on LAYERS that run across
# its whole width with the crossing's centre inside BOX, as {LAYER CROSS}.
proc macro_sites::crossings {net layer rect layers box} {
    lassign [across $layer $rect] left right
    lassign [along $layer $rect] start end
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni $layers} continue
            set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            lassign [along $layer $shape] shape_lo shape_hi
            lassign [across $layer $shape] shape_left shape_right
            if {$shape_left > $left || $shape_right < $right || $shape_hi < $start || $shape_lo > $end} continue
            set lo [expr {max($shape_lo, $start)}]
            set hi [expr {min($shape_hi, $end)}]
            set cross [expr {[vertical $layer] ? [list $left $lo $right $hi] : [list $lo $left $hi $right]}]
            if {[holds $box {*}[centre $cross]]} { lappend found [list [[$wire getTechLayer] getName] $cross] }
        }
    }
    lsort -unique $found
}

# Crossings {LAYER CROSS} that no site of the list stands on
proc macro_sites::site_faults {sites crossings} {
    set keys [site_keys $sites]
    lmap crossing $crossings {
        if {$crossing in $keys} continue
        set crossing
    }
}

proc macro_sites::over {sites box} {
    set found {}
    foreach site $sites {
        if {[holds $box {*}[centre [dict get $site cross]]]} { lappend found $site }
    }
    return $found
}

proc macro_sites::site_keys {sites} {
    lmap site $sites { list [dict get $site layer] [dict get $site cross] }
}

# Margin kept past the outermost crossings: the larger of the strap's width
# and two tracks of its layer
proc macro_sites::margin {layer rect} {
    lassign [across $layer $rect] left right
    expr {max($right - $left, 2 * [pitch $layer])}
}

# Faults of a strap cut back to its sites, RESULT against the strap RECT it
# came from: across (its track changed), grown (longer than RECT at an
# end), outside (a site's crossing not inside it), off_grid, long (more
# than the margin and one grid step past the outermost crossing) and short
# (less than the margin where RECT had room for it)
proc macro_sites::cut_faults {layer rect sites result} {
    set grid [grid]
    set margin [margin $layer $rect]
    lassign [along $layer $rect] rect_lo rect_hi
    lassign [along $layer $result] lo hi
    set faults {}
    if {[across $layer $result] ne [across $layer $rect]} { lappend faults across }
    if {$lo < $rect_lo || $hi > $rect_hi} { lappend faults grown }
    set first ""
    set last ""
    foreach site $sites {
        lassign [along $layer [dict get $site cross]] cross_lo cross_hi
        if {$first eq "" || $cross_lo < $first} { set first $cross_lo }
        if {$last eq "" || $cross_hi > $last} { set last $cross_hi }
        if {$cross_lo < $lo || $cross_hi > $hi} { lappend faults outside }
    }
    foreach value $result {
        if {$value % $grid} { lappend faults off_grid }
    }
    if {$first ne ""} {
        if {$lo < $first - $margin - $grid || $hi > $last + $margin + $grid} { lappend faults long }
        if {$lo > max($rect_lo, $first - $margin) || $hi < min($rect_hi, $last + $margin)} { lappend faults short }
    }
    lsort -unique $faults
}

# Candidates of the candidate step that break the cut-back rule, as {LAYER
# RECT FAULTS}: a site outside the strap, or metal past the margin beyond
# the outermost site
proc macro_sites::candidate_faults {candidates} {
    set grid [grid]
    set found {}
    foreach candidate $candidates {
        if {![dict exists $candidate rect] || ![dict exists $candidate sites]} continue
        set layer [dict get $candidate layer]
        set rect [dict get $candidate rect]
        set sites [dict get $candidate sites]
        set faults {}
        lassign [along $layer $rect] lo hi
        set margin [margin $layer $rect]
        set first ""
        set last ""
        foreach site $sites {
            lassign [along $layer [dict get $site cross]] cross_lo cross_hi
            if {$first eq "" || $cross_lo < $first} { set first $cross_lo }
            if {$last eq "" || $cross_hi > $last} { set last $cross_hi }
            if {$cross_lo < $lo || $cross_hi > $hi} { lappend faults outside }
        }
        if {$first ne "" && ($lo < $first - $margin - $grid || $hi > $last + $margin + $grid)} { lappend faults long }
        if {[llength $faults]} { lappend found [list $layer $rect [lsort -unique $faults]] }
    }
    return $found
}

# Candidates whose sites differ from those made with no macro at all, as
# {KEY FAULT}: missing (no candidate of that key), added (one that PLAIN
# lacks) and sites (another site list)
proc macro_sites::site_changes {candidates plain} {
    set made [dict create]
    foreach candidate $candidates {
        if {![dict exists $candidate sites]} continue
        dict set made [dict get $candidate key] [lsort [site_keys [dict get $candidate sites]]]
    }
    set found {}
    foreach candidate $plain {
        if {![dict exists $candidate sites]} continue
        set key [dict get $candidate key]
        if {![dict exists $made $key]} {
            lappend found [list $key missing]
        } elseif {[dict get $made $key] ne [lsort [site_keys [dict get $candidate sites]]]} {
            lappend found [list $key sites]
        }
        dict unset made $key
    }
    foreach key [dict keys $made] { lappend found [list $key added] }
    return $found
}

# Faults of the scores of the candidates that reach over BOX: not_as_macro
# (one differs from the score read with MACROS) and reads_empty (each equals
# the score read with no macro, as if the sites stood on empty tiles)
proc macro_sites::score_faults {candidates box context macros} {
    set faults {}
    set differs 0
    foreach candidate $candidates {
        if {![dict exists $candidate sites]} continue
        set sites [dict get $candidate sites]
        if {![llength [over $sites $box]]} continue
        set made [list [dict get $candidate score] [dict get $candidate current]]
        set arguments [list [dict get $candidate layer] [dict get $candidate width] [dict get $candidate rect] $sites \
            [dict get $context tiles] [dict get $context top_level]]
        if {![same_score $made [gridpatch::candidates::score {*}$arguments $macros]]} { lappend faults not_as_macro }
        if {![same_score $made [gridpatch::candidates::score {*}$arguments {}]]} { set differs 1 }
    }
    if {!$differs} { lappend faults reads_empty }
    lsort -unique $faults
}

proc macro_sites::same_score {first second} {
    foreach a [lrange $first 0 1] b [lrange $second 0 1] {
        if {abs($a - $b) > 1e-9 * max(abs($a), abs($b))} { return 0 }
    }
    return 1
}

# Candidates whose sites include one over BOX
proc macro_sites::reaching {candidates box} {
    set count 0
    foreach candidate $candidates {
        if {[dict exists $candidate sites] && [llength [over [dict get $candidate sites] $box]]} { incr count }
    }
    return $count
}

# Round verdict
#
# A whole run on asap7_feeds in which the solver's answer is changed for
# one batch: while the first VDD batch stands, its own hot spot's cells read
# RAISE volts more than the solve gives, so that batch raises its hot spot
# and with it the rail's worst drop. Every solve is recorded with whether
# that batch stood in it and the rail's worst drop as the verdict saw it.
set macro_sites::raised_run {
    set ::batches {}
    set ::raised ""
    set ::solves {}
    rename gridpatch::job::spot_batch gridpatch::job::plain_spot_batch
    proc gridpatch::job::spot_batch {run rail_state index} {
        set made [plain_spot_batch $run $rail_state $index]
        set spot [lindex $gridpatch::job::spots $index]
        set ids {}
        foreach unit $made { lappend ids {*}[dict get $unit ids] }
        lassign [dict get $spot box] xlo ylo
        set at [format %.3f,%.3f [gridpatch::tech::dbu2um $xlo] [gridpatch::tech::dbu2um $ylo]]
        set batch [dict create net [dict get $spot net] at $at instances [dict get $spot instances] ids $ids]
        lappend ::batches $batch
        if {$::raised eq "" && [dict get $spot net] eq "VDD" && [llength $ids]} { set ::raised $batch }
        return $made
    }
    rename gridpatch::solver::solve_spawn gridpatch::solver::plain_solve_spawn
    proc gridpatch::solver::solve_spawn {nets tag {odb ""}} {
        set handle [plain_solve_spawn $nets $tag $odb]
        set standing 0
        if {$::raised ne ""} {
            set live [gridpatch::edit::live]
            foreach id [dict get $::raised ids] {
                if {$id in $live} { set standing 1 }
            }
        }
        dict set handle raised_stands $standing
        return $handle
    }
    rename gridpatch::solver::solve_finish gridpatch::solver::plain_solve_finish
    proc gridpatch::solver::solve_finish {handle} {
        set standing [dict get $handle raised_stands]
        set results [plain_solve_finish [dict remove $handle raised_stands]]
        if {[dict exists $results VDD]} {
            set drops [dict get $results VDD drops]
            if {$standing} {
                foreach name [dict get $::raised instances] {
                    if {[dict exists $drops $name]} { dict set drops $name [expr {[dict get $drops $name] + $::raise}] }
                }
                dict set results VDD drops $drops
            }
            lappend ::solves [list [dict get $handle tag] $standing [tcl::mathfunc::max {*}[dict values $drops]]]
        }
        return $results
    }
}

# Faults of the round that judged the raised batch, from the log's messages
# and the recorded solves: no_line (no line saying the batch goes and the
# rail is solved again), line_count (it names another count or rail),
# raised_kept (the raised batch stayed), beside_removed (another batch of
# the rail went in that round) and not_resolved (a batch beside it was
# judged on other figures than the first solve without the raised batch).
# A recorded solve is {TAG STANDING WORST}.
proc macro_sites::round_faults {messages net raised_at solves} {
    set round ""
    set line ""
    set batches {}
    foreach message $messages {
        if {[regexp {^round (\d+): \d+ batch} $message - number] && ![string match "*raised*" $message]} {
            if {$round ne "" && [llength $batches]} break
            set round $number
            set line ""
            set batches {}
        } elseif {[string match "round *: * raised their own hot spots*" $message]} {
            set line $message
        } elseif {[regexp "^batch (\\d+) on $net at (\\S+) (kept|removed)(.*)\$" $message - - at outcome rest]} {
            lappend batches [list $at $outcome $rest]
        }
    }
    set faults {}
    if {![llength [lsearch -all -index 0 $batches $raised_at]]} { return no_raised_batch }
    if {$line eq ""} {
        lappend faults no_line
    } elseif {![regexp "^round $round: 1 batch\\S* on $net raised their own hot spots and the rail's other batches\
            failed beside them; those go and $net is solved again\$" $line]} {
        lappend faults line_count
    }
    set resolve ""
    set seen_raised 0
    foreach solve $solves {
        lassign $solve tag standing worst
        if {$standing} { set seen_raised 1 } elseif {$seen_raised && $resolve eq ""} { set resolve $worst }
    }
    foreach batch $batches {
        lassign $batch at outcome rest
        if {$at eq $raised_at} {
            if {$outcome ne "removed"} { lappend faults raised_kept }
        } elseif {$outcome ne "kept"} {
            lappend faults beside_removed
        } elseif {$resolve eq "" || ![regexp {rail worst \S+ -> (\S+) mV} $rest - after]
                || abs($after - 1000.0 * $resolve) > 0.0015} {
            lappend faults not_resolved
        }
    }
    lsort -unique $faults
}
