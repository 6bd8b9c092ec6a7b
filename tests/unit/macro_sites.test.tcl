# Macros beside a hot spot: feed and row scans, macro drops, sites, strap ends and the round verdict

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib feeds.tcl]
source [harness::repo tests lib macro_sites.tcl]
harness::start asap7_feeds

# On asap7_feeds the die is 30.24 x 47.52 um, M7 and M5 run vertically, M6
# and M4 horizontally, and the reserve window is 5.4 um. The feed points
# below are made up for each case and lie on M7.

set window 5400
set top_level 0

test macro_sites_setup {
    set count [feeds::prepare]
    set top_level [feeds::top_level VDD]
    list instances [expr {$count > 0}] window [feeds::window [dict create settings [dict get $feeds::state settings]]] \
        top_level [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
} {instances 1 window 5400 top_level M7}

proc points {pairs} {
    lmap {x y} $pairs { list M7 $x $y }
}

proc span_check {layer feeds focus spot} {
    set span [gridpatch::candidates::feed_scan $layer $feeds $focus $spot $::window]
    macro_sites::span_faults $layer $feeds $focus $spot $::window $span
}

# Feed scan ends
#
# Hot spot from (6, 24) to (8, 30) um with its worst point at (7, 27) um.
# On M7, the feed layer, the rows are the positions, and the nearest row on
# each side bounds the span a window past it, even within a window of the
# worst point.

set rows_spot {6000 24000 8000 30000}
set rows_focus {7000 27000}

test feed_scan_keeps_a_row_below_within_a_window_on_the_feed_layer {
    span_check M7 [points {5136 12000 5136 23000 5136 42000}] $rows_focus $rows_spot
} {}

test feed_scan_keeps_a_row_above_within_a_window_on_the_feed_layer {
    span_check M7 [points {5136 12000 5136 31000 5136 40000}] $rows_focus $rows_spot
} {}

# With both rows below, the top of the span is a window past the hot spot
# (35.4 um), not the die's edge at 47.52 um.
test feed_scan_side_without_a_row_ends_a_window_past_the_hot_spot {
    span_check M7 [points {5136 12000 5136 23000}] $rows_focus $rows_spot
} {}

# A lone row 2 um below the worst point starts the span at 19.6 um, and the
# top ends a window past the hot spot. The span reaches no further than the
# local scan, and the feed layer still makes it.
test feed_scan_row_under_the_hot_spot_bounds_its_side_on_the_feed_layer {
    span_check M7 [points {5136 25000}] $rows_focus $rows_spot
} {}

# On M6 the landing straps are the positions. The worst point lies 1.5 um
# right of the last landing strap, as on pktbuf_v2: the strap is passed over,
# the span starts a window left of the next one at x 6 um and ends a window
# right of the hot spot (27.4 um), not at the die's edge (30.24 um).
set straps_spot {20000 24000 22000 26000}
set straps_focus {21000 25000}

test feed_scan_right_of_the_last_landing_strap_ends_a_window_past_the_hot_spot {
    span_check M6 [points {6000 13200 19500 13200 6000 45600 19500 45600}] $straps_focus $straps_spot
} {}

# With the only landing strap within a window of the worst point, both
# sides end a window past the hot spot, where the local scan reaches too,
# so M6 gets no feed-scan span.
test feed_scan_makes_no_span_when_every_landing_strap_lies_within_a_window {
    list span [gridpatch::candidates::feed_scan M6 [points {19500 13200 19500 45600}] $straps_focus $straps_spot $window] \
        faults [span_check M6 [points {19500 13200 19500 45600}] $straps_focus $straps_spot]
} {span {} faults {}}

# A hot spot from x 12 to 22 um with its worst point at x 21 um and landing
# straps at x 14 and 19.5 um. The one at 14 um lies 7 um from the worst
# point and limits the left end to 8.6 um, inside the local scan's reach
# (6.6 um), so no span is due. With the left strap at x 6 um instead the
# span starts at 0.6 um and is made.
set wide_spot {12000 24000 22000 26000}
test feed_scan_makes_no_span_within_the_local_scans_reach {
    set inside [points {14000 13200 19500 13200}]
    set beyond [points {6000 13200 19500 13200}]
    list inside [gridpatch::candidates::feed_scan M6 $inside $straps_focus $wide_spot $window] \
        faults [span_check M6 $inside $straps_focus $wide_spot] \
        beyond [span_check M6 $beyond $straps_focus $wide_spot] \
        beyond_made [expr {[llength [gridpatch::candidates::feed_scan M6 $beyond $straps_focus $wide_spot $window]] > 0}]
} {inside {} faults {} beyond {} beyond_made 1}

test feed_scan_passes_over_every_landing_strap_within_a_window {
    span_check M6 [points {6000 13200 23000 13200 25000 13200}] $straps_focus $straps_spot
} {}

# The span check flags a feed-layer span that passes over the row within a
# window (lo 6.6 um instead of 17.6 um), one that runs to the die's edge on
# the side with no landing strap (hi 30.24 um instead of 27.4 um), an M6 span
# where no landing strap lies beyond a window, and no span where one is due.
test span_check_flags_made_up_spans {
    set below [points {5136 12000 5136 23000 5136 42000}]
    set right [points {6000 13200 19500 13200}]
    set lone [points {19500 13200}]
    list [macro_sites::span_faults M7 $below $rows_focus $rows_spot $window {feed M7 6500 7500 6600 47400 27000 27000}] \
        [macro_sites::span_faults M6 $right $straps_focus $straps_spot $window {feed M6 24500 25500 600 30240 21000 21000}] \
        [macro_sites::span_faults M6 $lone $straps_focus $straps_spot $window {feed M6 24500 25500 14600 27400 21000 21000}] \
        [macro_sites::span_faults M6 $right $straps_focus $straps_spot $window {}]
} {{{lo 17600 6600}} {{hi 27400 30240}} {{made {} {feed M6 24500 25500 14600 27400 21000 21000}}} {{form {feed M6 ...} {}}}}

# Row scan
#
# Hot spot from (14, 20) to (16, 24) um with its worst point at (15, 22) um,
# and made-up rows of points on M7. A row 8.8 um below has its nearest point
# at x 9 um, so M6 takes tracks from y 11.85 to 14.55 um, from x 3.6 um (a
# window left of the point) to 21.4 um (a window right of the hot spot). A
# row 8 um above has its nearest point at x 24 um, right of the hot spot.

set row_spot {14000 20000 16000 24000}
set row_focus {15000 22000}
set row_below [points {9000 13200 26768 13200 9000 45600 26768 45600}]
set row_above [points {2000 30000 24000 30000 2000 5000 24000 5000}]

proc row_check {layer feeds} {
    set scan [gridpatch::candidates::row_scan $layer $feeds $::row_focus $::row_spot $::window]
    macro_sites::row_faults $layer $feeds $::row_focus $::row_spot $::window $scan
}

test row_scan_takes_tracks_at_a_row_below_within_two_windows {
    list scan [lrange [gridpatch::candidates::row_scan M6 $row_below $row_focus $row_spot $window] 0 5] \
        faults [row_check M6 $row_below]
} {scan {row M6 11850 14550 3600 21400} faults {}}

test row_scan_runs_past_a_point_beyond_the_hot_spot {
    list made [expr {[llength [gridpatch::candidates::row_scan M6 $row_above $row_focus $row_spot $window]] > 0}] \
        faults [row_check M6 $row_above]
} {made 1 faults {}}

# Rows 10.5 um and 11 um from the worst point, either side of two windows
test row_scan_needs_a_row_within_two_windows {
    set near [points {9000 11500 26768 11500}]
    set far [points {9000 11000 26768 11000}]
    list near [expr {[llength [gridpatch::candidates::row_scan M6 $near $row_focus $row_spot $window]] > 0}] \
        near_faults [row_check M6 $near] \
        far [gridpatch::candidates::row_scan M6 $far $row_focus $row_spot $window] far_faults [row_check M6 $far]
} {near 1 near_faults {} far {} far_faults {}}

# M7 is the feed layer itself, M5 runs the same way two levels below it, M4
# runs along the rows three levels below it, and M8 lies above it.
test row_scan_only_on_the_layer_just_below_the_feed_layer {
    lmap layer {M4 M5 M7 M8} {
        list $layer [gridpatch::candidates::row_scan $layer $row_below $row_focus $row_spot $window]
    }
} {{M4 {}} {M5 {}} {M7 {}} {M8 {}}}

# The kit's stack alternates, so a layer just below the feed layer that runs
# the same way is made up: M6 is turned vertical in a child.
test row_scan_none_where_the_layer_below_runs_the_same_way {
    harness::child asap7_feeds [list apply {{feeds focus spot window} {
        source [harness::repo tests lib macro_sites.tcl]
        gridpatch::index::build
        set plain [gridpatch::candidates::row_scan M6 $feeds $focus $spot $window]
        [[ord::get_db_tech] findLayer M6] setDirection VERTICAL
        gridpatch::index::build
        set turned [gridpatch::candidates::row_scan M6 $feeds $focus $spot $window]
        list plain [expr {[llength $plain] > 0}] turned $turned \
            faults [macro_sites::row_faults M6 $feeds $focus $spot $window $turned]
    }} $row_below $row_focus $row_spot $window]
} {plain 1 turned {} faults {}}

# The row check flags made-up scans: tracks a half window below the row, a
# span that stops at the point, one that runs only a window past the worst
# point, a scan on M5, and no scan where one is due.
test row_check_flags_made_up_scans {
    set check [list macro_sites::row_faults M6 $row_below $row_focus $row_spot $window]
    list [{*}$check {row M6 9150 11850 3600 21400 15000 15000}] \
        [{*}$check {row M6 11850 14550 9000 21400 15000 15000}] \
        [{*}$check {row M6 11850 14550 3600 20400 15000 15000}] \
        [macro_sites::row_faults M5 $row_below $row_focus $row_spot $window {row M5 11850 14550 3600 21400 15000 15000}] \
        [{*}$check {}]
} {{{across {11850.0 14550.0} {9150 11850}}} {{lo 3600 9000}} {{hi 21400 20400}} {{made {} {row M5 11850 14550 3600 21400 15000 15000}}} {{form {row M6 ...} {}}}}

# Drops over a macro
#
# Tiles and one macro made up for the probes: a macro from (2, 2) to (8, 8)
# um at 16.4 mV with a 5 mV tile under it, a tile at 12 mV, an empty tile
# with a 4 mV tile beside it and a 9 mV tile three tiles away, points four
# tiles and more from every tile, an empty tile with 3 and 6 mV tiles two
# tiles away and an 11 mV one three away, and an empty tile with a 2 mV tile
# at its corner and a 7 mV one three away.

proc tile_centre {i j} {
    lassign [gridpatch::hotspots::tile_box $i $j] xlo ylo xhi yhi
    list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]
}
set probe_macros {{2000 2000 8000 8000 0.0164 0}}
set probe_tiles [dict create]
dict set probe_tiles [gridpatch::hotspots::tile_of 5000 5000] {0.005 under}
dict set probe_tiles {20 20} {0.012 own}
dict set probe_tiles {29 20} {0.004 beside}
dict set probe_tiles {33 20} {0.009 three_away}
dict set probe_tiles {44 40} {0.020 four_away}
dict set probe_tiles {12 60} {0.003 two_away}
dict set probe_tiles {8 62} {0.006 two_away}
dict set probe_tiles {13 60} {0.011 three_away}
dict set probe_tiles {11 71} {0.002 corner}
dict set probe_tiles {10 73} {0.007 three_away}
set probes [list {3000 7500} {5000 5000} [tile_centre 20 20] [tile_centre 30 20] [tile_centre 40 40] [tile_centre 50 80] \
    [tile_centre 10 60] [tile_centre 10 70]]

