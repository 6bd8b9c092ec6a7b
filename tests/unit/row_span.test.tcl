# Row-scan spans: the run past the feed point, the landing site on it, and the feed scan's two-window minimum

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib feeds.tcl]
source [harness::repo tests lib macro_sites.tcl]
harness::start asap7_feeds

# On asap7_feeds the die is 30.24 x 47.52 um, M7 and M5 run vertically and
# M6 horizontally, and the reserve window is 5.4 um. VDD's row of feed points
# at y 13.2 um has its nearest point on the landing strap at x 5.136 um
# (4.864 to 5.408 um). Other-net straps drawn on M6 or M7 block parts of
# tracks and are taken back after each case.

set window 5400
set point 5136

namespace eval row_span {}

proc row_span::site {layer side cross} {
    dict create layer $layer side $side cross $cross target $cross source {0 supply}
}

proc row_span::along {layer rect} {
    lassign $rect xlo ylo xhi yhi
    expr {[macro_sites::vertical $layer] ? [list $ylo $yhi] : [list $xlo $xhi]}
}

proc row_span::of_mode {candidates mode} {
    lmap candidate $candidates {
        if {[dict get $candidate mode] ne $mode} continue
        set candidate
    }
}

proc row_span::keys {candidates} {
    lmap candidate $candidates { dict get $candidate key }
}

# Draws other-net straps, runs SCRIPT at the caller's level and takes the
# straps back, also when SCRIPT fails
proc row_span::blocked {net layer rects script} {
    set ids {}
    set code [catch {
        foreach rect $rects { lappend ids [gridpatch::edit::strap $net $layer $rect] }
        uplevel 1 $script
    } result options]
    foreach id [lreverse $ids] { gridpatch::edit::undo $id }
    return -options $options $result
}

# Landing on the point
#
# Reference rule: some site above the strap whose crossing holds POINT along
# the strap (x on a horizontal strap, y on a vertical one).
proc row_span::lands {sites horizontal point} {
    foreach site $sites {
        if {[dict get $site side] ne "above"} continue
        lassign [dict get $site cross] xlo ylo xhi yhi
        set range [expr {$horizontal ? [list $xlo $xhi] : [list $ylo $yhi]}]
        if {[lindex $range 0] <= $point && $point <= [lindex $range 1]} { return 1 }
    }
    return 0
}

# Indices of PROBES {SITES HORIZONTAL POINT} whose answer differs from the rule
proc row_span::landing_faults {probes answers} {
    set faults {}
    set index 0
    foreach probe $probes answer $answers {
        lassign $probe sites horizontal point
        if {$answer ne [lands $sites $horizontal $point]} { lappend faults $index }
        incr index
    }
    return $faults
}

# Row candidates against the rule, as {KEY FAULTS}: layer (not M6),
# not_past (the strap does not run past POINT on both sides), no_landing
# (no site above on M7 whose crossing holds POINT) and outside (the strap
# leaves the free window FREE, where one is given)
proc row_span::row_faults {candidates point {free {}}} {
    set found {}
    foreach candidate $candidates {
        set layer [dict get $candidate layer]
        lassign [along $layer [dict get $candidate rect]] lo hi
        set faults {}
        if {$layer ne "M6"} { lappend faults layer }
        if {$lo >= $point || $hi <= $point} { lappend faults not_past }
        set on_feed_layer [lmap site [dict get $candidate sites] {
            if {[dict get $site layer] ne "M7"} continue
            set site
        }]
        if {![lands $on_feed_layer [expr {![macro_sites::vertical $layer]}] $point]} { lappend faults no_landing }
        if {[llength $free] && ($lo < [lindex $free 0] || $hi > [lindex $free 1])} { lappend faults outside }
        if {[llength $faults]} { lappend found [list [dict get $candidate key] $faults] }
    }
    return $found
}

# The free span of a track that holds POSITION, or {}
proc row_span::through {spans position} {
    foreach span $spans {
        if {[lindex $span 0] <= $position && $position <= [lindex $span 1]} { return $span }
    }
    return {}
}

