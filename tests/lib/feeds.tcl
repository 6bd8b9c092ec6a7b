# Candidate step on the asap7_feeds case, and the scan limits of the
# specification written as checks on the candidates it returns

namespace eval feeds {
    variable case asap7_feeds
    variable state {}
}

proc feeds::input {suffix} {
    harness::case_file $feeds::case $suffix
}

proc feeds::drop_files {} {
    list VDD [input VDD.voltage.csv] VSS [input VSS.voltage.csv]
}

# Tool state for candidate generation on the loaded design, set up in the
# order of a run. Settings the run fills in when the kit leaves them out are
# filled in the same way.
proc feeds::prepare {} {
    variable state
    set kit [gridpatch::kit::load [harness::kit_file asap7]]
    set settings [dict get $kit settings]
    foreach {key value} {reserve_window_um 5.4 timing_margin_ps 0 solver_tolerance_pct 5.0 max_batches 100
        batch_size 8 count_macros 0 gcell_um 1.0 time_limit_min 30 timing_noise_ps 0 target_guard 0.05
        feed_radius_um 3.0 pin_limit_share 0.8 spot_attempts 6} {
        if {![dict exists $settings $key]} { dict set settings $key $value }
    }
    dict set kit settings $settings
    set inputs [gridpatch::inputs::check $kit [drop_files] [input power.tsv] [input sources]]
    gridpatch::index::build
    gridpatch::candidates::setup
    gridpatch::solver::setup $kit $inputs [harness::scratch solve_[pid]]
    gridpatch::hotspots::setup [dict get $settings gcell_um]
    set state [dict create kit $kit settings $settings instances [dict get $inputs instances] \
        feeds [gridpatch::connect::read_sources [input sources]]]
    return [dict size [dict get $inputs instances]]
}

# Worst drop of each instance in a voltage file, in volts
proc feeds::map_drops {net} {
    file_drops $net [dict get [drop_files] $net]
}

proc feeds::file_drops {net path} {
    set level [expr {$net eq "VDD" ? 0.7 : 0.0}]
    set drops [dict create]
    set lines [split [string trim [harness::read_text $path]] \n]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 6} continue
        set name [lindex $fields 0]
        set drop [expr {abs([lindex $fields 5] - $level)}]
        if {![dict exists $drops $name] || [dict get $drops $name] < $drop} {
            dict set drops $name $drop
        }
    }
    return $drops
}

# The worst instance whose name starts with PREFIX: {name volts}
proc feeds::worst_of {drops prefix} {
    set where ""
    set worst -1.0
    foreach name [lsort [dict keys $drops]] {
        if {[string match $prefix* $name] && [dict get $drops $name] > $worst} {
            set worst [dict get $drops $name]
            set where $name
        }
    }
    list $where $worst
}

# Context of the candidate step for the hot spot that holds the worst cell
# of a cluster. Hot spots are found above SHARE of that cell's drop; the run
# itself uses 0.75 of the start less the 5% guard, which is 0.7125 of the
# rail's worst cell. Without feed points the context has none.
proc feeds::context {net prefix share {with_feeds 1}} {
    variable state
    set drops [map_drops $net]
    set instances [dict get $state instances]
    lassign [worst_of $drops $prefix] member worst
    set threshold [expr {$share * $worst}]
    set names {}
    foreach name [lsort [dict keys $drops]] {
        if {[dict exists $instances $name] && [dict get $instances $name counted]} { lappend names $name }
    }
    set spot ""
    foreach found [gridpatch::hotspots::find $net $drops $instances $names $threshold] {
        if {$member in [dict get $found instances]} { set spot $found }
    }
    if {$spot eq ""} { error "no hot spot holds $member" }
    lassign [dict get $instances $member box] xlo ylo xhi yhi
    set focus [list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
    set tiles [gridpatch::hotspots::tiles $drops $instances [dict keys $drops]]
    set feeds {}
    if {$with_feeds} { set feeds [dict get $state feeds $net] }
    dict create net $net spot $spot kit [dict get $state kit] settings [dict get $state settings] \
        rails {VDD VSS} focus $focus feeds $feeds tiles $tiles top_level [top_level $net] rejected {} \
        threshold $threshold
}

# Highest routing level of the rail's special wiring
proc feeds::top_level {net} {
    set level 1
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}] }
        }
    }
    return $level
}

proc feeds::candidates {context} {
    lindex [gridpatch::candidates::generate $context] 0
}

# Geometry

proc feeds::vertical {layer} {
    expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}
}

# {lo hi} of a rectangle along a layer's direction, and across it
proc feeds::along {layer rect} {
    lassign $rect xlo ylo xhi yhi
    expr {[vertical $layer] ? [list $ylo $yhi] : [list $xlo $xhi]}
}

proc feeds::across {layer rect} {
    lassign $rect xlo ylo xhi yhi
    expr {[vertical $layer] ? [list $xlo $xhi] : [list $ylo $yhi]}
}

# Distance between two rectangles, zero when they touch
proc feeds::gap {first second} {
    lassign $first xlo ylo xhi yhi
    lassign $second left bottom right top
    set dx [expr {max(0, max($left - $xhi, $xlo - $right))}]
    set dy [expr {max(0, max($bottom - $yhi, $ylo - $top))}]
    expr {sqrt($dx * $dx + $dy * $dy)}
}

proc feeds::window {context} {
    gridpatch::tech::um2dbu [dict get $context settings reserve_window_um]
}

