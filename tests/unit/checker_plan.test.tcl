# Memory plan of the router's checker around the edits

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start asap7_feeds

# Checker tiles of the case, worked out from its gcells (0.54 um, seven to a
# tile) apart from the package. The top row of tiles ends at the die's edge.
set tile 3780
set die_edges {30240 47520}

proc tiled_area {box} {
    lassign $box xlo ylo xhi yhi
    set area 1.0
    foreach lo [list $xlo $ylo] hi [list $xhi $yhi] edge $::die_edges {
        set last_tile [expr {($edge - 1) / $::tile}]
        set first [expr {min($last_tile, $lo / $::tile)}]
        set last [expr {min($last_tile, ($hi - 1) / $::tile)}]
        set span [expr {min($edge, ($last + 1) * $::tile) - $first * $::tile}]
        set area [expr {$area * $span / 1000.0}]
    }
    return $area
}

# Probe figures and memory
#
# A checker process is planned at a quarter over the probe's base and growth
# for the largest piece it checks. The room is half the free memory, and no
# more than the limit leaves beside the tool's own process.

set rates {fixed 5.0 call 2.0 rate 0.05 base 1000.0 growth 5.0}

proc process_mb {rates area} {
    expr {1.25 * ([dict get $rates base] + [dict get $rates growth] * $area)}
}

proc room_mb {memory} {
    set room [expr {[dict get $memory free] / 2.0}]
    if {[dict get $memory limit] > 0} {
        set room [expr {min($room, [dict get $memory limit] - [dict get $memory resident])}]
    }
    return $room
}

# The tool's own figures are faked by replacing the two readers
rename gridpatch::job::resident_mb gridpatch::job::measured_resident_mb
rename gridpatch::job::free_mb gridpatch::job::measured_free_mb
set fake {resident 0.0 free 0.0}
proc gridpatch::job::resident_mb {} { dict get $::fake resident }
proc gridpatch::job::free_mb {} { dict get $::fake free }

proc plan {boxes memory {processes 4} {probe ""}} {
    if {$probe eq ""} { set probe $::rates }
    set ::fake [dict create resident [dict get $memory resident] free [dict get $memory free]]
    set gridpatch::job::drc [dict create rates $probe]
    set gridpatch::job::costs [dict create timing 0 processes $processes memory_limit [dict get $memory limit] write 0.0]
    gridpatch::job::drc_plan $boxes
}

# Checks
#
# Each returns the faults it finds, empty when there are none, so that a
# made-up plan can show that it catches what it should.

# Keys, every piece in exactly one group, and each piece's checked area
proc share_faults {plan} {
    set faults {}
    foreach key {boxes groups areas seconds memory together} {
        if {![dict exists $plan $key]} { lappend faults "no $key" }
    }
    if {[llength $faults]} { return $faults }
    set boxes [dict get $plan boxes]
    set count [llength $boxes]
    set shared [lsort -integer [concat {*}[dict get $plan groups]]]
    set every {}
    for {set index 0} {$index < $count} {incr index} { lappend every $index }
    if {$shared ne $every} {
        lappend faults "groups share out {$shared} of $count pieces"
    }
    if {[llength [dict get $plan areas]] != $count} {
        lappend faults "[llength [dict get $plan areas]] areas for $count pieces"
    } else {
        foreach box $boxes area [dict get $plan areas] {
            if {abs($area - [tiled_area $box]) > 1e-6} {
                lappend faults "piece {$box} checks [format %.3f [tiled_area $box]] um2, planned at $area"
            }
        }
    }
    if {[dict get $plan together] ni {0 1}} {
        lappend faults "together is [dict get $plan together]"
    }
    return $faults
}

# Pieces lie within the boxes, and the pieces within each box cover all of it
proc cover_faults {originals pieces} {
    set faults {}
    foreach piece $pieces {
        set within 0
        foreach box $originals {
            if {[harness::inside $piece $box]} { set within 1 }
        }
        if {!$within} { lappend faults "piece {$piece} lies outside every box" }
    }
    set number 0
    foreach box $originals {
        lassign $box xlo ylo xhi yhi
        set xs [list $xlo $xhi]
        set ys [list $ylo $yhi]
        set inner {}
        foreach piece $pieces {
            if {![harness::inside $piece $box]} continue
            lappend inner $piece
            lappend xs [lindex $piece 0] [lindex $piece 2]
            lappend ys [lindex $piece 1] [lindex $piece 3]
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        set lost 0
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
                set covered 0
                foreach piece $inner {
                    lassign $piece pxlo pylo pxhi pyhi
                    if {$pxlo <= $left && $pxhi >= $right && $pylo <= $bottom && $pyhi >= $top} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    incr lost [expr {($right - $left) * ($top - $bottom)}]
                }
            }
        }
        if {$lost} {
            lappend faults [format "box %d: %.3f um2 not covered" $number [expr {$lost / 1.0e6}]]
        }
        incr number
    }
    return $faults
}

