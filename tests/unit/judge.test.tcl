# Timing judge: session files, the round verdict and the moves between two judgements

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start ""

set sessions [harness::repo tests cases judge]
set margin 3.0
set kit {name asap7 clock_slew_limit_ps 60 port_window {0.05 30}}

# Numbers at the files' resolution, so 12.5 and 12.500 compare equal
proc number {value} {
    if {![string is double -strict $value]} { return $value }
    if {$value == Inf} { return inf }
    if {abs($value) < 0.0005} { return 0.000 }
    format %.3f $value
}

proc numbers {values} {
    lmap value $values { number $value }
}

# A judge result as sorted text lines, one a record of the session file
proc lines {result} {
    set lines [list "role [dict get $result role]"]
    dict for {key value} [dict get $result figures] {
        lappend lines "figure $key [number $value]"
    }
    dict for {pin slacks} [dict get $result endpoints] {
        lappend lines "endpoint $pin [numbers $slacks]"
    }
    dict for {clock pins} [dict get $result arrivals] {
        dict for {pin times} $pins { lappend lines "arrival $clock $pin [numbers $times]" }
    }
    dict for {clock pins} [dict get $result references] {
        foreach pin $pins { lappend lines "reference $clock $pin" }
    }
    dict for {kind pins} [dict get $result limits] {
        dict for {pin values} $pins { lappend lines "limit $kind $pin [numbers $values]" }
    }
    dict for {pin slew} [dict get $result clock_slew] {
        lappend lines "clock_slew $pin [number $slew]"
    }
    dict for {clock window} [dict get $result windows] {
        set fields {}
        foreach key {period mean pin off} { lappend fields [number [dict get $window $key]] }
        lappend lines "window $clock $fields"
    }
    lsort $lines
}

# Session files

test read_file_of_typical_session {
    set result [gridpatch::judge::read_file [file join $sessions TT.tsv]]
    expr {[lines $result] eq [lines {
        role typical
        figures {setup_worst_ps -41.25 setup_tns_ps -53.254 hold_worst_ps 4.125 hold_tns_ps 0}
        endpoints {
            sched_grant_reg_0_/D {-41.25 18.004} q1_count_reg_2_/D {-12.004 4.125}
            line_rx_data_reg_7_/D {35.5 9.87} tx_valid {102.375 inf}
        }
        arrivals {
            clk_core {sched_grant_reg_0_/CLK {210.402 214.98} q1_count_reg_2_/CLK {198.113 201.76}}
            clk_line {line_rx_data_reg_7_/CLK {150.004 152.33}}
        }
        references {clk_core {q1_count_reg_2_/CLK} clk_line {line_rx_data_reg_7_/CLK line_tx_last_reg_0_/CLK}}
        limits {
            slew {u_clk_leaf_buf_12/A {320 331.207}} capacitance {u_fanout_buf_3/Y {46.08 47.335}}
            fanout {u_sched_sel_2/Y {24 27}}
        }
        clock_slew {sched_grant_reg_0_/CLK 42.118 line_rx_data_reg_7_/CLK 59.98}
        windows {
            clk_core {period 400 mean 205.117 pin sched_grant_reg_0_/CLK off 9.863}
            clk_line {period 1000 mean 151.167 pin line_rx_data_reg_7_/CLK off 1.163}
        }
    }]}
} 1

test read_file_without_end_line {
    harness::refused { gridpatch::judge::read_file [file join $sessions no_end.tsv] }
} refused

test read_file_with_unknown_record {
    harness::refused { gridpatch::judge::read_file [file join $sessions unknown_record.tsv] }
} refused

test read_file_with_short_record {
    harness::refused { gridpatch::judge::read_file [file join $sessions short_record.tsv] }
} refused

