# Timing verdict of a batch on corner figures given by hand

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start ""

# Figures of one corner in ps. WNS, TNS and hold WNS follow from the worst
# slacks unless given, as one failing endpoint would leave them.
proc corner {setup_worst hold_worst args} {
    set figures [dict create \
        setup_wns_ps [expr {min(0.0, $setup_worst)}] \
        setup_tns_ps [expr {min(0.0, $setup_worst)}] \
        hold_wns_ps [expr {min(0.0, $hold_worst)}] \
        setup_worst_ps $setup_worst \
        hold_worst_ps $hold_worst]
    dict merge $figures $args
}

# START with some figures replaced, given as corner, key and value
proc changed {start args} {
    foreach {name key value} $args {
        dict set start $name $key $value
    }
    return $start
}

proc judge_figures {start end} {
    set reasons [gridpatch::timing::worse_figures $start $end]
    expr {[llength $reasons] ? "worse" : "none"}
}

# Slow corner failing, fast corner far clear

set failing [dict create \
    slow [corner -609 21 setup_tns_ps -41250] \
    fast [corner 3558 6]]

test nothing_changes_with_slow_failing {
    judge_figures $failing $failing
} none

test fast_worst_falls_below_the_margin {
    judge_figures $failing [changed $failing fast setup_worst_ps 9.99]
} worse

test slow_setup_wns_falls {
    judge_figures $failing [changed $failing slow setup_wns_ps -610 slow setup_worst_ps -610 slow setup_tns_ps -41251]
} worse

test slow_setup_tns_falls_with_wns_unchanged {
    judge_figures $failing [changed $failing slow setup_tns_ps -41260]
} worse

test fast_hold_worst_falls_while_positive {
    judge_figures $failing [changed $failing fast hold_worst_ps 5.5]
} worse

test slow_worst_and_tns_change_under_eps {
    judge_figures $failing [changed $failing slow setup_wns_ps -609.0004 slow setup_worst_ps -609.0004 \
        slow setup_tns_ps -41250.0004]
} none

test hold_worst_changes_under_eps {
    judge_figures $failing [changed $failing slow hold_worst_ps 20.9996 fast hold_worst_ps 5.9996]
} none

test every_figure_improves {
    judge_figures $failing [dict create \
        slow [corner -580 24 setup_tns_ps -39000] \
        fast [corner 3600 8]]
} none

# Both corners positive
#
# The lowest corner carries sign-off's slack. Below, the lowest corner is
# named slow and then fast. Here fast also has the lower hold slack, within
# the margin.

set clear [dict create \
    slow [corner 152 21] \
    fast [corner 399 6]]

set clear_fast_lowest [dict create \
    fast [corner 152 6] \
    slow [corner 399 21]]

test nothing_changes_with_both_clear {
    judge_figures $clear $clear
} none

test lowest_corner_positive_worst_falls_by_0.01 {
    judge_figures $clear [changed $clear slow setup_worst_ps 151.99]
} worse

test lowest_corner_positive_worst_falls_by_0.001 {
    judge_figures $clear [changed $clear slow setup_worst_ps 151.999]
} worse

test lowest_corner_positive_worst_falls_under_eps {
    judge_figures $clear [changed $clear slow setup_worst_ps 151.9996]
} none

test fast_as_lowest_corner_worst_falls_by_0.01 {
    judge_figures $clear_fast_lowest [changed $clear_fast_lowest fast setup_worst_ps 151.99]
} worse

test other_corner_worst_falls_below_the_margin {
    judge_figures $clear [changed $clear fast setup_worst_ps 9.5]
} worse

test hold_worst_falls_with_setup_clear {
    judge_figures $clear [changed $clear fast hold_worst_ps 5]
} worse

# Hold clear of the margin at both corners
#
# Sign-off's hold figure is the lowest worst hold slack over the corners. It
# lies at fast, while slow has the lower setup slack.

set hold_clear [dict create \
    slow [corner 152 53.657] \
    fast [corner 399 10.504]]

test nothing_changes_with_hold_clear {
    judge_figures $hold_clear $hold_clear
} none

test lowest_hold_corner_worst_falls_by_0.001 {
    judge_figures $hold_clear [changed $hold_clear fast hold_worst_ps 10.503]
} worse

test lowest_hold_corner_worst_falls_under_eps {
    judge_figures $hold_clear [changed $hold_clear fast hold_worst_ps 10.5036]
} none

test other_hold_corner_worst_falls_below_the_margin {
    judge_figures $hold_clear [changed $hold_clear slow hold_worst_ps 9.99]
} worse

# Both corners failing setup, fast with hold failing too

set both_failing [dict create \
    slow [corner -609 21 setup_tns_ps -41250] \
    fast [corner -35 -3 setup_tns_ps -180]]

test nothing_changes_with_both_failing {
    judge_figures $both_failing $both_failing
} none

test fast_setup_wns_falls {
    judge_figures $both_failing [changed $both_failing fast setup_wns_ps -36 fast setup_worst_ps -36 fast setup_tns_ps -181]
} worse

test fast_setup_tns_falls_with_wns_unchanged {
    judge_figures $both_failing [changed $both_failing fast setup_tns_ps -190]
} worse

test fast_hold_wns_falls {
    judge_figures $both_failing [changed $both_failing fast hold_wns_ps -4 fast hold_worst_ps -4]
} worse

test fast_figures_change_under_eps {
    judge_figures $both_failing [changed $both_failing fast setup_wns_ps -35.0004 fast setup_worst_ps -35.0004 \
        fast setup_tns_ps -180.0004 fast hold_wns_ps -3.0004 fast hold_worst_ps -3.0004]
} none

