# What a failed run leaves behind, and the rails taken from the run's own inputs

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib method.tcl]
harness::start asap7_method

# Runs without timing views, so each failure comes in seconds
proc quick_options {out args} {
    method::options $out -views - -no_timing 1 -settings {max_batches 2} {*}$args
}

proc summary_of {out} {
    set values {}
    foreach row [harness::read_table [file join $out summary.tsv]] {
        dict set values [dict get $row key] [dict get $row value]
    }
    return $values
}

proc present {out names} {
    lmap name $names { file exists [file join $out $name] }
}

# Solver tolerance
#
# Every drop of the case's maps is made a fifth larger, so the start solve
# sits about 17% under the map, far past the kit's 2% tolerance. The run
# stops at step 2, before any edit.

proc scaled_map {rail factor path} {
    set rows {}
    foreach row [method::read_voltages [method::input $rail.voltage.csv]] {
        set volts [lindex $row 5]
        set drop [expr {$rail eq "VSS" ? $volts : 0.7 - $volts}]
        set drop [expr {$drop * $factor}]
        lset row 5 [format %.6f [expr {$rail eq "VSS" ? $drop : 0.7 - $drop}]]
        lappend rows $row
    }
    method::write_voltages $path $rows
    return $path
}

set tolerance_out [harness::scratch tolerance]
set before [harness::snapshot]

test tolerance_failure_is_refused {
    set maps [list VDD [scaled_map VDD 1.2 [harness::scratch VDD.scaled.csv]] \
        VSS [scaled_map VSS 1.2 [harness::scratch VSS.scaled.csv]]]
    harness::refused { gridpatch::run {*}[quick_options $tolerance_out -drop_map $maps] }
} refused

test tolerance_failure_leaves_the_design_as_it_was {
    list [expr {[harness::snapshot] eq $before}] [gridpatch::edit::live]
} {1 {}}

test tolerance_failure_keeps_its_evidence {
    present $tolerance_out {gridpatch.log summary.tsv hotspots.tsv rails_start/rails.rpt changes.tcl patched.odb patched.def}
} {1 1 1 1 0 0 0}

test tolerance_summary_says_why {
    set values [summary_of $tolerance_out]
    list [dict get $values status] [string match "*disagree on VDD*" [dict get $values error]] \
        [expr {[dict get $values solver_diff_pct_VDD] > [dict get $values solver_tolerance_pct]}] \
        [expr {[dict get $values map_mv_VDD] > [dict get $values start_mv_VDD]}]
} {failed 1 1 1}

test tolerance_hotspot_record_has_its_header {
    lindex [split [harness::read_text [file join $tolerance_out hotspots.tsv]] \n] 0
} "rank\tnet\txlo\tylo\txhi\tyhi\ttiles\tstart_mv\tend_mv\tstraps\tvias\taction\treason\tdetail"

test tolerance_log_names_the_error {
    string match "*error: gridpatch: the solver and the drop map disagree*" \
        [harness::read_text [file join $tolerance_out gridpatch.log]]
} 1

# A short of the tool's own making
#
# The end connectivity check is reached through a test hook: just before it
# runs, a VDD strap is committed exactly over a VSS M6 strap of the stock
# grid. The strap is a tool shape with its own change-list line, so the
# traced chain in rails_end/ must pass through it. The run has no reference
# database, so the stock strap reads as grid and only the tool's strap can
# be the suspect.

set short_out [harness::scratch short]
set short {}

test end_short_is_refused {
    set ::short [harness::child $method::case [string map [list @OPTIONS@ [list [quick_options $short_out]]] {
        source [harness::repo tests lib method.tcl]
        set before [harness::snapshot]
        set ::checks 0
        set ::planted {}
        foreach wire [[[ord::get_db_block] findNet VSS] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && $::planted eq {}} {
                    set ::planted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        rename ::gridpatch::connect::check ::gridpatch::connect::check_unplanted
        proc ::gridpatch::connect::check {args} {
            if {[incr ::checks] == 2} {
                gridpatch::edit::strap VDD M6 $::planted
            }
            ::gridpatch::connect::check_unplanted {*}$args
        }
        set outcome [harness::refused { gridpatch::run {*}@OPTIONS@ }]
        list outcome $outcome checks $::checks planted $::planted \
            unchanged [expr {[harness::snapshot] eq $before}] live [gridpatch::edit::live]
    }]]
    dict get $::short outcome
} refused

test end_short_leaves_the_design_as_it_was {
    list [dict get $short checks] [dict get $short unchanged] [dict get $short live]
} {2 1 {}}

test end_short_keeps_its_evidence {
    present $short_out {gridpatch.log summary.tsv hotspots.tsv rails_start/rails.rpt rails_end/rails.rpt
        rails_end/shorts.tsv rails_end/opens.tsv changes.tcl patched.odb patched.def}
} {1 1 1 1 1 1 1 0 0 0}

test end_short_row_names_both_rails {
    set found 0
    foreach row [harness::read_table [file join $short_out rails_end shorts.tsv]] {
        set nets [split [dict get $row nets] ,]
        if {"VDD" in $nets && "VSS" in $nets} { incr found }
    }
    expr {$found > 0}
} 1

# The planted strap appears in a traced chain with its change-list origin
test end_short_chain_holds_the_tool_strap {
    set rect [lmap value [dict get $short planted] { format %.3f [expr {$value / 1000.0}] }]
    set origins {}
    foreach line [split [harness::read_text [file join $short_out rails_end rails.rpt]] \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] < 9 || ![string is integer -strict [lindex $fields 0]]} continue
        if {[lindex $fields 1] eq "M6" && [lrange $fields 2 5] eq $rect && [lindex $fields 6] eq "VDD"} {
            lappend origins [lindex $fields 8]
        }
    }
    list [expr {[llength $origins] > 0}] [lsort -unique [lmap origin $origins { string match list:* $origin }]]
} {1 1}

