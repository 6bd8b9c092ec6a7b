# Crossing upgrades on a small IHP block whose drop runs through single TopVia2 cuts

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib upgrade.tcl]
harness::start ihp_upgrade

set out [harness::scratch run]
set database [upgrade::input odb]
set kit_values [harness::kit_values ihp-sg13g2]
set window [expr {round([harness::kit_setting $kit_values reserve_window_um] * 1000)}]
set pitch 1960
# Enclosures of the LEF's TopVia2 via rule
set enclosure {TopMetal1 500 TopMetal2 550}
set labels {A B C D E A_VSS B_VSS C_VSS D_VSS E_VSS}

# Premises of the case

test upgrade_premise_one_cut_per_crossing {
    set start [upgrade::cuts [harness::open_block $database]]
    set found {}
    foreach label $labels {
        lassign [upgrade::centre $label] x y
        set here [lmap cut $start {
            lassign $cut - xlo ylo xhi yhi
            if {($xlo + $xhi) / 2 != $x || ($ylo + $yhi) / 2 != $y || $xhi - $xlo != 900 || $yhi - $ylo != 900} continue
            set cut
        }]
        lappend found $label [llength $here]
    }
    list [llength $start] $found
} {10 {A 1 B 1 C 1 D 1 E 1 A_VSS 1 B_VSS 1 C_VSS 1 D_VSS 1 E_VSS 1}}

# The single cuts must carry a good part of the drop: dividing their
# resistance by nine, as a 3 x 3 array at every crossing would, cuts the
# worst drop of each rail by a fifth or more.
test upgrade_premise_single_cuts_carry_the_drop {
    set normal [upgrade::solve $database [harness::scratch premise_normal]]
    set ninth [upgrade::solve $database [harness::scratch premise_ninth] [expr {1.0 / 9}]]
    set result {}
    foreach rail {VDD VSS} {
        set before [lindex [upgrade::worst [dict get $normal $rail] $rail] 0]
        set after [lindex [upgrade::worst [dict get $ninth $rail] $rail] 0]
        lappend result $rail [expr {$before > 0.003 && $after <= 0.8 * $before}]
    }
    set result
} {VDD 1 VSS 1}

# A, B and C lie within 0.8 of a reserve window of their rail's worst cell
# in the drop map, E between 1.2 and 1.8 windows, and D beyond 2.3. The
# distance is taken both straight and along the longer axis, and a crossing
# must fall in the same band by both.
test upgrade_premise_crossings_against_the_worst_point {
    set result {}
    foreach label $labels {
        lassign [upgrade::crossing $label] rail x y
        lassign [upgrade::worst [upgrade::input $rail.voltage.csv] $rail] - where
        lassign $where - wx wy
        set dx [expr {abs($x - $wx * 1000)}]
        set dy [expr {abs($y - $wy * 1000)}]
        set bands {}
        foreach distance [list [expr {hypot($dx, $dy)}] [expr {max($dx, $dy)}]] {
            set windows [expr {$distance / $window}]
            lappend bands [expr {$windows < 0.8 ? "near" : ($windows > 1.2 && $windows < 1.8 ? "between" \
                : ($windows > 2.3 ? "far" : "edge"))}]
        }
        lappend result $label [expr {[lindex $bands 0] eq [lindex $bands 1] ? [lindex $bands 0] : "edge"}]
    }
    set result
} {A near B near C near D far E between A_VSS near B_VSS near C_VSS near D_VSS far E_VSS between}

# The clock runs on Metal5 under the part of a 3 x 3 array's TopMetal1 pad
# (5.82 um) at B that lies beside the strap, while a 3 x 1 array's
# TopMetal2 pad stays over B's own TopMetal1 strap, which shields it.
test upgrade_premise_clock_under_the_pad_edge {
    set clock [dict get [upgrade::layout] clock]
    lassign [upgrade::crossing B] - x y
    set strap [list [expr {$x - 1100}] 0 [expr {$x + 1100}] 60480]
    set big [list [expr {$x - 2910}] [expr {$y - 2910}] [expr {$x + 2910}] [expr {$y + 2910}]]
    set small [list [expr {$x - 1000}] [expr {$y - 2910}] [expr {$x + 1000}] [expr {$y + 2910}]]
    set wing [upgrade::uncovered $big [list $strap]]
    set under_wing [llength [lmap piece $wing { if {![upgrade::overlap $piece $clock]} continue; set piece }]]
    list [expr {$under_wing > 0}] [upgrade::overlap $small $clock] [harness::inside $small $strap] \
        [[[harness::open_block $database] findNet clk] getSigType]
} {1 1 1 CLOCK}

