# The whole run on a small routed block, and what it must never leave behind

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib method.tcl]
harness::start asap7_method

set out [harness::scratch run]
set database [method::input odb]

# Track reserve at its edge
#
# A 0.16 um M6 strap centred on the track at y 13.968 um takes that track
# and two on each side (wide-wire spacing 0.072 um). Signal wires are filed
# into the index on every other M6 track of its 5.4 um window, leaving
# free the strap's five and the given number more. The specification lets
# the strap in while a quarter of the window's free tracks stay free: 7
# free leave 2 (at least 1.75), 6 free leave 1 (below 1.5).
# The rule has no public command, so its own procedure is asked.

set reserve_strap {10000 13888 20000 14048}

proc fill_window {spare} {
    set centre 13968
    set ids {}
    set kept 0
    for {set track [expr {$centre - 42 * 64}]} {$track <= $centre + 42 * 64} {incr track 64} {
        if {abs($track - $centre) <= 128} continue
        if {$kept < $spare && abs($track - $centre) >= 1280} {
            incr kept
            continue
        }
        lappend ids [gridpatch::index::add [list 0 M6 10000 [expr {$track - 16}] 20000 [expr {$track + 16}] \
            signal fill route]]
    }
    return $ids
}

proc reserve_verdict {spare} {
    set ids [fill_window $spare]
    set settings [dict get $gridpatch::kit::current settings]
    try {
        set problem [gridpatch::candidates::reserve VDD M6 $::reserve_strap $settings]
    } finally {
        foreach id $ids { gridpatch::index::remove $id }
    }
    expr {$problem eq "" ? "allowed" : "refused"}
}

test reserve_setup {
    gridpatch::kit::load [harness::kit_file asap7]
    gridpatch::tech::build
    gridpatch::index::build
    list [dict get $gridpatch::kit::current settings track_reserve] \
        [harness::verdict [gridpatch::rules::strap VDD M6 $reserve_strap]]
} {0.25 legal}

test reserve_allows_strap_in_empty_window {
    reserve_verdict 100
} allowed

test reserve_allows_strap_leaving_a_quarter {
    reserve_verdict 2
} allowed

test reserve_refuses_strap_leaving_less {
    reserve_verdict 1
} refused

test reserve_refuses_strap_taking_every_free_track {
    reserve_verdict 0
} refused

# The tool's own shapes count against the start's free tracks
#
# With 7 spare tracks the window has 12 free at the start, and a quarter of
# them (3) must stay free. Tool straps on 4 of the spare tracks leave 3 with
# this strap and are allowed; on 5 they leave 2 and are refused, although a
# count of what is free now (7, of which the strap leaves 2 against 1.75)
# would let it in. A gcell-long window is judged on its own, so start wires
# that fill the window over one gcell alone refuse the strap too.

proc spare_tracks {spare} {
    set centre 13968
    set found {}
    for {set track [expr {$centre - 42 * 64}]} {$track <= $centre + 42 * 64} {incr track 64} {
        if {abs($track - $centre) <= 128} continue
        if {[llength $found] < $spare && abs($track - $centre) >= 1280} { lappend found $track }
    }
    return $found
}

proc tool_reserve_verdict {spare used} {
    set ids [fill_window $spare]
    foreach track [lrange [spare_tracks $spare] 0 [expr {$used - 1}]] {
        lappend ids [gridpatch::index::add [list 0 M6 10000 [expr {$track - 16}] 20000 [expr {$track + 16}] \
            tool VDD earlier]]
    }
    set settings [dict get $gridpatch::kit::current settings]
    try {
        set problem [gridpatch::candidates::reserve VDD M6 $::reserve_strap $settings]
    } finally {
        foreach id $ids { gridpatch::index::remove $id }
    }
    expr {$problem eq "" ? "allowed" : "refused"}
}

test reserve_allows_tool_straps_leaving_a_quarter_of_the_start {
    tool_reserve_verdict 7 4
} allowed

test reserve_refuses_tool_straps_wearing_the_start_reserve_down {
    tool_reserve_verdict 7 5
} refused

test reserve_ignores_tool_straps_beyond_the_strap {
    set ids [fill_window 7]
    foreach track [spare_tracks 7] {
        lappend ids [gridpatch::index::add [list 0 M6 30000 [expr {$track - 16}] 40000 [expr {$track + 16}] \
            tool VDD earlier]]
    }
    set settings [dict get $gridpatch::kit::current settings]
    try {
        set problem [gridpatch::candidates::reserve VDD M6 $::reserve_strap $settings]
    } finally {
        foreach id $ids { gridpatch::index::remove $id }
    }
    expr {$problem eq "" ? "allowed" : "refused"}
} allowed

