# Crossing upgrades: more cuts where two supply shapes of a rail cross on an upgrade_cuts layer

namespace eval gridpatch::upgrades {
    variable max_side 9
    variable max_cuts 9
    # Via segments of the last current file read: {file {FILE CUTS} segments {CUT {{X0 Y0 X1 Y1 AMPS} ...}}}
    variable currents {}
}

# Cut rectangles of a cut record: its array laid out, its listed cuts, or the record itself
proc gridpatch::upgrades::cut_boxes {record} {
    lassign $record id - xlo ylo xhi yhi
    set array [gridpatch::index::cut_array $id]
    if {[llength $array] == 6} {
        return [gridpatch::rules::cut_rects [list $xlo $ylo $xhi $yhi] $array]
    }
    if {[lindex $array 0] eq "cuts"} {
        return [lindex $array 1]
    }
    list [list $xlo $ylo $xhi $yhi]
}

# Whether a cut of the net already overlaps BOX
proc gridpatch::upgrades::covered {net cut box} {
    foreach record [gridpatch::index::query $cut {*}$box c] {
        if {[lindex $record 7] ne $net} continue
        foreach other [cut_boxes $record] {
            if {[gridpatch::geometry::overlaps $other $box]} {
                return 1
            }
        }
    }
    return 0
}

# The longest supply shape of the net on LAYER that holds RECT, or {}
proc gridpatch::upgrades::strap_over {net layer rect} {
    set best {}
    set best_length 0
    foreach record [gridpatch::index::query $layer {*}$rect c] {
        lassign $record - - xlo ylo xhi yhi kind owner
        if {$owner ne $net || $kind ne "supply"} continue
        set shape [list $xlo $ylo $xhi $yhi]
        if {![gridpatch::geometry::inside $rect $shape]} continue
        set length [expr {max($xhi - $xlo, $yhi - $ylo)}]
        if {$length > $best_length} {
            set best $shape
            set best_length $length
        }
    }
    return $best
}

proc gridpatch::upgrades::runs_along_x {rect} {
    lassign $rect xlo ylo xhi yhi
    expr {$xhi - $xlo > $yhi - $ylo}
}

# Stock vias of the net on the kit's upgrade_cuts layers within BOX that join two crossing supply shapes
proc gridpatch::upgrades::crossings {net cuts box} {
    set found {}
    foreach cut $cuts {
        set lower [gridpatch::tech::get $cut below]
        set upper [gridpatch::tech::get $cut above]
        foreach record [gridpatch::index::query $cut {*}$box c] {
            lassign $record id - xlo ylo xhi yhi kind owner
            if {$owner ne $net || $kind ne "supply"} continue
            set rect [list $xlo $ylo $xhi $yhi]
            set below [strap_over $net $lower $rect]
            set above [strap_over $net $upper $rect]
            if {$below eq {} || $above eq {} || [runs_along_x $below] == [runs_along_x $above]} continue
            set cross [gridpatch::candidates::intersect $below $above]
            if {$cross eq {}} continue
            lassign $cross cxlo cylo cxhi cyhi
            set x [gridpatch::candidates::snap_down [expr {($cxlo + $cxhi) / 2}]]
            set y [gridpatch::candidates::snap_down [expr {($cylo + $cyhi) / 2}]]
            set old [cut_boxes $record]
            lassign [lindex $old 0] oxlo oylo oxhi oyhi
            set width [expr {$oxhi - $oxlo}]
            set height [expr {$oyhi - $oylo}]
            lassign [gridpatch::rules::cut_gaps $cut $width $height] gap_x gap_y
            lappend found [dict create id $id cut $cut lower $lower upper $upper cross $cross centre [list $x $y] \
                origin [list [expr {($oxlo + $oxhi) / 2}] [expr {($oylo + $oyhi) / 2}]] size [list $width $height] \
                pitch [list [expr {$width + $gap_x}] [expr {$height + $gap_y}]] old [llength $old] key [list $cut $x $y upgrade]]
        }
    }
    return $found
}