# Feed point coordinates of the context, along or across a layer
proc feeds::feed_positions {context layer which} {
    set values {}
    foreach point [dict get $context feeds] {
        lassign $point feed_layer x y
        if {($which eq "along") == [vertical $layer]} { lappend values $y } else { lappend values $x }
    }
    lsort -integer -unique $values
}

# Limits of the feed scan. Returns the names of the limits a candidate
# breaks: far (along its track, not reaching within one window of the worst point), short (under two
# windows), beyond_feeds (past one window beyond the nearest feed positions
# on either side of the worst point), track_range (on the feed layer, a
# track outside the hot spot's own tracks to half a window past the nearest
# landing strap) and track_not_local (on another layer, a track outside the
# local scan's quarter window). A hot spot's own tracks are those of the
# local scan, within a quarter window of its box.
proc feeds::feed_faults {context candidate} {
    set window [window $context]
    set layer [dict get $candidate layer]
    set rect [dict get $candidate rect]
    set box [dict get $context spot box]
    lassign [along $layer $rect] lo hi
    lassign [across $layer $rect] left right
    set axis [expr {($left + $right) / 2.0}]
    lassign [along $layer $box] box_lo box_hi
    lassign [across $layer $box] box_left box_right
    lassign [dict get $context focus] focus_x focus_y
    set focus_along [expr {[vertical $layer] ? $focus_y : $focus_x}]
    set focus_across [expr {[vertical $layer] ? $focus_x : $focus_y}]
    set faults {}

    if {$focus_along < $lo - $window || $focus_along > $hi + $window} { lappend faults far }
    if {$hi - $lo < 2 * $window} { lappend faults short }

    set below ""
    set above ""
    foreach position [feed_positions $context $layer along] {
        if {$position <= $focus_along} { set below $position }
        if {$position >= $focus_along && $above eq ""} { set above $position }
    }
    if {($below ne "" && $lo < $below - $window) || ($above ne "" && $hi > $above + $window)} {
        lappend faults beyond_feeds
    }

    set feed_layers [lsort -unique [lmap point [dict get $context feeds] { lindex $point 0 }]]
    if {$layer in $feed_layers} {
        set strap ""
        foreach position [feed_positions $context $layer across] {
            if {$strap eq "" || abs($position - $focus_across) < abs($strap - $focus_across)} { set strap $position }
        }
        set low [expr {min($box_left - $window / 4.0, $strap - $window / 2.0)}]
        set high [expr {max($box_right + $window / 4.0, $strap + $window / 2.0)}]
        if {$axis < $low || $axis > $high} { lappend faults track_range }
    } elseif {$axis < $box_left - $window / 4.0 || $axis > $box_right + $window / 4.0} {
        lappend faults track_not_local
    }
    return $faults
}

# Limits of the local scan: track_not_local, and reach (more than one
# window beyond the hot spot along the strap)
proc feeds::local_faults {context candidate} {
    set window [window $context]
    set layer [dict get $candidate layer]
    set rect [dict get $candidate rect]
    set box [dict get $context spot box]
    lassign [along $layer $rect] lo hi
    lassign [across $layer $rect] left right
    set axis [expr {($left + $right) / 2.0}]
    lassign [along $layer $box] box_lo box_hi
    lassign [across $layer $box] box_left box_right
    set faults {}
    if {$axis < $box_left - $window / 4.0 || $axis > $box_right + $window / 4.0} { lappend faults track_not_local }
    if {$lo < $box_lo - $window || $hi > $box_hi + $window} { lappend faults reach }
    return $faults
}

# Every candidate that breaks a limit of its own scan, as {LAYER RECT MODE FAULTS}
proc feeds::scan_faults {context candidates} {
    set found {}
    foreach candidate $candidates {
        set mode [dict get $candidate mode]
        if {$mode eq "local"} {
            set faults [local_faults $context $candidate]
        } else {
            set faults [feed_faults $context $candidate]
        }
        if {[llength $faults]} {
            lappend found [list [dict get $candidate layer] [dict get $candidate rect] $mode $faults]
        }
    }
    return $found
}

# Rectangles of every wire and special wire on LAYER that belongs to a net
# other than NET, read from the database
proc feeds::foreign_rects {net layer} {
    set rects {}
    foreach line [harness::signal_shapes] {
        lassign $line owner shape xlo ylo xhi yhi
        if {$shape eq $layer && $owner ne $net} { lappend rects [list $xlo $ylo $xhi $yhi] }
    }
    foreach rail {VDD VSS} {
        if {$rail eq $net} continue
        foreach swire [[[ord::get_db_block] findNet $rail] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# Candidates on LAYER nearer than SPACING to a shape of another net, as
# {RECT GAP}; an overlap has gap 0
proc feeds::crowded {candidates net layer spacing} {
    set foreign [foreign_rects $net $layer]
    set found {}
    foreach candidate $candidates {
        if {[dict get $candidate layer] ne $layer} continue
        set rect [dict get $candidate rect]
        set nearest ""
        foreach other $foreign {
            set distance [gap $rect $other]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest < $spacing} {
            lappend found [list $rect [format %.0f $nearest]]
        }
    }
    return $found
}

# Options of a run on the case with no timing views
proc feeds::run_options {out args} {
    dict create -kit [harness::kit_file asap7] -drop_map [drop_files] -power [input power.tsv] \
        -sources [input sources] -out $out -no_timing 1 {*}$args
}
