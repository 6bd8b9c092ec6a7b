# Feed scan of the candidate step, on a block fed at two rows of points

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib feeds.tcl]
harness::start asap7_feeds

# On asap7_feeds the VDD feed points sit on the M7 landing straps at
# x 5.136 and 26.768 um, in rows at y 13.2 and 45.6 um. Cluster A, beside the
# strap at x 5.136 um and halfway between the rows, is the rail's worst hot
# spot. The reserve window is 5.4 um, so a feed-scan span must be at least
# 10.8 um long, and on M7 it must stay between y 7.8 and 51.0 um.

test feeds_setup {
    set count [feeds::prepare]
    set context [feeds::context VDD a_ 0.7125]
    set candidates [feeds::candidates $context]
    lassign [dict get $context spot box] xlo ylo xhi yhi
    list instances [expr {$count > 0}] spot_left_of_x_9um [expr {$xhi < 9000}] \
        spot_between_rows [expr {$ylo > 13200 && $yhi < 45600}] candidates [expr {[llength $candidates] > 0}]
} {instances 1 spot_left_of_x_9um 1 spot_between_rows 1 candidates 1}

# The long strap is told by its geometry, not by the tool's label. It
# reaches a row when its far end comes within a window of one.
test feed_scan_offers_m7_strap_from_hot_spot_to_a_row {
    set window [feeds::window $context]
    set box [dict get $context spot box]
    set rows [feeds::feed_positions $context M7 along]
    set found 0
    set seen {}
    foreach candidate $candidates {
        if {[dict get $candidate layer] ne "M7"} continue
        set rect [dict get $candidate rect]
        lappend seen $rect
        lassign [feeds::along M7 $rect] lo hi
        set reaches 0
        foreach row $rows {
            if {abs($lo - $row) <= $window || abs($hi - $row) <= $window} { set reaches 1 }
        }
        if {$hi - $lo >= 2 * $window && [feeds::gap $rect $box] <= $window && $reaches} { incr found }
    }
    expr {$found ? "found" : "none among M7 candidates {$seen}"}
} found

test feed_scan_candidates_come_before_local_ones {
    set modes [lmap candidate $candidates { dict get $candidate mode }]
    set first_local [lsearch -exact $modes local]
    set last_feed [expr {[llength $modes] - 1 - [lsearch -exact [lreverse $modes] feed]}]
    list feed [expr {"feed" in $modes}] local [expr {"local" in $modes}] \
        ordered [expr {$first_local < 0 || $last_feed < $first_local}]
} {feed 1 local 1 ordered 1}

# On M7 a track "from the hot spot" is read as one from the local scan's
# tracks (a quarter window either side of the hot spot's box) towards the
# landing strap, and on M4 to M6 "tracks of the local scan" the same way.
test feed_scan_candidates_keep_their_limits {
    feeds::scan_faults $context [lmap candidate $candidates {
        if {[dict get $candidate mode] eq "local"} continue
        set candidate
    }]
} {}

# A local candidate that reaches further is one the feed scan should have
# made, so it shows a mislabelled or unbounded scan.
test local_scan_candidates_keep_their_limits {
    feeds::scan_faults $context [lmap candidate $candidates {
        if {[dict get $candidate mode] ne "local"} continue
        set candidate
    }]
} {}

test no_feed_points_gives_local_candidates_only {
    set bare [feeds::context VDD a_ 0.7125 0]
    set found [feeds::candidates $bare]
    list local [expr {[llength $found] > 0}] \
        modes [lsort -unique [lmap candidate $found { dict get $candidate mode }]] \
        faults [feeds::scan_faults $bare $found]
} {local 1 modes local faults {}}