# Free spans of the tracks KEYS {LAYER WIDTH AXIS ...} for NET between LO
# and HI, as {KEY SPANS}
proc row_span::free_of {net keys lo hi} {
    lmap key $keys {
        lassign $key layer width axis
        list $key [gridpatch::rules::free_spans $net $layer $width $axis $lo $hi]
    }
}

# Tracks whose free span through POINT is missing, two windows long or more,
# or leaves the window FREE, as {KEY SPANS}
proc row_span::short_faults {tracks point free window} {
    lmap entry $tracks {
        lassign $entry key spans
        set span [through $spans $point]
        if {[llength $span] && [lindex $span 1] - [lindex $span 0] < 2 * $window
                && [lindex $span 0] >= [lindex $free 0] && [lindex $span 1] <= [lindex $free 1]} continue
        set entry
    }
}

# Tracks where a free span holds POINT, as {KEY SPANS}
proc row_span::crossing_faults {tracks point} {
    lmap entry $tracks {
        lassign $entry key spans
        if {![llength [through $spans $point]]} continue
        set entry
    }
}

# Feed-scan candidates shorter than two windows, as {KEY LENGTH}
proc row_span::short_feeds {candidates window} {
    set found {}
    foreach candidate [of_mode $candidates feed] {
        lassign [along [dict get $candidate layer] [dict get $candidate rect]] lo hi
        if {$hi - $lo < 2 * $window} { lappend found [list [dict get $candidate key] [expr {$hi - $lo}]] }
    }
    return $found
}

# Candidates whose track is one of KEYS, compared without the mode
proc row_span::on_tracks {candidates keys} {
    set tracks [lmap key $keys { lrange $key 0 2 }]
    lmap candidate $candidates {
        if {[lrange [dict get $candidate key] 0 2] ni $tracks} continue
        dict get $candidate key
    }
}

# Tracks that a block took from the row scan must each count once as
# no_track or dead_end: {} or {counted N lost M}
proc row_span::stats_fault {before after lost} {
    set counted 0
    foreach reason {no_track dead_end} {
        foreach stats [list $after $before] sign {1 -1} {
            if {[dict exists $stats $reason]} { incr counted [expr {$sign * [dict get $stats $reason]}] }
        }
    }
    expr {$counted == $lost ? {} : [list counted $counted lost $lost]}
}

test row_span_setup {
    set count [feeds::prepare]
    list instances [expr {$count > 0}] window [feeds::window [dict create settings [dict get $feeds::state settings]]]
} {instances 1 window 5400}

# lands_on_point
#
# Made-up sites on a horizontal M6 strap at y 13.952 to 14.24 um: an M7
# crossing above at the landing strap and an M5 crossing below at x 7.8 um.
# On a vertical M5 strap at x 7.752 to 7.872 um: an M6 crossing above at
# y 13.056 to 13.344 um and an M4 one below. A reading of the wrong
# coordinate shows at x 14 um on the horizontal strap (inside the M7
# crossing's y range) and at y 7.8 um on the vertical one.

set landing [row_span::site M7 above {4864 13952 5408 14240}]
set beside [row_span::site M5 below {7752 13952 7872 14240}]
set landing_below [row_span::site M7 below {4864 13952 5408 14240}]
set upright [row_span::site M6 above {7752 13056 7872 13344}]
set upright_below [row_span::site M4 below {7752 13100 7872 13300}]
set probes [list \
    [list [list $landing] 1 5136] \
    [list [list $landing] 1 7800] \
    [list [list $beside] 1 7800] \
    [list [list $beside $landing] 1 7800] \
    [list [list $beside $landing] 1 5136] \
    [list {} 1 5136] \
    [list [list $landing] 1 14000] \
    [list [list $landing_below] 1 5136] \
    [list [list $upright] 0 13200] \
    [list [list $upright] 0 7800] \
    [list [list $upright] 0 14000] \
    [list [list $upright_below] 0 13200]]