test macro_at_gives_the_macro_of_the_point {
    list [gridpatch::candidates::macro_at $probe_macros 3000 7500] [gridpatch::candidates::macro_at $probe_macros 9000 7500]
} {{0.0164 0} {}}

proc probe_readings {probes} {
    lmap probe $probes {
        list {*}$probe [gridpatch::candidates::site_drop $::probe_tiles $::probe_macros {*}$probe]
    }
}

# The point over the macro's own 5 mV tile still reads the macro.
test site_drop_reads_the_macro_over_it_and_the_own_tile_elsewhere {
    set tile [expr {[lindex [gridpatch::hotspots::tile_box 1 0] 0] - [lindex [gridpatch::hotspots::tile_box 0 0] 0]}]
    list tile $tile faults [macro_sites::reading_faults $probe_tiles $probe_macros [probe_readings [lrange $probes 0 2]]]
} {tile 540 faults {}}

# The empty tiles read the nearest ring that holds a tile: 4 mV beside, the
# worse (6 mV) of the two tiles two away, and 2 mV at the corner, never the
# hotter tiles further out.
test site_drop_empty_tile_reads_the_nearest_ring_that_holds_a_tile {
    list readings [lmap reading [probe_readings [lrange $probes 3 end]] { format %.4f [lindex $reading 2] }] \
        faults [macro_sites::reading_faults $probe_tiles $probe_macros [probe_readings [lrange $probes 3 end]]]
} {readings {0.0040 0.0000 0.0000 0.0060 0.0020} faults {}}

