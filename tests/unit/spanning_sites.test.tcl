# Cut arrays that span the wire above them, and V6 onto the M7 landing straps

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start asap7_feeds

# On asap7_feeds M7 runs vertically and M6 horizontally, both on a 0.064 um
# track pitch from 0.016 um. The VDD landing strap at x 5.136 um is an M7
# wire 0.544 um wide, and the VDD M6 grid straps are 0.288 um wide at
# y 2.4 + 5.4k um. Nothing of either rail lies on M6 between y 13.728 and
# 18.456 um.

set kit [harness::kit_file asap7]
set top_level 0

test spanning_setup {
    gridpatch::prepare $kit
    gridpatch::candidates::setup
    set top_level [gridpatch::tech::get M7 level]
    list spanning_cuts [gridpatch::kit::get spanning_cuts] \
        top_level [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
} {spanning_cuts {V5 V6} top_level M7}

# Geometry

proc vertical {layer} {
    expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}
}

# {lo hi} of a rectangle across a layer's direction
proc across {layer rect} {
    lassign $rect xlo ylo xhi yhi
    expr {[vertical $layer] ? [list $xlo $xhi] : [list $ylo $yhi]}
}

# Index in {rows cols cut_width cut_height pitch_x pitch_y} of a cut's size
# across a layer
proc size_index {layer} {
    expr {[vertical $layer] ? 2 : 3}
}

# Order of the fits
#
# Faults of a reordered list against the fits given: a fit lost or added
# (members), a spanning fit after another (late), and either group out of
# its given order (order). A fit spans when the size of its cuts at INDEX of
# the array is WIDTH.
proc order_faults {fits result index width} {
    set faults {}
    if {[lsort $result] ne [lsort $fits]} { lappend faults members }

    set spanning {}
    set others {}
    foreach fit $fits {
        if {[lindex $fit 0 $index] == $width} { lappend spanning $fit } else { lappend others $fit }
    }

    set seen_other 0
    set late 0
    foreach fit $result {
        if {$fit ni $spanning} {
            set seen_other 1
        } elseif {$seen_other} {
            set late 1
        }
    }
    if {$late} { lappend faults late }

    set kept_spanning [lmap fit $result { if {$fit ni $spanning} continue; set fit }]
    set kept_others [lmap fit $result { if {$fit ni $others} continue; set fit }]
    if {$kept_spanning ne $spanning || $kept_others ne $others} { lappend faults order }
    return $faults
}

# Made-up fits for a V6 at the landing strap crossing (x 4.864 to 5.408 um,
# y 15.872 to 16.160 um), in an order that puts the narrow cuts first. The
# two arrays of 0.544 um cuts span the strap.
set landing_wire {4864 780 5408 46740}
set landing_strap {4400 15872 6000 16160}
set landing_fits {
    {{1 1 160 32 0 0} {5056 16000 5216 16032}}
    {{1 1 288 32 0 0} {4992 16000 5280 16032}}
    {{1 1 32 32 0 0} {5120 16000 5152 16032}}
    {{2 1 544 32 0 77} {4864 15962 5408 16071}}
    {{1 1 416 32 0 0} {4928 16000 5344 16032}}
    {{1 3 160 32 192 0} {4864 16000 5408 16032}}
    {{1 1 544 32 0 0} {4864 16000 5408 16032}}
}

test spanning_fits_come_first_in_their_usual_order {
    set ends [list M7 $landing_wire M6 $landing_strap]
    set result [gridpatch::candidates::spanning_first V6 M7 $ends $landing_fits]
    list faults [order_faults $landing_fits $result [size_index M7] 544] \
        first [lmap fit [lrange $result 0 1] { lindex $fit 0 }]
} {faults {} first {{2 1 544 32 0 77} {1 1 544 32 0 0}}}

# Under V5 the wire above is the horizontal M6 strap, so a cut spans it by
# its height. The 0.288 x 0.024 um cut is as long as the strap is wide, but
# along it.
set v5_fits {
    {{1 2 24 160 58 0} {5000 15936 5082 16096}}
    {{1 1 288 24 0 0} {5000 16004 5288 16028}}
    {{1 2 24 288 58 0} {5000 15872 5082 16160}}
    {{1 1 24 24 0 0} {5000 16004 5024 16028}}
    {{1 3 24 288 58 0} {5000 15872 5140 16160}}
}
set v5_ends [list M6 $landing_strap M5 {4950 10000 5070 20000}]