test lands_on_point_counts_only_sites_above_that_hold_the_point {
    set answers [lmap probe $probes { gridpatch::candidates::lands_on_point {*}$probe }]
    list answers $answers faults [row_span::landing_faults $probes $answers]
} {answers {1 0 0 0 1 0 0 0 1 0 0 0} faults {}}

# The landing check flags made-up answers: those of a rule that counts
# sites below too, and those of one that reads x on every strap.
test landing_check_flags_made_up_answers {
    list [row_span::landing_faults $probes {1 0 1 1 1 0 0 1 1 0 0 1}] \
        [row_span::landing_faults $probes {1 0 0 0 1 0 0 0 0 1 0 0}]
} {{2 3 7 11} {8 9}}

# Row scan on an open track
#
# Cluster A with its worst point moved down to y 21 um, 7.8 um above the row.
# The row scan runs from x 0 to 13.5 um in tracks from y 11.85 to 14.55 um,
# either side of the stock VDD and VSS M6 straps at y 13.056 to 13.728 um.

set row_context {}
set open_rows {}
test row_span_premise_open_tracks_give_row_straps {
    set row_context [feeds::context VDD a_ 0.7125]
    dict set row_context focus [list [lindex [dict get $row_context focus] 0] 21000]
    set open_rows [row_span::of_mode [feeds::candidates $row_context] row]
    set longest 0
    foreach candidate $open_rows {
        lassign [row_span::along M6 [dict get $candidate rect]] lo hi
        set longest [expr {max($longest, $hi - $lo)}]
    }
    list rows [expr {[llength $open_rows] > 0}] below [expr {[llength [lmap key [row_span::keys $open_rows] {
            if {[lindex $key 2] >= 13056} continue
            set key
        }]] > 0}] \
        two_windows [expr {$longest >= 2 * $window}] faults [row_span::row_faults $open_rows $point]
} {rows 1 below 1 two_windows 1 faults {}}

# A short span through the point
#
# VSS straps fill the row's tracks above and below the stock pair, left of
# x 3 um and right of x 9.5 um. Every track that gave a row strap when open
# is left one free span, about 6.4 um long, that runs past the point on both
# sides and holds the hot spot's worst point (x 6.345 um). The feed scan's
# rule would refuse it, but a row strap must be made there, and it must
# land on the point.

set short_blocks {{0 11400 3000 12900} {9500 11400 30240 12900} {0 13440 3000 15000} {9500 13440 30240 15000}}
set short_free {3000 9500}
set short_rows {}
set short_stats {}

test row_span_premise_blocks_leave_a_short_span_through_the_point {
    row_span::blocked VSS M6 $short_blocks {
        set tracks [row_span::free_of VDD [row_span::keys $open_rows] 0 30240]
    }
    list tracks [expr {[llength $tracks] > 0}] faults [row_span::short_faults $tracks $point $short_free $window]
} {tracks 1 faults {}}

test row_span_short_span_through_the_point_gives_row_straps_that_land_on_it {
    row_span::blocked VSS M6 $short_blocks {
        lassign [gridpatch::candidates::generate $row_context] candidates short_stats
    }
    set short_rows [row_span::of_mode $candidates row]
    set within [lmap candidate $short_rows {
        set faults [macro_sites::row_candidate_faults $candidate [dict get $row_context feeds] \
            [dict get $row_context focus] [dict get $row_context spot box] $window]
        if {![llength $faults]} continue
        list [dict get $candidate key] $faults
    }]
    list rows [expr {[llength $short_rows] > 0}] \
        track [expr {{M6 288 14096 row} in [row_span::keys $short_rows]}] \
        faults [row_span::row_faults $short_rows $point $short_free] scan $within
} {rows 1 track 1 faults {} scan {}}

