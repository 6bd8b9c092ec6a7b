# Round checks by extraction, and the reach of the capacitance estimate

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib method.tcl]
source [harness::repo tests lib case.tcl]
source [harness::repo tests lib rounds.tcl]
harness::start ""

# Three whole runs on the method case, started first and side by side, since
# each takes minutes. The checked run has six batches, enough for a round
# that the extraction turns down and the retry after it. The unchecked one
# stops after its first round. The bisected run is the checked one with the
# naming stubbed.

set run_seconds 600
set checked [harness::scratch checked]
set unchecked [harness::scratch unchecked]
set bisected [harness::scratch bisected]
rounds::launch checked [method::options $checked -settings {max_batches 6}] $run_seconds
rounds::launch unchecked [method::options $unchecked -settings {max_batches 2 verify_rounds 0}] $run_seconds

# Naming is stubbed in the bisected run so that the bisection is reached.
# On this case every round that the extraction turns down names a strap
# beside the protected path's M1 wires, so the tool itself never takes the
# path where nothing is named. The stand-in names no strap by a grown net
# nor by a port budget's reference share, in the round check and in the
# final check alike.
set naming_stub {
    proc gridpatch::repair::name_straps {findings moves facts grown neighbours} {
        dict create
    }
    rename gridpatch::job::named gridpatch::job::judged_names
    proc gridpatch::job::named {units result findings spefs} {
        set answer [judged_names $units $result $findings $spefs]
        if {[dict size [lindex $answer 0]]} {
            log "naming stubbed: [dict size [lindex $answer 0]] straps named by a reference share are not barred"
        }
        lset answer 0 [dict create]
        return $answer
    }
}
rounds::launch bisected [method::options $bisected -settings {max_batches 6}] $run_seconds $naming_stub

# Reach of the estimate
#
# M7 straps over the columns of a block built here. The calibration is made
# once, while the runs go on.

set straps [rounds::reach_straps]

test reach_setup {
    rounds::reach_case
    set kit_values [gridpatch::kit::load [harness::kit_file asap7]]
    gridpatch::tech::build
    gridpatch::index::build
    gridpatch::timing::calibrate $kit_values [harness::scratch calibration]
    list [dict exists $gridpatch::timing::calibration M7] [gridpatch::index::count signal]
} {1 9}

test reach_strap_over_m4_with_m5_and_m6_empty {
    set loads [rounds::loads [dict get $straps open]]
    list [dict keys $loads] [expr {[lindex $loads 1] > 0}]
} {open_m4 1}

test reach_m6_supply_shape_over_the_crossing_shields_m4 {
    rounds::loads [dict get $straps shielded]
} {}

# The M4 wire under a signal shape is charged exactly as the open one.
proc charged_through {column between under} {
    set open [dict get [rounds::loads [dict get $::straps open]] open_m4]
    set loads [rounds::loads [dict get $::straps $column]]
    set charge [expr {[dict exists $loads $under] ? [dict get $loads $under] : "none"}]
    list [dict exists $loads $between] [expr {$charge eq $open ? "as open" : "$charge against $open"}]
}

test reach_m5_signal_between_still_charged {
    charged_through between_m5 between_m5 under_m5
} {1 {as open}}

test reach_m6_signal_between_still_charged {
    charged_through between_m6 between_m6 under_m6
} {1 {as open}}

# The column 6 strap covers half the length of M3 wire that the column 5
# strap covers, so it charges half as much.
test reach_m3_four_layers_under_by_length {
    set full [rounds::loads [dict get $straps full_m3]]
    set half [rounds::loads [dict get $straps half_m3]]
    set lengths [list [rounds::length_under full_m3 [dict get $straps full_m3]] \
        [rounds::length_under half_m3 [dict get $straps half_m3]]]
    if {[dict keys $full] ne "full_m3" || [dict keys $half] ne "half_m3"} {
        return "charged $full and $half"
    }
    set ratio [expr {[dict get $full full_m3] / [dict get $half half_m3]}]
    set expected [expr {double([lindex $lengths 0]) / [lindex $lengths 1]}]
    list [expr {[lindex $lengths 1] > 0}] [expr {abs($ratio - $expected) < 0.001 * $expected}]
} {1 1}

test reach_m2_five_layers_under_not_charged {
    rounds::loads [dict get $straps far_m2]
} {}

# The figures the specification gives for the ASAP7 rules: 0.0077 fF for
# each M4 crossing under a 0.288 um M7 strap, 0.035 fF for 10 um of M3
test reach_charges_match_the_documented_figures {
    set wide [lreplace [dict get $straps open] 2 4 4856 2000 5144]
    list [format %.4f [dict get [rounds::loads $wide] open_m4]] \
        [format %.3f [dict get [rounds::loads [dict get $straps full_m3]] full_m3]]
} {0.0077 0.035}