# The checks above are seen to fail on made-up candidates for cluster A:
# an M7 strap at x 15 um (6.8 um from the hot spot and 10 um from the
# landing strap), an 8 um one, one that runs down to y 2 um, an M6 strap
# 2 um above the hot spot, a local strap that reaches 8 um past it, and an
# M7 strap on the hot spot's own track that stops 10 um short of its worst
# point along the track.
test scan_checks_flag_bad_candidates {
    lassign [dict get $context spot box] xlo ylo xhi yhi
    lassign [dict get $context focus] - focus_y
    set made [list \
        [dict create layer M7 mode feed rect [list 14920 20000 15080 40000]] \
        [dict create layer M7 mode feed rect [list 6420 26000 6580 34000]] \
        [dict create layer M7 mode feed rect [list 6420 2000 6580 30000]] \
        [dict create layer M6 mode feed rect [list 5136 [expr {$yhi + 1920}] 26768 [expr {$yhi + 2080}]]] \
        [dict create layer M6 mode local rect [list $xlo [expr {$ylo + 200}] [expr {$xhi + 8000}] [expr {$ylo + 360}]]] \
        [dict create layer M7 mode feed rect [list 6420 [expr {$focus_y + 10000}] 6580 [expr {$focus_y + 22000}]]]]
    lmap entry [feeds::scan_faults $context $made] { lindex $entry 3 }
} {track_range short beyond_feeds track_not_local reach far}

# Blocked variant: every other M7 track from x 5.52 to 20.5 um carries a
# signal wire over the whole height. A candidate must keep the M7 spacing of
# a wide wire (0.072 um) from every wire of another net, the opposite rail's
# landing straps included.
set blocked_script {
    source [harness::repo tests lib feeds.tcl]
    feeds::prepare
    set context [feeds::context VDD a_ 0.7125]
    set candidates [feeds::candidates $context]
    set feed_m7 [lmap candidate $candidates {
        if {[dict get $candidate mode] eq "local" || [dict get $candidate layer] ne "M7"} continue
        set candidate
    }]
    set local [lmap candidate $candidates {
        if {[dict get $candidate mode] ne "local"} continue
        set candidate
    }]
    set on_a_wire [dict create layer M7 mode feed rect {5456 7800 5616 47520}]
    list feed_m7 [llength $feed_m7] crowded [feeds::crowded $feed_m7 VDD M7 72] \
        local [llength $local] local_faults [feeds::scan_faults $context $local] \
        made_up [feeds::crowded [list $on_a_wire] VDD M7 72]
}

# The check is also seen to fail on a made-up strap across the first
# signal wire (x 5.504 to 5.536 um).
set blocked {}
test blocked_m7_feed_candidates_clear_other_nets {
    set blocked [harness::child asap7_feeds_blocked $blocked_script]
    list crowded [dict get $blocked crowded] made_up [dict get $blocked made_up]
} {crowded {} made_up {{{5456 7800 5616 47520} 0}}}

test blocked_m7_local_scan_still_works {
    list local [expr {[dict get $blocked local] > 0}] faults [dict get $blocked local_faults]
} {local 1 faults {}}

# Cluster B is 7 um from its nearest landing strap, and every M7 track within
# a window of it is blocked. The feed layer's tracks may lie as far as the
# nearest landing strap, so M7 feed candidates beside it are offered, but
# along its track every feed-scan span must still reach to within one window
# of the hot spot's worst point.
test feed_scan_span_reaches_within_a_window_of_the_worst_point {
    harness::child asap7_feeds_blocked {
        source [harness::repo tests lib feeds.tcl]
        feeds::prepare
        set context [feeds::context VDD b_ 0.9]
        set far {}
        set feed 0
        foreach candidate [feeds::candidates $context] {
            if {[dict get $candidate mode] eq "local"} continue
            incr feed
            if {"far" in [feeds::feed_faults $context $candidate]} {
                lappend far [list [dict get $candidate layer] [dict get $candidate rect]]
            }
        }
        list far $far offered [expr {$feed > 0}]
    }
} {far {} offered 1}