# The span check flags made-up spans: the open track's whole length, a span
# that ends before the point, and one that runs into the left block. The
# row check flags made-up straps: one that stops at the point, one whose
# M7 site lies below, one whose M7 site is on the far landing strap, and one
# that runs into the left block.
test row_span_checks_flag_made_up_spans_and_straps {
    set key {M6 288 14096 row}
    set far [row_span::site M7 above {26496 14016 27040 14176}]
    set inner [row_span::site M5 below {7752 14016 7872 14176}]
    set made [list \
        [dict create key {M6 160 14096 row} layer M6 rect {5136 14016 8032 14176} \
            sites [list [row_span::site M7 above {4864 14016 5408 14176}] $inner]] \
        [dict create key {M6 160 14224 row} layer M6 rect {4704 14144 8032 14304} \
            sites [list [row_span::site M7 below {4864 14144 5408 14304}] $inner]] \
        [dict create key {M6 160 14288 row} layer M6 rect {4704 14208 8032 14368} sites [list $far $inner]] \
        [dict create key {M6 288 14416 row} layer M6 rect {2064 14272 8160 14560} \
            sites [list [row_span::site M7 above {4864 14272 5408 14560}] $inner]]]
    list [row_span::short_faults [list [list $key {{0 30240}}] [list $key {{5672 9428}}] [list $key {{2000 9428}}]] \
            $point $short_free $window] \
        [row_span::row_faults $made $point $short_free]
} {{{{M6 288 14096 row} {{0 30240}}} {{M6 288 14096 row} {{5672 9428}}} {{M6 288 14096 row} {{2000 9428}}}} {{{M6 160 14096 row} not_past} {{M6 160 14224 row} no_landing} {{M6 160 14288 row} no_landing} {{M6 288 14416 row} outside}}}

# A span that ends before the point
#
# The same tracks with the left block run on to x 5.6 um, past the landing
# strap. The free span from x 5.67 to 9.43 um still holds the worst point
# but ends before the point, so no row strap may be made in those tracks,
# and each counts as no_track or dead_end.

set before_blocks {{0 11400 5600 12900} {9500 11400 30240 12900} {0 13440 5600 15000} {9500 13440 30240 15000}}

test row_span_premise_blocks_end_the_span_before_the_point {
    row_span::blocked VSS M6 $before_blocks {
        set tracks [row_span::free_of VDD [row_span::keys $open_rows] 0 30240]
    }
    set focus_x [lindex [dict get $row_context focus] 0]
    list tracks [expr {[llength $tracks] > 0}] crossing [row_span::crossing_faults $tracks $point] \
        worst_point_free [expr {[llength [lmap entry $tracks {
            if {[llength [row_span::through [lindex $entry 1] $focus_x]]} continue
            set entry
        }]] == 0}]
} {tracks 1 crossing {} worst_point_free 1}

test row_span_span_ending_before_the_point_gives_no_row_strap {
    row_span::blocked VSS M6 $before_blocks {
        lassign [gridpatch::candidates::generate $row_context] candidates stats
    }
    set rows [row_span::of_mode $candidates row]
    list in_tracks [row_span::on_tracks $rows [row_span::keys $open_rows]] faults [row_span::row_faults $rows $point] \
        stats [row_span::stats_fault $short_stats $stats [llength $short_rows]]
} {in_tracks {} faults {} stats {}}

# Cluster B (x 12.2 to 13.23 um) with its worst point at y 21 um, whose row
# scan runs on to x 18.36 um. With only the left block to x 5.6 um, each row
# track keeps a free span of about 12.7 um inside the scan, longer than two
# windows, that ends before the point. Length alone must not let it in.

set long_blocks {{0 11400 5600 12900} {0 13440 5600 15000}}
set right_context {}

