# Final timing repair and the run's time budget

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

# Straps blamed for the growth
#
# The case's data nets are routed on M2 and M3, and the clock reaches its
# port on M4. long_n5 runs along M2 at y 10.296 um from x 16.3 to 20.8 um and
# climbs M3 at x 20.808 um; long_n6 climbs M3 at x 20.916 um from y 11.8 um.

set kit_values {}

test culprits_setup {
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

set grown_n5 {slow {long_n5 2.5} fast {long_n5 1.5}}
set path {long_n4 long_n5 long_n6 clk}

proc named {units grown nets} {
    lassign [gridpatch::repair::culprits $units $grown $nets] indices reasons
    lsort -integer $indices
}

proc reason {unit grown nets} {
    lassign [gridpatch::repair::culprits [list $unit] $grown $nets] indices reasons
    if {![dict exists $reasons 0]} { return "unit not named" }
    set reason [dict get $reasons 0]
    list [dict get $reason net] [format %.3f [dict get $reason delta]] [dict get $reason layer] \
        [lsort [dict get $reason nets]]
}

proc box_of {unit {record 0}} {
    lrange [lindex [dict get $unit records] $record] 2 5
}

# Premises, read from the database rather than the index

test premise_units_over_long_n5 {
    list [repair::net_layers_near long_n5 [box_of $over_m3] 0] \
        [repair::net_layers_near long_n5 [box_of $over_m2] 0] \
        [repair::net_layers_near long_n5 [box_of $three_away] 1000] \
        [repair::net_layers_near long_n6 [box_of $over_m3] 0] \
        [repair::net_layers_near long_n5 [box_of $over_both 1] 0] \
        [repair::net_layers_near long_n6 [box_of $over_both 1] 0]
} {M3 M2 M2 {} {} M3}

test premise_units_beside_the_clock {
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

# Named

test culprit_over_a_wire_one_layer_down {
    list [named [list $over_m3] $grown_n5 $path] [reason $over_m3 $grown_n5 $path]
} {0 {long_n5 2.500 M3 long_n5}}

test culprit_over_a_wire_two_layers_down {
    list [named [list $over_m2] $grown_n5 $path] [reason $over_m2 $grown_n5 $path]
} {0 {long_n5 2.500 M2 long_n5}}

test culprit_beside_the_grown_clock_on_its_layer {
    set grown {slow {clk 4.0}}
    list [named [list $beside_clock] $grown $path] [reason $beside_clock $grown $path]
} {0 {clk 4.000 M4 clk}}

test culprit_names_the_largest_growth {
    reason $over_both {slow {long_n5 1.0 long_n6 3.0} fast {long_n5 1.2 long_n6 0.5}} $path
} {long_n6 3.000 M3 {long_n5 long_n6}}

# Not named

test no_culprit_three_layers_above_the_wire {
    named [list $three_away] $grown_n5 $path
} {}

test no_culprit_for_a_grown_net_off_the_paths {
    named [list $over_m3] $grown_n5 {long_n4 long_n6 clk}
} {}

test no_culprit_for_a_path_net_that_did_not_grow {
    named [list $over_m3] {slow {long_n6 2.0 long_n9 3.0}} $path
} {}

test no_culprit_beyond_the_calibrated_reach {
    named [list $far_from_clock] {slow {clk 4.0}} $path
} {}

test culprits_picks_exactly_the_units_in_reach {
    named [list $over_m3 $three_away $beside_clock $far_from_clock $over_m2] \
        {slow {long_n5 2.5 clk 4.0}} $path
} {0 2 4}

# Same-layer reach of a data net on a strap layer
#
# No data net of the case is routed above M3, so a wire of long_n9 is filed
# into the index on M6, away from every other shape of the net. The unit
# beside it leaves 96 nm, a calibrated gap at its width, the far one 600 nm.

set m6_wire [gridpatch::index::add {0 M6 4000 20000 9000 20032 signal long_n9 route}]
set beside_m6 [repair::unit M6 {4000 20128 9000 20288}]
set far_m6 [repair::unit M6 {4000 20632 9000 20792}]

test culprit_beside_a_data_wire_on_a_strap_layer {
    list [named [list $beside_m6 $far_m6] {slow {long_n9 2.0}} {long_n9}] \
        [reason $beside_m6 {slow {long_n9 2.0}} {long_n9}]
} {0 {long_n9 2.000 M6 long_n9}}

# From two extractions to the straps

test grown_nets_lead_to_the_strap_over_them {
    set start [repair::spef "1 PF" {{long_n5 0.002} {long_n6 0.003} {clk 0.010}}]
    set end [repair::spef "1 PF" {{long_n5 0.0045} {long_n6 0.0031} {clk 0.010}}]
    set grown [gridpatch::repair::grown [list slow $start] [list slow $end] 0.5]
    named [list $three_away $over_m3 $over_m2] $grown $path
} {1 2}

# Nets of the worst paths

test path_nets_cover_data_and_clock {
    set paths [gridpatch::repair::path_nets {long_dst/D a0_dst/D}]
    set long [dict get $paths long_dst/D]
    set short [dict get $paths a0_dst/D]
    set wanted clk
    for {set stage 0} {$stage <= 14} {incr stage} { lappend wanted long_n$stage }
    set missing [lmap name $wanted { if {$name in $long} continue; set name }]
    set strays [lsearch -all -inline -regexp $long {^(a[0-9]|b[0-9]|c[0-9]|long_fb)}]
    set short_missing [lmap name {clk a0_n0 a0_n1 a0_n2 a0_n3 a0_n4} { if {$name in $short} continue; set name }]
    set short_strays [lsearch -all -inline -glob $short long_*]
    list $missing $strays $short_missing $short_strays
} {{} {} {} {}}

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

test budget_run_completes {
    if {$budget eq ""} { return "no run" }
    if {[dict get $budget code] != 0} { return "code [dict get $budget code]: [dict get $budget message]" }
    return completed
} completed

test budget_run_leaves_end_reports {
    lmap file {rails_end/rails.rpt rails_end/shorts.tsv rails_end/opens.tsv summary.tsv gridpatch.log} {
        file exists [file join $budget_out $file]
    }
} {1 1 1 1 1}

harness::finish