# The checked run

set checked_run [rounds::collect checked $run_seconds]
set messages {}
set summary {}
set round_list {}

test checked_run_completes {
    if {[dict get $checked_run code] != 0} { return "code [dict get $checked_run code]: [dict get $checked_run message]" }
    return completed
} completed

test checked_outputs_read {
    set messages [rounds::messages $checked]
    set summary [rounds::summary $checked]
    set round_list [rounds::rounds $messages]
    list [expr {[llength $messages] > 0}] [expr {[dict size $summary] > 0}]
} {1 1}

test checked_summary_counts_rounds {
    list [expr {[dict exists $summary round_checks] && [dict get $summary round_checks] >= 1}] \
        [dict exists $summary round_failures]
} {1 1}

# A log in which no round is found fails here, even where the summary
# counts none either.
test checked_summary_counts_agree_with_the_log {
    if {![llength $round_list]} { return "no round in the log" }
    list [dict get $summary round_checks] [dict get $summary round_failures]
} [list [llength $round_list] [llength [lsearch -all -inline -index 1 $round_list failed]]]

test checked_start_extraction_before_the_first_batch {
    set start [rounds::first $messages {start extraction: *}]
    set batch [rounds::first $messages {hot spot * committed*}]
    list [expr {$start >= 0}] [expr {$batch >= 0}] [expr {$start < $batch}]
} {1 1 1}

# The premise of the next two tests: the tool shapes that stand are those
# of the last round that passed, which kept all its batches, since every
# later round was turned down and the router's checker took nothing out.
test checked_last_passed_round_stands {
    set passed [lsearch -all -index 1 $round_list passed]
    if {![llength $passed]} { return "no round passed" }
    set last [lindex $passed end]
    set faults {}
    foreach batch [dict get [lindex $round_list $last] batches] {
        if {[dict get $batch outcome] ne "kept"} { lappend faults "batch [dict get $batch number] removed" }
    }
    foreach round [lrange $round_list $last+1 end] {
        foreach batch [dict get $round batches] {
            if {[dict get $batch outcome] ne "removed"} { lappend faults "batch [dict get $batch number] kept after it" }
        }
    }
    if {[rounds::first $messages {took out *}] >= 0} { lappend faults [lindex $messages [rounds::first $messages {took out *}]] }
    set faults
} {}