test spanning_fits_under_a_horizontal_wire_go_by_cut_height {
    set result [gridpatch::candidates::spanning_first V5 M6 $v5_ends $v5_fits]
    list faults [order_faults $v5_fits $result [size_index M6] 288] \
        first [lmap fit [lrange $result 0 1] { lindex $fit 0 }]
} {faults {} first {{1 2 24 288 58 0} {1 3 24 288 58 0}}}

# V4 is not in the kit's spanning_cuts, and a V6 whose M7 wire is not a
# fixed end of the stack (a pad of it) keeps its fits as they are.
test fits_stay_for_other_cuts_and_where_the_wire_above_is_no_end {
    set m5_wire {4950 10000 5070 20000}
    set v4_fits {
        {{1 2 24 24 58 0} {4950 15000 5032 15024}}
        {{1 1 120 24 0 0} {4950 15000 5070 15024}}
    }
    list v4 [expr {[gridpatch::candidates::spanning_first V4 M5 [list M5 $m5_wire] $v4_fits] eq $v4_fits}] \
        no_upper_end [expr {[gridpatch::candidates::spanning_first V6 M7 [list M6 $landing_strap] $landing_fits] eq $landing_fits}]
} {v4 1 no_upper_end 1}

# The order check flags made-up results: the fits as given, the spanning
# pair swapped, a lost fit, and V5 fits put first by the cut's width rather
# than its height. The comparison with the fits as given flags them
# reversed.
test order_check_flags_made_up_orders {
    set swapped [concat [lrange $landing_fits 6 6] [lrange $landing_fits 3 3] \
        [lrange $landing_fits 0 2] [lrange $landing_fits 4 5]]
    set lost [concat [lrange $landing_fits 3 3] [lrange $landing_fits 6 6] \
        [lrange $landing_fits 0 2] [lrange $landing_fits 4 4]]
    set by_width [lmap index {1 0 2 3 4} { lindex $v5_fits $index }]
    list [order_faults $landing_fits $landing_fits 2 544] [order_faults $landing_fits $swapped 2 544] \
        [order_faults $landing_fits $lost 2 544] [order_faults $v5_fits $by_width 3 288] \
        [expr {[lreverse $landing_fits] eq $landing_fits}]
} {late order {members order} {late order} 0}

# Built vias
#
# Faults of the vias made for one crossing: not exactly one via (vias), a
# via on another cut layer (cut), cuts whose size across the wire above
# differs from that wire's width (width), cuts that do not cover exactly the
# wire's range across it (span), and a via off the crossing (outside).
proc via_faults {shapes cut upper wire cross} {
    set vias [lmap shape $shapes { if {[lindex $shape 0] ne "via"} continue; set shape }]
    if {[llength $vias] != 1} { return [list vias [llength $vias]] }
    lassign [lindex $vias 0] kind net layer rect array
    set faults {}
    if {$layer ne $cut} { lappend faults [list cut $layer] }
    lassign [across $upper $wire] lo hi
    set size [lindex $array [size_index $upper]]
    if {$size != $hi - $lo} { lappend faults [list width $size] }
    if {[across $upper $rect] ne [list $lo $hi]} { lappend faults [list span [across $upper $rect]] }
    if {![harness::inside $rect $cross]} { lappend faults outside }
    return $faults
}

proc shapes_of {ids} {
    lmap id $ids { gridpatch::edit::shape $id }
}

# The site of a strap on LAYER whose target is WIRE
proc site_on {sites layer wire} {
    foreach site $sites {
        if {[dict get $site layer] eq $layer && [dict get $site target] eq $wire} { return $site }
    }
    error "no $layer site on $wire among [llength $sites] sites"
}

proc via_verdict {shape} {
    lassign $shape kind net cut rect array
    harness::verdict [gridpatch::check_shape -kit $::kit -net $net -cut $cut -rect $rect -array $array]
}

# A built via that is not legal, as {built VERDICT}
proc legal_faults {via} {
    set verdict [via_verdict $via]
    expr {$verdict eq "legal" ? {} : [list [list built $verdict]]}
}

