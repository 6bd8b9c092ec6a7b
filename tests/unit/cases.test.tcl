# Keep, remove and dead-end decisions of the method on small built cases

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib current_density.tcl]
harness::start ihp_em

# Batch verdict on drops given by hand
#
# Five counted cells on one rail. The hot spot is c1 and c2 at 30 and 28 mV,
# c3 is a second region at 26 mV, c4 met the target at 20 mV. The target is
# 0.75 of the start (22.5 mV). The rail also carries the pin limit of 24 mV
# (0.8 of the start) that earlier runs stored and the verdict no longer reads. Each batch below
# lowers its own hot spot, so a tool that judged the hot spot alone would
# keep all of them.

proc hand_verdict {after} {
    set start {c1 0.030 c2 0.028 c3 0.026 c4 0.020 c5 0.010}
    set rails [dict create VDD [dict create names {c1 c2 c3 c4 c5} drops $start worst 0.030 start 0.030 \
        target 0.0225 limit [expr {max(0.8 * 0.030, 0.0225)}] em {}]]
    set spot [dict create net VDD instances {c1 c2} worst 0.030]
    set saved $gridpatch::solver::limits
    set gridpatch::solver::limits {}
    try {
        set verdict [gridpatch::job::keep_verdict $spot VDD $after rails ""]
    } finally {
        set gridpatch::solver::limits $saved
    }
    set fell [expr {[gridpatch::hotspots::worst $spot $after] < [gridpatch::hotspots::worst $spot $start]}]
    list $fell [lrange $verdict 0 1]
}

test verdict_keeps_a_batch_that_breaks_no_rule {
    hand_verdict {c1 0.020 c2 0.019 c3 0.025 c4 0.019 c5 0.010}
} {1 {1 {}}}

test verdict_removes_a_batch_that_raises_the_rail_worst {
    hand_verdict {c1 0.020 c2 0.019 c3 0.031 c4 0.020 c5 0.010}
} {1 {0 worst_rose}}

test verdict_removes_a_batch_that_pushes_a_met_pin_just_over_the_target {
    hand_verdict {c1 0.020 c2 0.019 c3 0.025 c4 0.023 c5 0.010}
} {1 {0 worst_rose}}

test verdict_removes_a_batch_that_pushes_a_met_pin_far_over_the_target {
    hand_verdict {c1 0.020 c2 0.019 c3 0.025 c4 0.0255 c5 0.010}
} {1 {0 worst_rose}}

# Current density on IHP
#
# The ihp_em case hangs rail A from a stack at the feed point whose Via2 has
# two cuts at 0.35 mA each (limit 0.4 mA), and feeds rail B's hot cells
# through 80 um of followpin. The batch is a Metal2 strap from the stack's
# Metal2 pad down to rail B beside the hot cells, so B's current now also
# comes down that Via2. Both rails are solved by the tool's solver, and the
# batch is judged by the tool's keep proc. The facts that make the batch
# worth keeping apart from current density come from the same solves, and
# the density from this file's own reading of the currents.

set ihp_kit [harness::kit_file ihp-sg13g2]
set ihp_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
set stack_box {9190 7200 10810 7920}
set limits [current_density::limits $ihp_lef]

proc ihp_solve {power tag} {
    set kit [gridpatch::kit::load $::ihp_kit]
    set drops [list VDD [harness::case_file ihp_em VDD.voltage.csv] VSS [harness::case_file ihp_em VSS.voltage.csv]]
    set inputs [gridpatch::inputs::check $kit $drops [harness::case_file ihp_em $power] [harness::case_file ihp_em sources]]
    gridpatch::solver::setup $kit $inputs [harness::scratch solve_$tag]
    gridpatch::hotspots::setup [dict get $kit settings gcell_um]
    set names [gridpatch::job::counted $inputs VDD]
    set start [dict get [gridpatch::solver::solve VDD start] VDD]
    lassign [gridpatch::solver::worst [dict get $start drops] $names] worst
    # The pin limit is the target itself, as the specification words the rule
    set target [expr {0.75 * $worst}]
    set rails [dict create VDD [dict create names $names drops [dict get $start drops] worst $worst start $worst \
        target $target limit $target em [gridpatch::solver::em_violations VDD [dict get $start current]]]]
    set spot [lindex [gridpatch::hotspots::find VDD [dict get $start drops] [dict get $inputs instances] $names $target] 0]

    set ids [list [gridpatch::edit::strap VDD Metal2 {9600 7360 10400 15420}]]
    lappend ids [gridpatch::edit::via VDD Via1 {9700 15025 10300 15215} {1 2 190 190 410 410}]
    try {
        set after [dict get [gridpatch::solver::solve VDD batch] VDD]
        set verdict [gridpatch::job::keep_verdict $spot VDD [dict get $after drops] rails [dict get $after current]]
        # This file's own reading, while the batch's shapes are in the design
        set found [dict create]
        foreach which {start after} {
            set file [dict get [set $which] current]
            dict set found $which [dict create violations [current_density::violations VDD $file $::limits] \
                per_cut [format %.3f [current_density::per_cut VDD $file Via2 $::stack_box]]]
        }
    } finally {
        foreach id [lreverse $ids] { gridpatch::edit::undo $id }
    }
    dict create start $start after $after spot $spot rails $rails verdict $verdict found $found
}