# Every corner held to its own figures
#
# Sign-off's verdict is taken from each corner's judge, so a corner other
# than the lowest, and one far clear of the margin, loses nothing either.

test other_corner_positive_worst_setup_falls_by_0.001 {
    judge_figures $clear [changed $clear fast setup_worst_ps 398.999]
} worse

test other_corner_positive_worst_setup_falls_under_eps {
    judge_figures $clear [changed $clear fast setup_worst_ps 398.9996]
} none

test slow_as_other_corner_worst_setup_falls_by_0.001 {
    judge_figures $clear_fast_lowest [changed $clear_fast_lowest slow setup_worst_ps 398.999]
} worse

test far_clear_corner_worst_setup_falls_by_0.001 {
    judge_figures $failing [changed $failing fast setup_worst_ps 3557.999]
} worse

test far_clear_corner_worst_setup_falls_by_0.01 {
    judge_figures $failing [changed $failing fast setup_worst_ps 3557.99]
} worse

test far_clear_corner_worst_setup_falls_to_just_above_the_margin {
    judge_figures $failing [changed $failing fast setup_worst_ps 10.5]
} worse

test other_corner_positive_worst_setup_falls_by_0.01 {
    judge_figures $clear [changed $clear fast setup_worst_ps 398.99]
} worse

test slow_as_other_corner_worst_setup_falls_by_0.01 {
    judge_figures $clear_fast_lowest [changed $clear_fast_lowest slow setup_worst_ps 398.99]
} worse

test slow_hold_worst_falls_by_1_above_the_margin {
    judge_figures $failing [changed $failing slow hold_worst_ps 20]
} worse

test other_corner_worst_hold_falls_by_0.001 {
    judge_figures $hold_clear [changed $hold_clear slow hold_worst_ps 53.656]
} worse

test other_corner_worst_hold_falls_to_just_above_the_margin {
    judge_figures $hold_clear [changed $hold_clear slow hold_worst_ps 10.6]
} worse

test other_corner_setup_tns_falls_by_0.001 {
    judge_figures $both_failing [changed $both_failing fast setup_tns_ps -180.001]
} worse

test gain_at_one_corner_does_not_pay_for_a_loss_at_another {
    judge_figures $clear [changed $clear slow setup_worst_ps 160 fast setup_worst_ps 398.999]
} worse

test every_corner_rises {
    judge_figures $clear [changed $clear slow setup_worst_ps 152.001 fast setup_worst_ps 420 fast hold_worst_ps 6.001]
} none

test losses_at_two_corners_give_two_reasons {
    llength [gridpatch::timing::worse_figures $clear [changed $clear slow setup_worst_ps 151.999 fast hold_worst_ps 5.999]]
} 2

# The estimate screen in a session
#
# The method case is timed at its two corners and the start is then moved by
# hand: a start figure 0.001 ps above the session's is a loss of 0.001 ps.

set screen_figures {}
set screen_slacks {}
set screen_pin ""

proc screen {margin_ps args} {
    set gridpatch::timing::figures_start $::screen_figures
    set gridpatch::timing::start $::screen_slacks
    foreach {corner key value} $args {
        if {$corner eq "endpoint"} {
            dict set gridpatch::timing::start $::screen_pin $value
        } else {
            dict set gridpatch::timing::figures_start $corner $key $value
        }
    }
    llength [gridpatch::timing::verdict $margin_ps]
}

proc above {corner key step} {
    expr {[dict get $::screen_figures $corner $key] + $step}
}

test screen_setup {
    harness::load asap7_method
    gridpatch::timing::load [harness::case_file asap7_method views]
    set screen_figures [gridpatch::timing::snapshot]
    set screen_slacks $gridpatch::timing::start
    set lowest inf
    dict for {pin pair} $screen_slacks {
        set setup [lindex $pair 0]
        if {$setup ne "Inf" && ($lowest eq "inf" || $setup < $lowest)} {
            set lowest $setup
            set screen_pin $pin
        }
    }
    set setups [lmap corner {slow fast} { dict get $screen_figures $corner setup_worst_ps }]
    set holds [lmap corner {slow fast} { dict get $screen_figures $corner hold_worst_ps }]
    list [expr {[lindex $setups 1] > [lindex $setups 0]}] [expr {[lindex $holds 0] > [lindex $holds 1]}] \
        [expr {$screen_pin ne ""}]
} {1 1 1}

test screen_start_against_itself {
    screen 3.0
} 0

test screen_other_corner_worst_setup_falls_by_0.001 {
    screen 3.0 fast setup_worst_ps [above fast setup_worst_ps 0.001]
} 1

test screen_other_corner_worst_setup_falls_under_eps {
    screen 3.0 fast setup_worst_ps [above fast setup_worst_ps 0.0004]
} 0

test screen_other_corner_worst_hold_falls_by_0.001 {
    screen 3.0 slow hold_worst_ps [above slow hold_worst_ps 0.001]
} 1

test screen_setup_tns_falls_by_0.001 {
    screen 3.0 slow setup_tns_ps [above slow setup_tns_ps 0.001]
} 1

test screen_endpoint_that_met_the_margin_falls_below_it {
    set setup [lindex [dict get $screen_slacks $screen_pin] 0]
    screen [expr {$setup + 1}] endpoint - [list [expr {$setup + 2}] [lindex [dict get $screen_slacks $screen_pin] 1]]
} 1

test screen_endpoint_under_the_margin_may_lose_slack {
    set setup [lindex [dict get $screen_slacks $screen_pin] 0]
    screen [expr {$setup + 1}] endpoint - [list [expr {$setup + 0.5}] [lindex [dict get $screen_slacks $screen_pin] 1]]
} 0

harness::finish
