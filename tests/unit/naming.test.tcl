# Naming the straps of a failed round

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib repair.tcl]
harness::start asap7_method

proc finding {kind corner subject} {
    dict create kind $kind corner $corner subject $subject before 0 after 0 text "$corner: $kind at $subject"
}

proc moves {references arrivals} {
    dict create references $references arrivals $arrivals
}

proc split_path {data launch launch_nets capture capture_nets} {
    dict create data $data launch $launch launch_nets $launch_nets capture $capture capture_nets $capture_nets
}

proc named {findings moves facts grown neighbours} {
    lsort -integer [dict keys [gridpatch::repair::name_straps $findings $moves $facts $grown $neighbours]]
}

# Pointed nets as sorted {NET CLOCK} pairs
proc pointed {findings moves facts} {
    set pairs {}
    dict for {name entry} [gridpatch::repair::pointed_nets $findings $moves $facts] {
        lappend pairs [list $name [dict get $entry clock]]
    }
    lsort $pairs
}

# One register-to-register path
#
# rx/D is captured by rx/CLK on ck_capture and launched from tx/CLK on
# ck_launch, through the data nets d1 and d2. The same nets carry its setup
# and hold checks. Strap 0 lies beside the capture leaf, strap 1 over d1,
# strap 2 beside the launch leaf and strap 3 beside a net off the path.
# The facts hold the path of the failed check alone, as they are gathered
# for the findings.

proc path_facts {check} {
    set path [dict merge [split_path {d1 d2} tx/CLK {ck_launch} rx/CLK {ck_capture}] {side {} last d2}]
    dict create paths [dict create slow [dict create rx/D [dict create $check $path]]] pins {rx/D {net d2 clock 0}}
}
set setup_facts [path_facts setup]
set hold_facts [path_facts hold]
set path_straps {{ck_capture M4} {d1 M3} {ck_launch M4} {stray M3}}
set path_grown {ck_capture 0.004 d1 0.02 ck_launch 0.003 stray 0.5}

set setup_loss [list [finding setup_tns slow rx/D]]
set hold_loss [list [finding hold_worst slow rx/D]]

# Clock arrivals moved at slow, early and late alike
proc arrivals {args} {
    set pins {}
    foreach {pin move} $args { dict set pins $pin [list $move $move] }
    moves {} [dict create slow $pins]
}

# Growth at its edges

test data_net_grown_by_0.01_is_named {
    named $setup_loss [moves {} {}] $setup_facts {d1 0.01} $path_straps
} 1

test data_net_grown_by_0.009_is_named {
    named $setup_loss [moves {} {}] $setup_facts {d1 0.009} $path_straps
} 1

test data_net_that_did_not_grow_is_not_named {
    named $setup_loss [moves {} {}] $setup_facts {ck_capture 0.004 stray 0.5} $path_straps
} {}

test clock_path_grown_by_0.001_is_named {
    named $setup_loss [arrivals rx/CLK -0.002] $setup_facts {ck_capture 0.001} $path_straps
} 0

test clock_path_grown_by_0.001_on_the_launch_is_named {
    named $setup_loss [arrivals tx/CLK 0.002] $setup_facts {ck_launch 0.001} $path_straps
} 2

# A failed setup check
#
# The capture leaf's strap moved the capture later, which gave rx/D slack,
# while the strap over d1 cost it more. Only the data strap explains the
# loss.

test setup_loss_capture_later_keeps_the_capture_strap {
    named $setup_loss [arrivals rx/CLK 0.004] $setup_facts $path_grown $path_straps
} 1

test setup_loss_capture_earlier_names_the_capture_strap {
    named $setup_loss [arrivals rx/CLK -0.004] $setup_facts $path_grown $path_straps
} {0 1}

test setup_loss_launch_later_names_the_launch_strap {
    named $setup_loss [arrivals tx/CLK 0.003] $setup_facts $path_grown $path_straps
} {1 2}

test setup_loss_launch_earlier_keeps_the_launch_strap {
    named $setup_loss [arrivals tx/CLK -0.003] $setup_facts $path_grown $path_straps
} 1

test setup_loss_no_arrival_moved_names_the_data_strap_alone {
    named $setup_loss [moves {} {}] $setup_facts $path_grown $path_straps
} 1

test setup_loss_both_ends_against_it {
    named $setup_loss [arrivals tx/CLK 0.003 rx/CLK -0.004] $setup_facts $path_grown $path_straps
} {0 1 2}