# Start of the verdict cases
#
# Figures follow from the endpoints, as a session would write them. At SS
# the worst setup slack is -40 ps and TNS -70 ps, line_tx_data_reg_5_/D sits
# exactly at the 3 ps margin and q1_tail_reg_0_/D inside it. FF has hold at
# 1 ps (inside the margin) and 3 ps (at it). TT carries the clock-pin slews.

proc figures_of {endpoints} {
    set setup_worst Inf
    set hold_worst Inf
    set setup_tns 0.0
    set hold_tns 0.0
    dict for {pin slacks} $endpoints {
        lassign $slacks setup hold
        set setup_worst [expr {min($setup_worst, $setup)}]
        set hold_worst [expr {min($hold_worst, $hold)}]
        set setup_tns [expr {$setup_tns + min(0.0, $setup)}]
        set hold_tns [expr {$hold_tns + min(0.0, $hold)}]
    }
    set figures {}
    foreach {key value} [list setup_worst_ps $setup_worst setup_tns_ps $setup_tns \
        hold_worst_ps $hold_worst hold_tns_ps $hold_tns] {
        dict set figures $key [format %.3f $value]
    }
    return $figures
}

proc corner {role endpoints args} {
    set result [dict create role $role figures [figures_of $endpoints] endpoints $endpoints \
        arrivals {} references {} limits {} clock_slew {} windows {}]
    foreach {key value} $args { dict set result $key $value }
    return $result
}

set arrivals {
    clk_core {sched_grant_reg_0_/CLK {210.402 214.980} q1_count_reg_2_/CLK {198.113 201.760}}
    clk_line {line_rx_data_reg_7_/CLK {150.004 152.330} line_tx_data_reg_5_/CLK {149.990 151.121}}
}
set references {clk_core {q1_count_reg_2_/CLK} clk_line {line_rx_data_reg_7_/CLK}}
set windows {
    clk_core {period 400.000 mean 205.000 pin q1_count_reg_2_/CLK off 25.000}
    clk_line {period 1000.000 mean 151.000 pin line_rx_data_reg_7_/CLK off 40.000}
    clk_reg {period 2000.000 mean 80.000 pin reg_cfg_0_/CLK off 120.000}
}
set common [list arrivals $arrivals references $references windows $windows]

set start [dict create \
    SS [corner slow {
        sched_grant_reg_0_/D {-40.000 20.000}
        q0_head_reg_3_/D {-20.000 18.000}
        q1_count_reg_2_/D {-10.000 16.000}
        q1_tail_reg_0_/D {2.000 15.000}
        line_tx_data_reg_5_/D {3.000 14.000}
        line_rx_data_reg_7_/D {150.000 12.000}
        tx_valid {210.000 inf}
    } {*}$common limits {
        slew {u_clk_leaf_buf_12/A {320.000 331.512}}
        capacitance {u_fanout_buf_3/Y {46.080 47.335}}
    }] \
    FF [corner fast {
        sched_grant_reg_0_/D {180.000 1.000}
        q0_head_reg_3_/D {190.000 3.000}
        q1_count_reg_2_/D {200.000 25.000}
        tx_valid {260.000 inf}
    } {*}$common] \
    TT [corner typical {
        sched_grant_reg_0_/D {-5.000 9.000}
        q0_head_reg_3_/D {-2.000 8.000}
        q1_count_reg_2_/D {60.000 12.000}
        tx_valid {240.000 inf}
    } {*}$common clock_slew {
        line_rx_data_reg_7_/CLK 59.980
        sched_grant_reg_0_/CLK 61.000
        q1_count_reg_2_/CLK 50.000
    }]]

# START with values replaced, given as corner, key path and value, and its
# figures worked out again
proc round {start args} {
    foreach {corner path value} $args {
        dict set start $corner {*}$path $value
    }
    dict for {corner result} $start {
        dict set start $corner figures [figures_of [dict get $result endpoints]]
    }
    return $start
}

proc without {start corner args} {
    dict unset start $corner {*}$args
    return $start
}