# A window beside the strap is judged too: with every track below the strap
# busy but one, and the tracks above it free, the window centred on the
# strap keeps plenty, while the one that ends at the strap's top track keeps
# one of six free tracks against the quarter's 1.5.
test reserve_judges_windows_beside_the_strap {
    set settings [dict get $gridpatch::kit::current settings]
    set centre 13968
    set ids {}
    for {set track [expr {$centre - 84 * 64}]} {$track <= $centre - 3 * 64} {incr track 64} {
        if {$track == $centre - 20 * 64} continue
        lappend ids [gridpatch::index::add [list 0 M6 10000 [expr {$track - 16}] 20000 [expr {$track + 16}] \
            signal fill route]]
    }
    try {
        set problem [gridpatch::candidates::reserve VDD M6 $::reserve_strap $settings]
    } finally {
        foreach id $ids { gridpatch::index::remove $id }
    }
    list [expr {$problem eq "" ? "allowed" : "refused"}] $problem
} {refused {6 of 85 tracks free at the start, 5 taken by the tool with this strap, 1 left below the 25% reserve}}

test reserve_judges_each_gcell_along_the_strap {
    set settings [dict get $gridpatch::kit::current settings]
    set gcell [gridpatch::tech::um2dbu [dict get $settings gcell_um]]
    set centre 13968
    set ids {}
    for {set track [expr {$centre - 42 * 64}]} {$track <= $centre + 42 * 64} {incr track 64} {
        if {abs($track - $centre) <= 128} continue
        lappend ids [gridpatch::index::add [list 0 M6 15000 [expr {$track - 16}] [expr {15000 + $gcell / 2}] \
            [expr {$track + 16}] signal fill route]]
    }
    try {
        set problem [gridpatch::candidates::reserve VDD M6 $::reserve_strap $settings]
    } finally {
        foreach id $ids { gridpatch::index::remove $id }
    }
    list [expr {$problem eq "" ? "allowed" : "refused"}] [string match "*free at the start*" $problem]
} {refused 1}

# Normal run

set start_hash [harness::sha256_file $database]

test run_completes {
    gridpatch::run {*}[method::options $out]
    return done
} done

test input_database_file_untouched {
    expr {[harness::sha256_file $database] eq $start_hash}
} 1

test outputs_written {
    lmap file {changes.tcl hotspots.tsv summary.tsv gridpatch.log rails_start/rails.rpt rails_end/rails.rpt
        rails_end/shorts.tsv rails_end/opens.tsv patched.odb patched.def} { file exists [file join $out $file] }
} {1 1 1 1 1 1 1 1 1 1}

test metal_was_added {
    expr {[llength [method::commands [file join $out changes.tcl]]] > 0}
} 1

test hotspot_table_columns {
    lindex [split [harness::read_text [file join $out hotspots.tsv]] \n] 0
} "rank\tnet\txlo\tylo\txhi\tyhi\ttiles\tstart_mv\tend_mv\tstraps\tvias\taction\treason\tdetail"

test hotspot_rows_are_consistent {
    set reasons {at_target no_track dead_end rules keepout clock slack reserve no_gain worst_rose
        timing_extracted timing_backout em protected port_reference round_limit candidate_limit not_counted}
    set faults {}
    set rank 0
    foreach row [harness::read_table [file join $out hotspots.tsv]] {
        incr rank
        if {[dict get $row rank] != $rank} { lappend faults "rank [dict get $row rank] at row $rank" }
        switch [dict get $row action] {
            patched {
                if {[dict get $row straps] + [dict get $row vias] == 0} { lappend faults "patched row $rank adds nothing" }
            }
            left {
                if {[dict get $row reason] ni $reasons} { lappend faults "row $rank reason [dict get $row reason]" }
                if {[dict get $row straps] + [dict get $row vias] != 0} { lappend faults "left row $rank keeps shapes" }
            }
            default { lappend faults "row $rank action [dict get $row action]" }
        }
    }
    list [expr {$rank > 0}] $faults
} {1 {}}

test end_rails_have_no_short_or_open {
    list [llength [harness::read_table [file join $out rails_end shorts.tsv]]] \
        [llength [harness::read_table [file join $out rails_end opens.tsv]]]
} {0 0}

# Drop, solved afresh by the same method that made the case's maps

test worst_drop_never_rises {
    set stem [harness::scratch end]
    method::solve [file join $out patched.odb] $stem
    set result {}
    foreach rail {VDD VSS} {
        set start [method::worst_drop [method::input $rail.voltage.csv] $rail]
        set end [method::worst_drop $stem.$rail.voltage.csv $rail]
        lappend result $rail [expr {$end <= $start + 1e-6}]
    }
    set result
} {VDD 1 VSS 1}

test worst_drop_falls_somewhere {
    set stem [harness::scratch end]
    set fell 0
    foreach rail {VDD VSS} {
        set start [method::worst_drop [method::input $rail.voltage.csv] $rail]
        set end [method::worst_drop $stem.$rail.voltage.csv $rail]
        if {$end < $start - 1e-4} { incr fell }
    }
    expr {$fell > 0}
} 1