# A 20 mV tile under the 16.4 mV macro reads its own drop, and the check
# flags a made-up reading of the macro's drop there.
test site_drop_over_a_macro_reads_its_tile_where_the_tile_is_hotter {
    set tiles [dict create [gridpatch::hotspots::tile_of 5000 5000] {0.020 under}]
    set reading [list 5000 5000 [gridpatch::candidates::site_drop $tiles $probe_macros 5000 5000]]
    list reading [format %.4f [lindex $reading 2]] faults [macro_sites::reading_faults $tiles $probe_macros [list $reading]] \
        made [llength [macro_sites::reading_faults $tiles $probe_macros {{5000 5000 0.0164}}]]
} {reading 0.0200 faults {} made 1}

test site_drop_reads_zero_far_from_every_tile {
    lmap probe [lrange $probes 4 5] { format %.4f [gridpatch::candidates::site_drop $probe_tiles {} {*}$probe] }
} {0.0000 0.0000}

# The reading check flags a point over the macro that reads the tile under
# it, one that reads 0 there, an empty tile that reads the worst tile within
# three rather than its nearest ring, and one that reads the better of the
# two tiles in its ring.
test reading_check_flags_made_up_readings {
    lassign [tile_centre 30 20] x y
    lassign [tile_centre 10 60] x2 y2
    llength [macro_sites::reading_faults $probe_tiles $probe_macros [list {5000 5000 0.005} {3000 7500 0.0} \
        [list $x $y 0.009] [list $x2 $y2 0.003]]]
} 4