# Narrower vias that do not break the spanning rule, as {narrower VERDICT ARRAY}
proc narrower_faults {vias} {
    set faults {}
    foreach via $vias {
        set answer [gridpatch::check_shape -kit $::kit -net [lindex $via 1] -cut [lindex $via 2] \
            -rect [lindex $via 3] -array [lindex $via 4]]
        set spanning 0
        foreach reason [lindex $answer 1] {
            if {[string match "*exactly as wide*" [lindex $reason 1]]} { set spanning 1 }
        }
        if {!$spanning} { lappend faults [list narrower [harness::verdict $answer] [lindex $via 4]] }
    }
    return $faults
}

# Landing strap
#
# A VDD M6 strap 0.288 um wide on the track at y 16.016 um, from x 4.4 to
# 6.0 um, crosses the landing strap and no other M5 to M7 wire. The LEF's
# V6 cut classes are 0.032 um wide and 0.032, 0.16, 0.288, 0.416 or
# 0.544 um long.

test landing_strap_premise {
    set found {}
    foreach line [harness::supply_shapes VDD] {
        lassign $line net layer xlo ylo xhi yhi
        if {$layer eq "M7" && $xlo <= 5136 && $xhi >= 5136} { lappend found [list $xlo $ylo $xhi $yhi] }
    }
    list wire $found strap [harness::verdict [gridpatch::check_shape -kit $kit -net VDD -layer M6 -rect $landing_strap]]
} [list wire [list $landing_wire] strap legal]

# The premise check flags a made-up strap laid over the VSS M6 grid strap
# at y 13.584 um, and a made-up 0.288 um wire found where the landing strap is.
test landing_premise_check_flags_made_up_input {
    list [harness::verdict [gridpatch::check_shape -kit $kit -net VDD -layer M6 -rect {4400 13440 6000 13728}]] \
        [expr {[list {4992 780 5280 46740}] eq [list $landing_wire]}]
} {{illegal short} 0}

set landing_site {}
set landing_via {}
test m6_strap_joins_the_landing_strap_with_a_cut_as_wide {
    gridpatch::edit::undo_all
    gridpatch::edit::strap VDD M6 $landing_strap
    set landing_site [site_on [gridpatch::candidates::sites VDD M6 $landing_strap $top_level] M7 $landing_wire]
    lassign [gridpatch::candidates::build_site VDD M6 $landing_strap $landing_site] ids reason detail
    set shapes [shapes_of $ids]
    set landing_via [lindex [lmap shape $shapes { if {[lindex $shape 0] ne "via"} continue; set shape }] 0]
    list reason $reason faults [via_faults $shapes V6 M7 $landing_wire [dict get $landing_site cross]]
} {reason {} faults {}}

# The built via is judged with the strap alone in place, as a candidate is.
test landing_via_is_legal {
    if {$landing_via eq ""} { error "no via was built onto the landing strap" }
    gridpatch::edit::undo_all
    gridpatch::edit::strap VDD M6 $landing_strap
    set faults [legal_faults $landing_via]
    gridpatch::edit::undo_all
    set faults
} {}

# Narrower V6 vias at the crossing: single cuts centred on the landing
# strap, and three 0.16 um cuts that together reach across it. Each breaks
# the spanning rule whatever the candidate step does.
proc narrower_vias {net cut rect height} {
    lassign $rect xlo ylo xhi yhi
    set centre [expr {($xlo + $xhi) / 2}]
    set vias {}
    foreach width {416 288 160 32} {
        set half [expr {$width / 2}]
        lappend vias [list via $net $cut [list [expr {$centre - $half}] $ylo [expr {$centre + $half}] $yhi] \
            [list 1 1 $width $height 0 0]]
    }
    lappend vias [list via $net $cut $rect [list 1 3 160 $height 192 0]]
    return $vias
}

test narrower_v6_cuts_onto_the_landing_strap_are_not_legal {
    gridpatch::edit::undo_all
    gridpatch::edit::strap VDD M6 $landing_strap
    set narrower [narrower_vias VDD V6 {4864 16000 5408 16032} 32]
    set faults [narrower_faults $narrower]
    gridpatch::edit::undo_all
    list vias [llength $narrower] faults $faults
} {vias 5 faults {}}