# The findings as sorted {kind corner ?subject?}, with the subject where it
# can only be a pin, or pass when there are none
proc findings {start now} {
    set found {}
    foreach finding [gridpatch::judge::verdict $start $now $::margin $::kit] {
        if {[catch { list [dict get $finding kind] [dict get $finding corner] } line]} {
            return "malformed: $finding"
        }
        if {[lindex $line 0] in {endpoint_setup endpoint_hold slew capacitance fanout clock_slew}} {
            lappend line [dict get $finding subject]
        }
        lappend found $line
    }
    expr {[llength $found] ? [lsort $found] : "pass"}
}

test nothing_changes {
    findings $start $start
} pass

test every_figure_improves {
    findings $start [round $start \
        SS {endpoints sched_grant_reg_0_/D} {-39.000 21.000} \
        FF {endpoints sched_grant_reg_0_/D} {181.000 1.500} \
        TT {endpoints q0_head_reg_3_/D} {-1.000 8.000}]
} pass

# Block figures at 0.001 ps

test setup_worst_falls_by_0.001 {
    findings $start [round $start \
        SS {endpoints sched_grant_reg_0_/D} {-40.001 20.000} \
        SS {endpoints q0_head_reg_3_/D} {-19.999 18.000}]
} {{setup_worst SS}}

test setup_worst_finding_values {
    set finding [lindex [gridpatch::judge::verdict $start [round $start \
        SS {endpoints sched_grant_reg_0_/D} {-40.001 20.000} \
        SS {endpoints q0_head_reg_3_/D} {-19.999 18.000}] $margin $kit] 0]
    list [dict get $finding kind] [dict get $finding corner] [number [dict get $finding before]] \
        [number [dict get $finding after]] [expr {[string trim [dict get $finding text]] ne ""}]
} {setup_worst SS -40.000 -40.001 1}

test setup_tns_falls_by_0.001 {
    findings $start [round $start SS {endpoints q0_head_reg_3_/D} {-20.001 18.000}]
} {{setup_tns SS}}

test positive_setup_worst_falls_by_0.001 {
    findings $start [round $start FF {endpoints sched_grant_reg_0_/D} {179.999 1.000}]
} {{setup_worst FF}}

test positive_hold_worst_falls_by_0.001 {
    findings $start [round $start FF {endpoints sched_grant_reg_0_/D} {180.000 0.999}]
} {{hold_worst FF}}

# Trades among failing endpoints

test failing_endpoint_loses_what_another_gains {
    findings $start [round $start \
        SS {endpoints q0_head_reg_3_/D} {-20.500 18.000} \
        SS {endpoints q1_count_reg_2_/D} {-9.500 16.000}]
} pass

test failing_endpoint_loses_0.001_more_than_another_gains {
    findings $start [round $start \
        SS {endpoints q0_head_reg_3_/D} {-20.501 18.000} \
        SS {endpoints q1_count_reg_2_/D} {-9.500 16.000}]
} {{setup_tns SS}}

# Endpoints against the margin

test met_endpoint_falls_to_the_margin {
    findings $start [round $start SS {endpoints line_rx_data_reg_7_/D} {3.000 12.000}]
} pass

test met_endpoint_falls_0.001_into_the_margin {
    findings $start [round $start SS {endpoints line_rx_data_reg_7_/D} {2.999 12.000}]
} {{endpoint_setup SS line_rx_data_reg_7_/D}}

test endpoint_at_the_margin_falls_by_0.001 {
    findings $start [round $start SS {endpoints line_tx_data_reg_5_/D} {2.999 14.000}]
} {{endpoint_setup SS line_tx_data_reg_5_/D}}

test endpoint_inside_the_margin_loses_while_positive {
    findings $start [round $start SS {endpoints q1_tail_reg_0_/D} {0.500 15.000}]
} pass