# Sites over a macro
#
# A VDD M6 strap at y 27.008 um from x 1.148 to 27.328 um crosses the M5
# straps, the M7 landing straps and the M2 followpins. A made-up macro from
# (15, 20) to (22, 34) um holds its M5 crossing at x 18.6 um and the
# followpin crossings beside it. A connection over a macro is kept whatever
# the macro's drop, so the site step takes no macro list at all.

set strap_rect {1148 27008 27328 27296}
set macro_box {15000 20000 22000 34000}
proc strap_sites {} {
    gridpatch::candidates::sites VDD M6 $::strap_rect $::top_level {} 0 0 0 {}
}
set plain_sites {}
set macro_crossings {}

test sites_premise_the_strap_crosses_the_macro {
    set plain_sites [strap_sites]
    set inside [llength [macro_sites::over $plain_sites $macro_box]]
    list layers [lsort -unique [lmap site [macro_sites::over $plain_sites $macro_box] { dict get $site layer }]] \
        outside [expr {[llength $plain_sites] - $inside > 0}]
} {layers {M2 M5} outside 1}

test sites_keep_every_strap_crossing_over_a_macro {
    set macro_crossings [macro_sites::crossings VDD M6 $strap_rect {M5 M7} $macro_box]
    list arguments [info args gridpatch::candidates::sites] crossings $macro_crossings \
        faults [macro_sites::site_faults $plain_sites $macro_crossings]
} {arguments {net layer rect top_level tiles threshold load_level radius feeds} crossings {{M5 {18552 27008 18672 27296}}} faults {}}