# New cuts and pads of a ROWS x COLS array centred on the crossing: {rows cols array cuts pads lower area},
# or {} when the array cannot be centred, every site is taken already or no legal pad holds the cuts. The
# sites keep to the old cut's own grid, because a stock cut set a little off the centre would otherwise
# crowd every site around it, so an array counts as centred within a quarter pitch.
proc gridpatch::upgrades::plan {net crossing rows cols} {
    set cut [dict get $crossing cut]
    lassign [dict get $crossing size] width height
    lassign [dict get $crossing pitch] pitch_x pitch_y
    lassign [dict get $crossing centre] cx cy
    lassign [dict get $crossing origin] ox oy
    set array [list 1 1 $width $height 0 0]
    set first_col [expr {round(double($cx - $ox) / $pitch_x - ($cols - 1) / 2.0)}]
    set first_row [expr {round(double($cy - $oy) / $pitch_y - ($rows - 1) / 2.0)}]
    set off_x [expr {abs($ox + ($first_col + ($cols - 1) / 2.0) * $pitch_x - $cx)}]
    set off_y [expr {abs($oy + ($first_row + ($rows - 1) / 2.0) * $pitch_y - $cy)}]
    if {$off_x > $pitch_x / 4.0 || $off_y > $pitch_y / 4.0} {
        return {}
    }

    # Sites that no cut of the rail covers yet
    set cuts {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set col 0} {$col < $cols} {incr col} {
            set x [expr {$ox + ($first_col + $col) * $pitch_x}]
            set y [expr {$oy + ($first_row + $row) * $pitch_y}]
            set box [gridpatch::candidates::array_box $array $x $y]
            if {![covered $net $cut $box]} {
                lappend cuts $box
            }
        }
    }
    if {![llength $cuts]} {
        return {}
    }

    # A pad on either layer where the two shapes do not enclose every new cut
    set pads {}
    set area 0
    set lower 0
    foreach layer [list [dict get $crossing lower] [dict get $crossing upper]] side {below above} {
        set needs [lmap box $cuts {
            gridpatch::candidates::grow_for $layer $box [gridpatch::candidates::overhang $cut $array $side]
        }]
        set bare 0
        foreach need $needs {
            if {![gridpatch::rules::covered_by_net $net $layer $need]} {
                set bare 1
                break
            }
        }
        if {!$bare} continue
        set rect [gridpatch::candidates::pad_rect $layer $needs 0]
        if {$rect eq {}} {
            return {}
        }
        lappend pads [list $layer $rect]
        incr area [gridpatch::geometry::area $rect]
        if {$side eq "below"} {
            set lower [gridpatch::geometry::area $rect]
        }
    }
    dict create rows $rows cols $cols array $array cuts $cuts pads $pads lower $lower area $area
}

# Plans of every array size, the most cuts first. Among equals the one with less new metal on the lower layer
# goes first, since that metal couples to the signal wiring below it, while a pad on the upper layer that
# lies over the lower strap is shielded by it. A long array along the lower strap (9 x 1) therefore comes
# ahead of a square one of as many cuts.
proc gridpatch::upgrades::plans {net crossing} {
    variable max_side
    variable max_cuts
    set found {}
    for {set rows 1} {$rows <= $max_side} {incr rows} {
        for {set cols 1} {$cols <= $max_side} {incr cols} {
            if {$rows * $cols <= [dict get $crossing old] || $rows * $cols > $max_cuts} continue
            set plan [plan $net $crossing $rows $cols]
            if {$plan ne {}} {
                lappend found [list [expr {$rows * $cols}] [dict get $plan lower] [dict get $plan area] $plan]
            }
        }
    }
    set found [lsort -integer -index 2 $found]
    set found [lsort -integer -index 1 $found]
    lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 3 }
}

# Parts of the records on routing layers that add metal: less the net's older metal there and less the
# records before them, so that only new metal is charged to its neighbours
proc gridpatch::upgrades::new_metal {net records} {
    set own [dict create]
    foreach record $records {
        dict set own [lindex $record 0] 1
    }
    set pieces {}
    set done {}
    foreach record $records {
        lassign $record id layer xlo ylo xhi yhi
        if {[gridpatch::tech::get $layer type] ne "ROUTING"} continue
        set rect [list $xlo $ylo $xhi $yhi]
        set parts [list $rect]
        foreach other [gridpatch::index::query $layer {*}$rect c] {
            if {[lindex $other 7] ne $net || [dict exists $own [lindex $other 0]]} continue
            set parts [gridpatch::geometry::subtract_all $parts [lrange $other 2 5]]
        }
        foreach earlier $done {
            if {[lindex $earlier 0] eq $layer} {
                set parts [gridpatch::geometry::subtract_all $parts [lrange $earlier 1 4]]
            }
        }
        lappend done [list $layer {*}$rect]
        foreach part $parts {
            lappend pieces [list 0 $layer {*}$part]
        }
    }
    return $pieces
}