test checked_final_timing_is_the_last_round {
    list [expr {[rounds::first $messages {the last round's extraction saw exactly the shapes that stand*}] >= 0}] \
        [llength [lsearch -all -glob $messages {extraction after the edits (pass *}]]
} {1 0}

test checked_end_figures_are_the_last_passed_round {
    set passed [lsearch -all -inline -index 1 $round_list passed]
    set figures [dict get [lindex $passed end] figures]
    set faults {}
    dict for {corner values} $figures {
        dict for {key value} $values {
            if {![dict exists $summary extracted_end_${key}_$corner]} {
                lappend faults "no extracted_end_${key}_$corner"
            } elseif {[dict get $summary extracted_end_${key}_$corner] != $value} {
                lappend faults "$key $corner [dict get $summary extracted_end_${key}_$corner] against $value"
            }
        }
    }
    list [dict size $figures] $faults
} {2 {}}

test checked_end_figures_no_worse_than_start {
    rounds::worse_end $summary
} {}

# The end figures that the run writes must be those of its written design,
# extracted and judged again in a fresh process.
test checked_end_timing_equals_a_fresh_judge {
    rounds::end_against_fresh $checked [rounds::fresh_judge $checked [method::input views]]
} {}

test checked_passed_round_loses_nothing_to_timing_extracted {
    set faults {}
    foreach round $round_list {
        if {[dict get $round check] ne "passed"} continue
        foreach batch [dict get $round batches] {
            if {[dict get $batch reason] eq "timing_extracted"} { lappend faults [dict get $batch number] }
        }
    }
    set faults
} {}

test checked_passed_rounds_time_no_worse_than_start {
    set start [string range [lindex $messages [rounds::first $messages {start extraction: *}]] 18 end]
    set faults {}
    foreach round $round_list {
        if {[dict get $round check] ne "passed"} continue
        dict for {corner values} [dict get $round figures] {
            dict for {key value} $values {
                if {$value < [dict get $start $corner $key] - 0.001} { lappend faults "$key $corner $value" }
            }
        }
    }
    set faults
} {}

test checked_hotspot_reasons_are_known {
    set reasons {at_target no_track dead_end rules keepout clock slack reserve no_gain worst_rose
        timing_extracted timing_backout em protected port_reference round_limit candidate_limit not_counted}
    set faults {}
    foreach row [harness::read_table [file join $checked hotspots.tsv]] {
        if {[dict get $row action] eq "left" && [dict get $row reason] ni $reasons} {
            lappend faults "[dict get $row rank] [dict get $row reason]"
        }
    }
    set faults
} {}

# The bisected run
#
# Rounds turned down by the extraction that name no strap. Every batch of
# such a round goes and comes back at half its size.

set bisected_run [rounds::collect bisected $run_seconds]
set bisected_messages {}
set bisected_rounds {}

test bisected_run_completes {
    if {[dict get $bisected_run code] != 0} { return "code [dict get $bisected_run code]: [dict get $bisected_run message]" }
    return completed
} completed

test bisected_outputs_read {
    set bisected_messages [rounds::messages $bisected]
    set bisected_rounds [rounds::rounds $bisected_messages]
    list [expr {[llength $bisected_messages] > 0}] [expr {[llength $bisected_rounds] > 0}]
} {1 1}

test checked_a_round_fails_naming_no_strap {
    set found 0
    foreach round $bisected_rounds {
        if {[dict get $round check] eq "failed" && ![rounds::names_straps $round]} { incr found }
    }
    expr {$found > 0}
} 1

test checked_failed_round_naming_no_strap_loses_every_batch {
    set faults {}
    set batches 0
    foreach round $bisected_rounds {
        if {[dict get $round check] ne "failed" || [rounds::names_straps $round]} continue
        foreach batch [dict get $round batches] {
            incr batches
            if {[dict get $batch outcome] ne "removed" || [dict get $batch reason] ne "timing_extracted"} {
                lappend faults "batch [dict get $batch number] [dict get $batch outcome] [dict get $batch reason]"
            }
        }
    }
    list [expr {$batches > 0}] $faults
} {1 {}}

# A batch of several straps comes back at half its size, a single strap
# alone, and the hot spot's next attempt commits no more than that. Batches
# turned down just before the batch limit are not tried again.
test checked_turned_down_batch_retried_at_half_size {
    set faults {}
    set retries 0
    foreach round $bisected_rounds {
        if {[dict get $round check] ne "failed" || [rounds::names_straps $round]} continue
        foreach batch [dict get $round batches] {
            lassign [dict get $batch attempt] spot committed made
            set net [dict get $batch net]
            set wanted [expr {max(1, $made / 2)}]
            if {[dict get $batch next] != $wanted} {
                lappend faults "batch [dict get $batch number] of $made straps: next [dict get $batch next]"
            }
            set attempts [rounds::attempts $bisected_messages $net]
            set index [rounds::attempts_before $bisected_messages $net [dict get $batch number]]
            if {$index >= [llength $attempts]} {
                if {![rounds::stops_after $bisected_messages [dict get $batch number]]} {
                    lappend faults "batch [dict get $batch number] not tried again"
                }
                continue
            }
            lassign [lindex $attempts $index] again count
            incr retries
            if {$again ne $spot || $count > $wanted || $count < 1} {
                lappend faults "batch [dict get $batch number] at $spot tried again at $again with $count straps"
            }
        }
    }
    list [expr {$retries > 0}] $faults
} {1 {}}

# The unchecked run keeps the final extraction

set unchecked_run [rounds::collect unchecked $run_seconds]
set plain_messages {}
set plain_summary {}

test unchecked_run_completes {
    if {[dict get $unchecked_run code] != 0} { return "code [dict get $unchecked_run code]: [dict get $unchecked_run message]" }
    return completed
} completed

test unchecked_outputs_read {
    set plain_messages [rounds::messages $unchecked]
    set plain_summary [rounds::summary $unchecked]
    list [expr {[llength $plain_messages] > 0}] [expr {[dict size $plain_summary] > 0}]
} {1 1}

test unchecked_summary_has_no_round_keys {
    list [expr {[dict size $plain_summary] > 0}] [dict exists $plain_summary round_checks] \
        [dict exists $plain_summary round_failures]
} {1 0 0}

test unchecked_log_has_no_round_extraction {
    list [llength [lsearch -all -glob $plain_messages {round extraction*}]] \
        [llength [lsearch -all -glob $plain_messages {the round's extraction*}]] \
        [expr {[llength [lsearch -all -glob $plain_messages {hot spot * committed*}]] > 0}]
} {0 0 1}

test unchecked_final_extraction_after_the_batches {
    set last_batch [lindex [lsearch -all -glob $plain_messages {batch * on *}] end]
    set start [rounds::first $plain_messages {start extraction: *}]
    set pass [rounds::first $plain_messages {extraction after the edits (pass 1)*}]
    list [expr {$last_batch >= 0}] [expr {$start > $last_batch}] [expr {$pass > $start}]
} {1 1 1}

test unchecked_end_figures_no_worse_than_start {
    rounds::worse_end $plain_summary
} {}

test unchecked_end_timing_equals_a_fresh_judge {
    rounds::end_against_fresh $unchecked [rounds::fresh_judge $unchecked [method::input views]]
} {}

harness::finish