# Every crossing of the strap with an M5 or M7 strap, over the macro or
# not, has its site.
test sites_keep_every_strap_crossing_whatever_lies_under_it {
    set die [[ord::get_db_block] getDieArea]
    set every [macro_sites::crossings VDD M6 $strap_rect {M5 M7} [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    list crossings [llength $every] faults [macro_sites::site_faults $plain_sites $every]
} {crossings 7 faults {}}

# The site check flags a made-up list that left out the sites over the
# macro, as the withdrawn rule did over a hot macro, and one whose M5 site
# over the macro moved by a track.
test site_check_flags_a_made_up_site_list {
    set short [lmap site $plain_sites { if {[llength [macro_sites::over [list $site] $macro_box]]} continue; set site }]
    set moved [lmap site $plain_sites {
        if {[dict get $site layer] eq "M5" && [llength [macro_sites::over [list $site] $macro_box]]} {
            dict set site cross [lreplace [dict get $site cross] 0 0 [expr {[lindex [dict get $site cross] 0] + 96}]]
        }
        set site
    }]
    list [macro_sites::site_faults $short $macro_crossings] [macro_sites::site_faults $moved $macro_crossings] \
        [expr {[macro_sites::site_keys $short] eq [macro_sites::site_keys $plain_sites]}]
} {{{M5 {18552 27008 18672 27296}}} {{M5 {18552 27008 18672 27296}}} 0}

# Strap ends
#
# Made-up sites on a 0.288 um M6 strap (margin 0.288 um) and on a 0.024 um
# M5 strap, where two tracks (0.096 um) are the larger.

proc site {layer cross} {
    dict create layer $layer side below cross $cross target $cross source {0 supply}
}
set wide_sites [list [site M5 {7752 27008 7872 27296}] [site M5 {13152 27008 13272 27296}] [site M5 {18552 27008 18672 27296}]]
set narrow_sites [list [site M4 {7788 10000 7812 10024}] [site M6 {7788 20000 7812 20288}]]
set cut_cases [list \
    M6 {1000 27008 29000 27296} $wide_sites \
    M5 {7788 1000 7812 40000} $narrow_sites \
    M6 {7600 27008 18700 27296} $wide_sites \
    M6 $strap_rect $plain_sites]

test to_sites_keeps_every_site_with_the_margin_and_never_grows {
    set index 0
    lmap {layer rect sites} $cut_cases {
        set cut [gridpatch::candidates::to_sites $layer $rect $sites]
        set faults [macro_sites::cut_faults $layer $rect $sites $cut]
        # The last strap's ends follow from the tool's own site list, so only
        # that it was cut back is given here
        if {[incr index] == 4} { set cut [expr {$cut ne $rect}] }
        list $cut $faults
    }
} {{{7464 27008 18960 27296} {}} {{7788 9904 7812 20384} {}} {{7600 27008 18700 27296} {}} {1 {}}}

# The cut check flags an end with no margin, one that leaves a site out,
# one grown past its strap and one moved off its track.
test cut_check_flags_made_up_ends {
    set rect {1000 27008 29000 27296}
    list [macro_sites::cut_faults M6 $rect $wide_sites {7752 27008 18672 27296}] \
        [macro_sites::cut_faults M6 $rect $wide_sites {13000 27008 18960 27296}] \
        [macro_sites::cut_faults M6 {7600 27008 18700 27296} $wide_sites {7464 27008 18960 27296}] \
        [macro_sites::cut_faults M6 $rect $wide_sites {7464 27072 18960 27360}]
} {short {outside short} grown across}

# Score over a macro
#
# A VDD M6 strap from x 4 to 20 um at y 27.008 um. Every tile along it up to
# x 12.42 um is at 18 mV, and from there it runs over a made-up macro at
# 25 mV, above the hot spot. Read as empty tiles, its furthest sites are at
# 0 V, the coolest point of the rail. Read as the macro, they must score
# exactly as tiles at the macro's drop would.

set score_rect {4000 27008 20000 27296}
set score_macro {12420 19980 21600 34020}
proc score_tiles {fill} {
    set tiles [dict create]
    for {set i 7} {$i <= 22} {incr i} { dict set tiles [list $i 50] {0.018 near} }
    if {$fill} {
        for {set i 23} {$i < 40} {incr i} {
            for {set j 37} {$j < 63} {incr j} { dict set tiles [list $i $j] {0.025 macro} }
        }
    }
    return $tiles
}
proc strap_score {macros fill} {
    set sites [gridpatch::candidates::sites VDD M6 $::score_rect $::top_level]
    gridpatch::candidates::score M6 288 $::score_rect $sites [score_tiles $fill] $::top_level $macros
}

# Faults of the strap's score read over MACROS: reads_empty (it equals the
# score with the far sites read as empty tiles) and not_as_macro (it
# differs from the score with the macro's drop written into its tiles)
proc coolest_faults {macros} {
    set read [strap_score $macros 0]
    set faults {}
    if {[macro_sites::same_score $read [strap_score {} 0]]} { lappend faults reads_empty }
    if {![macro_sites::same_score $read [strap_score {} 1]]} { lappend faults not_as_macro }
    return $faults
}

test score_reads_far_sites_over_a_hot_uncounted_macro_at_its_drop {
    coolest_faults [list [list {*}$score_macro 0.025 0]]
} {}

# The check flags a made-up macro list whose box lies away from the strap.
test score_check_flags_a_macro_list_that_misses_the_strap {
    coolest_faults {{12420 0 21600 10000 0.025 0}}
} {reads_empty not_as_macro}

# Candidate step
#
# Cluster A of asap7_feeds at its worst drop (19.9 mV on VDD), with a
# made-up macro over the right half of the block, which holds the landing
# straps at x 25.68 and 26.768 um. The spot's now holds its worst drop, as
# in a run. Whatever the macro's drop and whether the drop bar counts it,
# every candidate keeps the sites it has with no macro at all.

set right_half {15000 0 30240 47520}
proc macro_context {macros} {
    set context [feeds::context VDD a_ 0.7125]
    dict set context spot now [dict get $context spot worst]
    dict set context macros $macros
    return $context
}
set plain_candidates {}
set hot_context {}
set hot_candidates {}

test candidates_premise_straps_reach_the_right_half_with_no_macro {
    set plain_candidates [feeds::candidates [macro_context {}]]
    list candidates [expr {[llength $plain_candidates] > 0}] \
        reaching [expr {[macro_sites::reaching $plain_candidates $right_half] > 0}]
} {candidates 1 reaching 1}

test candidates_keep_their_sites_over_a_hot_uncounted_macro_and_end_at_them {
    set hot_context [macro_context [list [list {*}$right_half 0.025 0]]]
    set hot_candidates [feeds::candidates $hot_context]
    list now [format %.4f [dict get $hot_context spot now]] candidates [expr {[llength $hot_candidates] > 0}] \
        reaching [expr {[macro_sites::reaching $hot_candidates $right_half] > 0}] \
        changes [macro_sites::site_changes $hot_candidates $plain_candidates] \
        faults [macro_sites::candidate_faults $hot_candidates]
} {now 0.0199 candidates 1 reaching 1 changes {} faults {}}

test candidates_reach_a_macro_whatever_its_drop_or_count {
    set found {}
    foreach {volts counted} {0.025 1 0.0199 0 0.010 0} {
        set candidates [feeds::candidates [macro_context [list [list {*}$right_half $volts $counted]]]]
        lappend found [expr {[macro_sites::reaching $candidates $right_half] > 0}] \
            [macro_sites::site_changes $candidates $plain_candidates] [macro_sites::candidate_faults $candidates]
    }
    return $found
} {1 {} {} 1 {} {} 1 {} {}}

# Each candidate that reaches over the hot macro scores as the score step
# reads its sites with the macro, and not as it reads them on empty tiles.
test candidates_score_their_sites_over_a_hot_uncounted_macro_at_its_drop {
    macro_sites::score_faults $hot_candidates $right_half $hot_context [dict get $hot_context macros]
} {}

# The score check flags made-up candidates scored as if no macro lay under
# their far sites.
test candidate_score_check_flags_scores_read_without_the_macro {
    set made [lmap candidate $hot_candidates {
        if {[dict exists $candidate sites]} {
            lassign [gridpatch::candidates::score [dict get $candidate layer] [dict get $candidate width] \
                [dict get $candidate rect] [dict get $candidate sites] [dict get $hot_context tiles] \
                [dict get $hot_context top_level]] score current
            dict set candidate score $score
            dict set candidate current $current
        }
        set candidate
    }]
    macro_sites::score_faults $made $right_half $hot_context [dict get $hot_context macros]
} {not_as_macro reads_empty}

# The candidate check flags made-up candidates that run 2 um past their
# last site or have a site past their end, and not one with a site over the
# hot macro. The comparison with the candidates made with no macro flags a
# list in which a strap lost its sites over the macro, as the withdrawn rule
# made it, one in which a strap is missing and one with a strap added.
test candidate_check_flags_made_up_candidates {
    set made [list \
        [dict create layer M6 rect {2064 27008 27328 27296} sites [list [site M5 {2352 27008 2472 27296}] \
            [site M7 {26496 27008 27040 27296}]]] \
        [dict create layer M6 rect {2064 27008 9872 27296} sites [list [site M5 {2352 27008 2472 27296}] \
            [site M5 {7752 27008 7872 27296}]]] \
        [dict create layer M6 rect {2064 27008 7000 27296} sites [list [site M5 {2352 27008 2472 27296}] \
            [site M5 {7752 27008 7872 27296}]]]]
    set index [lsearch -exact [lmap candidate $plain_candidates {
        expr {[dict exists $candidate sites] && [llength [macro_sites::over [dict get $candidate sites] $right_half]] > 0}
    }] 1]
    set cut [lindex $plain_candidates $index]
    set key [dict get $cut key]
    dict set cut sites [lmap site [dict get $cut sites] {
        if {[llength [macro_sites::over [list $site] $right_half]]} continue
        set site
    }]
    list [lmap entry [macro_sites::candidate_faults $made] { list [lindex $entry 1] [lindex $entry 2] }] \
        [expr {[macro_sites::site_changes [lreplace $plain_candidates $index $index $cut] $plain_candidates] eq [list [list $key sites]]}] \
        [expr {[macro_sites::site_changes [lreplace $plain_candidates $index $index] $plain_candidates] eq [list [list $key missing]]}] \
        [macro_sites::site_changes [concat $plain_candidates [list [dict create key {M6 288 1 feed} sites {}]]] $plain_candidates]
} {{{{2064 27008 9872 27296} long} {{2064 27008 7000 27296} outside}} 1 1 {{{M6 288 1 feed} added}}}

# Cluster B (x 12.2 to 13.23 um) with VDD's feed points at x 26.768 um
# taken out and made-up ones added at x 10.5 um, so that its worst point
# lies right of the last landing strap and within a window of it, as on
# pktbuf_v2. Feed-scan straps across the landing straps (M6, M4) must end a
# window right of the hot spot, where they ran to the die's edge before.
# Cluster A cannot show this, since the die's edge lies within a window of
# it.
proc past_spot {context candidates} {
    lassign [dict get $context spot box] xlo ylo xhi yhi
    set limit [expr {$xhi + $::window}]
    set found {}
    foreach candidate $candidates {
        if {[dict get $candidate mode] ne "feed" || [macro_sites::vertical [dict get $candidate layer]]} continue
        if {[lindex [dict get $candidate rect] 2] > $limit} {
            lappend found [list [dict get $candidate layer] [dict get $candidate rect]]
        }
    }
    return $found
}

set right_context {}
test candidates_right_of_the_last_landing_strap_stop_a_window_past_the_hot_spot {
    set right_context [feeds::context VDD b_ 0.9]
    set feeds [lmap point [dict get $right_context feeds] {
        if {[lindex $point 1] != 5136} continue
        set point
    }]
    dict set right_context feeds [concat $feeds [points {10500 13200 10500 45600}]]
    lassign [dict get $right_context focus] focus_x
    set found [feeds::candidates $right_context]
    set across 0
    foreach candidate $found {
        if {[dict get $candidate mode] eq "feed" && ![macro_sites::vertical [dict get $candidate layer]]} { incr across }
    }
    list within_a_window [expr {$focus_x > 10500 && $focus_x - 10500 < $window}] across [expr {$across > 0}] \
        past [past_spot $right_context $found]
} {within_a_window 1 across 1 past {}}

test past_spot_check_flags_a_strap_to_the_die_edge {
    past_spot $right_context [list [dict create layer M6 mode feed rect {1148 27008 27328 27296}]]
} {{M6 {1148 27008 27328 27296}}}

# Row-scan candidates
#
# Cluster A with its worst point moved down to y 21 um, 7.8 um above the VDD
# row at y 13.2 um, whose nearest point lies on the landing strap at
# x 5.136 um. Every M6 row strap must keep its centre line within a quarter
# window of the row and its ends inside the scan's span, and cross the
# landing strap at the point. At the cluster's own worst point (y 27.675
# um) both rows lie more than two windows away.

set row_context {}
set row_candidates {}
proc row_candidate_check {candidates} {
    set found {}
    foreach candidate $candidates {
        if {[dict get $candidate mode] ne "row"} continue
        set faults [macro_sites::row_candidate_faults $candidate [dict get $::row_context feeds] \
            [dict get $::row_context focus] [dict get $::row_context spot box] $::window]
        if {[llength $faults]} { lappend found [list [dict get $candidate key] $faults] }
    }
    return $found
}

test candidates_offer_m6_row_straps_that_land_on_the_feed_point {
    set row_context [feeds::context VDD a_ 0.7125]
    dict set row_context focus [list [lindex [dict get $row_context focus] 0] 21000]
    set row_candidates [feeds::candidates $row_context]
    set rows [lmap candidate $row_candidates {
        if {[dict get $candidate mode] ne "row"} continue
        set candidate
    }]
    list rows [expr {[llength $rows] > 0}] layers [lsort -unique [lmap candidate $rows { dict get $candidate layer }]] \
        faults [row_candidate_check $rows]
} {rows 1 layers M6 faults {}}

test row_candidates_come_before_local_ones {
    set modes [lmap candidate $row_candidates { dict get $candidate mode }]
    list row [expr {"row" in $modes}] local [expr {"local" in $modes}] \
        behind [macro_sites::behind_local $row_candidates]
} {row 1 local 1 behind {}}

test candidates_make_no_row_strap_beyond_two_windows_of_a_row {
    set modes [lmap candidate [feeds::candidates [feeds::context VDD a_ 0.7125]] { dict get $candidate mode }]
    list feed [expr {"feed" in $modes}] row [llength [lsearch -all -exact $modes row]]
} {feed 1 row 0}

# The row checks flag made-up candidates: a strap 2 um above the row, one
# that runs 6.5 um past the scan's end, one keyed as a local strap, one with
# no crossing at the landing strap, and one on M4; and a row strap ranked
# behind a local one.
proc made_row {rect key sites {current 1.0}} {
    dict create layer [lindex $key 0] mode row rect $rect key $key current $current sites $sites
}
test row_checks_flag_made_up_candidates {
    set landing [site M7 {4864 13952 5408 14240}]
    set inner [site M5 {7752 13952 7872 14240}]
    set made [list \
        [made_row {2064 15056 13500 15344} {M6 288 15200 row} [list [site M7 {4864 15056 5408 15344}] $inner]] \
        [made_row {2064 13952 20000 14240} {M6 288 14096 row} [list $landing $inner]] \
        [made_row {2064 13952 13500 14240} {M6 288 14096} [list $landing $inner]] \
        [made_row {2064 13952 13500 14240} {M6 288 14096 row} [list [site M5 {2352 13952 2472 14240}] $inner]] \
        [made_row {2064 13952 13500 14240} {M4 288 14096 row} [list $landing $inner]]]
    set ranked [list [made_row {2064 11712 13500 12000} {M6 288 11856 row} {} 2.0] \
        [made_row {2064 12672 13500 12960} {M6 288 12816 row} {} 2.0] \
        [dict create layer M6 mode local rect {4576 26496 13500 26784} key {M6 288 26640} current 3.0] \
        [made_row {2064 13952 13500 14240} {M6 288 14096 row} {} 1.0]]
    list [lmap entry [row_candidate_check $made] { lindex $entry 1 }] \
        [macro_sites::behind_local $ranked]
} {{track span key no_landing layer} {{M6 288 14096 row}}}

# Macro list of a loaded design
#
# asap7_rules holds two fakeram7_64x21 macros, ram0 and ram1 (mirrored).
# The list gives each placed box with the macro's drop, and whether the
# kit's setting counts it.
set macro_list_script {
    proc expected {drops counted} {
        set found {}
        foreach name {ram0 ram1} {
            set box [[[ord::get_db_block] findInst $name] getBBox]
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $drops $name] $counted]
        }
        lsort $found
    }
    proc listed {drops count_macros} {
        set gridpatch::job::instances [gridpatch::inputs::survey {VDD VSS} $count_macros]
        lsort [gridpatch::job::macro_drops $drops]
    }
    set cell [lindex [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        $inst getName
    }] 0]
    set drops [dict create ram0 0.0164 ram1 0.0021 $cell 0.030]
    list uncounted [expr {[listed $drops 0] eq [expected $drops 0]}] \
        counted [expr {[listed $drops 1] eq [expected $drops 1]}] \
        listed [listed $drops 0] expected [expected $drops 0]
}