test end_short_suspect_is_the_tool_strap {
    set rect [lmap value [dict get $short planted] { format %.3f [expr {$value / 1000.0}] }]
    set suspects {}
    set stock {}
    foreach line [split [harness::read_text [file join $short_out rails_end rails.rpt]] \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[lindex $fields 0] eq "Suspect:"} { lappend suspects [lrange $fields 1 end] }
        if {[string match "*<- net changes*" $line] && [lindex $fields 6] eq "VSS"} {
            lappend stock [lindex $fields 8]
        }
    }
    set named [lmap suspect $suspects { expr {[string match "VDD tool (list:*" $suspect] && [string match "*$rect" $suspect]} }]
    list [expr {[llength $suspects] > 0}] [lsort -unique $named] [lsort -unique $stock]
} {1 1 grid}

test end_short_summary_says_why {
    set values [summary_of $short_out]
    list [dict get $values status] [string match "*made 1 shorts*" [dict get $values error]] \
        [dict get $values restored] [dict exists $values start_mv_VDD] [dict exists $values end_mv_VSS]
} {failed 1 yes 1 1}

test end_short_hotspot_rows_show_nothing_kept {
    set faults {}
    set rows [harness::read_table [file join $short_out hotspots.tsv]]
    foreach row $rows {
        if {[dict get $row action] ne "left"} { lappend faults "rank [dict get $row rank] [dict get $row action]" }
        if {[dict get $row reason] ni {failed not_counted}} { lappend faults "rank [dict get $row rank] [dict get $row reason]" }
        if {[dict get $row straps] + [dict get $row vias] != 0} { lappend faults "rank [dict get $row rank] keeps shapes" }
        if {[dict get $row end_mv] ne [dict get $row start_mv]} { lappend faults "rank [dict get $row rank] end differs" }
    }
    list [expr {[llength $rows] > 0}] $faults
} {1 {}}

# Rails of the run
#
# The rails come from the drop map or -rails and are checked against the
# kit's kinds. A kit setting with no default for every kit stops the run.

test rail_of_a_kind_the_kit_lacks_is_refused {
    set out [harness::scratch kinds]
    gridpatch::kit::load [harness::kit_file asap7]
    list [harness::refused { gridpatch::run {*}[quick_options $out -rails {VDD}] }] \
        [string match "*include a GROUND rail*" [dict get [summary_of $out] error]]
} {refused 1}

test signal_net_as_rail_is_refused {
    set out [harness::scratch signal]
    set signal ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} { set signal [$net getName]; break }
    }
    list [harness::refused { gridpatch::run {*}[quick_options $out -rails [list VDD $signal]] }] \
        [string match "*cannot be a rail*" [dict get [summary_of $out] error]]
} {refused 1}

test missing_kit_setting_is_refused {
    set values [harness::kit_values asap7]
    dict unset values settings gcell_um
    set kit [harness::scratch no_gcell.tcl]
    harness::write_text $kit [list set kit $values]\n
    set out [harness::scratch no_gcell]
    list [harness::refused { gridpatch::run {*}[quick_options $out -kit $kit] }] \
        [string match "*sets no gcell_um*" [dict get [summary_of $out] error]]
} {refused 1}

test kit_takes_the_runs_rails {
    gridpatch::kit::load [harness::kit_file asap7]
    set kit [gridpatch::kit::take_rails $gridpatch::kit::current {VSS VDD}]
    list [dict get $kit rails] [gridpatch::kit::rails]
} {{VSS GROUND VDD POWER} {VSS VDD}}

harness::finish