# Tool shapes of earlier units that the new cuts land on
proc gridpatch::upgrades::landings {net records} {
    set own [dict create]
    foreach record $records {
        dict set own [lindex $record 0] 1
    }
    set depends {}
    foreach record $records {
        lassign $record - layer xlo ylo xhi yhi
        if {[gridpatch::tech::get $layer type] ne "CUT"} continue
        foreach side {below above} {
            set metal [gridpatch::tech::get $layer $side]
            foreach other [gridpatch::index::query $metal $xlo $ylo $xhi $yhi c] {
                lassign $other id - - - - - kind owner
                if {$owner eq $net && $kind eq "tool" && ![dict exists $own $id] && $id ni $depends} {
                    lappend depends $id
                }
            }
        }
    }
    return $depends
}

# Commit the pads and cuts of one plan, all or none. Returns {IDS RECORDS LOADS}, or {{} REASON DETAIL}.
proc gridpatch::upgrades::build {net crossing plan context} {
    set settings [dict get $context settings]
    set rails [dict get $context rails]
    set margin [dict get $settings timing_margin_ps]
    set cut [dict get $crossing cut]
    set made {}
    set failure {}

    # Pads first, so that the cuts land on them
    foreach pad [dict get $plan pads] {
        lassign $pad layer rect
        lassign [gridpatch::rules::strap $net $layer $rect -role pad] verdict reasons
        if {$verdict ne "legal"} {
            set failure [list [gridpatch::candidates::reason_of $reasons] "pad on $layer: [lindex $reasons 0 1]"]
            break
        }
        set problem [gridpatch::candidates::reserve $net $layer $rect $settings]
        if {$problem eq ""} {
            set problem [gridpatch::candidates::critical_neighbour $net $layer $rect $margin $rails]
        }
        if {$problem ne ""} {
            set failure [list reserve "pad on $layer: $problem"]
            break
        }
        lappend made [gridpatch::edit::strap $net $layer $rect -role pad]
    }
    if {$failure eq {}} {
        foreach box [dict get $plan cuts] {
            lassign [gridpatch::rules::via $net $cut $box [dict get $plan array]] verdict reasons
            if {$verdict ne "legal"} {
                set failure [list [gridpatch::candidates::reason_of $reasons] [lindex $reasons 0 1]]
                break
            }
            lappend made [gridpatch::edit::via $net $cut $box [dict get $plan array]]
        }
    }

    # Slack and clock load of the new metal
    set records {}
    set loads {}
    if {$failure eq {}} {
        foreach id $made {
            foreach record_id [gridpatch::edit::records $id] {
                lappend records [gridpatch::index::get $record_id]
            }
        }
        set problem [gridpatch::candidates::slack_check [new_metal $net $records] $margin $rails loads]
        if {$problem ne ""} {
            set failure $problem
        }
    }
    if {$failure ne {}} {
        foreach id [lreverse $made] {
            gridpatch::edit::undo $id
        }
        return [list {} {*}$failure]
    }
    list $made $records $loads
}

# Solved current in amperes through the rail's via at the crossing, from a current file of the solver, or {}
# without one. Each via segment of the file goes to the nearest via of the rail on its cut layer.
proc gridpatch::upgrades::via_current {net crossing file cuts} {
    variable currents
    if {$file eq "" || ![file readable $file]} {
        return {}
    }
    if {![dict exists $currents file] || [dict get $currents file] ne [list $file $cuts]} {
        set currents [dict create file [list $file $cuts] segments [read_vias $file $cuts]]
    }
    set cut [dict get $crossing cut]
    if {![dict exists $currents segments $cut]} {
        return 0.0
    }
    lassign [dict get $crossing centre] cx cy
    set reach [expr {max([gridpatch::solver::node_reach [dict get $crossing lower]], \
        [gridpatch::solver::node_reach [dict get $crossing upper]])}]
    set vias {}
    foreach record [gridpatch::index::query $cut [expr {$cx - 2 * $reach}] [expr {$cy - 2 * $reach}] \
            [expr {$cx + 2 * $reach}] [expr {$cy + 2 * $reach}] c] {
        lassign $record id - xlo ylo xhi yhi kind owner
        if {$owner ne $net} continue
        lappend vias [list $id [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
    }
    set amps 0.0
    foreach segment [dict get $currents segments $cut] {
        lassign $segment x0 y0 x1 y1 current
        if {max(abs($x0 - $cx), abs($y0 - $cy), abs($x1 - $cx), abs($y1 - $cy)) > $reach} continue
        set nearest {}
        set nearest_distance 0.0
        foreach via $vias {
            lassign $via id vx vy
            set distance [expr {hypot($x0 - $vx, $y0 - $vy) + hypot($x1 - $vx, $y1 - $vy)}]
            if {$nearest eq {} || $distance < $nearest_distance} {
                set nearest $id
                set nearest_distance $distance
            }
        }
        if {$nearest eq [dict get $crossing id]} {
            set amps [expr {$amps + $current}]
        }
    }
    return $amps
}

# Via segments of a current file on the given cut layers: dict CUT {{X0 Y0 X1 Y1 AMPS} ...}, the lower node first, in DBU
proc gridpatch::upgrades::read_vias {file cuts} {
    set units [gridpatch::tech::um2dbu 1.0]
    set pairs [dict create]
    set segments [dict create]
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {$layer0 eq $layer1 || $amps eq ""} continue
        if {![dict exists $pairs $layer0,$layer1]} {
            dict set pairs $layer0,$layer1 [gridpatch::solver::cut_between $layer0 $layer1]
        }
        lassign [dict get $pairs $layer0,$layer1] cut flipped
        if {$cut ni $cuts} continue
        if {$flipped} {
            lassign [list $x1 $y1 $x0 $y0] x0 y0 x1 y1
        }
        dict lappend segments $cut [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {abs($amps)}]]
    }
    close $channel
    return $segments
}