test setup_loss_both_ends_for_it {
    named $setup_loss [arrivals tx/CLK -0.003 rx/CLK 0.004] $setup_facts $path_grown $path_straps
} 1

test setup_loss_at_another_corner_than_the_move {
    set moves [moves {} [dict create fast {rx/CLK {-0.004 -0.004}}]]
    named $setup_loss $moves $setup_facts $path_grown $path_straps
} 1

test setup_worst_and_endpoint_findings_point_alike {
    list [named [list [finding setup_worst slow rx/D]] [arrivals rx/CLK -0.004] $setup_facts $path_grown $path_straps] \
        [named [list [finding endpoint_setup slow rx/D]] [arrivals rx/CLK -0.004] $setup_facts $path_grown $path_straps]
} {{0 1} {0 1}}

# A failed hold check, the other way round

test hold_loss_capture_later_names_the_capture_strap {
    named $hold_loss [arrivals rx/CLK 0.004] $hold_facts $path_grown $path_straps
} 0

test hold_loss_capture_earlier_keeps_the_capture_strap {
    named $hold_loss [arrivals rx/CLK -0.004] $hold_facts $path_grown $path_straps
} {}

test hold_loss_launch_earlier_names_the_launch_strap {
    named $hold_loss [arrivals tx/CLK -0.003] $hold_facts $path_grown $path_straps
} 2

test hold_loss_launch_later_keeps_the_launch_strap {
    named $hold_loss [arrivals tx/CLK 0.003] $hold_facts $path_grown $path_straps
} {}

test endpoint_hold_finding_points_as_hold {
    named [list [finding endpoint_hold slow rx/D]] [arrivals rx/CLK 0.004 tx/CLK 0.003] $hold_facts $path_grown $path_straps
} 0

test hold_loss_names_a_strap_beside_the_last_data_net {
    named $hold_loss [moves {} {}] $hold_facts {d2 0.001} {{d2 M2} {d1 M3}}
} 0

# Pointed nets

test pointed_setup_capture_later {
    pointed $setup_loss [arrivals rx/CLK 0.004] $setup_facts
} {{d1 0} {d2 0}}

test pointed_setup_launch_later {
    pointed $setup_loss [arrivals tx/CLK 0.003] $setup_facts
} {{ck_launch 1} {d1 0} {d2 0}}

test pointed_hold_capture_later {
    pointed $hold_loss [arrivals rx/CLK 0.004] $hold_facts
} {{ck_capture 1} {d2 0}}

# Port budget references
#
# lineq/D takes a line input at fast. Its path holds in_d alone, which no
# strap is near. regA/CLK and regB/CLK are registers of clk_line on the leaves
# ck_a and ck_b, and regC/CLK is another register of the clock.

set port_facts [dict create \
    paths [dict create fast [dict create lineq/D [dict create hold [split_path {in_d} {} {} lineq/CLK {ck_q}]]]] \
    pins {lineq/D {net in_d clock 0}} \
    clocks {regA/CLK {ck_root ck_a} regB/CLK {ck_root ck_b} regC/CLK {ck_root ck_c} lineq/CLK {ck_q}} \
    references {fast {clk_line {regA/CLK}}}]
set port_straps {{ck_a M4} {ck_b M5} {ck_c M4} {stray M3} {in_d M2}}
set port_grown {ck_a 0.0137 ck_b 0.001 ck_c 0.02 stray 0.5}
set port_loss [list [finding hold_worst fast lineq/D]]

test reference_change_names_old_and_new_reference_clocks {
    set facts [dict replace $port_facts references {fast {clk_line {regB/CLK}}}]
    named $port_loss [moves {{fast clk_line regA/CLK regB/CLK}} {}] $facts $port_grown $port_straps
} {0 1}

test reference_kept_with_its_arrival_moved_names_its_clock {
    named $port_loss [moves {} {fast {regA/CLK {0.0137 0.0137}}}] $port_facts $port_grown $port_straps
} 0

test reference_kept_and_still_names_nothing {
    named $port_loss [moves {} {}] $port_facts $port_grown $port_straps
} {}

test other_register_moved_names_nothing {
    named $port_loss [moves {} {fast {regC/CLK {0.02 0.02}}}] $port_facts $port_grown $port_straps
} {}

test pointed_reference_change {
    set facts [dict replace $port_facts references {fast {clk_line {regB/CLK}}}]
    lsearch -all -inline -index 1 [pointed $port_loss [moves {{fast clk_line regA/CLK regB/CLK}} {}] $facts] 1
} {{ck_a 1} {ck_b 1} {ck_root 1}}