set macro_list {}
test macro_drops_lists_each_macro_box_with_its_drop {
    set macro_list [harness::child asap7_rules $macro_list_script]
    lrange $macro_list 0 3
} {uncounted 1 counted 1}

# The comparison flags a made-up list with ram0's box shifted by 1 um.
test macro_list_check_flags_a_shifted_box {
    set expected [dict get $macro_list expected]
    set made [lreplace $expected 0 0 [lreplace [lindex $expected 0] 0 0 [expr {[lindex $expected 0 0] + 1000}]]]
    list [expr {[lsort $made] eq $expected}] [expr {[dict get $macro_list listed] eq $expected}]
} {0 1}

# Round verdict
#
# A whole run on asap7_feeds without timing, one round, hot spots taken half
# a window apart so that each rail's round holds cluster A and cluster B.
# While the first VDD batch (cluster A) stands, the solve reads its cells
# 8 mV higher, so that batch raises its own hot spot and the rail's worst
# drop. That batch must go first, VDD be solved again, and the batch at
# cluster B be judged, and kept, on that solve.

proc rounds_messages {out} {
    set found {}
    foreach line [split [string trimright [harness::read_text [file join $out gridpatch.log]] \n] \n] {
        if {[regexp {^\s*[0-9.]+ s  (.*)$} $line - message]} { lappend found $message }
    }
    return $found
}