# Whatever besides current density a keep decision rests on, as flags
proc ihp_premise {solved} {
    dict with solved {}
    set entry [dict get $rails VDD]
    set old [dict get $start drops]
    set new [dict get $after drops]
    set met_then_over {}
    foreach name [dict get $entry names] {
        if {[dict get $old $name] <= [dict get $entry target] && [dict get $new $name] > [dict get $entry target]} {
            lappend met_then_over $name
        }
    }
    set hot [lsort [dict get $spot instances]]
    list spot $hot \
        spot_fell [expr {[gridpatch::hotspots::worst $spot $new] < [gridpatch::hotspots::worst $spot $old] - 1e-4}] \
        worst_fell [expr {[lindex [gridpatch::solver::worst $new [dict get $entry names]] 0] < [dict get $entry worst] - 1e-4}] \
        met_then_over $met_then_over
}

proc stack_per_cut {solved which} {
    dict get $solved found $which per_cut
}

proc stack_violations {solved which} {
    dict get $solved found $which violations
}

test em_setup {
    gridpatch::kit::load $ihp_kit
    gridpatch::tech::build
    gridpatch::index::build
    set em_normal [ihp_solve power.tsv normal]
    set em_hot [ihp_solve power_hot.tsv hot]
    list [dict get $limits Via2] [dict get $limits Metal1]
} {0.4 1}

test em_premise_batch_is_good_but_for_current_density {
    ihp_premise $em_normal
} {spot {b_0 b_1 b_2 b_3 b_4 b_5} spot_fell 1 worst_fell 1 met_then_over {}}

test em_premise_stack_goes_over_its_limit {
    list [expr {[stack_per_cut $em_normal start] < 0.4}] [expr {[stack_per_cut $em_normal after] > 0.4}] \
        [stack_violations $em_normal start] [lsort -unique [lmap item [stack_violations $em_normal after] { lindex $item 0 }]]
} {1 1 {} Via2}

test em_tool_counts_no_violation_at_a_clean_start {
    dict get $em_normal rails VDD em
} {}

test em_batch_that_puts_a_cut_over_its_limit_is_removed {
    lrange [dict get $em_normal verdict] 0 1
} {0 em}

# Hot start: the same stack already carries 0.42 mA a cut, and the batch
# raises it further. No segment is over its limit after the batch that was
# not over before, so only the rule on a grown excess can remove it.

test em_premise_hot_batch_is_good_but_for_current_density {
    ihp_premise $em_hot
} {spot {b_0 b_1 b_2 b_3 b_4 b_5} spot_fell 1 worst_fell 1 met_then_over {}}

test em_premise_hot_excess_grows_and_nothing_new {
    set before [stack_violations $em_hot start]
    set after [stack_violations $em_hot after]
    set keys [lmap item $before { lrange $item 0 4 }]
    set new [lmap item $after { if {[lrange $item 0 4] in $keys} continue; set item }]
    list [expr {[stack_per_cut $em_hot start] > 0.4}] \
        [expr {[stack_per_cut $em_hot after] > [stack_per_cut $em_hot start] + 0.02}] $new
} {1 1 {}}

test em_batch_that_grows_an_excess_is_removed {
    lrange [dict get $em_hot verdict] 0 1
} {0 em}

# The solver moves the stack's Metal2 node when the strap lands on the pad,
# so the two solves above may name the same cuts at different points. Here
# the start's own currents are given again with 20% more through the
# stack's Via2 and nothing else changed, so the excess grows on the very
# same segment.