# Whole run without timing and with a target below the start. Cluster A is
# the worst hot spot of both rails, so both must fall in the patched design,
# solved afresh like the case's own maps. The long M7 strap may be of
# either rail.
set run_out [harness::scratch run]
test run_lowers_the_drop_and_keeps_a_long_m7_strap {
    set target {}
    foreach rail {VDD VSS} {
        lappend target $rail [expr {500.0 * [lindex [feeds::worst_of [feeds::map_drops $rail] ""] 1]}]
    }
    set options [feeds::run_options $run_out -target $target -settings {max_batches 4}]
    harness::child asap7_feeds [list gridpatch::run {*}$options]

    source [harness::repo tests lib drop_map.tcl]
    set stem [harness::scratch end]
    drop_map::run [file join $run_out patched.odb] asap7 [feeds::input power.tsv] \
        [harness::read_text [feeds::input sources]] 0.7 $stem
    set fell {}
    foreach rail {VDD VSS} {
        set start [lindex [feeds::worst_of [feeds::map_drops $rail] ""] 1]
        set end [lindex [feeds::worst_of [feeds::file_drops $rail $stem.$rail.voltage.csv] ""] 1]
        lappend fell $rail [expr {$end < $start}]
    }

    set longest 0
    foreach line [split [harness::read_text [file join $run_out changes.tcl]] \n] {
        if {[regexp {^gridpatch::strap -net \S+ -layer M7 -rect \{(\d+) (\d+) (\d+) (\d+)\}(.*)$} $line -> \
                xlo ylo xhi yhi rest] && ![string match *pad* $rest]} {
            set longest [expr {max($longest, $yhi - $ylo)}]
        }
    }
    list drop_fell $fell long_m7_strap [expr {$longest >= 10800}]
} {drop_fell {VDD 1 VSS 1} long_m7_strap 1}

# Feed scan bounds measured from the worst point
#
# The feed layer's tracks run from a quarter window beside the worst point
# to a quarter window past the nearest landing strap, however far that strap
# lies from the hot spot. On the other layers a track stays within a quarter
# window of the worst point. Along its track a span comes within one window
# of the worst point and is at least two windows long. The worst point is
# the centre of the cluster's worst cell, which the context holds as focus.
set settled_limits {
    proc settled_faults {context candidate} {
        set window [feeds::window $context]
        set quarter [expr {$window / 4.0}]
        set layer [dict get $candidate layer]
        set rect [dict get $candidate rect]
        lassign [feeds::along $layer $rect] lo hi
        lassign [feeds::across $layer $rect] left right
        set axis [expr {($left + $right) / 2.0}]
        lassign [dict get $context focus] focus_x focus_y
        set focus_along [expr {[feeds::vertical $layer] ? $focus_y : $focus_x}]
        set focus_across [expr {[feeds::vertical $layer] ? $focus_x : $focus_y}]
        set faults {}

        if {$lo > $focus_along + $window || $hi < $focus_along - $window} { lappend faults reach }
        if {$hi - $lo < 2 * $window} { lappend faults short }

        set feed_layers [lsort -unique [lmap point [dict get $context feeds] { lindex $point 0 }]]
        if {$layer in $feed_layers} {
            set strap ""
            foreach position [feeds::feed_positions $context $layer across] {
                if {$strap eq "" || abs($position - $focus_across) < abs($strap - $focus_across)} {
                    set strap $position
                }
            }
            set low [expr {min($focus_across, $strap) - $quarter}]
            set high [expr {max($focus_across, $strap) + $quarter}]
            if {$axis < $low || $axis > $high} { lappend faults track_range }
        } elseif {abs($axis - $focus_across) > $quarter} {
            lappend faults track
        }
        return $faults
    }

    # Feed-scan candidates sorted by what the limits find: counts on the feed
    # layer and the others, the feed-layer rectangles further than a window
    # from the hot spot's box, and {LAYER RECT} of each candidate per fault
    proc settled_summary {context candidates} {
        set window [feeds::window $context]
        set feed_layers [lsort -unique [lmap point [dict get $context feeds] { lindex $point 0 }]]
        set summary [dict create feed_layer 0 other_layers 0 distant {} reach {} short {} track_range {} track {}]
        foreach candidate $candidates {
            if {[dict get $candidate mode] eq "local"} continue
            set layer [dict get $candidate layer]
            set rect [dict get $candidate rect]
            if {$layer in $feed_layers} {
                dict incr summary feed_layer
                if {[feeds::gap $rect [dict get $context spot box]] > $window} {
                    dict lappend summary distant $rect
                }
            } else {
                dict incr summary other_layers
            }
            foreach fault [settled_faults $context $candidate] {
                dict lappend summary $fault [list $layer $rect]
            }
        }
        return $summary
    }
}
eval $settled_limits