# C's cut sits off the crossing's centre (0.15 um across, 0.1 um along
# TopMetal2), so some sites of an array centred on the crossing at the
# 1.96 um pitch come nearer to it than the cut spacing.
test upgrade_premise_off_grid_cut_crowds_the_centred_sites {
    lassign [upgrade::crossing C] - x y
    set old [list {*}[upgrade::centre C]]
    lassign $old ox oy
    set old [list [expr {$ox - 450}] [expr {$oy - 450}] [expr {$ox + 450}] [expr {$oy + 450}]]
    set spacing [[[ord::get_db_tech] findLayer TopVia2] getSpacing]
    set crowded 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {$dx == 0 && $dy == 0} continue
            set site [list [expr {$x + $dx * $pitch - 450}] [expr {$y + $dy * $pitch - 450}] \
                [expr {$x + $dx * $pitch + 450}] [expr {$y + $dy * $pitch + 450}]]
            if {![upgrade::overlap $site $old] && [upgrade::gap $site $old] < $spacing} { incr crowded }
        }
    }
    list $spacing [expr {$crowded > 0}]
} {1060 1}

test upgrade_premise_kit_names_topvia2 {
    harness::kit_setting $kit_values upgrade_cuts
} TopVia2

# The run

set start_block [harness::open_block $database]
set start_cuts [upgrade::cuts $start_block]

test upgrade_run_completes {
    gridpatch::run {*}[upgrade::options $out]
    return done
} done

proc end_block {} {
    set path [file join $::out patched.odb]
    if {![file exists $path]} { error "the run wrote no patched.odb" }
    if {![info exists ::end_block]} { set ::end_block [harness::open_block $path] }
    return $::end_block
}

proc end_cuts {} {
    if {![info exists ::end_cuts]} { set ::end_cuts [upgrade::cuts [end_block]] }
    return $::end_cuts
}

test upgrade_adds_cuts_beside_the_old_cut {
    set spacing [[[ord::get_db_tech] findLayer TopVia2] getSpacing]
    set near [upgrade::added_near $start_cuts [end_cuts] [upgrade::centre A] [expr {3 * $pitch}]]
    list [expr {[llength $near] >= 2}] \
        [upgrade::crossing_faults $start_cuts [end_cuts] [upgrade::centre A] [expr {3 * $pitch}] $spacing]
} {1 {}}

test upgrade_keeps_every_old_cut_and_the_cut_spacing {
    set spacing [[[ord::get_db_tech] findLayer TopVia2] getSpacing]
    set result {}
    foreach label $labels {
        lappend result $label [upgrade::crossing_faults $start_cuts [end_cuts] [upgrade::centre $label] \
            [expr {3 * $pitch}] $spacing]
    }
    set result
} {A {} B {} C {} D {} E {} A_VSS {} B_VSS {} C_VSS {} D_VSS {} E_VSS {}}

# The cut grown by the via rule's enclosure, and the via's own metal,
# must lie on straps and pads of its net, not on via metal alone.
test upgrade_encloses_every_added_cut_on_both_layers {
    set added [upgrade::added $start_cuts [end_cuts]]
    set faults {}
    foreach cut $added {
        lassign $cut net
        foreach layer {TopMetal1 TopMetal2} {
            set grown [upgrade::grow [lrange $cut 1 4] [dict get $enclosure $layer]]
            set bare [upgrade::uncovered $grown [upgrade::wires [end_block] $net $layer]]
            if {[llength $bare]} { lappend faults "$net cut [lrange $cut 1 4] bare on $layer" }
        }
    }
    foreach net {VDD VSS} {
        set old [upgrade::via_metal $start_block $net]
        foreach {layer rect} [upgrade::via_metal [end_block] $net] {
            if {[lsearch -exact $old $rect] >= 0} continue
            if {[llength [upgrade::uncovered $rect [upgrade::wires [end_block] $net $layer]]]} {
                lappend faults "$net via metal $rect sticks out on $layer"
            }
        }
    }
    list [expr {[llength $added] > 0}] [lsort -unique $faults]
} {1 {}}