proc grown_currents {path} {
    set lines [split [string trim [harness::read_text $path]] \n]
    set text "[lindex $lines 0]\n"
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        set x [expr {round($x1 * 1000)}]
        set y [expr {round($y1 * 1000)}]
        if {"$layer0 $layer1" eq "Metal2 Metal3" && [harness::inside [list $x $y $x $y] $::stack_box]} {
            set line [join [list $layer0 $x0 $y0 $layer1 $x1 $y1 [format %.4e [expr {1.2 * $amps}]]] ,]
        }
        append text $line \n
    }
    harness::write_text [harness::scratch grown.current.csv] $text
}

test em_premise_grown_currents_add_nothing_new {
    set grown [grown_currents [dict get $em_hot start current]]
    set before [current_density::violations VDD [dict get $em_hot start current] $limits]
    set after [current_density::violations VDD $grown $limits]
    list [lmap item $before { lrange $item 0 4 }] [lmap item $after { lrange $item 0 4 }] \
        [format %.3f [current_density::per_cut VDD $grown Via2 $stack_box]]
} {{{Via2 9.65 7.415 10.35 7.705}} {{Via2 9.65 7.415 10.35 7.705}} 0.504}

proc grown_verdict {} {
    dict with ::em_hot {}
    gridpatch::job::keep_verdict $spot VDD [dict get $after drops] rails [harness::scratch grown.current.csv]
}

test em_batch_that_grows_an_excess_on_the_same_segment_is_removed {
    lrange [grown_verdict] 0 1
} {0 em}

