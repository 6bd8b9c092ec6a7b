# Rules for one strap or via, judged by gridpatch::check_shape

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start asap7_rules

set kit [harness::kit_file asap7]

proc shape {args} {
    gridpatch::check_shape -kit $::kit {*}$args
}

proc judged {args} {
    harness::verdict [shape {*}$args]
}

# Kit figures that place some of the neighbours
proc kit_figure {script} {
    if {[catch { uplevel #0 $script } value]} {
        error "kit figure: $value"
    }
    return $value
}

# Width

test width_table_refuses_0.2um_on_m6 {
    judged -net VDD -layer M6 -rect {15000 14892 20000 15092}
} {illegal width}

test width_table_allows_0.16um_on_m6 {
    judged -net VDD -layer M6 -rect {15000 14912 20000 15072}
} legal

test width_table_allows_0.288um_on_m6 {
    judged -net VDD -layer M6 -rect {15000 14848 20000 15136}
} legal

# Spacing by width
#
# The signal wire on M6 spans y 16960 to 16992. A 0.288 um strap needs
# 0.072 um from it, the narrow-wire spacing is 0.032 um.

test wide_strap_at_narrow_spacing {
    judged -net VDD -layer M6 -rect {15000 16640 20000 16928}
} {illegal spacing}

test wide_strap_at_wide_spacing {
    judged -net VDD -layer M6 -rect {15000 16576 20000 16864}
} legal

# End of line
#
# The signal ends at x 16016. Two 0.032 um line ends facing each other need
# 0.04 um (ENDTOEND), the plain spacing is 0.032 um.

test line_end_facing_line_end_at_36nm {
    judged -net VDD -layer M6 -rect {16052 17984 20000 18016}
} {illegal eol}

test line_end_facing_line_end_at_64nm {
    judged -net VDD -layer M6 -rect {16080 17984 20000 18016}
} legal

# Via landings
#
# Free crossings: M5 VDD at x 29952 to 30072, M6 VDD at y 15872 to 16160,
# M6 VSS at y 17152 to 17440, no M5 under M6 at x 32412.

test via_on_same_net_crossing {
    judged -net VDD -cut V5 -rect {29971 15872 30053 16160} -array {1 2 24 288 58 288}
} legal

test via_lower_end_on_nothing {
    judged -net VDD -cut V5 -rect {32371 15872 32453 16160} -array {1 2 24 288 58 288}
} {illegal enclosure}

test via_lower_end_on_opposite_rail {
    harness::names [shape -net VSS -cut V5 -rect {29971 17152 30053 17440} -array {1 2 24 288 58 288}] short
} 1

# Cut pitch
#
# The stock V6 array has cuts at x 32843 to 32953 and y 15883 to 15993, under
# the M7 VDD stripe at x 32832 to 33120. A V6 cut must be as wide as the M7
# wire over it, so a new cut spans the stripe (288 by 32 nm). One 0.040 um
# above the array meets the technology LEF's 0.034 um but not the deck's
# 0.045 um, which the kit's cut pitch carries.

test v6_spanning_cut_closer_than_deck_pitch {
    judged -net VDD -cut V6 -rect {32832 16033 33120 16065} -array {1 1 288 32 288 78}
} {illegal cut_spacing}

test v6_spanning_cut_at_deck_pitch {
    set values [kit_figure { harness::kit_values asap7 }]
    set pitch [lindex [dict get $values cut_pitch V6] 1]
    set gap [expr {max(45, [harness::dbu $pitch] - 32) + 5}]
    set y [expr {15993 + $gap}]
    judged -net VDD -cut V6 -rect [list 32832 $y 33120 [expr {$y + 32}]] -array {1 1 288 32 288 78}
} legal

# Minimum area, M5 needs 0.002 um2

test pad_below_minimum_area {
    judged -net VDD -layer M5 -rect {24000 14000 24024 14060}
} {illegal min_area}

test pad_above_minimum_area {
    judged -net VDD -layer M5 -rect {24000 14000 24024 14100}
} legal

# SRAM abstract
#
# fakeram7 declares metal up to M4 only, so its keep-out must reach M5 from
# the kit's margin. ram0 spans x 20000 to 25510 and y 26000 to 37200.

test m5_strap_over_under_declared_abstract {
    harness::names [shape -net VDD -layer M5 -rect {22032 25000 22152 38000}] keepout
} 1

test m5_strap_clear_of_abstract_halo {
    set values [kit_figure { harness::kit_values asap7 }]
    set halo [harness::dbu [dict get [harness::kit_macro $values fakeram7_64x21] halo]]
    set track [expr {int(ceil((25510 + $halo + 500 - 12) / 48.0))}]
    set centre [expr {12 + 48 * $track}]
    judged -net VDD -layer M5 -rect [list [expr {$centre - 60}] 25000 [expr {$centre + 60}] 38000]
} legal

test m4_strap_through_sram_obstruction {
    set answer [shape -net VDD -layer M4 -rect {19000 26160 26500 26280}]
    expr {[harness::names $answer obstruction] || [harness::names $answer keepout]}
} 1

test via_onto_sram_supply_pin_of_own_net {
    judged -net VDD -cut V4 -rect {20995 26420 21077 26444} -array {1 2 24 24 58 24}
} legal

test via_onto_sram_supply_pin_of_other_net {
    set answer [shape -net VSS -cut V4 -rect {23011 26420 23093 26444} -array {1 2 24 24 58 24}]
    expr {[harness::names $answer short] || [harness::names $answer keepout]}
} 1

# Clock clearance
#
# The clock wire on M6 spans y 20032 to 20064 and has no non-default rule, so
# it keeps the ordinary spacing only. The kit's clearance holds for the
# dont_touch wire. A 0.16 um strap is tried on the nearest M6 track inside the
# clearance and on the nearest one outside it (tracks at 0.016 um plus a
# 0.064 um pitch).

proc clearance {} {
    set values [kit_figure { harness::kit_values asap7 }]
    set clearance [harness::dbu [dict get $values clock_clearance]]
    if {$clearance <= 72} { error "the kit's clock clearance of $clearance DBU is within the spacing rule" }
    return $clearance
}

# A 0.16 um strap on an M6 track below a wire whose lower edge is at edge,
# with a gap below the clearance (inside) or above it
proc strap_below {edge inside} {
    set reach [expr {$edge - 16 - 80}]
    if {$inside} {
        set track [expr {($reach - [clearance]) / 64 + 1}]
    } else {
        set track [expr {($reach - [clearance] - 1) / 64}]
    }
    set centre [expr {16 + 64 * $track}]
    list [expr {$centre - 80}] [expr {$centre + 80}]
}

test strap_inside_clearance_beside_a_clock_without_rule {
    lassign [strap_below 20032 1] low high
    judged -net VDD -layer M6 -rect [list 15000 $low 20000 $high]
} legal

test strap_outside_clock_clearance {
    lassign [strap_below 20032 0] low high
    judged -net VDD -layer M6 -rect [list 15000 $low 20000 $high]
} legal

test strap_inside_dont_touch_clearance {
    lassign [strap_below 24000 1] low high
    harness::names [shape -net VDD -layer M6 -rect [list 26500 $low 29500 $high]] clock
} 1

test strap_outside_dont_touch_clearance {
    lassign [strap_below 24000 0] low high
    judged -net VDD -layer M6 -rect [list 26500 $low 29500 $high]
} legal

# Port pin on M4 at x 39760 to 40000, y 30000 to 30024

test strap_across_port_pin {
    harness::names [shape -net VDD -layer M4 -rect {36000 29952 39900 30072}] short
} 1

test strap_beside_port_pin {
    judged -net VDD -layer M4 -rect {36000 30144 39900 30264}
} legal

# Block obstruction on M6 at x 15000 to 17000, y 22000 to 23000

test strap_through_block_obstruction {
    judged -net VDD -layer M6 -rect {14000 22464 18000 22624}
} {illegal obstruction}

test strap_clear_of_block_obstruction {
    judged -net VDD -layer M6 -rect {14000 23488 18000 23648}
} legal

test strap_past_die_edge {
    harness::names [shape -net VDD -layer M6 -rect {38000 25024 40400 25184}] outside
} 1

test strap_inside_die_edge {
    judged -net VDD -layer M6 -rect {38000 25024 39900 25184}
} legal

# Free spans along one track

test free_spans_stop_short_of_obstruction {
    set spans [gridpatch::rules::free_spans VDD M6 160 22544 14000 18000]
    set clear 1
    foreach span $spans {
        lassign $span low high
        if {$low < 17000 && $high > 15000} { set clear 0 }
    }
    set left [expr {[llength [lsearch -all -inline -index 0 $spans 14000]] > 0}]
    list $clear $left [expr {[llength $spans] >= 2}]
} {1 1 1}

test free_spans_whole_inside_clearance_beside_a_clock_without_rule {
    lassign [strap_below 20032 1] low high
    gridpatch::rules::free_spans VDD M6 160 [expr {($low + $high) / 2}] 15000 20000
} {{15000 20000}}

test free_spans_empty_inside_dont_touch_clearance {
    lassign [strap_below 24000 1] low high
    gridpatch::rules::free_spans VDD M6 160 [expr {($low + $high) / 2}] 26500 29500
} {}

test check_shape_leaves_design_unchanged {
    set before [harness::snapshot]
    shape -net VDD -layer M6 -rect {15000 14912 20000 15072}
    shape -net VDD -cut V5 -rect {29971 15872 30053 16160} -array {1 2 24 288 58 288}
    expr {[harness::snapshot] eq $before}
} 1

# IHP SG13G2, judged in a child on its own database

set ihp_checks {
    set kit [harness::kit_file ihp-sg13g2]
    set verdicts {}
    foreach {name args} {
        via1_followpin_own_net {-net VDD -cut Via1 -rect {15145 11245 15335 11435} -array {1 1 190 190 410 410}}
        via1_followpin_other_net {-net VSS -cut Via1 -rect {15145 11245 15335 11435} -array {1 1 190 190 410 410}}
        via1_vdd_onto_vss_followpin {-net VDD -cut Via1 -rect {15145 7465 15335 7655} -array {1 1 190 190 410 410}}
        metal3_long_parallel_run {-net VDD -layer Metal3 -rect {49000 34180 54000 34680}}
        metal3_short_parallel_run {-net VDD -layer Metal3 -rect {59000 39180 64000 39680}}
        metal5_over_sram_with_layout {-net VDD -layer Metal5 -rect {100000 70000 700000 72000}}
        via4_vddarray_from_vdd {-net VDD -cut Via4 -rect {798515 100905 799115 101095} -array {1 2 190 190 410 410}}
        via4_vddarray_from_vss {-net VSS -cut Via4 -rect {798515 104905 799115 105095} -array {1 2 190 190 410 410}}
        via4_two_by_two {-net VDD -cut Via4 -rect {798515 100700 799115 101300} -array {2 2 190 190 410 410}}
    } {
        if {[catch { gridpatch::check_shape -kit $kit {*}$args } answer]} {
            set answer "error: $answer"
        }
        dict set verdicts $name $answer
    }
    return $verdicts
}
if {[catch { harness::child ihp_rules $ihp_checks } ihp]} {
    set ihp_error $ihp
    set ihp {}
}

proc ihp {name} {
    if {[info exists ::ihp_error]} { error "IHP child: $::ihp_error" }
    dict get $::ihp $name
}

test ihp_via1_onto_followpin_of_own_net {
    harness::verdict [ihp via1_followpin_own_net]
} legal

test ihp_via1_onto_followpin_of_other_net {
    harness::names [ihp via1_followpin_other_net] short
} 1

test ihp_via1_from_vdd_onto_vss_followpin {
    harness::names [ihp via1_vdd_onto_vss_followpin] short
} 1

test ihp_wide_strap_long_parallel_run {
    harness::verdict [ihp metal3_long_parallel_run]
} {illegal spacing}

test ihp_wide_strap_short_parallel_run {
    harness::verdict [ihp metal3_short_parallel_run]
} legal

test ihp_metal5_over_sram_that_ships_layout {
    harness::verdict [ihp metal5_over_sram_with_layout]
} legal

test ihp_via_onto_vddarray_from_vdd {
    harness::verdict [ihp via4_vddarray_from_vdd]
} legal

test ihp_via_onto_vddarray_from_vss {
    set answer [ihp via4_vddarray_from_vss]
    expr {[harness::names $answer short] || [harness::names $answer keepout]}
} 1

# A 2 by 2 array at the LEF's 0.22 um: the diagonal neighbour is 0.3111 um
# away, beyond the 0.311 um of ADJACENTCUTS 3, so each cut has two
# adjacent cuts and the 0.29 um rule does not apply.
test ihp_two_by_two_via_at_lef_cut_spacing {
    harness::verdict [ihp via4_two_by_two]
} legal

# Cut pitch with bar cuts
#
# The deck's V6 cut must be exactly as wide as the M7 wire above it, so a
# new via on the 0.288 um VDD strap at x 32832 to 33120 uses 0.288 by
# 0.032 um bar cuts. They go on the strap's crossing with the M6 VDD strap
# (y 15872 to 16160), above the stock cuts that end at y 15993. The kit's
# 0.077 um pitch leaves 0.045 um between cuts, and the closer cases keep
# 0.040 um, which the technology LEF's 0.034 um allows.

proc v6_pitch {} {
    set values [kit_figure { harness::kit_values asap7 }]
    harness::dbu [lindex [dict get $values cut_pitch V6] 1]
}

# Two bar cuts of one via, stacked along the strap from y 16040
proc v6_bar_pair {pitch} {
    judged -net VDD -cut V6 -rect [list 32832 16040 33120 [expr {16040 + $pitch + 32}]] \
        -array [list 2 1 288 32 $pitch $pitch]
}

# One bar cut a pitch above the top row of the stock cuts
proc v6_bar_above_stock {pitch} {
    set low [expr {15993 + $pitch - 32}]
    judged -net VDD -cut V6 -rect [list 32832 $low 33120 [expr {$low + 32}]] -array {1 1 288 32 77 77}
}

test v6_bar_cuts_at_deck_pitch {
    v6_bar_pair [v6_pitch]
} legal

test v6_bar_cuts_inside_deck_pitch {
    v6_bar_pair [expr {[v6_pitch] - 5}]
} {illegal cut_spacing}

test v6_bar_cut_at_deck_pitch_from_stock_cuts {
    v6_bar_above_stock [v6_pitch]
} legal

test v6_bar_cut_inside_deck_pitch_from_stock_cuts {
    v6_bar_above_stock [expr {[v6_pitch] - 5}]
} {illegal cut_spacing}

harness::finish