# Each process is planned at least at what its largest piece needs, and the
# processes of one design, or of both when they run side by side, fit the room
proc memory_faults {plan probe room} {
    set faults {}
    set boxes [dict get $plan boxes]
    set planned [dict get $plan memory]
    set total 0.0
    set number 0
    foreach group [dict get $plan groups] {
        set largest 0.0
        foreach index $group {
            set largest [expr {max($largest, [tiled_area [lindex $boxes $index]])}]
        }
        set need [process_mb $probe $largest]
        if {$need > $room} {
            lappend faults [format "process %d needs %.0f MB of %.0f" $number $need $room]
        }
        if {$planned < $need - 0.5} {
            lappend faults [format "process %d is planned at %.0f MB and needs %.0f" $number $planned $need]
        }
        set total [expr {$total + max($need, $planned)}]
        incr number
    }
    if {[dict get $plan together]} {
        set total [expr {2.0 * $total}]
        incr number $number
    }
    if {$number > 1 && $total > $room + 0.5} {
        lappend faults [format "processes side by side take %.0f MB of %.0f" $total $room]
    }
    return $faults
}

# The two designs side by side only where both fit
proc together_faults {plan probe room} {
    set need 0.0
    foreach group [dict get $plan groups] {
        set largest 0.0
        foreach index $group {
            set largest [expr {max($largest, [tiled_area [lindex [dict get $plan boxes] $index]])}]
        }
        set need [expr {$need + [process_mb $probe $largest]}]
    }
    if {[dict get $plan together] && 2.0 * $need > $room} {
        return [list [format "both designs side by side take %.0f MB of %.0f" [expr {2.0 * $need}] $room]]
    }
    return {}
}

# Setup

test plan_setup {
    gridpatch::kit::load [harness::kit_file asap7]
    gridpatch::index::setup [ord::get_db_block]
    set gridpatch::job::drc {}
    gridpatch::job::drc_tiles
} {{0 3780 7560 11340 15120 18900 22680 26460 30240} {0 3780 7560 11340 15120 18900 22680 26460 30240 34020 37800 41580 45360 47520}}

# A box 19 x 38 um reaching 6 x 11 tiles (943.034 um2), so one process of it
# is planned at 1.25 x (1000 + 5 x 943.034) = 7,144 MB. The tool holds
# 7,600 MB and half the free memory is far more than any plan below needs
# unless a test says otherwise.
set box {1000 2000 20000 40000}
set whole_mb [process_mb $rates [tiled_area $box]]

test premise_box_process_is_7144_mb {
    list [format %.3f [tiled_area $box]] [format %.0f $whole_mb]
} {943.034 7144}

# Room for one process of the whole box

set one_fits {resident 7600.0 free 100000.0 limit 16000}
set one_plan [plan [list $box] $one_fits]

test one_process_room_checks_the_box_whole {
    dict get $one_plan boxes
} [list $box]

test one_process_room_plan_is_sound {
    concat [share_faults $one_plan] [memory_faults $one_plan $rates [room_mb $one_fits]]
} {}

test one_process_room_plans_the_box_process {
    format %.0f [dict get $one_plan memory]
} 7144

test one_process_room_checks_the_designs_in_turn {
    list [dict get $one_plan together] [together_faults $one_plan $rates [room_mb $one_fits]]
} {0 {}}

# With room for both designs side by side, the box may still be shared out
# over processes for time, as without a limit
set two_fit {resident 7600.0 free 100000.0 limit 30000}
set two_plan [plan [list $box] $two_fit]

test side_by_side_room_checks_the_designs_together {
    list [dict get $two_plan together] [share_faults $two_plan] [memory_faults $two_plan $rates [room_mb $two_fit]] \
        [cover_faults [list $box] [dict get $two_plan boxes]]
} {1 {} {} {}}