test row_span_long_span_ending_before_the_point_gives_no_row_strap {
    set right_context [feeds::context VDD b_ 0.9]
    dict set right_context focus [list [lindex [dict get $right_context focus] 0] 21000]
    lassign [gridpatch::candidates::generate $right_context] open open_stats
    set open_right [row_span::of_mode $open row]
    set scan [gridpatch::candidates::row_scan M6 [dict get $right_context feeds] [dict get $right_context focus] \
        [dict get $right_context spot box] $window]
    lassign $scan - - - - scan_lo scan_hi
    row_span::blocked VSS M6 $long_blocks {
        set tracks [row_span::free_of VDD [row_span::keys $open_right] $scan_lo $scan_hi]
        lassign [gridpatch::candidates::generate $right_context] candidates stats
    }
    set long 0
    foreach entry $tracks {
        foreach span [lindex $entry 1] {
            if {[lindex $span 1] - [lindex $span 0] >= 2 * $window} { incr long }
        }
    }
    set rows [row_span::of_mode $candidates row]
    list open [expr {[llength $open_right] > 0}] long_spans [expr {$long == [llength $tracks]}] \
        crossing [row_span::crossing_faults $tracks $point] in_tracks [row_span::on_tracks $rows [row_span::keys $open_right]] \
        faults [row_span::row_faults $rows $point] stats [row_span::stats_fault $open_stats $stats [llength $open_right]]
} {open 1 long_spans 1 crossing {} in_tracks {} faults {} stats {}}

# The on-tracks check flags a made-up row strap on an open row track, and
# the stats check a made-up count that put the lost tracks under no_gain.
test row_span_track_and_stats_checks_flag_made_up_input {
    set made [list [dict create key {M6 160 14096 row} mode row]]
    list [row_span::on_tracks $made [row_span::keys $open_rows]] \
        [row_span::stats_fault {no_track 149 dead_end 43 no_gain 1} {no_track 149 dead_end 43 no_gain 37} 36]
} {{{M6 160 14096 row}} {counted 0 lost 36}}

# Feed scan below two windows
#
# Cluster A at its own worst point (6.345, 27.675 um). VSS straps on M7 from
# x 5.504 to 8.2 um, below y 24.7 um and above y 30.7 um, leave each of the
# feed scan's M7 tracks right of the landing strap a free span of about
# 5.9 um that holds the worst point. The feed scan must still refuse it.
# The track between the two landing straps (x 4.56 um) stays open.

set feed_blocks {{5504 700 8200 24700} {5504 30700 8200 46820}}
set feed_context {}
set open_feeds {}

test row_span_premise_blocks_leave_a_short_feed_span_at_the_worst_point {
    set feed_context [feeds::context VDD a_ 0.7125]
    set open_feeds [lmap candidate [row_span::of_mode [feeds::candidates $feed_context] feed] {
        lassign [dict get $candidate rect] xlo - xhi
        if {[dict get $candidate layer] ne "M7" || $xlo < 5504 || $xhi > 8200} continue
        set candidate
    }]
    set focus_y [lindex [dict get $feed_context focus] 1]
    row_span::blocked VSS M7 $feed_blocks {
        set tracks [row_span::free_of VDD [row_span::keys $open_feeds] 0 47520]
    }
    list open [expr {[llength $open_feeds] > 0}] faults [row_span::short_faults $tracks $focus_y {24700 30700} $window]
} {open 1 faults {}}

test row_span_feed_scan_still_refuses_a_span_under_two_windows {
    row_span::blocked VSS M7 $feed_blocks {
        set candidates [feeds::candidates $feed_context]
    }
    list in_tracks [row_span::on_tracks [row_span::of_mode $candidates feed] [row_span::keys $open_feeds]] \
        short [row_span::short_feeds $candidates $window]
} {in_tracks {} short {}}

# The feed check flags a made-up M7 feed strap on the short span, and not
# one exactly two windows long.
test row_span_feed_check_flags_a_made_up_short_strap {
    row_span::short_feeds [list \
        [dict create key {M7 288 6096 feed} layer M7 mode feed rect {5952 24772 6240 30628}] \
        [dict create key {M7 288 6224 feed} layer M7 mode feed rect {6080 20000 6368 30800}]] $window
} {{{M7 288 6096 feed} 5856}}

test row_span_blocks_are_taken_back {
    list live [gridpatch::edit::live] free [gridpatch::rules::free_spans VDD M6 288 14096 0 30240]
} {live {} free {{0 30240}}}

harness::finish