test summary_end_drop_not_above_start {
    set values {}
    foreach row [split [string trim [harness::read_text [file join $out summary.tsv]]] \n] {
        set fields [split $row \t]
        if {[llength $fields] >= 2} { dict set values [lindex $fields 0] [lindex $fields 1] }
    }
    set result {}
    foreach rail {VDD VSS} {
        set start [lsearch -inline -all [dict keys $values] *start*]
        set end [lsearch -inline -all [dict keys $values] *end*]
        set start [lsearch -inline -glob $start *$rail*]
        set end [lsearch -inline -glob $end *$rail*]
        if {$start eq "" || $end eq ""} { error "summary.tsv has no start and end drop of $rail" }
        lappend result $rail [expr {[dict get $values $end] <= [dict get $values $start]}]
    }
    set result
} {VDD 1 VSS 1}

# R2: the long path crosses region A, where straps would load its nets. At
# its own extraction the patched block must time no worse than the start,
# figure by figure at sign-off's 0.001 ps.

proc worse_figures {start end names {floor {}}} {
    set faults {}
    foreach name $names {
        set before [format %.3f [dict get $start $name]]
        set after [format %.3f [dict get $end $name]]
        if {$after < $before} { lappend faults "$name $after ps against $before ps at the start" }
    }
    if {$floor ne ""} {
        set after [format %.3f [dict get $end endpoint]]
        if {$after < [format %.3f $floor]} { lappend faults "endpoint $after ps below the floor of $floor ps" }
    }
    return $faults
}

test long_path_slack_kept_at_slow_corner {
    set start [harness::child $database [method::timing_script $database slow]]
    set end [harness::child [file join $out patched.odb] [method::timing_script [file join $out patched.odb] slow]]
    set margin [harness::kit_setting [harness::kit_values asap7] timing_margin_ps]
    worse_figures $start $end {endpoint setup} [expr {min([dict get $start endpoint], $margin)}]
} {}

test hold_kept_at_fast_corner {
    set start [harness::child $database [method::timing_script $database fast]]
    set end [harness::child [file join $out patched.odb] [method::timing_script [file join $out patched.odb] fast]]
    worse_figures $start $end hold
} {}

# The change list of the run on a fresh copy

test run_list_replays_to_the_patched_supply {
    set list [file join $out changes.tcl]
    set patched [harness::child [file join $out patched.odb] { harness::supply_shapes }]
    set replayed [harness::child $method::case [string map [list @LIST@ $list @KIT@ [harness::kit_file asap7]] {
        gridpatch::kit::load @KIT@
        gridpatch::replay @LIST@ -kit @KIT@
        harness::supply_shapes
    }]]
    expr {$replayed eq $patched}
} 1

# Failure in mid-run: the third committed shape raises an error after it is
# made, so the run has live shapes of its own to remove.

test mid_run_failure_restores_the_start {
    set failed [harness::scratch failed]
    harness::child $method::case [string map [list @OPTIONS@ [list [method::options $failed]] @OUT@ $failed] {
        gridpatch::kit::load [harness::kit_file asap7]
        gridpatch::tech::build
        gridpatch::index::build
        set start [gridpatch::changes::fingerprint]
        set before [harness::snapshot]
        set ::commits 0
        foreach command {strap via} {
            rename ::gridpatch::edit::$command ::gridpatch::edit::${command}_unplanned
            proc ::gridpatch::edit::$command {args} [string map [list @COMMAND@ $command] {
                set id [::gridpatch::edit::@COMMAND@_unplanned {*}$args]
                if {[incr ::commits] == 3} { error "planted failure after commit $::commits" }
                return $id
            }]
        }
        set outcome [harness::refused { gridpatch::run {*}@OPTIONS@ }]
        list $outcome [expr {$::commits >= 3}] [expr {[harness::snapshot] eq $before}] \
            [expr {[gridpatch::changes::fingerprint] eq $start}] [gridpatch::edit::live] \
            [file exists @OUT@/changes.tcl] [file exists @OUT@/patched.odb]
    }]
} {refused 1 1 1 {} 0 0}

# The unedited rerun

test dry_run_commits_nothing {
    set dry [harness::scratch dry]
    harness::child $method::case [string map [list @OPTIONS@ [list [method::options $dry]] @OUT@ $dry] {
        source [harness::repo tests lib method.tcl]
        set before [harness::snapshot]
        gridpatch::run {*}@OPTIONS@ -dry
        set commands [expr {[file exists @OUT@/changes.tcl] ? [llength [method::commands @OUT@/changes.tcl]] : 0}]
        list [expr {[harness::snapshot] eq $before}] $commands
    }]
} {1 0}

harness::finish