# Cluster A on the open block, cluster B (7 um from its landing strap) on
# the blocked one
set settled_a {}
set settled_b {}
set settled_error ""
if {[catch {
    set settled_a [settled_summary $context $candidates]
    set settled_b [harness::child asap7_feeds_blocked [string cat $settled_limits {
        source [harness::repo tests lib feeds.tcl]
        feeds::prepare
        set context [feeds::context VDD b_ 0.9]
        settled_summary $context [feeds::candidates $context]
    }]]
} message]} {
    set settled_error $message
}

proc settled {cluster key} {
    if {$::settled_error ne ""} { error "feed scan summary: $::settled_error" }
    dict get [set ::settled_$cluster] $key
}

# The free M7 tracks between the landing straps at x 4.048 and 5.136 um are
# more than a window from cluster B, and inside a quarter window past the
# VDD one.
test feed_layer_offers_tracks_beside_a_distant_landing_strap {
    set outside {}
    foreach rect [settled b distant] {
        if {[list M7 $rect] in [settled b track_range]} { lappend outside $rect }
    }
    list offered [expr {[llength [settled b distant]] > 0}] outside $outside
} {offered 1 outside {}}

# On both blocks the free M7 tracks left of the VSS landing strap (centres
# at x 3.624 um and below) lie more than a quarter window past the VDD one.
test feed_layer_tracks_end_a_quarter_window_past_the_landing_strap {
    list a [expr {[settled a feed_layer] > 0}] b [expr {[settled b feed_layer] > 0}] \
        outside [concat [settled a track_range] [settled b track_range]]
} {a 1 b 1 outside {}}

test other_layer_feed_tracks_stay_a_quarter_window_from_the_worst_point {
    list a [expr {[settled a other_layers] > 0}] b [expr {[settled b other_layers] > 0}] \
        outside [concat [settled a track] [settled b track]]
} {a 1 b 1 outside {}}

test feed_spans_come_within_a_window_of_the_worst_point {
    concat [settled a reach] [settled b reach]
} {}

test feed_spans_are_at_least_two_windows_long {
    concat [settled a short] [settled b short]
} {}

# The limits above flag made-up candidates for cluster A (worst point at
# x 6.345, y 27.675 um): M7 tracks 0.2 um outside the feed layer's range on
# either side (past the landing strap at x 5.136 um, and past the worst
# point), an M6 track 0.2 um outside the quarter window, an M7 span that
# stops 0.4 um short of a window below the worst point, and a 10 um M7 span
# over it.
test settled_limits_flag_bad_candidates {
    lassign [dict get $context focus] focus_x focus_y
    set made {}
    foreach {layer axis lo hi} [list \
            M7 [expr {5136 - 1350 - 200}] 7800 47520 \
            M7 [expr {$focus_x + 1350 + 200}] 7800 47520 \
            M6 [expr {$focus_y + 1350 + 200}] 0 30240 \
            M7 6016 7800 [expr {$focus_y - 5400 - 400}] \
            M7 6016 [expr {$focus_y - 5000}] [expr {$focus_y + 5000}]] {
        if {[feeds::vertical $layer]} {
            set rect [list [expr {$axis - 80}] $lo [expr {$axis + 80}] $hi]
        } else {
            set rect [list $lo [expr {$axis - 80}] $hi [expr {$axis + 80}]]
        }
        lappend made [settled_faults $context [dict create layer $layer mode feed rect $rect]]
    }
    return $made
} {track_range track_range track reach short}

harness::finish
