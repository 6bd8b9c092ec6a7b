# Hot spots a round, the rail verdict, the end of the work and its guard

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib method.tcl]
harness::start asap7_method

set settings {spots_per_round 3 spot_apart_windows 4 reserve_window_um 5.4 spot_candidates 48}
set rails {VDD {target 0.020} VSS {target 0.020}}

# A hot spot of one 0.54 um tile with its lower left corner at X, Y um,
# its worst drop NOW in volts, and any fields given
proc spot {net x y now args} {
    set box [list [harness::dbu $x] [harness::dbu $y] [harness::dbu [expr {$x + 0.54}]] [harness::dbu [expr {$y + 0.54}]]]
    set record [gridpatch::hotspots::begin [gridpatch::hotspots::make $net {} $box $now {}] open]
    dict set record instances {}
    dict merge $record $args
}

proc picked {spots {single {}}} {
    set gridpatch::job::spots $spots
    lsort -integer [gridpatch::job::pick_spots $::rails $::settings $single]
}

test work_setup {
    gridpatch::kit::load [harness::kit_file asap7]
    gridpatch::tech::build
    list [harness::dbu 5.4] [expr {4 * 5.4}]
} {5400 21.6}

# Hot spots a rail
#
# Four reserve windows are 21.6 um. The hot spots of a rail below lie 30 um
# apart unless a test says otherwise.

test picks_the_three_worst_of_a_rail {
    picked [list [spot VDD 0 0 0.027] [spot VDD 30 0 0.030] [spot VDD 60 0 0.026] \
        [spot VDD 90 0 0.029] [spot VDD 120 0 0.028]]
} {1 3 4}

test picks_up_to_three_on_each_rail {
    picked [list [spot VDD 0 0 0.030] [spot VDD 30 0 0.029] [spot VDD 60 0 0.028] [spot VDD 90 0 0.027] \
        [spot VSS 0 30 0.025] [spot VSS 30 30 0.024] [spot VSS 60 30 0.023] [spot VSS 90 30 0.022]]
} {0 1 2 4 5 6}

test skips_a_hot_spot_within_four_windows_of_one_taken {
    picked [list [spot VDD 0 0 0.030] [spot VDD 10 0 0.029] [spot VDD 40 0 0.028] [spot VDD 80 0 0.027]]
} {0 2 3}

test skips_a_hot_spot_within_four_windows_above_one_taken {
    picked [list [spot VDD 0 0 0.030] [spot VDD 0 12 0.029] [spot VDD 0 40 0.028]]
} {0 2}

# The hot spot at 10 um is skipped, so it keeps nothing away; the one at
# 25 um is 24.46 um clear of the first.
test skipped_hot_spot_keeps_no_other_away {
    picked [list [spot VDD 0 0 0.030] [spot VDD 10 0 0.029] [spot VDD 25 0 0.028]]
} {0 2}

test rails_keep_apart_on_their_own {
    picked [list [spot VDD 0 0 0.030] [spot VSS 3 0 0.029] [spot VDD 40 0 0.028] [spot VSS 43 0 0.027]]
} {0 1 2 3}

test single_rail_takes_one_hot_spot {
    picked [list [spot VDD 0 0 0.030] [spot VDD 30 0 0.029] [spot VDD 60 0 0.028] \
        [spot VSS 0 30 0.025] [spot VSS 30 30 0.024]] {VDD 1}
} {0 3 4}

test single_rail_takes_its_worst {
    picked [list [spot VDD 0 0 0.027] [spot VDD 30 0 0.030] [spot VDD 60 0 0.028]] {VDD 1}
} 1

test never_picks_a_hot_spot_at_its_target {
    picked [list [spot VDD 0 0 0.020] [spot VDD 30 0 0.0199] [spot VDD 60 0 0.0201]]
} 2

test never_picks_a_hot_spot_left_alone {
    picked [list [spot VDD 0 0 0.030 status left reason no_track] [spot VDD 30 0 0.029]]
} 1

test picks_a_hot_spot_one_candidate_short_of_the_count {
    picked [list [spot VDD 0 0 0.030 judged 47] [spot VDD 30 0 0.029]]
} {0 1}

test never_picks_a_hot_spot_with_its_candidates_spent {
    picked [list [spot VDD 0 0 0.030 judged 48] [spot VDD 30 0 0.029]]
} 1

test hot_spot_with_its_candidates_spent_is_exhausted {
    picked [list [spot VDD 0 0 0.030 judged 48] [spot VDD 30 0 0.029 judged 12]]
    lmap record $gridpatch::job::spots { gridpatch::hotspots::has $record exhausted }
} {1 0}