test endpoint_inside_the_margin_turns_negative {
    findings $start [round $start SS {endpoints q1_tail_reg_0_/D} {-0.001 15.000}]
} {{setup_tns SS}}

test hold_endpoint_at_the_margin_falls_by_0.001 {
    findings $start [round $start FF {endpoints q0_head_reg_3_/D} {190.000 2.999}]
} {{endpoint_hold FF q0_head_reg_3_/D}}

test hold_endpoint_falls_to_the_margin {
    findings $start [round $start FF {endpoints q1_count_reg_2_/D} {200.000 3.000}]
} pass

# Slew, capacitance and fanout limits

test slew_violator_worse_by_0.001 {
    findings $start [round $start SS {limits slew u_clk_leaf_buf_12/A} {320.000 331.513}]
} {{slew SS u_clk_leaf_buf_12/A}}

test slew_violator_no_worse {
    findings $start [round $start SS {limits slew u_clk_leaf_buf_12/A} {320.000 331.400}]
} pass

test slew_violator_cleared {
    findings $start [without $start SS limits slew u_clk_leaf_buf_12/A]
} pass

test new_slew_violator {
    findings $start [round $start SS {limits slew u_clk_leaf_buf_4/Y} {320.000 320.001}]
} {{slew SS u_clk_leaf_buf_4/Y}}

test capacitance_violator_worse_by_0.001 {
    findings $start [round $start SS {limits capacitance u_fanout_buf_3/Y} {46.080 47.336}]
} {{capacitance SS u_fanout_buf_3/Y}}

test new_fanout_violator {
    findings $start [round $start FF {limits fanout u_sched_sel_2/Y} {24 25}]
} {{fanout FF u_sched_sel_2/Y}}

# A round costs a failing endpoint 0.3 ps and takes a clock leaf 0.01 ps
# under its slew limit to 0.02 ps over it. Both must stand as findings.
test failing_endpoint_loss_and_clock_leaf_slew {
    findings $start [round $start \
        SS {endpoints q0_head_reg_3_/D} {-20.300 18.000} \
        SS {limits slew u_clk_leaf_buf_4/Y} {320.000 320.020}]
} {{setup_tns SS} {slew SS u_clk_leaf_buf_4/Y}}

# Clock-pin slew at the typical corner, against the kit's 60 ps

test clock_pin_slew_crosses_the_limit {
    findings $start [round $start TT {clock_slew line_rx_data_reg_7_/CLK} 60.010]
} {{clock_slew TT line_rx_data_reg_7_/CLK}}

test clock_pin_slew_reaches_the_limit {
    findings $start [round $start TT {clock_slew line_rx_data_reg_7_/CLK} 60.000]
} pass

test clock_pin_slew_rises_under_the_limit {
    findings $start [round $start TT {clock_slew q1_count_reg_2_/CLK} 59.999]
} pass

test clock_pin_over_the_limit_no_worse {
    findings $start [round $start TT {clock_slew sched_grant_reg_0_/CLK} 60.900]
} pass

test clock_pin_over_the_limit_worse_by_0.001 {
    findings $start [round $start TT {clock_slew sched_grant_reg_0_/CLK} 61.001]
} {{clock_slew TT sched_grant_reg_0_/CLK}}

# The corner is typical by its role, not its name: SS is slow.
test clock_pin_slew_at_a_slow_corner_is_not_judged {
    set before [round $start SS {clock_slew line_rx_data_reg_7_/CLK} 59.980]
    findings $before [round $before SS {clock_slew line_rx_data_reg_7_/CLK} 60.010]
} pass

test clock_pin_slew_at_a_typical_corner_of_any_name {
    set before [dict create nominal [dict get $start TT]]
    findings $before [round $before nominal {clock_slew line_rx_data_reg_7_/CLK} 60.010]
} {{clock_slew nominal line_rx_data_reg_7_/CLK}}