# Upgrade candidates of a hot spot, the most volts saved first. Returns {CANDIDATES STATS}.
proc gridpatch::upgrades::scan {context focus} {
    set kit [dict get $context kit]
    set cuts [expr {[dict exists $kit upgrade_cuts] ? [dict get $kit upgrade_cuts] : {}}]
    set stats [dict create]
    if {![llength $cuts]} {
        return [list {} $stats]
    }
    set net [dict get $context net]
    set rejected [dict get $context rejected]
    set file [expr {[dict exists $context current] ? [dict get $context current] : ""}]
    set reach [expr {2 * [gridpatch::tech::um2dbu [dict get $context settings reserve_window_um]]}]
    lassign $focus fx fy
    set box [list [expr {$fx - $reach}] [expr {$fy - $reach}] [expr {$fx + $reach}] [expr {$fy + $reach}]]

    set found {}
    foreach crossing [crossings $net $cuts $box] {
        set key [dict get $crossing key]
        if {[dict exists $rejected $key]} continue
        set plans [plans $net $crossing]
        if {![llength $plans]} {
            dict incr stats no_track
            continue
        }

        # The first array whose every pad and cut passes is the candidate; the trial is taken back
        set reasons {}
        set chosen {}
        while {[llength $plans]} {
            set plan [lindex $plans 0]
            lassign [build $net $crossing $plan $context] ids reason detail
            if {[llength $ids]} {
                foreach id [lreverse $ids] {
                    gridpatch::edit::undo $id
                }
                set chosen $plan
                break
            }
            lappend reasons $reason
            set plans [lrange $plans 1 end]
        }
        if {$chosen eq {}} {
            dict incr stats [lindex $reasons 0]
            continue
        }

        # Volts saved: the old via's drop times one less the share of cuts it keeps
        set old [dict get $crossing old]
        set new [expr {$old + [llength [dict get $chosen cuts]]}]
        set ohms [expr {[dict get $gridpatch::solver::ohms [dict get $crossing cut]] / double($old)}]
        set amps [via_current $net $crossing $file $cuts]
        if {$amps eq {}} {
            # Without a solve the current is unknown, so candidates rank by the resistance they save
            set amps 1.0
        } elseif {$amps <= 0} {
            dict incr stats no_gain
            continue
        }
        set volts [expr {$amps * $ohms * (1.0 - double($old) / $new)}]
        lappend found [dict create key $key mode upgrade crossing $crossing plans $plans layer [dict get $crossing cut] \
            rect [dict get $crossing cross] score $volts current $amps saved $volts cuts $new refused $reasons]
    }
    list [lsort -command gridpatch::upgrades::by_saved $found] $stats
}

proc gridpatch::upgrades::by_saved {a b} {
    set sa [dict get $a saved]
    set sb [dict get $b saved]
    if {$sa != $sb} { return [expr {$sa > $sb ? -1 : 1}] }
    string compare [dict get $a key] [dict get $b key]
}

# Commit one upgrade: the array found by the scan, or a smaller one if that no longer passes
proc gridpatch::upgrades::commit {candidate context} {
    set net [dict get $context net]
    set crossing [dict get $candidate crossing]
    set reason rules
    set detail "no array fits"
    foreach plan [dict get $candidate plans] {
        set result [build $net $crossing $plan $context]
        if {![llength [lindex $result 0]]} {
            lassign $result - reason detail
            continue
        }
        lassign $result ids records loads
        return [dict create ok 1 ids $ids connections [llength [dict get $plan cuts]] records $records \
            rect [dict get $crossing cross] loads $loads depends [landings $net $records]]
    }
    dict create ok 0 reason $reason detail $detail
}
