# Growth between two extractions and the run's time budget

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib repair.tcl]
source [harness::repo tests lib method.tcl]
harness::start asap7_method

# Growth as sorted {CORNER NET fF} triples, so a corner with nothing grown
# reads the same whether it is listed empty or left out
proc growth {start end {threshold 0.5}} {
    set found {}
    dict for {corner nets} [repair::rounded [gridpatch::repair::grown $start $end $threshold]] {
        foreach {name value} $nets { lappend found [list $corner $name $value] }
    }
    lsort $found
}

proc bad_end {text} {
    set start [repair::spef "1 PF" {{n1 0.002}}]
    harness::refused { gridpatch::repair::grown [list slow $start] [list slow [repair::spef_file $text]] 0.5 }
}

# Growth between two extractions

set bracket {a\[3\]}

test grown_names_a_net_through_the_name_map {
    set start [repair::spef "1 PF" [list [list $bracket 0.002] {n1 0.0015} {n2 0.004}]]
    set end [repair::spef "1 PF" [list [list $bracket 0.0035] {n1 0.0015} {n2 0.004}]]
    growth [list slow $start] [list slow $end]
} {{slow {a[3]} 1.500}}

test grown_ignores_shrinkage_and_growth_under_the_threshold {
    set start [repair::spef "1 PF" [list {n1 0.002} {n2 0.004} [list $bracket 0.001]]]
    set end [repair::spef "1 PF" [list {n1 0.0023} {n2 0.002} [list $bracket 0.0019]]]
    growth [list slow $start] [list slow $end]
} {{slow {a[3]} 0.900}}

# Only growth beyond the threshold counts, so growth equal to it is left out.
test grown_threshold_is_exclusive {
    set start [repair::spef "1 FF" {{n1 2.0} {n2 2.0}}]
    set end [repair::spef "1 FF" {{n1 2.5} {n2 2.75}}]
    growth [list slow $start] [list slow $end]
} {{slow n2 0.750}}

test grown_honours_picofarads_against_femtofarads {
    set start [repair::spef "1 PF" {{n1 0.002} {n2 0.004}}]
    set end [repair::spef "1 FF" {{n1 3.5} {n2 4.1}}]
    growth [list slow $start] [list slow $end]
} {{slow n1 1.500}}

test grown_honours_a_unit_multiplier {
    set start [repair::spef "1 FF" {{n1 2.0}}]
    set end [repair::spef "10 FF" {{n1 0.35}}]
    growth [list slow $start] [list slow $end]
} {{slow n1 1.500}}

test grown_reads_names_written_in_full {
    set start [repair::spef "1 PF" [list [list $bracket 0.002] {n1 0.001}] 0]
    set end [repair::spef "1 PF" [list [list $bracket 0.003] {n1 0.001}] 0]
    growth [list slow $start] [list slow $end]
} {{slow {a[3]} 1.000}}

test grown_keeps_corners_apart {
    set start_slow [repair::spef "1 PF" {{n1 0.002} {n2 0.002}}]
    set end_slow [repair::spef "1 PF" {{n1 0.004} {n2 0.002}}]
    set start_fast [repair::spef "1 PF" {{n1 0.002} {n2 0.002}}]
    set end_fast [repair::spef "1 PF" {{n1 0.002} {n2 0.003}}]
    growth [list slow $start_slow fast $start_fast] [list slow $end_slow fast $end_fast]
} {{fast n2 1.000} {slow n1 2.000}}

# Bad files are errors, never an empty result

test grown_refuses_a_file_that_is_no_spef {
    bad_end "VERSION 5.8 ;\nDESIGN asap7_method ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n"
} refused

test grown_refuses_an_unknown_capacitance_unit {
    bad_end [string map {"*C_UNIT 1 PF" "*C_UNIT 1 XF"} [repair::spef_text "1 PF" {{n1 0.003}}]]
} refused

test grown_refuses_an_unmapped_net_number {
    set text [repair::spef_text "1 PF" {{n1 0.003}}]
    append text "*D_NET *77 0.001\n*CONN\n*I *2:Y O *D INVx1_ASAP7_75t_R\n*CAP\n1 *77:1 0.001\n*END\n"
    bad_end $text
} refused

test grown_refuses_a_spef_without_nets {
    set text [repair::spef_text "1 PF" {{n1 0.003}}]
    bad_end [string range $text 0 [expr {[string first "*D_NET" $text] - 1}]]
} refused

test grown_refuses_a_missing_file {
    set start [repair::spef "1 PF" {{n1 0.002}}]
    harness::refused { gridpatch::repair::grown [list slow $start] [list slow [harness::scratch no_such.spef]] 0.5 }
} refused

test grown_refuses_a_bad_start_file {
    set start [repair::spef_file [string map {"*C_UNIT 1 PF" "*C_UNIT 1 XF"} [repair::spef_text "1 PF" {{n1 0.002}}]]]
    set end [repair::spef "1 PF" {{n1 0.004}}]
    harness::refused { gridpatch::repair::grown [list slow $start] [list slow $end] 0.5 }
} refused

# Time budget
#
# One whole run on the method case under a two-minute limit and no batch
# cap, killed at 200 s. It must end within the limit and a minute, which is
# measured inside the child from the call of gridpatch::run.

set budget_out [harness::scratch budget]
set budget {}

test budget_run_ends_within_limit_and_a_minute {
    set budget [repair::timed_run [method::options $budget_out -settings {time_limit_min 2}] 200]
    set seconds [dict get $budget seconds]
    if {[dict get $budget code] eq "killed"} {
        return "killed: [dict get $budget message]"
    }
    expr {$seconds <= 180.0 ? "in time" : "took $seconds s"}
} {in time}

# The bound is work, so a run either ends its rounds within the limit or fails
# plainly at the guard, naming it, with its metal taken back and every hot
# spot recorded as failed.

test budget_run_completes_or_fails_at_its_guard {
    if {$budget eq ""} { return "no run" }
    if {[dict get $budget code] == 0} { return ok }
    if {[string match "*wall-clock guard*" [dict get $budget message]]} { return ok }
    return "code [dict get $budget code]: [dict get $budget message]"
} ok

test budget_run_leaves_its_records {
    if {$budget eq ""} { return "no run" }
    if {[dict get $budget code] == 0} {
        set found [lmap file {rails_end/rails.rpt rails_end/shorts.tsv rails_end/opens.tsv summary.tsv gridpatch.log} {
            file exists [file join $budget_out $file]
        }]
        return [expr {$found eq {1 1 1 1 1} ? "ok" : "completed with $found"}]
    }
    set summary [dict create]
    foreach row [harness::read_table [file join $budget_out summary.tsv]] {
        dict set summary [dict get $row key] [dict get $row value]
    }
    set reasons [lsort -unique [lmap row [harness::read_table [file join $budget_out hotspots.tsv]] { dict get $row reason }]]
    set found [list [dict get $summary status] [dict get $summary restored] $reasons [file exists [file join $budget_out changes.tcl]]]
    lset found 2 [lsearch -all -inline -not -exact [lindex $found 2] not_counted]
    expr {$found eq {failed yes failed 0} ? "ok" : "failed with $found"}
} ok

harness::finish