# What the keep proc reads as the stack's load after the normal batch
test em_tool_reads_the_stack_per_cut {
    set mine [stack_per_cut $em_normal after]
    set read {}
    foreach item [lindex [dict get $em_normal verdict] 3] {
        lassign $item layer x y density
        set point [list [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
        if {$layer eq "Via2" && [harness::inside [concat $point $point] $stack_box]} { lappend read $density }
    }
    list $mine [lmap density $read { expr {abs($density - $mine) <= 0.02 * $mine} }]
} {0.444 1}

# Whole runs on the same case, with the cool and the hot power. Start and
# patched designs are solved afresh and read by this file's own check, as
# the electromigration bar reads sign-off's currents.

proc ihp_run {power maps tag} {
    set out [harness::scratch run_$tag]
    set sources [harness::case_file ihp_em sources]
    harness::child ihp_em [string map [list @KIT@ $::ihp_kit @OUT@ $out @POWER@ [harness::case_file ihp_em $power] \
        @SOURCES@ $sources @MAPS@ [list [list VDD [harness::case_file $maps VDD.voltage.csv] \
        VSS [harness::case_file $maps VSS.voltage.csv]]]] {
        gridpatch::run -kit @KIT@ -drop_map @MAPS@ -power @POWER@ -sources @SOURCES@ -out @OUT@ -no_timing
        return done
    }]
    set found {}
    foreach database [list [harness::case_file ihp_em] [file join $out patched.odb]] which {start end} {
        dict set found $which [harness::child $database [string map [list @LEF@ $::ihp_lef \
            @POWER@ [harness::case_file ihp_em $power] @SOURCES@ [list [harness::read_text $sources]] \
            @STEM@ [harness::scratch em_${tag}_$which]] {
            source [harness::repo tests lib current_density.tcl]
            current_density::solve @LEF@ @POWER@ @SOURCES@ 1.2 @STEM@
        }]]
    }
    return $found
}

# Per rail: whether the end has no more violations than the start, and any
# segment over its limit at both ends whose excess grew
proc bar {found} {
    set result {}
    foreach rail {VDD VSS} {
        set start [dict get $found start $rail]
        set end [dict get $found end $rail]
        set grown {}
        foreach item $end {
            foreach old $start {
                if {[lrange $old 0 4] eq [lrange $item 0 4] && [lindex $item 5] > [lindex $old 5] + 0.001} {
                    lappend grown $item
                }
            }
        }
        lappend result $rail [expr {[llength $end] <= [llength $start]}] $grown
    }
    return $result
}

test em_bar_flags_a_new_violation_and_a_grown_excess {
    set old {Via2 9.65 7.415 10.35 7.705 0.4200 0.4}
    set worse {Via2 9.65 7.415 10.35 7.705 0.4500 0.4}
    set other {Metal1 4.8 15.12 9.0 15.12 1.2 1}
    bar [dict create start [list VDD [list $old] VSS {}] end [list VDD [list $worse] VSS [list $other]]]
} {VDD 1 {{Via2 9.65 7.415 10.35 7.705 0.4500 0.4}} VSS 0 {}}

test em_run_ends_with_no_more_violations_than_it_started {
    bar [ihp_run power.tsv ihp_em normal]
} {VDD 1 {} VSS 1 {}}

test em_hot_run_ends_with_no_more_violations_and_no_grown_excess {
    bar [ihp_run power_hot.tsv ihp_em_hot hot]
} {VDD 1 {} VSS 1 {}}

# Final timing repair
#
# On asap7_method, three batches of one M6 strap each are live. The first
# lies over long_n7 of the long path, the later two over b7_n4 and long_fb,
# nets of other paths. Extraction and the judge's sessions are replaced: the
# SPEF shows each strap's net 0.5 fF up while the strap stands, and the
# judge times the long path 4 ps worse at slow while the first strap stands
# and like the start once it is out. A repair that took out the newest
# batches would remove the third and the second before the first, and lose
# all three.

set repair_script {
    set kit [gridpatch::kit::load [harness::kit_file asap7]]
    set settings [dict get $kit settings]
    gridpatch::tech::build
    gridpatch::timing::load [harness::case_file asap7_method views]
    gridpatch::index::build
    gridpatch::timing::calibrate $kit [harness::scratch calibration]
    set gridpatch::job::work [harness::scratch repair_work]
    file mkdir $gridpatch::job::work
    set gridpatch::job::started [clock milliseconds]

    set straps {{10000 13888 20000 14048} {10000 15872 20000 16032} {10000 17856 20000 18016}}
    set ::strap_nets {long_n7 b7_n4 long_fb}
    set ::strap_ids {}
    set spots {}
    set units {}
    foreach rect $straps {
        set id [gridpatch::edit::strap VDD M6 $rect]
        lappend ::strap_ids $id
        set index [llength $spots]
        lappend spots [dict create net VDD status patched straps 1 pads 0 vias 0 reasons {} rejected {} detail "" \
            instances {} box $rect start 0.02 now 0.015 tiles {}]
        lappend units [dict create key [list M6 160 [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]] \
            ids [list $id] records [list [gridpatch::index::get $id]] connections 2 depends {} \
            net VDD spot $index straps 1 pads 0 vias 0]
    }
    set in_reach [lmap near [gridpatch::repair::unit_neighbours $units] net $::strap_nets { expr {$net in $near} }]
    # The worse path's data nets and the other inputs of its cells, as the session traces them
    set split [gridpatch::repair::path_split [gridpatch::repair::find_pin long_dst/D] slow setup]
    set traced [concat [dict get $split data] [dict get $split side]]
    set near_long [lmap near [gridpatch::repair::unit_neighbours $units] {
        expr {[llength [lmap net [dict keys $near] { if {$net in $traced} { set net } else continue }]] > 0}
    }]
    set rails {}

    # Extraction, one file for both corners
    source [harness::repo tests lib repair.tcl]
    proc ::extracted {} {
        set live [gridpatch::edit::live]
        set nets [lmap id $::strap_ids net $::strap_nets { list $net [expr {$id in $live ? 1.5 : 1.0}] }]
        set spef [repair::spef {1 FF} $nets]
        dict create slow $spef fast $spef
    }
    set start_file [repair::spef {1 FF} [lmap net $::strap_nets { list $net 1.0 }]]
    set start_spefs [dict create slow $start_file fast $start_file]
    proc ::gridpatch::timing::extract_spawn {kit work tag odb cut_ohms} { return $tag }
    proc ::gridpatch::timing::extract_finish {extraction} { ::extracted }
    proc ::gridpatch::timing::annotate {spefs} {
        list {slow {setup_wns_ps -5.0 setup_tns_ps -5.0 hold_wns_ps 0.0}} {long_dst/D {-5.0 20.0}}
    }

    # Judge, with long_dst/D setting the slow figures and fast far clear
    proc ::judged {setup} {
        set slow [dict create \
            figures [dict create setup_worst_ps $setup setup_tns_ps $setup hold_worst_ps 20.0 hold_tns_ps 0.0] \
            endpoints [dict create long_dst/D [list $setup 20.0] b7_dst/D {40.0 20.0} long_src/D {40.0 20.0}]]
        set fast [dict create \
            figures {setup_worst_ps 30.0 setup_tns_ps 0.0 hold_worst_ps 20.0 hold_tns_ps 0.0} \
            endpoints {long_dst/D {30.0 20.0} b7_dst/D {60.0 20.0} long_src/D {60.0 20.0}}]
        set result {}
        foreach corner {slow fast} {
            dict set result $corner [dict merge [set $corner] [dict create role $corner arrivals {} references {} \
                limits {} clock_slew {} windows {}]]
        }
        return $result
    }
    proc ::gridpatch::judge::spawn {views odb spefs work tag} {
        if {[lsort [dict keys $spefs]] ne [lsort [dict keys [dict get $views corners]]]} {
            error "the judge was given [dict keys $spefs] for the corners [dict keys [dict get $views corners]]"
        }
        expr {[lindex $::strap_ids 0] in [gridpatch::edit::live] ? -9.0 : -5.0}
    }
    proc ::gridpatch::judge::finish {setup} { ::judged $setup }
    set gridpatch::job::judged [dict create kit $kit margin [dict get $settings timing_margin_ps] spefs $start_spefs \
        start [::judged -5.0]]

    set repaired [gridpatch::job::final_timing $kit $settings {VDD VSS} $start_spefs {} spots rails units]
    set kept [lmap unit $units { lindex [dict get $unit key] 2 }]
    set records [lmap spot $spots {
        list [dict get $spot status] [expr {[dict exists $spot reason] ? [dict get $spot reason] : ""}]
    }]
    set gone [lmap record $records { expr {[lindex $record 0] eq "left"} }]
    list in_reach $in_reach first_near_long [lindex $near_long 0] repaired $repaired gone_are_near_long [expr {$gone eq $near_long}]
}

# Every strap within coupling reach of a net that grew on the worse path or on a side input of its cells goes, and
# no other. The reach holds beside a strap on every layer of the span, and side inputs are traced too.
test final_repair_takes_out_the_straps_within_reach_of_the_grown_path_net {
    harness::child asap7_method $repair_script
} {in_reach {1 1 1} first_near_long 1 repaired 1 gone_are_near_long 1}

# Dead ends
#
# On asap7_rules a VDD M5 strap at x 6 um runs from y 1.2 to 5.3 um, between
# the grid's M5 straps. On M4 and M6 it crosses one shape of its net, the M6
# strap at y 2 um, so counting adjacent layers only it is a dead end. Below it
# are eight VDD M2 followpins with room for V2 to V4 stacks. The tiles along
# it are hot, as in a hot spot. Cut short to cross the M6 strap alone, the
# same strap has one connection and is a dead end.

set dead_end_script {
    set kit [gridpatch::kit::load [harness::kit_file asap7]]
    gridpatch::tech::build
    gridpatch::index::build
    gridpatch::candidates::setup
    gridpatch::hotspots::setup [dict get $kit settings gcell_um]
    set axis [lindex [gridpatch::candidates::track_positions M5 5950 6100] 0]

    proc strap_candidate {axis low high} {
        set rect [list [expr {$axis - 60}] $low [expr {$axis + 60}] $high]
        set tiles {}
        for {set y [expr {$low - 600}]} {$y <= $high + 600} {incr y 100} {
            dict set tiles [gridpatch::hotspots::tile_of $axis $y] {0.03 hot}
        }
        set level [gridpatch::tech::get M4 level]
        set sites [gridpatch::candidates::sites VDD M5 $rect [gridpatch::job::feed_level VDD] $tiles 0.02 [expr {$level - 1}]]
        dict create key [list M5 120 $axis] layer M5 width 120 axis $axis rect $rect sites $sites
    }

    proc adjacent {rect} {
        set found {}
        foreach layer {M4 M6} {
            foreach record [gridpatch::index::query $layer {*}$rect] {
                if {[lindex $record 7] eq "VDD"} { lappend found $layer }
            }
        }
        return $found
    }

    set context [dict create net VDD settings [dict get $kit settings] rails {VDD VSS}]
    set long [strap_candidate $axis 1200 5300]
    set result [gridpatch::candidates::commit $long $context]
    set cuts {}
    if {[dict get $result ok]} {
        foreach id [dict get $result ids] {
            lassign [gridpatch::edit::shape $id] kind net layer
            if {$kind eq "via"} { lappend cuts $layer }
        }
        gridpatch::edit::undo_all
    }
    set short [strap_candidate $axis 1950 2100]
    set refused [gridpatch::candidates::commit $short $context]
    list adjacent [adjacent [dict get $long rect]] \
        followpin_sites [llength [lmap site [dict get $long sites] { if {[dict get $site layer] ne "M2"} continue; set site }]] \
        kept [dict get $result ok] connections [expr {[dict get $result ok] ? [dict get $result connections] : 0}] \
        cuts [lsort -unique $cuts] \
        short [dict get $refused ok] [expr {[dict exists $refused reason] ? [dict get $refused reason] : ""}]
}

test dead_end_counts_followpins_reached_through_stacks {
    harness::child asap7_rules $dead_end_script
} {adjacent M6 followpin_sites 8 kept 1 connections 9 cuts {V2 V3 V4 V5} short 0 dead_end}

harness::finish