# The via check flags made-up vias at the landing crossing: a centred
# 0.288 um cut, a 0.544 um cut moved one track right, none at all, and one
# on V5.
test via_check_flags_made_up_vias {
    set cross {4864 15872 5408 16160}
    list [via_faults {{via VDD V6 {4992 16000 5280 16032} {1 1 288 32 0 0}}} V6 M7 $landing_wire $cross] \
        [via_faults {{via VDD V6 {4928 16000 5472 16032} {1 1 544 32 0 0}}} V6 M7 $landing_wire $cross] \
        [via_faults {{strap VDD M6 {4400 15872 6000 16160} strap}} V6 M7 $landing_wire $cross] \
        [via_faults {{via VDD V5 {4864 16000 5408 16032} {1 1 544 32 0 0}}} V6 M7 $landing_wire $cross]
} {{{width 288} {span {4992 5280}}} {{span {4928 5472}} outside} {vias 0} {{cut V5}}}

# The premise checks flag a made-up built via of 0.288 um and a 0.544 um
# cut passed as a narrower one.
test premise_checks_flag_made_up_vias {
    gridpatch::edit::undo_all
    gridpatch::edit::strap VDD M6 $landing_strap
    set faults [concat [legal_faults {via VDD V6 {4992 16000 5280 16032} {1 1 288 32 0 0}}] \
        [narrower_faults {{via VDD V6 {4864 16000 5408 16032} {1 1 544 32 0 0}}}]]
    gridpatch::edit::undo_all
    set faults
} {{built {illegal enclosure}} {narrower legal {1 1 544 32 0 0}}}

# Narrow M7 strap
#
# A VDD M7 strap 0.288 um wide on the track at x 14.992 um, from y 12 to
# 20 um, crosses the M6 grid straps at y 13.2 and 18.6 um. A VDD M6 strap
# on the track at y 16.016 um, from x 14 to 16 um, crosses it.

set narrow_wire {14848 12000 15136 20000}
set narrow_strap {14000 15872 16000 16160}

test narrow_strap_premise {
    list m7 [harness::verdict [gridpatch::check_shape -kit $kit -net VDD -layer M7 -rect $narrow_wire]] \
        m6 [harness::verdict [gridpatch::check_shape -kit $kit -net VDD -layer M6 -rect $narrow_strap]]
} {m7 legal m6 legal}

test m6_strap_joins_a_narrow_m7_strap_with_a_cut_as_wide {
    gridpatch::edit::undo_all
    gridpatch::edit::strap VDD M7 $narrow_wire
    gridpatch::edit::strap VDD M6 $narrow_strap
    set site [site_on [gridpatch::candidates::sites VDD M6 $narrow_strap $top_level] M7 $narrow_wire]
    lassign [gridpatch::candidates::build_site VDD M6 $narrow_strap $site] ids reason detail
    set shapes [shapes_of $ids]
    set faults [via_faults $shapes V6 M7 $narrow_wire [dict get $site cross]]
    set verdict ""
    if {![llength $faults]} {
        set via [lindex $shapes 0]
        foreach id $ids { gridpatch::edit::undo $id }
        set verdict [via_verdict $via]
    }
    gridpatch::edit::undo_all
    list reason $reason faults $faults verdict $verdict
} {reason {} faults {} verdict legal}

# Here the M7 strap is the one being built, and it is the wire above the cut.
test m7_strap_joins_a_grid_strap_with_a_cut_as_wide_as_itself {
    gridpatch::edit::undo_all
    set grid_wire ""
    foreach line [harness::supply_shapes VDD] {
        lassign $line net layer xlo ylo xhi yhi
        if {$layer eq "M6" && $ylo == 13056 && $yhi == 13344} { set grid_wire [list $xlo $ylo $xhi $yhi] }
    }
    gridpatch::edit::strap VDD M7 $narrow_wire
    set site [site_on [gridpatch::candidates::sites VDD M7 $narrow_wire $top_level] M6 $grid_wire]
    lassign [gridpatch::candidates::build_site VDD M7 $narrow_wire $site] ids reason detail
    set faults [via_faults [shapes_of $ids] V6 M7 $narrow_wire [dict get $site cross]]
    gridpatch::edit::undo_all
    list reason $reason faults $faults
} {reason {} faults {}}

harness::finish