set round_out [harness::scratch round]
set round_run {}
test round_takes_out_a_raised_batch_before_judging_the_rail {
    set target {}
    foreach rail {VDD VSS} {
        lappend target $rail [expr {500.0 * [lindex [feeds::worst_of [feeds::map_drops $rail] ""] 1]}]
    }
    set options [feeds::run_options $round_out -target $target \
        -settings {max_batches 4 max_rounds 1 spot_apart_windows 0.5}]
    set round_run [harness::child asap7_feeds [string cat $macro_sites::raised_run \n [list set ::raise 0.008] \n \
        [list gridpatch::run {*}$options] \n {list raised [dict get $::raised at] solves $::solves}]]
    set messages [rounds_messages $round_out]
    set vdd [llength [lsearch -all -regexp $messages {^batch \d+ on VDD at }]]
    set solves [dict get $round_run solves]
    set first [lindex [lsearch -all -inline -index 1 $solves 1] 0]
    list two_vdd_batches [expr {$vdd >= 2}] raised_rail_rose [expr {$first ne "" && [lindex $first 2] > [lindex $solves 0 2]}] \
        faults [macro_sites::round_faults $messages VDD [dict get $round_run raised] [dict get $round_run solves]]
} {two_vdd_batches 1 raised_rail_rose 1 faults {}}

# The round check flags the old verdict, where every batch of the rail went
# for the rise and VDD was not solved again.
test round_check_flags_a_made_up_log {
    set made {
        {round 1: 2 batches on VDD}
        {batch 1 on VDD at 4.320,27.000 removed: no_gain (hot spot 19.877 -> 22.486 mV); next batch 4 straps}
        {batch 2 on VDD at 11.880,27.000 removed: worst_rose (rail worst 19.877 -> 22.486 mV); next batch 4 straps}
    }
    macro_sites::round_faults $made VDD 4.320,27.000 {{start 0 0.019877} {batch1 1 0.022486}}
} {beside_removed no_line}

harness::finish