test upgrade_pads_meet_width_and_area {
    set tech [ord::get_db_tech]
    set faults {}
    set count 0
    foreach net {VDD VSS} {
        foreach layer {TopMetal1 TopMetal2} {
            set object [$tech findLayer $layer]
            set units [$tech getDbUnitsPerMicron]
            set least [$object getMinWidth]
            set most [$object getMaxWidth]
            set area [$object getArea]
            foreach rect [upgrade::new_wires $start_block [end_block] $net $layer] {
                incr count
                lassign $rect xlo ylo xhi yhi
                set narrow [expr {min($xhi - $xlo, $yhi - $ylo)}]
                if {$narrow < $least} { lappend faults "$net $layer $rect narrower than $least" }
                if {$most > 0 && $narrow > $most} { lappend faults "$net $layer $rect wider than $most" }
                if {($xhi - $xlo) * ($yhi - $ylo) < $area * $units * $units} {
                    lappend faults "$net $layer $rect under the minimum area"
                }
            }
        }
    }
    list [expr {$count > 0}] $faults
} {1 {}}

# Sites lie on the old cut's own grid: its centre plus whole pitches
test upgrade_puts_new_cuts_on_the_old_cut_grid {
    set faults {}
    foreach label $labels {
        lassign [upgrade::centre $label] x y
        foreach cut [upgrade::added_near $start_cuts [end_cuts] [list $x $y] [expr {3 * $pitch}]] {
            lassign $cut - xlo ylo xhi yhi
            if {(($xlo + $xhi) / 2 - $x) % $pitch || (($ylo + $yhi) / 2 - $y) % $pitch} {
                lappend faults "$label [lrange $cut 1 4]"
            }
        }
    }
    set faults
} {}

test upgrade_skips_a_crossing_beyond_two_windows {
    list [upgrade::added_near $start_cuts [end_cuts] [upgrade::centre D] [expr {3 * $pitch}]] \
        [upgrade::added_near $start_cuts [end_cuts] [upgrade::centre D_VSS] [expr {3 * $pitch}]]
} {{} {}}

# E stands clear of the clock and the data routes, so nothing bars its
# upgrade. Only cuts on the old cut's own grid are counted, because a new
# strap across E's TopMetal1 strap can get a TopVia2 of its own nearby.
test upgrade_reaches_a_crossing_between_one_and_two_windows {
    set result {}
    foreach label {E E_VSS} {
        lassign [upgrade::centre $label] x y
        set sites 0
        foreach cut [upgrade::added_near $start_cuts [end_cuts] [list $x $y] [expr {3 * $pitch}]] {
            lassign $cut - xlo ylo xhi yhi
            if {(($xlo + $xhi) / 2 - $x) % $pitch == 0 && (($ylo + $yhi) / 2 - $y) % $pitch == 0} { incr sites }
        }
        lappend result $label [expr {$sites >= 2}]
    }
    set result
} {E 1 E_VSS 1}

# Drop

test upgrade_summary_shows_the_worst_drop_falling {
    set values [upgrade::summary [file join $out summary.tsv]]
    set result {}
    foreach rail {VDD VSS} {
        foreach key [list start_mv_$rail end_mv_$rail] {
            if {![dict exists $values $key]} { error "summary.tsv has no $key" }
        }
        lappend result $rail [expr {[dict get $values end_mv_$rail] < [dict get $values start_mv_$rail]}]
    }
    set result
} {VDD 1 VSS 1}

