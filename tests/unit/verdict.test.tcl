# Timing verdict of a batch on corner figures given by hand

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start ""

set margin_ps 10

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

proc judge {start end} {
    set reasons [gridpatch::timing::worse_figures $start $end $::margin_ps]
    expr {[llength $reasons] ? "worse" : "none"}
}

# Slow corner failing, fast corner far clear

set failing [dict create \
    slow [corner -609 21 setup_tns_ps -41250] \
    fast [corner 3558 6]]

test nothing_changes_with_slow_failing {
    judge $failing $failing
} none

test fast_worst_falls_far_above_the_margin {
    judge $failing [changed $failing fast setup_worst_ps 3557.99]
} none

test fast_worst_falls_a_long_way_but_stays_above_the_margin {
    judge $failing [changed $failing fast setup_worst_ps 10.5]
} none

test fast_worst_falls_below_the_margin {
    judge $failing [changed $failing fast setup_worst_ps 9.99]
} worse

test slow_setup_wns_falls {
    judge $failing [changed $failing slow setup_wns_ps -610 slow setup_worst_ps -610 slow setup_tns_ps -41251]
} worse

test slow_setup_tns_falls_with_wns_unchanged {
    judge $failing [changed $failing slow setup_tns_ps -41260]
} worse

test slow_hold_worst_falls_above_the_margin {
    judge $failing [changed $failing slow hold_worst_ps 20]
} none

test fast_hold_worst_falls_while_positive {
    judge $failing [changed $failing fast hold_worst_ps 5.5]
} worse

test slow_worst_and_tns_change_under_eps {
    judge $failing [changed $failing slow setup_wns_ps -609.0004 slow setup_worst_ps -609.0004 \
        slow setup_tns_ps -41250.0004]
} none

test hold_worst_changes_under_eps {
    judge $failing [changed $failing slow hold_worst_ps 20.9996 fast hold_worst_ps 5.9996]
} none

test every_figure_improves {
    judge $failing [dict create \
        slow [corner -580 24 setup_tns_ps -39000] \
        fast [corner 3600 8]]
} none

# Both corners positive
#
# The lowest corner carries sign-off's slack, so its worst path may not fall
# at all. Below, the lowest corner is named slow and then fast, so the verdict
# must find it from the figures and not from the name. Here fast also has the
# lower hold slack, within the margin.

set clear [dict create \
    slow [corner 152 21] \
    fast [corner 399 6]]

set clear_fast_lowest [dict create \
    fast [corner 152 6] \
    slow [corner 399 21]]

test nothing_changes_with_both_clear {
    judge $clear $clear
} none

test lowest_corner_positive_worst_falls_by_0.01 {
    judge $clear [changed $clear slow setup_worst_ps 151.99]
} worse

test other_corner_worst_falls_by_0.01 {
    judge $clear [changed $clear fast setup_worst_ps 398.99]
} none

test lowest_corner_positive_worst_falls_by_0.001 {
    judge $clear [changed $clear slow setup_worst_ps 151.999]
} worse

test lowest_corner_positive_worst_falls_under_eps {
    judge $clear [changed $clear slow setup_worst_ps 151.9996]
} none

test fast_as_lowest_corner_worst_falls_by_0.01 {
    judge $clear_fast_lowest [changed $clear_fast_lowest fast setup_worst_ps 151.99]
} worse

test slow_as_other_corner_worst_falls_by_0.01 {
    judge $clear_fast_lowest [changed $clear_fast_lowest slow setup_worst_ps 398.99]
} none

test other_corner_worst_falls_below_the_margin {
    judge $clear [changed $clear fast setup_worst_ps 9.5]
} worse

test hold_worst_falls_with_setup_clear {
    judge $clear [changed $clear fast hold_worst_ps 5]
} worse

# Hold clear of the margin at both corners
#
# Sign-off's hold figure is the lowest worst hold slack over the corners. It
# lies at fast, while slow has the lower setup slack, so each figure must find
# its own lowest corner. Slow's hold is held to the margin only.

set hold_clear [dict create \
    slow [corner 152 53.657] \
    fast [corner 399 10.504]]

test nothing_changes_with_hold_clear {
    judge $hold_clear $hold_clear
} none

test lowest_hold_corner_worst_falls_by_0.001 {
    judge $hold_clear [changed $hold_clear fast hold_worst_ps 10.503]
} worse

test lowest_hold_corner_worst_falls_under_eps {
    judge $hold_clear [changed $hold_clear fast hold_worst_ps 10.5036]
} none

test other_hold_corner_worst_falls_by_0.001 {
    judge $hold_clear [changed $hold_clear slow hold_worst_ps 53.656]
} none

test other_hold_corner_worst_falls_a_long_way_but_stays_above_the_margin {
    judge $hold_clear [changed $hold_clear slow hold_worst_ps 10.6]
} none

test other_hold_corner_worst_falls_below_the_margin {
    judge $hold_clear [changed $hold_clear slow hold_worst_ps 9.99]
} worse

# Both corners failing setup, fast with hold failing too

set both_failing [dict create \
    slow [corner -609 21 setup_tns_ps -41250] \
    fast [corner -35 -3 setup_tns_ps -180]]

test nothing_changes_with_both_failing {
    judge $both_failing $both_failing
} none

test fast_setup_wns_falls {
    judge $both_failing [changed $both_failing fast setup_wns_ps -36 fast setup_worst_ps -36 fast setup_tns_ps -181]
} worse

test fast_setup_tns_falls_with_wns_unchanged {
    judge $both_failing [changed $both_failing fast setup_tns_ps -190]
} worse

test fast_hold_wns_falls {
    judge $both_failing [changed $both_failing fast hold_wns_ps -4 fast hold_worst_ps -4]
} worse

test fast_figures_change_under_eps {
    judge $both_failing [changed $both_failing fast setup_wns_ps -35.0004 fast setup_worst_ps -35.0004 \
        fast setup_tns_ps -180.0004 fast hold_wns_ps -3.0004 fast hold_worst_ps -3.0004]
} none

harness::finish