# Breaches at a pin
#
# u5/A is over its slew limit on n_slew, u6/Y over its capacitance limit on
# n_cap, and rx2/D fell below the timing margin on d_end. ck_leaf is the clock
# net at the clock pin rq/CLK.

set pin_facts [dict create pins {
    u5/A {net n_slew clock 0} u6/Y {net n_cap clock 0} rx2/D {net d_end clock 0} rq/CLK {net ck_leaf clock 1}
}]
set pin_straps {{n_slew M4} {n_cap M3} {d_end M2} {ck_leaf M5} {stray M4}}
set pin_grown {n_slew 0.03 n_cap 0.01 d_end 0.05 ck_leaf 0.002 stray 1.0}

test slew_breach_names_the_straps_beside_its_net {
    named [list [finding slew slow u5/A]] [moves {} {}] $pin_facts $pin_grown $pin_straps
} 0

test capacitance_breach_names_the_straps_beside_its_net {
    named [list [finding capacitance fast u6/Y]] [moves {} {}] $pin_facts $pin_grown $pin_straps
} 1

test margin_breach_names_the_straps_beside_its_net {
    named [list [finding endpoint_setup slow rx2/D]] [moves {} {}] $pin_facts $pin_grown $pin_straps
} 2

test slew_breach_on_a_clock_net_named_at_0.002 {
    named [list [finding slew typical rq/CLK]] [moves {} {}] $pin_facts $pin_grown $pin_straps
} 3

test slew_breach_on_a_data_net_grown_by_0.009_is_named {
    named [list [finding slew slow u5/A]] [moves {} {}] $pin_facts {n_slew 0.009} $pin_straps
} 0

# Clock checks
#
# rq/CLK is over the clock slew limit at the typical corner, and rw/CLK is
# the port register of clk_line furthest from the mean arrival.

set clock_facts [dict create \
    clocks {rq/CLK {ck_top ck_leaf} rw/CLK {ck_top ck_w}} \
    windows {slow {clk_line rw/CLK}}]
set clock_straps {{ck_leaf M4} {ck_w M5} {ck_top M6} {stray M4}}
set clock_grown {ck_leaf 0.001 ck_w 0.004 stray 0.3}

test clock_slew_breach_names_the_register_clock_path {
    named [list [finding clock_slew typical rq/CLK]] [moves {} {}] $clock_facts $clock_grown $clock_straps
} 0

test port_window_breach_names_the_register_clock_path {
    named [list [finding port_window slow clk_line]] [moves {} {}] $clock_facts $clock_grown $clock_straps
} 1

test clock_path_net_that_did_not_grow_is_not_named {
    named [list [finding clock_slew typical rq/CLK]] [moves {} {}] $clock_facts {ck_w 0.004 stray 0.3} $clock_straps
} {}

# Straps near nothing pointed

test strap_near_no_pointed_net_is_not_named {
    set straps {{} {stray M3} {other M4 stray M5}}
    named $setup_loss [arrivals tx/CLK 0.003 rx/CLK -0.004] $setup_facts {stray 5.0 other 5.0} $straps
} {}

test strap_near_several_nets_names_the_largest_growth {
    set reason [dict get [gridpatch::repair::name_straps $setup_loss [moves {} {}] $setup_facts \
        {d1 0.02 d2 0.3 stray 4.0} {{d1 M3 d2 M2 stray M4}}] 0]
    list [dict get $reason net] [format %.3f [dict get $reason delta]] [dict get $reason layer] [lsort [dict get $reason nets]]
} {d2 0.300 M2 {d1 d2}}

# Last resort: every strap near a net of a worsened path, data or clock

test near_paths_takes_data_and_clock_neighbours_grown_or_not {
    set straps {{d1 M3} {ck_capture M4} {stray M2} {} {ck_launch M4} {d2 M2 stray M3}}
    lsort -integer [gridpatch::repair::near_paths $setup_facts $straps]
} {0 1 4 5}

test near_paths_without_paths_takes_nothing {
    gridpatch::repair::near_paths {} {{d1 M3} {ck_capture M4}}
} {}

# Reach on the method case
#
# The data nets are routed on M2 and M3, and the clock reaches its port on
# M4. long_n5 runs along M2 at y 10.296 um from x 16.3 to 20.8 um and climbs
# M3 at x 20.808 um; long_n6 climbs M3 at x 20.916 um from y 11.8 um. The
# worst setup path ends at long_dst/D, launched and captured on clk.