test side_by_side_room_one_process_checks_the_box_whole {
    dict get [plan [list $box] $two_fit 1] boxes
} [list $box]

# Room for less than one process of the whole box
#
# 12,000 MB less the tool's 7,600 leaves 4,400 MB against the 7,144 the box
# needs and the 1,250 of the base, so no piece may check more than 504 um2.

set tight {resident 7600.0 free 100000.0 limit 12000}
set cut_plan [plan [list $box] $tight]

test tight_room_cuts_the_box {
    expr {[llength [dict get $cut_plan boxes]] > 1}
} 1

test tight_room_plan_is_sound {
    share_faults $cut_plan
} {}

test tight_room_every_piece_fits {
    memory_faults $cut_plan $rates [room_mb $tight]
} {}

# Rooms from 2,500 MB up to just below the whole box's 7,144, each of which
# some cut at tile edges can meet
test tight_rooms_every_piece_fits {
    set over {}
    foreach room {2500 3000 3500 4000 4400 5000 6000 7000} {
        set memory [dict create resident 7600.0 free 100000.0 limit [expr {7600 + $room}]]
        set faults [memory_faults [plan [list $box] $memory] $rates $room]
        if {[llength $faults]} { lappend over $room }
    }
    set over
} {}

test tight_room_pieces_cover_the_box {
    cover_faults [list $box] [dict get $cut_plan boxes]
} {}

test tight_room_checks_the_designs_in_turn {
    list [dict get $cut_plan together] [together_faults $cut_plan $rates [room_mb $tight]]
} {0 {}}

# Half the free memory binds in the same way as the limit
set low_free {resident 7600.0 free 8800.0 limit 100000}
set free_plan [plan [list $box] $low_free]

test low_free_memory_pieces_fit_and_cover {
    list [expr {[llength [dict get $free_plan boxes]] > 1}] [share_faults $free_plan] \
        [memory_faults $free_plan $rates [room_mb $low_free]] [cover_faults [list $box] [dict get $free_plan boxes]] \
        [dict get $free_plan together]
} {1 {} {} {} 0}

# A second, small box beside the first needs 1,964 MB and is left whole
set small {23000 2000 29000 12000}
set pair_plan [plan [list $box $small] $tight]

test two_boxes_small_one_stays_whole {
    expr {$small in [dict get $pair_plan boxes]}
} 1

test two_boxes_pieces_fit_and_cover_both {
    list [share_faults $pair_plan] [memory_faults $pair_plan $rates [room_mb $tight]] \
        [cover_faults [list $box $small] [dict get $pair_plan boxes]] [dict get $pair_plan together]
} {{} {} {} 0}

# pktbuf_v2's case of the design review (M4), scaled to the case's die: one
# box over the whole die planned at 10,451 MB beside the tool's 7,600 under
# the 16,000 MB limit
set die_box {0 0 30240 47520}
set die_rates [dict create fixed 5.0 call 2.0 rate 0.05 base 1500.0 \
    growth [expr {(10451.0 / 1.25 - 1500.0) / [tiled_area $die_box]}]]
set die_plan [plan [list $die_box] $one_fits 4 $die_rates]

test review_case_premise_plans_10451_mb {
    format %.0f [process_mb $die_rates [tiled_area $die_box]]
} 10451

test review_case_stays_within_the_limit {
    list [expr {[llength [dict get $die_plan boxes]] > 1}] [share_faults $die_plan] \
        [memory_faults $die_plan $die_rates [room_mb $one_fits]] [cover_faults [list $die_box] [dict get $die_plan boxes]] \
        [dict get $die_plan together]
} {1 {} {} {} 0}

# No limit
#
# A limit of 0 sets no bound, so the plan is the one that a limit far above
# anything in reach gives, even with the tool's own process above 16,000 MB,
# and the one the checker made before boxes were cut for memory. Half the
# free memory still holds.

foreach {name memory} {
    room {resident 7600.0 free 100000.0}
    large_tool {resident 20000.0 free 100000.0}
} {
    test no_limit_${name}_plans_as_an_unreachable_limit [list apply {{memory} {
        set open [plan [list $::box $::small] [dict merge $memory {limit 0}]]
        set far [plan [list $::box $::small] [dict merge $memory {limit 10000000}]]
        expr {$open eq $far ? "same" : "differs: {$open} against {$far}"}
    }} $memory] same
}