test upgrade_independent_solve_shows_the_worst_drop_falling {
    set patched [file join $out patched.odb]
    if {![file exists $patched]} { error "the run wrote no patched.odb" }
    set end [upgrade::solve $patched [harness::scratch end]]
    set result {}
    foreach rail {VDD VSS} {
        set before [lindex [upgrade::worst [upgrade::input $rail.voltage.csv] $rail] 0]
        set after [lindex [upgrade::worst [dict get $end $rail] $rail] 0]
        lappend result $rail [expr {$after < $before - 1e-5}]
    }
    set result
} {VDD 1 VSS 1}

# Replay on a fresh copy

test upgrade_list_replays_to_the_patched_supply {
    set list [file join $out changes.tcl]
    set patched [harness::child [file join $out patched.odb] { harness::supply_shapes }]
    set replayed [harness::child $upgrade::case [string map [list @LIST@ $list @KIT@ [harness::kit_file ihp-sg13g2]] {
        gridpatch::kit::load @KIT@
        gridpatch::replay @LIST@ -kit @KIT@
        harness::supply_shapes
    }]]
    expr {$replayed eq $patched}
} 1

# No upgrade layer: the same kit with upgrade_cuts empty adds no cut on the
# grid of any old cut near it. A new TopMetal2 strap can still get a TopVia2
# where it crosses a TopMetal1 strap a few um from an old cut, off that grid.
# Timing is left out, since only the cuts are judged.

test upgrade_cuts_empty_adds_no_cut_at_a_crossing {
    set kit [upgrade::kit_with {} [harness::scratch kit_no_upgrades.tcl]]
    set empty [harness::scratch empty]
    set cuts [harness::child $upgrade::case [string map [list @OPTIONS@ [list [upgrade::options $empty -kit $kit -views - -no_timing 1]]] {
        source [harness::repo tests lib upgrade.tcl]
        gridpatch::run {*}@OPTIONS@
        upgrade::cuts [ord::get_db_block]
    }]]
    set result {}
    foreach label $labels {
        lassign [upgrade::centre $label] x y
        set sites 0
        foreach cut [upgrade::added_near $start_cuts $cuts [list $x $y] [expr {3 * $pitch}]] {
            lassign $cut - xlo ylo xhi yhi
            if {(($xlo + $xhi) / 2 - $x) % $pitch == 0 && (($ylo + $yhi) / 2 - $y) % $pitch == 0} { incr sites }
        }
        lappend result $label $sites
    }
    set result
} {A 0 B 0 C 0 D 0 E 0 A_VSS 0 B_VSS 0 C_VSS 0 D_VSS 0 E_VSS 0}

# Planted faults: the judge of the crossings must see a deleted old cut and
# a cut laid over the old one. The old cut is removed from a fresh copy of
# the case by hand, so this holds whatever the run did.

test planted_deleted_old_cut_is_caught {
    set planted [harness::scratch planted.odb]
    harness::child $upgrade::case [string map [list @CENTRE@ [upgrade::centre A] @PLANTED@ $planted] {
        foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box getViaXY] eq {@CENTRE@} && [$box getBlockVia] ne "NULL"} {
                    odb::dbSBox_destroy $box
                }
            }
        }
        write_db @PLANTED@
    }]
    set spacing [[[ord::get_db_tech] findLayer TopVia2] getSpacing]
    set faults [upgrade::crossing_faults $start_cuts [upgrade::cuts [harness::open_block $planted]] \
        [upgrade::centre A] [expr {3 * $pitch}] $spacing]
    lmap fault $faults { string match "old cut * is gone" $fault }
} 1

test planted_overlapping_cut_is_caught {
    lassign [upgrade::centre A] x y
    set extra [list VDD [expr {$x - 200}] [expr {$y + 300}] [expr {$x + 700}] [expr {$y + 1200}]]
    set spacing [[[ord::get_db_tech] findLayer TopVia2] getSpacing]
    set faults [upgrade::crossing_faults $start_cuts [lsort [concat $start_cuts [list $extra]]] \
        [upgrade::centre A] [expr {3 * $pitch}] $spacing]
    expr {[llength $faults] > 0 && [string match "cut * overlaps *" [lindex $faults 0]]}
} 1

harness::finish