test reach_setup {
    gridpatch::timing::load [harness::case_file asap7_method views]
    set kit_values [gridpatch::kit::load [harness::kit_file asap7]]
    gridpatch::tech::build
    gridpatch::index::build
    gridpatch::timing::calibrate $kit_values [harness::scratch calibration]
    expr {[dict exists $gridpatch::timing::calibration M4] && [dict exists $gridpatch::timing::calibration M6]}
} 1

set over_m3 [repair::unit M4 {20000 10940 21600 11060}]
set over_m2 [repair::unit M4 {17000 10245 18000 10365}]
set three_away [repair::unit M5 {17400 10000 17520 10600}]
set over_both [repair::unit M4 {20000 10940 21600 11060} M4 {20000 12200 21600 12320}]
set beside_clock [repair::unit M4 {300 15048 2500 15168}]
set far_from_clock [repair::unit M4 {300 15600 2500 15720}]

proc box_of {unit {record 0}} {
    lrange [lindex [dict get $unit records] $record] 2 5
}

# Premises, read from the database rather than the index

test premise_straps_over_long_n5 {
    list [repair::net_layers_near long_n5 [box_of $over_m3] 0] \
        [repair::net_layers_near long_n5 [box_of $over_m2] 0] \
        [repair::net_layers_near long_n5 [box_of $three_away] 1000] \
        [repair::net_layers_near long_n6 [box_of $over_m3] 0] \
        [repair::net_layers_near long_n5 [box_of $over_both 1] 0] \
        [repair::net_layers_near long_n6 [box_of $over_both 1] 0]
} {M3 M2 M2 {} {} M3}

test premise_straps_beside_the_clock {
    set widest 0
    foreach width [dict keys [dict get $gridpatch::timing::calibration M4]] {
        foreach entry [dict get $gridpatch::timing::calibration M4 $width same] {
            set widest [expr {max($widest, [lindex $entry 0])}]
        }
    }
    list [repair::net_layers_near clk [box_of $beside_clock] 0] \
        [repair::net_layers_near clk [box_of $beside_clock] 48] \
        [expr {"M4" in [repair::net_layers_near clk [box_of $far_from_clock] 590]}] \
        [expr {$widest < 590}]
} {{} M4 0 1}

set long_path [split_path {long_n4 long_n5 long_n6} launch/CLK {clk} long_dst/CLK {clk}]
set long_facts [dict create \
    paths [dict create slow [dict create long_dst/D [dict create setup $long_path]]] \
    pins {long_dst/D {net long_n14 clock 0}}]
set long_loss [list [finding setup_worst slow long_dst/D]]
set launch_later [moves {} {slow {launch/CLK {0.002 0.002}}}]

# Named straps, each as {NET fF LAYER NETS}
proc reasons {units grown {facts ""} {moves ""}} {
    if {$facts eq ""} { set facts $::long_facts }
    if {$moves eq ""} { set moves $::launch_later }
    set neighbours [gridpatch::repair::unit_neighbours $units]
    set result {}
    dict for {index reason} [gridpatch::repair::name_straps $::long_loss $moves $facts $grown $neighbours] {
        lappend result $index [list [dict get $reason net] [format %.3f [dict get $reason delta]] \
            [dict get $reason layer] [lsort [dict get $reason nets]]]
    }
    lsort -stride 2 -integer $result
}

test reach_over_a_wire_one_layer_down {
    reasons [list $over_m3] {long_n5 2.5}
} {0 {long_n5 2.500 M3 long_n5}}

test reach_over_a_wire_two_layers_down {
    reasons [list $over_m2] {long_n5 2.5}
} {0 {long_n5 2.500 M2 long_n5}}

test reach_beside_the_launch_clock_on_its_layer {
    reasons [list $beside_clock] {clk 4.0}
} {0 {clk 4.000 M4 clk}}

test reach_beside_the_clock_that_moved_for_the_check {
    reasons [list $beside_clock] {clk 4.0} $long_facts [moves {} {slow {launch/CLK {-0.002 -0.002}}}]
} {}

# The M5 strap lies three layers over long_n5 with no supply shape on M3 or
# M4 between, so the net is in reach. The same box on M7 is five layers off.

