# Rules for a strap, pad or via against its neighbours

namespace eval gridpatch::rules {}

proc gridpatch::rules::um {value} {
    format %.3f [gridpatch::tech::dbu2um $value]
}

proc gridpatch::rules::describe {record} {
    lassign $record id layer xlo ylo xhi yhi kind owner origin
    return "$owner $kind ($origin) at $layer [um $xlo] [um $ylo] [um $xhi] [um $yhi]"
}

proc gridpatch::rules::verdict {reasons} {
    if {[llength $reasons]} {
        return [list illegal [lsort -unique $reasons]]
    }
    return [list legal {}]
}

proc gridpatch::rules::clearance {} {
    gridpatch::tech::um2dbu [gridpatch::kit::get clock_clearance 0]
}

# Distance that new metal on LAYER keeps from a wire of OWNER beyond the
# spacing table: the kit's clearance from a shielded or dont_touch net, and
# the net's own non-default rule spacing
proc gridpatch::rules::kept_distance {kind owner layer clearance} {
    set distance [gridpatch::index::ndr_spacing $owner $layer]
    if {$kind eq "shield"} {
        set distance [expr {max($distance, $clearance)}]
    }
    return $distance
}

# Reason and wording when new metal comes nearer than kept_distance
proc gridpatch::rules::kept_reason {kind owner layer clearance gap record} {
    set name [expr {$kind in {clock shield} ? "clock" : "spacing"}]
    if {$kind eq "shield" && $gap < $clearance} {
        return [list $name "[um $gap] um from [describe $record], inside the clearance of [um $clearance] um"]
    }
    return [list $name "[um $gap] um from [describe $record], inside its non-default spacing of [um [gridpatch::index::ndr_spacing $owner $layer]] um"]
}

# How far to look around new metal on LAYER for rules of any kind
proc gridpatch::rules::reach {layer} {
    expr {max([gridpatch::tech::max_spacing $layer], [clearance], [gridpatch::index::ndr_reach $layer])}
}

# Same-net conducting rectangles on LAYER near RECT
proc gridpatch::rules::same_net_metal {net layer rect} {
    set result {}
    foreach record [gridpatch::index::query $layer {*}$rect c] {
        if {[lindex $record 7] eq $net && [gridpatch::index::conducts $record]} {
            lappend result [lrange $record 2 5]
        }
    }
    return $result
}

proc gridpatch::rules::covered_by_net {net layer rect} {
    gridpatch::geometry::covered $rect [same_net_metal $net $layer $rect]
}

# End-of-line: RECT must stay out of the region beyond each line end of OTHER,
# further where RECT has a line end the same way (end to end). A pad is short
# both ways, so each of its four edges may be a line end.
proc gridpatch::rules::eol_hit {layer other rect} {
    lassign $other xlo ylo xhi yhi
    lassign $rect rxlo rylo rxhi ryhi
    foreach rule [gridpatch::tech::get $layer eol] {
        lassign $rule space eol_width within end_to_end
        set regions {}
        if {$yhi - $ylo < $eol_width} {
            set reach [expr {$ryhi - $rylo < $eol_width ? max($space, $end_to_end) : $space}]
            lappend regions \
                [list [expr {$xlo - $reach}] [expr {$ylo - $within}] $xlo [expr {$yhi + $within}]] \
                [list $xhi [expr {$ylo - $within}] [expr {$xhi + $reach}] [expr {$yhi + $within}]]
        }
        if {$xhi - $xlo < $eol_width} {
            set reach [expr {$rxhi - $rxlo < $eol_width ? max($space, $end_to_end) : $space}]
            lappend regions \
                [list [expr {$xlo - $within}] [expr {$ylo - $reach}] [expr {$xhi + $within}] $ylo] \
                [list [expr {$xlo - $within}] $yhi [expr {$xhi + $within}] [expr {$yhi + $reach}]]
        }
        foreach region $regions {
            if {[gridpatch::geometry::overlaps $region $rect]} {
                return $region
            }
        }
    }
    return {}
}

# LEF58 end-of-line keep-out
#
# The router's checker merges each net's metal into polygons and judges every
# polygon edge shorter than the rule's width with two convex corners. Beyond
# such a line end a box reaches FORWARD out, BACKWARD in and SIDE to each side,
# and no corner of another net's polygon may lie inside it (CORNERONLY), or no
# part of it at all. Shapes of supply nets, pins and obstructions are fixed to
# the checker, which never judges two fixed shapes against each other, so only
# routed wires count against a supply shape. We take the rectangles of one
# owner near the shape as its polygon: an edge with metal of the same owner
# just outside it is no line end, and the corners and crossing points of the
# outlines stand in for the polygon's vertices.

# Boxes beyond the line ends of RECT: {box corner_only} each
proc gridpatch::rules::keepout_boxes {layer rect group} {
    set result {}
    lassign $rect xlo ylo xhi yhi
    foreach rule [gridpatch::tech::get $layer keepout] {
        lassign $rule eol_width backward side forward corner_only
        set ends {}
        if {$yhi - $ylo < $eol_width} {
            lappend ends \
                [list [expr {$xlo - 1}] $ylo $xlo $yhi] \
                    [list [expr {$xlo - $forward}] [expr {$ylo - $side}] [expr {$xlo + $backward}] [expr {$yhi + $side}]] \
                [list $xhi $ylo [expr {$xhi + 1}] $yhi] \
                    [list [expr {$xhi - $backward}] [expr {$ylo - $side}] [expr {$xhi + $forward}] [expr {$yhi + $side}]]
        }
        if {$xhi - $xlo < $eol_width} {
            lappend ends \
                [list $xlo [expr {$ylo - 1}] $xhi $ylo] \
                    [list [expr {$xlo - $side}] [expr {$ylo - $forward}] [expr {$xhi + $side}] [expr {$ylo + $backward}]] \
                [list $xlo $yhi $xhi [expr {$yhi + 1}]] \
                    [list [expr {$xlo - $side}] [expr {$yhi - $backward}] [expr {$xhi + $side}] [expr {$yhi + $forward}]]
        }
        foreach {outside box} $ends {
            set open 1
            foreach other $group {
                if {[gridpatch::geometry::overlaps $outside $other]} {
                    set open 0
                    break
                }
            }
            if {$open} {
                lappend result [list $box $corner_only]
            }
        }
    }
    return $result
}