set open_memory {resident 20000.0 free 100000.0 limit 0}
set open_plan [plan [list $box $small] $open_memory]

test no_limit_with_room_plan_is_sound {
    list [dict get $open_plan together] [share_faults $open_plan] [memory_faults $open_plan $rates [room_mb $open_memory]] \
        [cover_faults [list $box $small] [dict get $open_plan boxes]]
} {1 {} {} {}}

# Four processes a design share the large box in quarters at tile edges, the
# small box going with the lightest of them
test no_limit_plan_is_the_plan_before_memory_cuts {
    list [dict get $open_plan boxes] [dict get $open_plan groups] [format %.2f [dict get $open_plan memory]] \
        [dict get $open_plan together]
} {{{1000 2000 20000 10740} {1000 10740 20000 22080} {1000 22080 20000 29640} {1000 29640 20000 40000} {23000 2000 29000 12000}} {1 3 {0 4} 2} 3393.26 1}

set short_free {resident 7600.0 free 8800.0 limit 0}
set short_plan [plan [list $box $small] $short_free]

test no_limit_short_of_free_memory_pieces_fit_half_of_it {
    list [memory_faults $short_plan $rates [room_mb $short_free]] [together_faults $short_plan $rates [room_mb $short_free]] \
        [cover_faults [list $box $small] [dict get $short_plan boxes]]
} {{} {} {}}

# The checks on made-up plans
#
# Each check above is shown to catch a plan that breaks it.

test cover_check_finds_a_lost_piece {
    cover_faults [list $box] [list {1000 2000 20000 20000}]
} {{box 0: 380.000 um2 not covered}}

test cover_check_finds_a_piece_outside {
    cover_faults [list $box] [list {1000 2000 20000 20000} {1000 20000 20000 41000}]
} {{piece {1000 20000 20000 41000} lies outside every box} {box 0: 380.000 um2 not covered}}

test memory_check_finds_a_whole_box_over_the_room {
    memory_faults [dict create boxes [list $box] groups {0} areas [tiled_area $box] seconds 1.0 \
        memory $whole_mb together 0] $rates [room_mb $tight]
} {{process 0 needs 7144 MB of 4400}}

test memory_check_finds_a_plan_below_the_need {
    set pieces [list {1000 2000 20000 20000} {1000 20000 20000 40000}]
    memory_faults [dict create boxes $pieces groups {{0 1}} areas [lmap piece $pieces { tiled_area $piece }] \
        seconds 1.0 memory 2000.0 together 0] $rates [room_mb $one_fits]
} {{process 0 is planned at 2000 MB and needs 4465}}

test memory_check_finds_processes_over_the_room_together {
    set pieces [list {1000 2000 20000 20000} {1000 20000 20000 40000}]
    memory_faults [dict create boxes $pieces groups {0 1} areas [lmap piece $pieces { tiled_area $piece }] \
        seconds 1.0 memory 4465.0 together 1] $rates [room_mb $one_fits]
} {{processes side by side take 17860 MB of 8400}}

test together_check_finds_designs_side_by_side_without_room {
    together_faults [dict create boxes [list $box] groups {0} together 1] $rates [room_mb $one_fits]
} {{both designs side by side take 14288 MB of 8400}}

test share_check_finds_a_piece_in_no_group {
    set pieces [list {1000 2000 20000 20000} {1000 20000 20000 40000}]
    share_faults [dict create boxes $pieces groups {0} areas [lmap piece $pieces { tiled_area $piece }] \
        seconds 1.0 memory 4227.0 together 0]
} {{groups share out {0} of 2 pieces}}

test share_check_finds_a_wrong_area {
    share_faults [dict create boxes [list $box] groups {0} areas 500.0 seconds 1.0 memory 4227.0 together 0]
} {{piece {1000 2000 20000 40000} checks 943.034 um2, planned at 500.0}}

test whole_box_check_finds_a_cut_box {
    expr {[dict get $cut_plan boxes] eq [list $box]}
} 0

test no_limit_check_finds_a_limited_plan {
    set open [plan [list $box] {resident 7600.0 free 100000.0 limit 0}]
    expr {$open eq $cut_plan}
} 0

harness::finish