# Why the work ended
#
# Each hot spot says why it is still above its target: the round count ran
# out, its own candidate count ran out, or the reason most of its candidates
# were turned down for. A patched one says so too, and says nothing once it
# meets the target.

proc left_as {spots stop} {
    set gridpatch::job::spots $spots
    gridpatch::job::leave_spots $::rails $stop
    lmap record $gridpatch::job::spots {
        list [gridpatch::hotspots::field $record status] [gridpatch::hotspots::field $record reason ""]
    }
}

set turned_down {protected 30 no_track 4 slack 2}

test rounds_spent_leave_an_open_hot_spot_with_round_limit {
    left_as [list [spot VDD 0 0 0.030]] rounds
} {{left round_limit}}

test candidates_spent_give_candidate_limit {
    set gridpatch::job::spots [list [spot VDD 0 0 0.030 judged 48 reasons $turned_down]]
    gridpatch::job::pick_spots $rails $settings {}
    left_as $gridpatch::job::spots rounds
} {{left candidate_limit}}

test candidates_spent_give_candidate_limit_when_done {
    set gridpatch::job::spots [list [spot VDD 0 0 0.030 judged 48 reasons $turned_down]]
    gridpatch::job::pick_spots $rails $settings {}
    left_as $gridpatch::job::spots done
} {{left candidate_limit}}

test no_candidate_left_gives_the_main_reason {
    left_as [list [spot VDD 0 0 0.030 exhausted 1 reasons $turned_down]] done
} {{left protected}}

test open_hot_spot_at_its_target_is_at_target {
    left_as [list [spot VDD 0 0 0.020] [spot VDD 30 0 0.015]] rounds
} {{left at_target} {left at_target}}

test patched_hot_spot_above_its_target_gets_round_limit {
    left_as [list [spot VDD 0 0 0.025 status patched straps 2 vias 4]] rounds
} {{patched round_limit}}

test patched_hot_spot_above_its_target_gets_the_main_reason {
    left_as [list [spot VDD 0 0 0.025 status patched straps 2 vias 4 exhausted 1 reasons {port_reference 5 clock 2}]] done
} {{patched port_reference}}

test patched_hot_spot_at_its_target_has_no_reason {
    left_as [list [spot VDD 0 0 0.019 status patched straps 2 vias 4]] rounds
} {{patched {}}}

# The rail's verdict on a round of two batches
#
# Seven counted cells on VDD. The first hot spot is c1 and c2, the second c3
# and c4. c5 met the target of 22.5 mV, c7 is above it and in no hot spot.

set rail_start {c1 0.030 c2 0.028 c3 0.027 c4 0.026 c5 0.020 c6 0.010 c7 0.029}

proc rail_round {after} {
    set run [dict create single {}]
    set state [dict create VDD [dict create names [dict keys $::rail_start] drops $::rail_start worst 0.030 \
        start 0.030 target 0.0225 limit 0.0225 em {}]]
    set gridpatch::job::spots [list [spot VDD 0 0 0.030 instances {c1 c2}] [spot VDD 30 0 0.027 instances {c3 c4}]]
    set saved $gridpatch::solver::limits
    set gridpatch::solver::limits {}
    try {
        set verdicts [gridpatch::job::rail_verdicts VDD {0 1} $after "" state]
    } finally {
        set gridpatch::solver::limits $saved
    }
    set kept {}
    foreach index {0 1} { lappend kept [lrange [dict get $verdicts $index] 0 1] }
    list $kept [dict exists $run single VDD]
}

test rail_round_batch_without_gain_goes_and_the_other_stays {
    rail_round {c1 0.021 c2 0.020 c3 0.027 c4 0.026 c5 0.020 c6 0.010 c7 0.029}
} {{{1 {}} {0 no_gain}} 0}

test rail_round_worst_rose_takes_out_both {
    lindex [rail_round {c1 0.021 c2 0.020 c3 0.024 c4 0.023 c5 0.020 c6 0.010 c7 0.031}] 0
} {{0 worst_rose} {0 worst_rose}}

test rail_round_worst_rose_makes_the_rail_single {
    lindex [rail_round {c1 0.021 c2 0.020 c3 0.024 c4 0.023 c5 0.020 c6 0.010 c7 0.031}] 1
} 1

# c5 met the target and rises above it and above both hot spots' new worst
test rail_round_met_pin_over_the_target_takes_out_both {
    set result [rail_round {c1 0.021 c2 0.020 c3 0.024 c4 0.023 c5 0.026 c6 0.010 c7 0.029}]
    list [lmap verdict [lindex $result 0] { lindex $verdict 0 }] [lindex $result 1]
} {{0 0} 1}