# Vertices of the outline of RECT merged with GROUP: its corners and the points
# where its edges cross the edges of the group, less those inside other metal
proc gridpatch::rules::vertices {rect group} {
    lassign $rect xlo ylo xhi yhi
    set points [list [list $xlo $ylo] [list $xlo $yhi] [list $xhi $ylo] [list $xhi $yhi]]
    foreach other $group {
        if {$other eq $rect || ![gridpatch::geometry::touches $rect $other]} {
            continue
        }
        lassign $other oxlo oylo oxhi oyhi
        foreach x [list $xlo $xhi] {
            foreach y [list $oylo $oyhi] {
                if {$y >= $ylo && $y <= $yhi && $x >= $oxlo && $x <= $oxhi} {
                    lappend points [list $x $y]
                }
            }
        }
        foreach y [list $ylo $yhi] {
            foreach x [list $oxlo $oxhi] {
                if {$x >= $xlo && $x <= $xhi && $y >= $oylo && $y <= $oyhi} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    set result {}
    foreach point [lsort -unique $points] {
        lassign $point x y
        set hidden 0
        foreach other [linsert $group 0 $rect] {
            lassign $other oxlo oylo oxhi oyhi
            if {$x > $oxlo && $x < $oxhi && $y > $oylo && $y < $oyhi} {
                set hidden 1
                break
            }
        }
        if {!$hidden} {
            lappend result $point
        }
    }
    return $result
}

proc gridpatch::rules::strictly_inside {point box} {
    lassign $point x y
    lassign $box xlo ylo xhi yhi
    expr {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi}
}

# Whether a keep-out box of one shape catches the other: {box corner_only} against RECT and its group
proc gridpatch::rules::keepout_catches {boxes rect group} {
    set points {}
    set near [gridpatch::geometry::grow $rect 1]
    foreach entry $boxes {
        lassign $entry box corner_only
        if {!$corner_only} {
            if {[gridpatch::geometry::overlaps $box $rect]} {
                return $box
            }
            continue
        }
        if {![gridpatch::geometry::overlaps $box $near]} {
            continue
        }
        if {$points eq {}} {
            set points [vertices $rect $group]
        }
        foreach point $points {
            if {[strictly_inside $point $box]} {
                return $box
            }
        }
    }
    return {}
}

# Convex corner spacing: two shapes set corner to corner must be SPACE apart
# along one axis at least. A corner inside or on other metal of its owner is
# taken as no convex corner.
proc gridpatch::rules::corner_hit {space rect group other other_group} {
    if {$space <= 0} {
        return 0
    }
    lassign $rect xlo ylo xhi yhi
    lassign $other oxlo oylo oxhi oyhi
    if {$oxhi <= $xlo} {
        set x $xlo
        set ox $oxhi
    } elseif {$oxlo >= $xhi} {
        set x $xhi
        set ox $oxlo
    } else {
        return 0
    }
    if {$oyhi <= $ylo} {
        set y $ylo
        set oy $oyhi
    } elseif {$oylo >= $yhi} {
        set y $yhi
        set oy $oylo
    } else {
        return 0
    }
    if {max(abs($x - $ox), abs($y - $oy)) >= $space} {
        return 0
    }
    foreach {point rects} [list [list $x $y] $group [list $ox $oy] $other_group] {
        lassign $point px py
        foreach cover $rects {
            if {$cover eq $rect || $cover eq $other} {
                continue
            }
            lassign $cover cxlo cylo cxhi cyhi
            if {$px >= $cxlo && $px <= $cxhi && $py >= $cylo && $py <= $cyhi} {
                return 0
            }
        }
    }
    return 1
}

# Rectangles that the union of two touching shapes adds to either: the band
# where their projections overlap, run across both. The checker takes the
# maximal rectangles of a net's merged metal, so a narrow shape joined to a
# wide one may become part of a wide rectangle that needs the wide spacing.
proc gridpatch::rules::bridges {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    set result {}
    set xlo [expr {max($axlo, $bxlo)}]
    set xhi [expr {min($axhi, $bxhi)}]
    set ylo [expr {max($aylo, $bylo)}]
    set yhi [expr {min($ayhi, $byhi)}]
    if {$xhi > $xlo && $yhi >= $ylo} {
        lappend result [list $xlo [expr {min($aylo, $bylo)}] $xhi [expr {max($ayhi, $byhi)}]]
    }
    if {$yhi > $ylo && $xhi >= $xlo} {
        lappend result [list [expr {min($axlo, $bxlo)}] $ylo [expr {max($axhi, $bxhi)}] $yhi]
    }
    set new {}
    foreach bridge $result {
        if {![gridpatch::geometry::inside $bridge $a] && ![gridpatch::geometry::inside $bridge $b]} {
            lappend new $bridge
        }
    }
    return $new
}

# Spacing of the joined rectangles that a new shape makes with same-net metal
proc gridpatch::rules::bridge_spacing {net layer rect same} {
    set reasons {}
    set reach [gridpatch::tech::max_spacing $layer]
    foreach other $same {
        if {![gridpatch::geometry::touches $rect $other]} {
            continue
        }
        foreach bridge [bridges $rect $other] {
            set width [gridpatch::geometry::width $bridge]
            foreach record [gridpatch::index::query $layer {*}[gridpatch::geometry::grow $bridge $reach]] {
                lassign $record id - a b c d kind owner
                if {$kind eq "keepout" || ($owner eq $net && $kind ne "obstruction")} {
                    continue
                }
                set neighbour [list $a $b $c $d]
                set gap [gridpatch::geometry::distance $bridge $neighbour]
                if {$gap == 0} {
                    continue
                }
                set prl [gridpatch::geometry::run_length $bridge $neighbour]
                set needed [gridpatch::tech::spacing $layer $width [gridpatch::geometry::width $neighbour] [expr {max($prl, 0)}]]
                if {$gap < $needed} {
                    lappend reasons [list spacing "joined to $net metal at [um [lindex $other 0]] [um [lindex $other 1]] the shape is [um $width] um wide there and [um [expr {int($gap)}]] um from [describe $record], needs [um $needed] um"]
                }
            }
        }
    }
    return $reasons
}

# On a layer whose metal must be rectangles (RECTONLY), same-net metal that the
# shape touches must lie inside it or continue it to one rectangle, of a width
# the layer's table allows. The DRC deck merges every shape of a layer and
# flags each bend and each width off the table.
proc gridpatch::rules::rectangle_join {net layer rect same} {
    set table [gridpatch::tech::get $layer width_table]
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    lassign $rect xlo ylo xhi yhi
    foreach other $same {
        if {![gridpatch::geometry::touches $rect $other] || [gridpatch::geometry::inside $other $rect]} {
            continue
        }
        lassign $other oxlo oylo oxhi oyhi
        set where "$net metal at $layer [um $oxlo] [um $oylo] [um $oxhi] [um $oyhi]"
        if {$oxlo == $xlo && $oxhi == $xhi} {
            set union [list $xlo [expr {min($ylo, $oylo)}] $xhi [expr {max($yhi, $oyhi)}]]
        } elseif {$oylo == $ylo && $oyhi == $yhi} {
            set union [list [expr {min($xlo, $oxlo)}] $ylo [expr {max($xhi, $oxhi)}] $yhi]
        } else {
            return [list [list width "joined with $where the metal would bend, and $layer allows rectangles only"]]
        }
        lassign $union uxlo uylo uxhi uyhi
        set across [expr {$horizontal ? $uyhi - $uylo : $uxhi - $uxlo}]
        if {[llength $table] && $across ni $table} {
            return [list [list width "joined with $where the metal would be [um $across] um wide, which is not in the width table"]]
        }
    }
    return {}
}

proc gridpatch::rules::strap {net layer rect args} {
    set role strap
    foreach {option value} $args {
        switch -- $option {
            -role { set role $value }
            default { error "gridpatch::rules::strap: unknown option $option" }
        }
    }
    if {$role ni {strap pad}} {
        error "gridpatch::rules::strap: role must be strap or pad, not $role"
    }
    if {![gridpatch::tech::exists $layer] || [gridpatch::tech::get $layer type] ne "ROUTING"} {
        error "gridpatch: $layer is no routing layer of the technology"
    }
    lassign $rect xlo ylo xhi yhi
    if {$xhi <= $xlo || $yhi <= $ylo} {
        return [verdict [list [list width "empty rectangle $rect"]]]
    }
    set entry [gridpatch::tech::layer $layer]
    set reasons {}

    if {![gridpatch::geometry::inside $rect [gridpatch::index::die]]} {
        lappend reasons [list outside "[um $xlo] [um $ylo] [um $xhi] [um $yhi] leaves the die"]
    }

    # Width across the preferred direction
    set horizontal [expr {[dict get $entry dir] eq "H"}]
    set across [expr {$horizontal ? $yhi - $ylo : $xhi - $xlo}]
    set along [expr {$horizontal ? $xhi - $xlo : $yhi - $ylo}]
    set table [dict get $entry width_table]
    if {$across < [dict get $entry min_width]} {
        lappend reasons [list width "[um $across] um is below the minimum width [um [dict get $entry min_width]] um"]
    } elseif {[llength $table] && $across ni $table} {
        set legal {}
        foreach value $table {
            lappend legal [um $value]
        }
        lappend reasons [list width "[um $across] um is not in the width table ($legal)"]
    }
    if {[dict get $entry max_width] > 0 && $across > [dict get $entry max_width]} {
        lappend reasons [list width "[um $across] um is above the maximum width"]
    }
    if {$role eq "strap" && $along < $across} {
        lappend reasons [list width "a strap must run along the preferred direction of $layer"]
    }
    if {$role eq "strap" && [dict get $entry on_grid]} {
        set twice [expr {$horizontal ? $ylo + $yhi : $xlo + $xhi}]
        if {$twice % 2 || ![gridpatch::tech::on_track $layer [expr {$twice / 2}]]} {
            lappend reasons [list width "centre line [format %.4f [expr {[gridpatch::tech::dbu2um $twice] / 2}]] um is off the track grid of $layer"]
        }
    }
    if {[gridpatch::geometry::area $rect] < [dict get $entry min_area]} {
        lappend reasons [list min_area "area [format %.5f [expr {[gridpatch::geometry::area $rect] / pow([gridpatch::tech::um2dbu 1.0], 2)}]] um2 is below the minimum area"]
    }

    # Neighbours
    set self_width [gridpatch::geometry::width $rect]
    set reach [reach $layer]
    set neighbours [gridpatch::index::query $layer {*}[gridpatch::geometry::grow $rect $reach]]
    set same {}
    set groups {}
    foreach record $neighbours {
        if {[gridpatch::index::conducts $record]} {
            dict lappend groups [lindex $record 7] [lrange $record 2 5]
        }
    }
    if {[dict exists $groups $net]} {
        set same [dict get $groups $net]
    }
    set covered [gridpatch::geometry::covered $rect $same]
    set clearance [clearance]
    set own_boxes [keepout_boxes $layer $rect $same]
    set corner [dict get $entry corner_spacing]
    if {!$covered} {
        lappend reasons {*}[bridge_spacing $net $layer $rect $same]
        if {[dict get $entry rect_only]} {
            lappend reasons {*}[rectangle_join $net $layer $rect $same]
        }
    }

    foreach record $neighbours {
        lassign $record id - a b c d kind owner origin
        set other [list $a $b $c $d]
        set touching [gridpatch::geometry::touches $rect $other]
        switch -- $kind {
            keepout {
                if {$touching && !($role eq "pad" && $covered)} {
                    lappend reasons [list keepout "inside the keep-out of [string range $owner 5 end] on $layer"]
                }
                continue
            }
            obstruction {
                if {$covered} {
                    continue
                }
                if {$touching} {
                    lappend reasons [list obstruction "touches the obstruction of $owner on $layer"]
                    continue
                }
            }
            default {
                set same_net [expr {$owner eq $net}]
                if {$touching} {
                    if {!$same_net} {
                        lappend reasons [list short "touches [describe $record]"]
                    }
                    continue
                }
                if {$covered} {
                    continue
                }
                if {!$same_net && $kind in {signal clock shield}} {
                    set gap [expr {int([gridpatch::geometry::distance $rect $other])}]
                    if {$gap < [kept_distance $kind $owner $layer $clearance]} {
                        lappend reasons [kept_reason $kind $owner $layer $clearance $gap $record]
                    }
                }
            }
        }

        # Spacing by width and run length, then line ends
        set gap [gridpatch::geometry::distance $rect $other]
        set prl [gridpatch::geometry::run_length $rect $other]
        set needed [gridpatch::tech::spacing $layer $self_width [gridpatch::geometry::width $other] [expr {max($prl, 0)}]]
        if {$gap < $needed} {
            lappend reasons [list spacing "[um [expr {int($gap)}]] um to [describe $record], needs [um $needed] um"]
            continue
        }
        if {[llength [eol_hit $layer $other $rect]] || [llength [eol_hit $layer $rect $other]]} {
            lappend reasons [list eol "line end too close to [describe $record]"]
            continue
        }
        if {$kind ni {signal clock shield}} {
            continue
        }
        set other_group [dict get $groups $owner]
        if {[llength [keepout_catches $own_boxes $other $other_group]]} {
            lappend reasons [list eol "a corner of [describe $record] lies in the keep-out beyond a line end of the shape"]
        } elseif {[llength [keepout_catches [keepout_boxes $layer $other $other_group] $rect $same]]} {
            lappend reasons [list eol "a corner of the shape lies in the keep-out beyond a line end of [describe $record]"]
        } elseif {[corner_hit $corner $rect $same $other $other_group]} {
            lappend reasons [list spacing "corner to corner less than [um $corner] um from [describe $record]"]
        }
    }
    return [verdict $reasons]
}

# Free intervals along a track
#
# Returns the closed intervals {lo hi} of the axis between LO and HI over which
# a strap of WIDTH centred at AXIS_COORD meets the width-independent rules
# (spacing, short, obstruction, keep-out, clock). Each neighbour is charged
# the spacing of its whole length as run length, so the result errs on the
# short side of what rules::strap accepts.

proc gridpatch::rules::free_spans {net layer width axis lo hi} {
    if {![gridpatch::tech::exists $layer] || [gridpatch::tech::get $layer type] ne "ROUTING"} {
        error "gridpatch: $layer is no routing layer of the technology"
    }
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    set low [expr {$axis - $width / 2}]
    set high [expr {$low + $width}]
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    if {$horizontal} {
        set lo [expr {max($lo, $dxlo)}]
        set hi [expr {min($hi, $dxhi)}]
        if {$low < $dylo || $high > $dyhi} {
            return {}
        }
    } else {
        set lo [expr {max($lo, $dylo)}]
        set hi [expr {min($hi, $dyhi)}]
        if {$low < $dxlo || $high > $dxhi} {
            return {}
        }
    }
    if {$hi <= $lo} {
        return {}
    }
    set clearance [clearance]
    set reach [reach $layer]
    if {$horizontal} {
        set box [list [expr {$lo - $reach}] [expr {$low - $reach}] [expr {$hi + $reach}] [expr {$high + $reach}]]
    } else {
        set box [list [expr {$low - $reach}] [expr {$lo - $reach}] [expr {$high + $reach}] [expr {$hi + $reach}]]
    }

    set blocked {}
    set zones {}
    set joins {}
    set rect_only [gridpatch::tech::get $layer rect_only]
    set records [gridpatch::index::query $layer {*}$box]
    set groups {}
    foreach record $records {
        if {[gridpatch::index::conducts $record]} {
            dict lappend groups [lindex $record 7] [lrange $record 2 5]
        }
    }
    set plain 0
    foreach rule [gridpatch::tech::get $layer keepout] {
        if {![lindex $rule 4]} {
            set plain 1
        }
    }
    set routed {}
    foreach record $records {
        lassign $record id - a b c d kind owner
        if {$kind in {signal clock shield} && $owner ne $net} {
            set other [list $a $b $c $d]
            lappend routed [list [frame $horizontal $other] $other $owner]
            # A keep-out that is no corner rule blocks the track wherever it crosses it
            if {$plain} {
                foreach entry [keepout_boxes $layer $other [dict get $groups $owner]] {
                    lassign $entry keep corner_only
                    lassign [frame $horizontal $keep] along_lo across_lo along_hi across_hi
                    if {!$corner_only && $across_lo < $high && $across_hi > $low} {
                        lappend blocked [list [expr {$along_lo + 1}] [expr {$along_hi - 1}]]
                    }
                }
            }
        }
        if {$horizontal} {
            set start $a
            set end $c
            set gap [expr {max(0, $b - $high, $low - $d)}]
        } else {
            set start $b
            set end $d
            set gap [expr {max(0, $a - $high, $low - $c)}]
        }
        set other_width [gridpatch::geometry::width [list $a $b $c $d]]
        if {$kind eq "keepout"} {
            if {$gap == 0} {
                lappend blocked [list $start $end]
            }
            continue
        }
        set conducting [expr {$kind ne "obstruction"}]
        if {$conducting && $owner eq $net && $gap == 0} {
            # The strap may run into same-net metal but must not stop just short of it
            set space [gridpatch::tech::spacing $layer $width $other_width [expr {$end - $start}]]
            lassign [frame $horizontal [list $a $b $c $d]] - across_lo - across_hi
            set sticks_out [expr {$across_lo < $low || $across_hi > $high}]
            if {$sticks_out && $rect_only} {
                # Rectangles only: metal wider than the strap cannot join it at all
                lappend blocked [list [expr {$start - $space}] [expr {$end + $space}]]
                continue
            }
            if {$sticks_out} {
                # Run across, the two make a band as long as the shape and as wide as both
                set joined [frame $horizontal [list $start [expr {min($low, $across_lo)}] $end [expr {max($high, $across_hi)}]]]
                lappend joins [list $joined [list $start $end $space]]
            }
            # Rectangles only: a strap that runs onto narrower metal must cover it
            lappend zones [list $start $end $space $rect_only]
            continue
        }

        # Distance needed across and along
        set along_needed [gridpatch::tech::spacing $layer $width $other_width 0]
        set side_needed [gridpatch::tech::spacing $layer $width $other_width [expr {$end - $start}]]
        foreach rule [gridpatch::tech::get $layer eol] {
            lassign $rule space eol_width within end_to_end
            if {$other_width < $eol_width} {
                if {$width < $eol_width} {
                    set space [expr {max($space, $end_to_end)}]
                }
                set along_needed [expr {max($along_needed, $space + $within)}]
            }
        }
        if {$conducting && $owner ne $net && $kind in {signal clock shield}} {
            set kept [kept_distance $kind $owner $layer $clearance]
            set along_needed [expr {max($along_needed, $kept)}]
            set side_needed [expr {max($side_needed, $kept)}]
        }
        if {$gap >= $side_needed && $gap >= $along_needed} {
            continue
        }
        if {$gap == 0} {
            set extension $along_needed
        } elseif {$gap >= $along_needed} {
            set extension 0
        } else {
            set extension [expr {int(ceil(sqrt(double($along_needed) * $along_needed - double($gap) * $gap)))}]
        }
        lappend blocked [list [expr {$start - $extension + 1}] [expr {$end + $extension - 1}]]
    }

    # Same-net metal that the strap would join into a rectangle too wide for its neighbours is kept apart
    foreach join $joins {
        lassign $join joined zone
        set bridge_width [gridpatch::geometry::width $joined]
        foreach record $records {
            lassign $record id - a b c d kind owner
            if {$kind eq "keepout" || ($owner eq $net && $kind ne "obstruction")} {
                continue
            }
            set neighbour [list $a $b $c $d]
            set gap [gridpatch::geometry::distance $joined $neighbour]
            set prl [gridpatch::geometry::run_length $joined $neighbour]
            if {$gap > 0 && $gap < [gridpatch::tech::spacing $layer $bridge_width [gridpatch::geometry::width $neighbour] [expr {max($prl, 0)}]]} {
                lassign $zone start end space
                lappend blocked [list [expr {$start - $space}] [expr {$end + $space}]]
                break
            }
        }
    }

    # Complement of the blocked intervals
    set spans {}
    set cursor $lo
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval start end
        if {$end < $cursor} {
            continue
        }
        if {$start > $cursor} {
            lappend spans [list $cursor [expr {min($start - 1, $hi)}]]
        }
        set cursor [expr {max($cursor, $end + 1)}]
        if {$cursor > $hi} {
            break
        }
    }
    if {$cursor < $hi} {
        lappend spans [list $cursor $hi]
    }
    set result {}
    foreach span $spans {
        lassign $span first last
        set moved 1
        while {$moved && $last > $first} {
            set moved 0
            foreach zone $zones {
                lassign $zone start end space cover
                if {$last > $start - $space && $last < ($cover ? $end : $start)} {
                    set last [expr {$start - $space}]
                    set moved 1
                }
                if {$first > ($cover ? $start : $end) && $first < $end + $space} {
                    set first [expr {$end + $space}]
                    set moved 1
                }
            }
            if {$last > $first} {
                set trimmed [trim_ends $layer $horizontal $width $low $high $first $last $routed $groups]
                if {$trimmed ne [list $first $last]} {
                    lassign $trimmed first last
                    set moved 1
                }
            }
        }
        if {$last > $first} {
            lappend result [list $first $last]
        }
    }
    return $result
}

# A rectangle or box in the frame of a track: along the track first, then across
proc gridpatch::rules::frame {horizontal rect} {
    if {$horizontal} {
        return $rect
    }
    lassign $rect xlo ylo xhi yhi
    list $ylo $xlo $yhi $xhi
}

# Ends of a strap from FIRST to LAST between LOW and HIGH across, pulled in
# until its corners keep out of the routed wires' line-end keep-outs and their
# corner spacing, and its own line ends (if narrow enough to have any) keep
# clear of their corners. ROUTED holds {rect_in_frame rect owner} each.
proc gridpatch::rules::trim_ends {layer horizontal width low high first last routed groups} {
    set corner [gridpatch::tech::get $layer corner_spacing]
    set reach [gridpatch::tech::max_spacing $layer]
    set own {}
    foreach rule [gridpatch::tech::get $layer keepout] {
        lassign $rule eol_width backward side forward
        if {$width < $eol_width} {
            lappend own [list $backward $side $forward]
        }
    }
    for {set round 0} {$round < 16 && $last > $first} {incr round} {
        set before [list $first $last]
        set index -1
        foreach entry $routed {
            incr index
            lassign $entry other rect owner
            lassign $other along_lo across_lo along_hi across_hi
            set near_first [expr {$along_hi >= $first - $reach && $along_lo <= $first + $reach}]
            set near_last [expr {$along_hi >= $last - $reach && $along_lo <= $last + $reach}]
            if {!$near_first && !$near_last} {
                continue
            }
            if {![info exists boxes($index)]} {
                set boxes($index) {}
                foreach item [keepout_boxes $layer $rect [dict get $groups $owner]] {
                    lassign $item box corner_only
                    if {$corner_only} {
                        lappend boxes($index) [frame $horizontal $box]
                    }
                }
            }
            foreach box $boxes($index) {
                lassign $box box_lo - box_hi
                foreach across [list $low $high] {
                    if {[strictly_inside [list $first $across] $box]} {
                        set first $box_hi
                    }
                    if {[strictly_inside [list $last $across] $box]} {
                        set last $box_lo
                    }
                }
            }
            if {$corner > 0 && ($across_hi <= $low || $across_lo >= $high)} {
                set across_gap [expr {$across_hi <= $low ? $low - $across_hi : $across_lo - $high}]
                if {$along_hi <= $first && max($first - $along_hi, $across_gap) < $corner} {
                    set first [expr {$along_hi + $corner}]
                }
                if {$along_lo >= $last && max($along_lo - $last, $across_gap) < $corner} {
                    set last [expr {$along_lo - $corner}]
                }
            }
            foreach rule $own {
                lassign $rule backward side forward
                set low_box [list [expr {$first - $forward}] [expr {$low - $side}] [expr {$first + $backward}] [expr {$high + $side}]]
                set high_box [list [expr {$last - $backward}] [expr {$low - $side}] [expr {$last + $forward}] [expr {$high + $side}]]
                foreach point [list [list $along_lo $across_lo] [list $along_lo $across_hi] \
                        [list $along_hi $across_lo] [list $along_hi $across_hi]] {
                    set along [lindex $point 0]
                    if {[strictly_inside $point $low_box]} {
                        set first [expr {$along + $forward}]
                    }
                    if {[strictly_inside $point $high_box]} {
                        set last [expr {$along - $forward}]
                    }
                }
            }
        }
        if {[list $first $last] eq $before} {
            break
        }
    }
    list $first $last
}

# Cut array geometry: rectangles of every cut
proc gridpatch::rules::cut_rects {rect array} {
    lassign $rect xlo ylo
    lassign $array rows cols width height pitch_x pitch_y
    set result {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set col 0} {$col < $cols} {incr col} {
            set x [expr {$xlo + $col * $pitch_x}]
            set y [expr {$ylo + $row * $pitch_y}]
            lappend result [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        }
    }
    return $result
}

proc gridpatch::rules::check_array {rect array} {
    if {[llength $array] != 6} {
        error "gridpatch: a cut array is {ROWS COLS CUTW CUTH PITCHX PITCHY}, not {$array}"
    }
    lassign $array rows cols width height pitch_x pitch_y
    foreach value $array {
        if {![string is integer -strict $value]} {
            error "gridpatch: cut array {$array} must hold integers"
        }
    }
    if {$rows < 1 || $cols < 1 || $width <= 0 || $height <= 0} {
        error "gridpatch: cut array {$array} is empty"
    }
    lassign $rect xlo ylo xhi yhi
    if {$xhi - $xlo != ($cols - 1) * $pitch_x + $width || $yhi - $ylo != ($rows - 1) * $pitch_y + $height} {
        error "gridpatch: rectangle $rect is not the box of the cut array {$array}"
    }
}

# Minimum gap between cuts of one layer: the technology's, or the kit's pitch
# less the layer's smallest cut. The deck's rule is a spacing, so a bar cut
# keeps the same gap as a square one.
proc gridpatch::rules::cut_gaps {cut width height} {
    set space [gridpatch::tech::get $cut spacing]
    set gap_x $space
    set gap_y $space
    set pitch [gridpatch::kit::get cut_pitch {}]
    if {[dict exists $pitch $cut]} {
        lassign [dict get $pitch $cut] pitch_x pitch_y
        set smallest [list $width $height]
        foreach size [gridpatch::tech::cut_sizes $cut] {
            lassign $size w h
            set smallest [list [expr {min([lindex $smallest 0], $w)}] [expr {min([lindex $smallest 1], $h)}]]
        }
        set gap_x [expr {max($gap_x, [gridpatch::tech::um2dbu $pitch_x] - [lindex $smallest 0])}]
        set gap_y [expr {max($gap_y, [gridpatch::tech::um2dbu $pitch_y] - [lindex $smallest 1])}]
    }
    list $gap_x $gap_y
}

proc gridpatch::rules::via {net cut rect array} {
    if {![gridpatch::tech::exists $cut] || [gridpatch::tech::get $cut type] ne "CUT"} {
        error "gridpatch: $cut is no cut layer of the technology"
    }
    check_array $rect $array
    lassign $array rows cols width height pitch_x pitch_y
    set reasons {}
    set lower [gridpatch::tech::get $cut below]
    set upper [gridpatch::tech::get $cut above]
    if {$lower eq "" || $upper eq ""} {
        return [verdict [list [list enclosure "$cut has no routing layer on both sides"]]]
    }

    if {![gridpatch::geometry::inside $rect [gridpatch::index::die]]} {
        lappend reasons [list outside "cut array leaves the die"]
    }
    if {[list $width $height] ni [gridpatch::tech::cut_sizes $cut]} {
        lappend reasons [list width "cut [um $width] x [um $height] um is no cut size of $cut"]
    }

    # Cuts of the array among themselves
    lassign [cut_gaps $cut $width $height] gap_x gap_y
    if {$cols > 1 && $pitch_x - $width < $gap_x} {
        lappend reasons [list cut_spacing "cut pitch [um $pitch_x] um in x leaves less than [um $gap_x] um between cuts"]
    }
    if {$rows > 1 && $pitch_y - $height < $gap_y} {
        lappend reasons [list cut_spacing "cut pitch [um $pitch_y] um in y leaves less than [um $gap_y] um between cuts"]
    }
    # Spacing for a cut with several close neighbours (ADJACENTCUTS), counted for the innermost cut
    set adjacent [gridpatch::tech::get $cut adjacent]
    if {[llength $adjacent]} {
        lassign $adjacent cuts within space
        set gx [expr {$pitch_x - $width}]
        set gy [expr {$pitch_y - $height}]
        set across [expr {min(2, $cols - 1)}]
        set up [expr {min(2, $rows - 1)}]
        set close 0
        if {$gx < $within} {
            incr close $across
        }
        if {$gy < $within} {
            incr close $up
        }
        if {hypot($gx, $gy) < $within} {
            incr close [expr {$across * $up}]
        }
        if {$close >= $cuts && (($across && $gx < $space) || ($up && $gy < $space))} {
            lappend reasons [list cut_spacing "a cut with $close neighbours within [um $within] um needs [um $space] um to them"]
        }
    }

    # Cuts of other vias
    set gap [expr {max($gap_x, $gap_y)}]
    set clearance [clearance]
    foreach record [gridpatch::index::query $cut {*}[gridpatch::geometry::grow $rect $gap]] {
        lassign $record id - a b c d kind owner
        set other [list $a $b $c $d]
        switch -- $kind {
            keepout {
                continue
            }
            obstruction {
                if {[gridpatch::geometry::touches $rect $other]} {
                    lappend reasons [list obstruction "cut touches the obstruction of $owner on $cut"]
                }
                continue
            }
        }
        if {[gridpatch::geometry::touches $rect $other]} {
            if {$owner ne $net} {
                lappend reasons [list short "cut touches [describe $record]"]
            } else {
                lappend reasons [list cut_spacing "cut array overlaps the cut of [describe $record]"]
            }
            continue
        }
        lassign [gridpatch::geometry::gaps $rect $other] dx dy
        set near [expr {$dx == 0 ? $dy < $gap_y : ($dy == 0 ? $dx < $gap_x : hypot($dx, $dy) < min($gap_x, $gap_y))}]
        if {$near} {
            lappend reasons [list cut_spacing "[um [expr {int([gridpatch::geometry::distance $rect $other])}]] um to [describe $record]"]
        }
    }

    # Cuts as wide as the wire above them, where the kit's deck asks for it
    if {$cut in [gridpatch::kit::get spanning_cuts {}]} {
        lappend reasons {*}[spanning $net $cut $rect $array]
    }

    # Landing metal on both layers
    lassign [landing $net $cut $rect $array] choice partial
    set landed {}
    if {$choice eq {}} {
        foreach layer [list $lower $upper] pick $partial side {lower upper} {
            if {$pick eq {}} {
                lappend reasons [list enclosure "the $side end on $layer is not enclosed by $net metal[overhang_text $cut $width $height $side]"]
            } else {
                lappend landed $layer
            }
        }
    } else {
        set landed [list $lower $upper]
    }

    # Metal of other nets, obstructions, keep-outs and clocks at both ends
    foreach layer [list $lower $upper] pair [expr {$choice eq {} ? {{0 0} {0 0}} : [list [dict get $choice below] [dict get $choice above]]}] {
        set metal [gridpatch::geometry::grow $rect {*}$pair]
        set on_net [expr {$layer in $landed}]
        foreach record [gridpatch::index::query $layer {*}[gridpatch::geometry::grow $metal [expr {max($clearance, [gridpatch::index::ndr_reach $layer])}]]] {
            lassign $record id - a b c d kind owner
            set other [list $a $b $c $d]
            set touching [gridpatch::geometry::touches $metal $other]
            switch -- $kind {
                keepout {
                    if {$touching && !$on_net} {
                        lappend reasons [list keepout "via end on $layer inside the keep-out of [string range $owner 5 end] without $net metal under it"]
                    }
                }
                obstruction {
                    if {$touching && !$on_net} {
                        lappend reasons [list obstruction "via end on $layer touches the obstruction of $owner"]
                    }
                }
                default {
                    if {$owner eq $net} {
                        continue
                    }
                    if {$touching} {
                        lappend reasons [list short "via end on $layer touches [describe $record]"]
                    } elseif {!$on_net && $kind in {signal clock shield}} {
                        set gap [expr {int([gridpatch::geometry::distance $metal $other])}]
                        if {$gap < [kept_distance $kind $owner $layer $clearance]} {
                            lassign [kept_reason $kind $owner $layer $clearance $gap $record] name detail
                            lappend reasons [list $name "via end on $layer $detail"]
                        }
                    }
                }
            }
        }
    }

    return [verdict $reasons]
}

# Each cut must reach both edges of the wire above it across that wire's
# direction, so that no metal of the net runs past the cut on either side.
# Metal that merely ends on the cut's edge counts as running past it.
proc gridpatch::rules::spanning {net cut rect array} {
    set upper [gridpatch::tech::get $cut above]
    set vertical [expr {[gridpatch::tech::get $upper dir] eq "V"}]
    set metal [same_net_metal $net $upper $rect]
    set reasons {}
    foreach piece [cut_rects $rect $array] {
        lassign $piece xlo ylo xhi yhi
        set lo [expr {$vertical ? $xlo : $ylo}]
        set hi [expr {$vertical ? $xhi : $yhi}]
        set wire_lo $lo
        set wire_hi $hi
        foreach other $metal {
            lassign $other oxlo oylo oxhi oyhi
            if {$vertical ? ($oylo >= $yhi || $oyhi <= $ylo || $oxhi < $xlo || $oxlo > $xhi)
                          : ($oxlo >= $xhi || $oxhi <= $xlo || $oyhi < $ylo || $oylo > $yhi)} {
                continue
            }
            set wire_lo [expr {min($wire_lo, $vertical ? $oxlo : $oylo)}]
            set wire_hi [expr {max($wire_hi, $vertical ? $oxhi : $oyhi)}]
        }
        if {$wire_lo < $lo || $wire_hi > $hi} {
            lappend reasons [list enclosure "a cut [um [expr {$hi - $lo}]] um across $upper must be exactly as wide as the [um [expr {$wire_hi - $wire_lo}]] um $net wire it lands on"]
            break
        }
    }
    return $reasons
}

# The least overhang that the rules ask on one side of a cut, in words
proc gridpatch::rules::overhang_text {cut width height side} {
    set least {}
    foreach option [gridpatch::tech::enclosures $cut $width $height] {
        set pair [lsort -integer -decreasing [lindex $option [expr {$side eq "lower" ? 0 : 1}]]]
        if {$least eq {} || [lindex $pair 0] + [lindex $pair 1] < [lindex $least 0] + [lindex $least 1]} {
            set least $pair
        }
    }
    lassign $least more less
    if {$least eq {} || $more == 0} {
        return ""
    }
    if {$more == $less} {
        return " with [um $more] um all round"
    }
    return " with [um $more] um on two opposite sides"
}

# Overhangs under which same-net metal encloses the cut array on both layers
#
# Returns {CHOICE PARTIAL}: CHOICE is {below {x y} above {x y}}, or empty when
# no enclosure rule is met, and PARTIAL then holds the overhang found on each
# layer (empty where none is).

proc gridpatch::rules::landing {net cut rect array} {
    lassign $array rows cols width height
    set lower [gridpatch::tech::get $cut below]
    set upper [gridpatch::tech::get $cut above]
    set partial {{} {}}
    foreach option [gridpatch::tech::enclosures $cut $width $height] {
        lassign $option below above
        set found {}
        foreach {layer pair} [list $lower $below $upper $above] {
            lassign $pair first second
            set pick {}
            foreach overhang [list [list $first $second] [list $second $first]] {
                lassign $overhang ox oy
                if {[covered_by_net $net $layer [gridpatch::geometry::grow $rect $ox $oy]]} {
                    set pick $overhang
                    break
                }
            }
            lappend found $pick
        }
        if {[lindex $found 0] ne {} && [lindex $found 1] ne {}} {
            return [list [list below [lindex $found 0] above [lindex $found 1]] $found]
        }
        if {[lindex $partial 0] eq {} && [lindex $partial 1] eq {}} {
            set partial $found
        }
    }
    return [list {} $partial]
}

# Judge one strap or via without committing it
proc gridpatch::check_shape {args} {
    set options [dict create -role strap]
    foreach {option value} $args {
        if {$option ni {-kit -net -layer -cut -rect -array -role}} {
            error "gridpatch::check_shape: unknown option $option"
        }
        dict set options $option $value
    }
    if {[llength $args] % 2} {
        error "gridpatch::check_shape: options come in pairs"
    }
    foreach option {-kit -net -rect} {
        if {![dict exists $options $option]} {
            error "gridpatch::check_shape: $option is required"
        }
    }
    gridpatch::prepare [dict get $options -kit]
    set net [dict get $options -net]
    if {[[ord::get_db_block] findNet $net] eq "NULL"} {
        error "gridpatch::check_shape: no net $net in the design"
    }
    set rect [dict get $options -rect]
    if {[llength $rect] != 4} {
        error "gridpatch::check_shape: -rect is {xlo ylo xhi yhi} in DBU"
    }
    if {[dict exists $options -layer] == [dict exists $options -cut]} {
        error "gridpatch::check_shape: give either -layer or -cut"
    }
    if {[dict exists $options -layer]} {
        return [gridpatch::rules::strap $net [dict get $options -layer] $rect -role [dict get $options -role]]
    }
    if {![dict exists $options -array]} {
        error "gridpatch::check_shape: a via needs -array"
    }
    return [gridpatch::rules::via $net [dict get $options -cut] $rect [dict get $options -array]]
}