# Port registers against the kit's window, the larger of 5% of the period
# and 30 ps: 30 ps on clk_core (400 ps), 50 ps on clk_line (1000 ps) and
# 100 ps on clk_reg (2000 ps), where the start is already outside

test port_register_reaches_the_floor {
    findings $start [round $start SS {windows clk_core off} 30.000]
} pass

test port_register_passes_the_floor_by_0.001 {
    findings $start [round $start SS {windows clk_core off} 30.001]
} {{port_window SS}}

test port_register_beyond_the_share_within_the_floor {
    findings $start [round $start SS {windows clk_core off} 29.000]
} pass

test port_register_beyond_the_floor_within_the_share {
    findings $start [round $start FF {windows clk_line off} 49.999]
} pass

test port_register_passes_the_share_by_0.001 {
    findings $start [round $start FF {windows clk_line off} 50.001]
} {{port_window FF}}

test other_port_register_furthest_within_the_window {
    findings $start [round $start \
        TT {windows clk_core pin} sched_grant_reg_0_/CLK TT {windows clk_core off} 28.000]
} pass

test port_register_outside_the_window_grows_by_0.001 {
    findings $start [round $start SS {windows clk_reg off} 120.001]
} {{port_window SS}}

test port_register_outside_the_window_comes_closer {
    findings $start [round $start SS {windows clk_reg off} 110.000]
} pass

# Extraction corners disagree on a trade: at typical RC the capture gain
# of 0.300 ps beats the data loss of 0.295 ps, at the slow corner's RC the
# loss of 0.363 ps beats the gain of 0.333 ps.
test trade_that_holds_at_typical_fails_at_slow {
    findings $start [round $start \
        TT {endpoints sched_grant_reg_0_/D} {-4.700 9.000} \
        TT {endpoints q0_head_reg_3_/D} {-2.295 8.000} \
        SS {endpoints q1_count_reg_2_/D} {-9.667 16.000} \
        SS {endpoints q0_head_reg_3_/D} {-20.363 18.000}]
} {{setup_tns SS}}

# Sign-off's limits in the kit files

test kit_clock_limits {
    set found {}
    foreach {name limit window} {asap7 60 {0.05 30} ihp-sg13g2 150 {0.03 500}} {
        set values [harness::kit_values $name]
        lappend found [expr {[dict get $values clock_slew_limit_ps] == $limit}] \
            [expr {[lmap value [dict get $values port_window] { expr {double($value)} }] \
                eq [lmap value $window { expr {double($value)} }]}]
    }
    return $found
} {1 1 1 1}

# Moves of clock references and arrivals

proc moves {start now} {
    set moves [gridpatch::judge::moves $start $now]
    set references [lsort [dict get $moves references]]
    set arrivals {}
    dict for {corner pins} [dict get $moves arrivals] {
        dict for {pin change} $pins { lappend arrivals "$corner $pin [numbers $change]" }
    }
    list $references [lsort $arrivals]
}

test no_moves {
    moves $start $start
} {{} {}}

test arrival_moves_by_0.001 {
    moves $start [round $start \
        SS {arrivals clk_core sched_grant_reg_0_/CLK} {210.403 214.980} \
        TT {arrivals clk_line line_tx_data_reg_5_/CLK} {149.990 151.120}]
} {{} {{SS sched_grant_reg_0_/CLK 0.001 0.000} {TT line_tx_data_reg_5_/CLK 0.000 -0.001}}}

# A strap on one register's leaf moves it by 0.014 ps, and the other
# register of clk_line becomes the port budgets' reference.
test reference_register_changes {
    moves $start [round $start \
        FF {arrivals clk_line line_rx_data_reg_7_/CLK} {150.018 152.344} \
        FF {references clk_line} {line_tx_data_reg_5_/CLK}]
} {{{FF clk_line line_rx_data_reg_7_/CLK line_tx_data_reg_5_/CLK}} {{FF line_rx_data_reg_7_/CLK 0.014 0.014}}}

harness::finish