test rail_round_breach_with_a_batch_without_gain_takes_out_both {
    set result [rail_round {c1 0.021 c2 0.020 c3 0.027 c4 0.026 c5 0.020 c6 0.010 c7 0.031}]
    list [lmap verdict [lindex $result 0] { lindex $verdict 0 }] [lindex $result 1]
} {{0 0} 1}

# Wall-clock guard

test guard_passes_within_its_limit {
    set gridpatch::job::started [expr {[clock milliseconds] - 10000}]
    list [catch { gridpatch::job::guard 60 "before round 2" } message] $message
} {0 {}}

test guard_fails_past_its_limit_and_names_the_step {
    set gridpatch::job::started [expr {[clock milliseconds] - 10000}]
    set code [catch { gridpatch::job::guard 5 "before round 2" } message]
    list $code [string match "*before round 2*" $message]
} {1 1}

# Whole runs on the method case
#
# Each run is a child, one after the other. The guard run fails on a limit
# of 0.6 s, which the start alone passes. The two plain runs stop after
# one round that the final check judges, which keeps metal on this case.

set run_settings {max_batches 2 verify_rounds 0 checker_processes 1}

proc whole_run {name settings} {
    set out [harness::scratch $name]
    harness::child asap7_method [string map [list @OPTIONS@ [list [method::options $out -settings $settings]]] {
        set before [harness::snapshot]
        set code [catch { gridpatch::run {*}@OPTIONS@ } message]
        list code $code message $message same [expr {[harness::snapshot] eq $before}]
    }]
}

proc hot_spot_rows {name} {
    set path [harness::scratch $name hotspots.tsv]
    if {![file exists $path]} { error "no hot-spot record $path" }
    harness::read_table $path
}

set guard_run [whole_run guard [dict merge $run_settings {time_limit_min 0.01}]]

test guarded_run_fails {
    dict get $guard_run code
} 1

test guarded_run_message_names_the_step {
    regexp {round [0-9]+|final} [dict get $guard_run message]
} 1

test guarded_run_leaves_the_design_as_it_was {
    dict get $guard_run same
} 1

test guarded_run_records_every_hot_spot_as_failed {
    set rows [hot_spot_rows guard]
    list [expr {[llength $rows] > 0}] [lsort -unique [lmap row $rows { dict get $row reason }]]
} {1 failed}

# Two judged rounds and one candidate a hot spot. The worst hot spot of each
# rail spends its count in the first round. Two rounds of at most three hot
# spots a rail reach twelve at most, so a hot spot ranked below that and
# still above its target waited for a round that never came.

set counted_run [whole_run counted {max_rounds 2 spot_candidates 1 max_batches 200 checker_processes 1}]

proc summary_value {name key} {
    foreach row [harness::read_table [harness::scratch $name summary.tsv]] {
        if {[dict get $row key] eq $key} { return [dict get $row value] }
    }
    error "no $key in the summary of $name"
}

test counted_run_completes {
    if {[dict get $counted_run code] != 0} { return "code [dict get $counted_run code]: [dict get $counted_run message]" }
    return completed
} completed

test counted_run_judges_at_most_two_rounds {
    set rounds [summary_value counted round_checks]
    list [expr {$rounds >= 1}] [expr {$rounds <= 2}]
} {1 1}

test counted_run_worst_hot_spots_spend_their_candidates {
    lmap row [lrange [hot_spot_rows counted] 0 1] { list [dict get $row rank] [dict get $row reason] }
} {{1 candidate_limit} {2 candidate_limit}}

test counted_run_later_hot_spots_wait_for_rounds {
    set reasons {}
    foreach row [hot_spot_rows counted] {
        set target [summary_value counted target_mv_[dict get $row net]]
        if {[dict get $row rank] <= 12 || [dict get $row end_mv] <= $target} continue
        lappend reasons [dict get $row reason]
    }
    list [expr {[llength $reasons] > 0}] [lsort -unique $reasons]
} {1 round_limit}

set first_run [whole_run first $run_settings]
set second_run [whole_run second $run_settings]

test same_inputs_runs_complete {
    list [dict get $first_run code] [dict get $second_run code]
} {0 0}

test same_inputs_premise_change_list_holds_shapes {
    expr {[llength [method::commands [harness::scratch first changes.tcl]]] > 0}
} 1

test same_inputs_give_identical_change_lists {
    string equal [harness::sha256_file [harness::scratch first changes.tcl]] \
        [harness::sha256_file [harness::scratch second changes.tcl]]
} 1

harness::finish