test reach_three_layers_over_a_wire_with_nothing_between {
    set box [box_of $three_away]
    set between [lmap line [harness::supply_shapes] {
        lassign $line - layer xlo ylo xhi yhi
        if {$layer ni {M3 M4} || ![harness::overlaps [list $xlo $ylo $xhi $yhi] $box]} continue
        set line
    }]
    list $between [reasons [list $three_away] {long_n5 2.5}]
} {{} {0 {long_n5 2.500 M2 long_n5}}}

test reach_five_layers_over_a_wire_not_named {
    reasons [list [repair::unit M7 {17400 10000 17520 10600}]] {long_n5 2.5}
} {}

# long_n5 grows most at fast and long_n6 at slow, so each net counts with its
# own largest growth
test reach_names_the_largest_growth {
    set start [repair::spef "1 FF" {{long_n5 2.0} {long_n6 2.0}}]
    set slow [repair::spef "1 FF" {{long_n5 3.0} {long_n6 5.0}}]
    set fast [repair::spef "1 FF" {{long_n5 3.2} {long_n6 2.5}}]
    set grown [gridpatch::repair::growth [list slow $start fast $start] [list slow $slow fast $fast]]
    list [format %.3f [dict get $grown long_n5]] [reasons [list $over_both] $grown]
} {1.200 {0 {long_n6 3.000 M3 {long_n5 long_n6}}}}

test reach_grown_net_off_the_path_not_named {
    set facts [dict replace $long_facts paths \
        [dict create slow [dict create long_dst/D [dict create setup [split_path {long_n4 long_n6} launch/CLK {clk} long_dst/CLK {clk}]]]]]
    reasons [list $over_m3] {long_n5 2.5} $facts
} {}

test reach_path_net_that_did_not_grow_not_named {
    reasons [list $over_m3] {long_n6 2.0 long_n9 3.0}
} {}

test reach_beyond_the_calibrated_reach_not_named {
    reasons [list $far_from_clock] {clk 4.0}
} {}

test reach_picks_exactly_the_straps_in_reach {
    dict keys [reasons [list $over_m3 $three_away $beside_clock $far_from_clock $over_m2] {long_n5 2.5 clk 4.0}]
} {0 1 2 4}

# No data net of the case is routed above M3, so a wire of long_n9 is filed
# into the index on M6, away from every other shape of the net. The strap
# beside it leaves 96 nm, a calibrated gap at its width, the far one 600 nm.

test reach_beside_a_data_wire_on_a_strap_layer {
    gridpatch::index::add {0 M6 4000 20000 9000 20032 signal long_n9 route}
    set beside [repair::unit M6 {4000 20128 9000 20288}]
    set far [repair::unit M6 {4000 20632 9000 20792}]
    set facts [dict replace $long_facts paths \
        [dict create slow [dict create long_dst/D [dict create setup [split_path {long_n9} {} {} {} {}]]]]]
    reasons [list $beside $far] {long_n9 2.0} $facts
} {0 {long_n9 2.000 M6 long_n9}}

test reach_from_two_extractions_to_the_straps {
    set start [repair::spef "1 PF" {{long_n5 0.002} {long_n6 0.003} {clk 0.010}}]
    set end [repair::spef "1 PF" {{long_n5 0.0045} {long_n6 0.0031} {clk 0.010}}]
    set grown [gridpatch::repair::growth [list slow $start] [list slow $end]]
    dict keys [reasons [list $three_away $over_m3 $over_m2] $grown]
} {0 1 2}

# Path facts of the session
#
# The worst setup path into long_dst/D runs from long_src through the
# fourteen inverters, and the worst hold path into a0_dst/D from a0_src
# through four. Both registers take clk.

test facts_split_the_paths_into_data_and_clock_nets {
    set facts [gridpatch::repair::facts {{slow long_dst/D setup} {fast a0_dst/D hold}} {} {} {}]
    set long [dict get $facts paths slow long_dst/D setup]
    set short [dict get $facts paths fast a0_dst/D hold]
    set long_data {}
    for {set stage 0} {$stage <= 14} {incr stage} { lappend long_data long_n$stage }
    list [expr {[dict get $long data] eq [lsort $long_data]}] \
        [dict get $long launch] [dict get $long launch_nets] [dict get $long capture] [dict get $long capture_nets] \
        [dict get $short data] \
        [dict get $short launch] [dict get $short launch_nets] [dict get $short capture] [dict get $short capture_nets]
} {1 long_src/CLK clk long_dst/CLK clk {a0_n0 a0_n1 a0_n2 a0_n3 a0_n4} a0_src/CLK clk a0_dst/CLK clk}

harness::finish
