# Candidate straps for a hot spot: tracks, free spans, connections, score, commit

namespace eval gridpatch::candidates {
    variable templates {}
    variable grid 1
    variable max_tracks 32
    variable max_sites 48
    variable site_step 1.0
}

# Cut arrays that the stock grid already uses, per cut layer, most cuts first
proc gridpatch::candidates::setup {} {
    variable templates
    variable grid
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set seen [dict create]
    foreach id [gridpatch::index::ids] {
        set record [gridpatch::index::get $id]
        if {[lindex $record 6] ne "supply"} continue
        set array [gridpatch::index::cut_array $id]
        if {[llength $array] != 6} continue
        dict incr seen [list [lindex $record 1] $array]
    }
    set templates [dict create]
    dict for {key count} $seen {
        lassign $key cut array
        dict lappend templates $cut [list $array $count]
    }
    dict for {cut arrays} $templates {
        set sorted [lsort -command gridpatch::candidates::by_cuts $arrays]
        dict set templates $cut [lmap entry $sorted { lindex $entry 0 }]
    }
    return $templates
}

proc gridpatch::candidates::by_cuts {a b} {
    lassign $a array_a count_a
    lassign $b array_b count_b
    set cuts_a [expr {[lindex $array_a 0] * [lindex $array_a 1]}]
    set cuts_b [expr {[lindex $array_b 0] * [lindex $array_b 1]}]
    if {$cuts_a != $cuts_b} { return [expr {$cuts_a > $cuts_b ? -1 : 1}] }
    if {$count_a != $count_b} { return [expr {$count_a > $count_b ? -1 : 1}] }
    string compare $array_a $array_b
}

proc gridpatch::candidates::snap_down {value} {
    variable grid
    expr {int(floor(double($value) / $grid)) * $grid}
}

proc gridpatch::candidates::snap_up {value} {
    variable grid
    expr {int(ceil(double($value) / $grid)) * $grid}
}

proc gridpatch::candidates::intersect {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    set xlo [expr {max($axlo, $bxlo)}]
    set ylo [expr {max($aylo, $bylo)}]
    set xhi [expr {min($axhi, $bxhi)}]
    set yhi [expr {min($ayhi, $byhi)}]
    if {$xhi <= $xlo || $yhi <= $ylo} {
        return {}
    }
    list $xlo $ylo $xhi $yhi
}

proc gridpatch::candidates::union {a b} {
    if {$a eq {}} { return $b }
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    list [expr {min($axlo, $bxlo)}] [expr {min($aylo, $bylo)}] [expr {max($axhi, $bxhi)}] [expr {max($ayhi, $byhi)}]
}

# Track centres of LAYER between LO and HI across its direction
proc gridpatch::candidates::track_positions {layer lo hi} {
    set found {}
    foreach pattern [gridpatch::tech::tracks $layer] {
        lassign $pattern origin count step
        if {$step <= 0} continue
        set first [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
        for {set index $first} {$index < $count} {incr index} {
            set position [expr {$origin + $index * $step}]
            if {$position > $hi} break
            lappend found $position
        }
    }
    if {![llength $found]} {
        set pitch [gridpatch::tech::get $layer pitch]
        set offset [gridpatch::tech::get $layer offset]
        for {set position [expr {$offset + int(ceil(double($lo - $offset) / $pitch)) * $pitch}]} {$position <= $hi} {incr position $pitch} {
            lappend found $position
        }
    }
    lsort -integer -unique $found
}

# Evenly spread pick of at most COUNT items, the middle ones first
proc gridpatch::candidates::spread {items count} {
    set total [llength $items]
    if {$total <= $count} {
        set picked $items
    } else {
        set picked {}
        for {set index 0} {$index < $count} {incr index} {
            lappend picked [lindex $items [expr {int(($index + 0.5) * $total / $count)}]]
        }
    }
    set middle [expr {([llength $picked] - 1) / 2.0}]
    set order {}
    set at 0
    foreach item $picked {
        lappend order [list [expr {abs($at - $middle)}] $at $item]
        incr at
    }
    lmap entry [lsort -real -index 0 [lsort -integer -index 1 $order]] { lindex $entry 2 }
}

# Smallest legal width at least WIDTH on LAYER
proc gridpatch::candidates::legal_width {layer width} {
    set entry [gridpatch::tech::layer $layer]
    set width [expr {max($width, [dict get $entry min_width])}]
    set table [lsort -integer [dict get $entry width_table]]
    if {![llength $table]} {
        return [snap_up $width]
    }
    foreach value $table {
        if {$value >= $width} {
            return $value
        }
    }
    return {}
}

# Pad on LAYER that holds every box in BOXES, of legal width and minimum area. A square pad is at least as
# long as it is wide; otherwise its length need only reach the layer's minimum width.
proc gridpatch::candidates::pad_rect {layer boxes {square 1}} {
    set cover {}
    foreach box $boxes {
        set cover [union $cover $box]
    }
    lassign $cover xlo ylo xhi yhi
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    set across [expr {$horizontal ? $yhi - $ylo : $xhi - $xlo}]
    set along [expr {$horizontal ? $xhi - $xlo : $yhi - $ylo}]
    set width [legal_width $layer $across]
    if {$width eq {}} {
        return {}
    }
    set area [gridpatch::tech::get $layer min_area]
    set shortest [expr {$square ? $width : [gridpatch::tech::get $layer min_width]}]
    set along [snap_up [expr {max($along, $shortest, $width > 0 ? int(ceil(double($area) / $width)) : 0)}]]
    if {$horizontal} {
        set centre_x [expr {($xlo + $xhi) / 2}]
        set centre_y [expr {($ylo + $yhi) / 2}]
        set x0 [snap_down [expr {$centre_x - $along / 2}]]
        set y0 [snap_down [expr {$centre_y - $width / 2}]]
        set rect [list $x0 $y0 [expr {$x0 + $along}] [expr {$y0 + $width}]]
    } else {
        set centre_x [expr {($xlo + $xhi) / 2}]
        set centre_y [expr {($ylo + $yhi) / 2}]
        set x0 [snap_down [expr {$centre_x - $width / 2}]]
        set y0 [snap_down [expr {$centre_y - $along / 2}]]
        set rect [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $along}]]
    }
    # Snapping may leave a box edge uncovered by a grid step
    foreach box $boxes {
        if {![gridpatch::geometry::inside $box $rect]} {
            lassign $rect a b c d
            set rect [list [expr {$a - $gridpatch::candidates::grid}] [expr {$b - $gridpatch::candidates::grid}] \
                [expr {$c + $gridpatch::candidates::grid}] [expr {$d + $gridpatch::candidates::grid}]]
            break
        }
    }
    return $rect
}

# Cut arrays to try on CUT, most cuts first: the stock grid's, turned both ways, then single cuts
proc gridpatch::candidates::via_options {cut} {
    variable templates
    set options {}
    if {[dict exists $templates $cut]} {
        foreach array [dict get $templates $cut] {
            lassign $array rows cols width height pitch_x pitch_y
            lappend options $array [list $cols $rows $height $width $pitch_y $pitch_x]
        }
    }
    foreach size [gridpatch::tech::cut_sizes $cut] {
        lassign $size width height
        lappend options [list 1 1 $width $height 0 0]
    }
    set unique {}
    foreach option $options {
        if {$option ni $unique} { lappend unique $option }
    }
    return $unique
}

proc gridpatch::candidates::array_box {array cx cy} {
    lassign $array rows cols width height pitch_x pitch_y
    set box_w [expr {($cols - 1) * $pitch_x + $width}]
    set box_h [expr {($rows - 1) * $pitch_y + $height}]
    set x0 [snap_down [expr {$cx - $box_w / 2}]]
    set y0 [snap_down [expr {$cy - $box_h / 2}]]
    list $x0 $y0 [expr {$x0 + $box_w}] [expr {$y0 + $box_h}]
}

# Least overhang of CUT on its lower and upper layer, as {along across} for each
proc gridpatch::candidates::overhang {cut array side} {
    lassign $array rows cols width height
    set best {}
    foreach option [gridpatch::tech::enclosures $cut $width $height] {
        lassign $option below above
        set pair [expr {$side eq "below" ? $below : $above}]
        set sorted [lsort -integer -decreasing $pair]
        if {$best eq {} || [lindex $sorted 0] + [lindex $sorted 1] < [lindex $best 0] + [lindex $best 1]} {
            set best $sorted
        }
    }
    if {$best eq {}} {
        return {0 0}
    }
    return $best
}

proc gridpatch::candidates::grow_for {layer box pair} {
    lassign $pair along across
    if {[gridpatch::tech::get $layer dir] eq "H"} {
        return [gridpatch::geometry::grow $box $along $across]
    }
    gridpatch::geometry::grow $box $across $along
}

# Rule names of a verdict, as reasons of the hot-spot record
proc gridpatch::candidates::reason_of {reasons} {
    set names [lsort -unique [lmap reason $reasons { lindex $reason 0 }]]
    foreach name {keepout clock} {
        if {$name in $names} { return $name }
    }
    return rules
}

# Connection sites of a strap: same-net metal it crosses on other layers, nearest layer first at one place.
# Below the strap layers (the cells' rails) a site is taken only where the tiles are above the threshold: a strap
# tied to the rails of a region that meets the target feeds the hot spot from those cells' own supply and
# raises their drop. A feeding site above must have no tile over the threshold within RADIUS.
# A feed point holds its strap at the supply, so a site on the same shape close to it does not sag
proc gridpatch::candidates::near_feed {feeds layer x y radius} {
    foreach feed $feeds {
        lassign $feed feed_layer fx fy
        if {$feed_layer eq $layer && hypot($fx - $x, $fy - $y) <= $radius} {
            return 1
        }
    }
    return 0
}

# Drop of the macro whose box holds a point, {VOLTS COUNTED}, or {} where none does. MACROS is a list of
# {XLO YLO XHI YHI VOLTS COUNTED}, the worst drop of each macro's supply pins.
proc gridpatch::candidates::macro_at {macros x y} {
    foreach macro $macros {
        lassign $macro xlo ylo xhi yhi volts counted
        if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
            return [list $volts $counted]
        }
    }
    return {}
}

# Drop at a point for scoring: the tile's, or the macro's over a macro, whose pins spread under its whole box. A
# tile with no pin near reads 0, which over an SRAM made the macro look like the coolest point of the rail.
proc gridpatch::candidates::site_drop {tiles macros x y} {
    set drop [gridpatch::hotspots::drop_at $tiles $x $y]
    set macro [macro_at $macros $x $y]
    if {[llength $macro]} {
        set drop [expr {max($drop, [lindex $macro 0])}]
    }
    return $drop
}

# Sites of a strap: one per crossing with the rail's shapes on the other layers, up to the feed layer
proc gridpatch::candidates::sites {net layer rect top_level {tiles {}} {threshold 0} {load_level 0} {radius 0} {feeds {}}} {
    variable max_sites
    variable site_step
    set level [gridpatch::tech::get $layer level]
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    set strap_width [gridpatch::geometry::width $rect]
    set step [expr {max(2 * $strap_width, [gridpatch::tech::um2dbu $site_step])}]
    set found {}
    foreach other [gridpatch::tech::routing_layers] {
        if {$other eq $layer} continue
        set other_level [gridpatch::tech::get $other level]
        if {$other_level > $top_level} continue
        set boxes {}
        foreach record [gridpatch::index::query $other {*}$rect] {
            lassign $record id - a b c d kind owner
            if {$owner ne $net || $kind ni {supply tool pin}} continue
            set cross [intersect $rect [list $a $b $c $d]]
            if {$cross eq {}} continue
            # Pieces of one shape at the same crossing merge into one site
            set merged 0
            for {set index 0} {$index < [llength $boxes]} {incr index} {
                lassign [lindex $boxes $index] box target
                if {[gridpatch::geometry::overlaps $box $cross]} {
                    if {[gridpatch::geometry::area $cross] > [gridpatch::geometry::area $box]} {
                        lset boxes $index [list $cross [list $a $b $c $d] [list $id $kind]]
                    }
                    set merged 1
                    break
                }
            }
            if {!$merged} {
                lappend boxes [list $cross [list $a $b $c $d] [list $id $kind]]
            }
        }
        # A shape that runs along the strap gives a site every step of the overlap
        set pieces {}
        foreach entry $boxes {
            lassign $entry cross target source
            lassign $cross cxlo cylo cxhi cyhi
            set length [expr {$horizontal ? $cxhi - $cxlo : $cyhi - $cylo}]
            if {$length <= 2 * $step} {
                lappend pieces $entry
                continue
            }
            for {set at [expr {($horizontal ? $cxlo : $cylo) + $step / 2}]} {$at + $step / 2 <= ($horizontal ? $cxhi : $cyhi)} {incr at $step} {
                set half [expr {$strap_width / 2}]
                if {$horizontal} {
                    lappend pieces [list [list [expr {$at - $half}] $cylo [expr {$at + $half}] $cyhi] $target $source]
                } else {
                    lappend pieces [list [list $cxlo [expr {$at - $half}] $cxhi [expr {$at + $half}]] $target $source]
                }
            }
        }
        foreach entry $pieces {
            lassign $entry cross target source
            lassign $cross cxlo cylo cxhi cyhi
            set x [expr {($cxlo + $cxhi) / 2}]
            set y [expr {($cylo + $cyhi) / 2}]
            if {$other_level <= $load_level} {
                if {[gridpatch::hotspots::drop_at $tiles $x $y] <= $threshold} continue
            } elseif {$radius > 0 && [gridpatch::hotspots::drop_at $tiles $x $y] <= $threshold && ![near_feed $feeds $other $x $y $radius]} {
                # A feeding site sags a little under the new load, so the cells around it must be clear of the threshold
                if {[gridpatch::hotspots::drop_near $tiles $x $y $radius] > $threshold} continue
            }
            lappend found [list [expr {abs($other_level - $level)}] $other $cross $target $source]
        }
    }
    # One site per place and side, on the nearest layer
    set kept {}
    foreach entry [lsort -integer -index 0 $found] {
        lassign $entry distance other cross target source
        set side [expr {[gridpatch::tech::get $other level] < $level ? "below" : "above"}]
        set clash 0
        foreach site $kept {
            if {[dict get $site side] eq $side && [gridpatch::geometry::overlaps [dict get $site cross] $cross]} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            lappend kept [dict create layer $other side $side cross $cross target $target source $source]
        }
    }
    set kept [lsort -command [list gridpatch::candidates::along $horizontal] $kept]
    if {[llength $kept] > $max_sites} {
        set kept [lsort -command [list gridpatch::candidates::along $horizontal] [spread $kept $max_sites]]
    }
    return $kept
}

# A strap cut back along its length to its outermost sites, since metal past the last connection carries no
# current and only loads the wires beside it. Each end keeps a margin past its site's crossing, the larger of the
# strap's width and two tracks, so that an end via keeps its enclosure, and stays on the manufacturing grid.
proc gridpatch::candidates::to_sites {layer rect sites} {
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    lassign $rect xlo ylo xhi yhi
    set margin [expr {max($horizontal ? $yhi - $ylo : $xhi - $xlo, 2 * [gridpatch::tech::get $layer pitch])}]
    set lo {}
    set hi {}
    foreach site $sites {
        lassign [dict get $site cross] cxlo cylo cxhi cyhi
        set a [expr {$horizontal ? $cxlo : $cylo}]
        set b [expr {$horizontal ? $cxhi : $cyhi}]
        if {$lo eq {} || $a < $lo} { set lo $a }
        if {$hi eq {} || $b > $hi} { set hi $b }
    }
    if {$lo eq {}} {
        return $rect
    }
    if {$horizontal} {
        list [expr {max($xlo, [snap_down [expr {$lo - $margin}]])}] $ylo [expr {min($xhi, [snap_up [expr {$hi + $margin}]])}] $yhi
    } else {
        list $xlo [expr {max($ylo, [snap_down [expr {$lo - $margin}]])}] $xhi [expr {min($yhi, [snap_up [expr {$hi + $margin}]])}]
    }
}

proc gridpatch::candidates::along {horizontal a b} {
    set at [expr {$horizontal ? 0 : 1}]
    set pa [lindex [dict get $a cross] $at]
    set pb [lindex [dict get $b cross] $at]
    if {$pa != $pb} { return [expr {$pa < $pb ? -1 : 1}] }
    string compare [dict get $a layer] [dict get $b layer]
}

# Ohms of a via stack between two routing levels, one cut each
proc gridpatch::candidates::stack_ohms {from to} {
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    set ohms 0.0
    foreach name [gridpatch::tech::stack] {
        set entry [gridpatch::tech::layer $name]
        if {[dict get $entry type] ne "CUT"} continue
        set level [gridpatch::tech::get [dict get $entry below] level]
        if {$level >= $low && $level < $high} {
            set ohms [expr {$ohms + [dict get $gridpatch::solver::ohms $name] / 2.0}]
        }
    }
    return $ohms
}

# Estimated current per track-micrometre taken: each site is fed from the coolest one over the strap and
# the two stacks, and a site's drop is the tile's scaled down towards the feed layer.
proc gridpatch::candidates::score {layer width rect sites tiles top_level {macros {}}} {
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    set level [gridpatch::tech::get $layer level]
    set sheet [dict get $gridpatch::solver::ohms $layer]
    set units [gridpatch::tech::um2dbu 1.0]
    set drops {}
    foreach site $sites {
        lassign [dict get $site cross] xlo ylo xhi yhi
        set site_level [gridpatch::tech::get [dict get $site layer] level]
        set share [expr {$top_level > 1 ? max(0.0, min(1.0, double($top_level - $site_level) / ($top_level - 1))) : 1.0}]
        set drop [expr {[site_drop $tiles $macros [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]] * $share}]
        lappend drops [list $drop [expr {$horizontal ? ($xlo + $xhi) / 2 : ($ylo + $yhi) / 2}] $site_level]
    }
    set cool [lindex [lsort -real -index 0 $drops] 0]
    lassign $cool cool_drop cool_at cool_level
    set current 0.0
    foreach entry $drops {
        lassign $entry drop at site_level
        if {$drop <= $cool_drop} continue
        set ohms [expr {$sheet * abs($at - $cool_at) / double($width) + [stack_ohms $level $site_level] + [stack_ohms $level $cool_level]}]
        set current [expr {$current + ($drop - $cool_drop) / max($ohms, 1e-3)}]
    }
    set spacing [gridpatch::tech::spacing $layer $width [gridpatch::tech::get $layer width] 0]
    set tracks [expr {int(ceil(double($width + 2 * $spacing) / [gridpatch::tech::get $layer pitch]))}]
    lassign $rect xlo ylo xhi yhi
    set length [expr {($horizontal ? $xhi - $xlo : $yhi - $ylo) / double($units)}]
    list [expr {$current / max(1e-6, $tracks * $length)}] $current $tracks
}

# Track reserve across the strap, window by window
# A window is reserve_window_um across the strap and one gcell along it. The reserve is a share of the tracks that
# the start's own shapes leave free, and the tool's shapes (earlier ones and this strap) count against it, so that
# straps placed one by one cannot wear it down. Every window that holds a track of this strap is judged, not only
# the one centred on it, since a window centred on an earlier strap gains this strap's tracks too.
proc gridpatch::candidates::reserve {net layer rect settings} {
    set share [dict get $settings track_reserve]
    set window [expr {max([gridpatch::tech::um2dbu [dict get $settings reserve_window_um]], [gridpatch::tech::get $layer pitch])}]
    set length [expr {max(1, [gridpatch::tech::um2dbu [dict get $settings gcell_um]])}]
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    lassign $rect xlo ylo xhi yhi
    set low [expr {$horizontal ? $ylo : $xlo}]
    set high [expr {$horizontal ? $yhi : $xhi}]
    set start [expr {$horizontal ? $xlo : $ylo}]
    set end [expr {$horizontal ? $xhi : $yhi}]
    set centre [expr {($low + $high) / 2}]
    set minimum [gridpatch::tech::get $layer width]
    set wide_spacing [gridpatch::tech::spacing $layer [expr {$high - $low}] $minimum [expr {$end - $start}]]
    set size [llength [track_positions $layer [expr {$centre - $window / 2}] [expr {$centre + $window / 2}]]]
    if {$size < 2} {
        return {}
    }

    # Tracks of the band that every such window lies in, and the strap's own among them
    set tracks [track_positions $layer [expr {$low - $window}] [expr {$high + $window}]]
    set count [llength $tracks]
    set first_track [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first_track}]
    set own {}
    for {set index 0} {$index < $count} {incr index} {
        set track [expr {$first_track + $index * $step}]
        if {$track > $low - $wide_spacing - $minimum / 2 && $track < $high + $wide_spacing + $minimum / 2} {
            dict set own $index 1
        }
    }
    if {![dict size $own]} {
        return {}
    }
    set own_first [tcl::mathfunc::min {*}[dict keys $own]]
    set own_last [tcl::mathfunc::max {*}[dict keys $own]]
    set last [expr {max(0, ($end - $start - 1) / $length)}]

    # Busy tracks by gcell, the start's shapes apart from the tool's
    set band_low [expr {$first_track - $step}]
    set band_high [expr {$first_track + $count * $step}]
    if {$horizontal} {
        set box [list $start $band_low $end $band_high]
    } else {
        set box [list $band_low $start $band_high $end]
    }
    foreach record [gridpatch::index::query $layer {*}$box] {
        lassign $record - - a b c d kind
        # A minimum-width wire through the window keeps the spacing that the shape's own width asks for
        set across [expr {$horizontal ? $d - $b : $c - $a}]
        set along [expr {min($length, $horizontal ? $c - $a : $d - $b)}]
        set reach [expr {[gridpatch::tech::spacing $layer $across $minimum $along] + $minimum / 2}]
        set lo [expr {($horizontal ? $b : $a) - $reach}]
        set hi [expr {($horizontal ? $d : $c) + $reach}]
        set first [expr {max(0, int(floor(double($lo - $first_track) / $step)) + 1)}]
        set from [expr {max(0, (($horizontal ? $a : $b) - $start) / $length)}]
        set to [expr {min($last, (($horizontal ? $c : $d) - $start) / $length)}]
        set group [expr {$kind eq "tool" ? "tool" : "start"}]
        for {set index $first} {$index < $count} {incr index} {
            if {$first_track + $index * $step >= $hi} break
            for {set slot $from} {$slot <= $to} {incr slot} {
                dict set busy($group,$slot) $index 1
            }
        }
    }

    # Every window of the band's size that holds one of the strap's tracks, in every gcell
    set lowest [expr {max(0, $own_last - $size + 1)}]
    set highest [expr {min($own_first, $count - $size)}]
    for {set slot 0} {$slot <= $last} {incr slot} {
        set taken_start [expr {[info exists busy(start,$slot)] ? $busy(start,$slot) : {}}]
        set taken_tool [expr {[info exists busy(tool,$slot)] ? $busy(tool,$slot) : {}}]
        set free_sum {0}
        set taken_sum {0}
        set free 0
        set taken 0
        for {set index 0} {$index < $count} {incr index} {
            if {![dict exists $taken_start $index]} {
                incr free
                if {[dict exists $taken_tool $index] || [dict exists $own $index]} { incr taken }
            }
            lappend free_sum $free
            lappend taken_sum $taken
        }
        for {set from $lowest} {$from <= $highest} {incr from} {
            set to [expr {$from + $size}]
            set free [expr {[lindex $free_sum $to] - [lindex $free_sum $from]}]
            set taken [expr {[lindex $taken_sum $to] - [lindex $taken_sum $from]}]
            if {$free - $taken < $share * $free} {
                return [format "%d of %d tracks free at the start, %d taken by the tool with this strap, %d left below the %.0f%% reserve" \
                    $free $size $taken [expr {$free - $taken}] [expr {100 * $share}]]
            }
        }
    }
    return {}
}

# A neighbour within the margin must keep a free track on its far side
proc gridpatch::candidates::critical_neighbour {net layer rect margin_ps rails} {
    if {![gridpatch::timing::active]} {
        return {}
    }
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    set pitch [gridpatch::tech::get $layer pitch]
    set reach [expr {$pitch + [gridpatch::tech::spacing $layer [gridpatch::geometry::width $rect] [gridpatch::tech::get $layer width] 0]}]
    foreach record [gridpatch::index::query $layer {*}[gridpatch::geometry::grow $rect $reach]] {
        lassign $record - - a b c d kind owner
        if {$kind ne "signal" || $owner in $rails} continue
        set slack [dict get [gridpatch::timing::net $owner] slack]
        if {$slack eq "Inf" || $slack >= $margin_ps} continue
        lassign $rect xlo ylo xhi yhi
        if {$horizontal} {
            set step [expr {$b >= $yhi ? $pitch : -$pitch}]
            set far [list $a [expr {$b + $step}] $c [expr {$d + $step}]]
        } else {
            set step [expr {$a >= $xhi ? $pitch : -$pitch}]
            set far [list [expr {$a + $step}] $b [expr {$c + $step}] $d]
        }
        foreach other [gridpatch::index::query $layer {*}$far] {
            if {[lindex $other 7] ne $owner} {
                return "$owner (slack [format %.1f $slack] ps) would keep no free track beside it"
            }
        }
    }
    return {}
}

# Delay estimate on every net the shapes load. Shielded and dont_touch nets take no load at all. A net at or
# above the margin must stay there, while a net already below it may lose more, since the round's timing judge
# holds the block's figures rather than each net's. Load on a clock net is left to the judge alone, because it
# moves the tree's sinks by different amounts and no single slack stands for that. Returns {} when the shapes
# pass, else {REASON DETAIL} with REASON clock or slack.
proc gridpatch::candidates::slack_check {records margin_ps rails {loads_name ""}} {
    if {![gridpatch::timing::active]} {
        return {}
    }
    set loads [gridpatch::timing::loads $records $rails]
    if {$loads_name ne ""} {
        upvar 1 $loads_name found
        set found $loads
    }
    foreach name [dict keys $loads] {
        if {[gridpatch::index::clock_kind $name] eq "shield"} {
            return [list clock "$name (shielded or dont_touch net) would take [format %.4f [dict get $loads $name]] fF"]
        }
    }
    dict for {name femtofarads} $loads {
        if {[gridpatch::index::clock_kind $name] eq "clock"} continue
        set info [gridpatch::timing::net $name]
        set slack [dict get $info slack]
        if {$slack eq "Inf" || $slack < $margin_ps} continue
        set delay [expr {[dict get $info resistance] * $femtofarads}]
        if {$slack - $delay < $margin_ps} {
            return [list slack "$name would lose [format %.3f $delay] ps of [format %.1f $slack] ps slack, below the [format %.1f $margin_ps] ps margin"]
        }
    }
    return {}
}

# Candidates of one hot spot; returns {CANDIDATES STATS}, STATS counting why tracks gave nothing
proc gridpatch::candidates::generate {context} {
    variable max_tracks
    set net [dict get $context net]
    set spot [dict get $context spot]
    set kit [dict get $context kit]
    set settings [dict get $context settings]
    set tiles [dict get $context tiles]
    set top_level [dict get $context top_level]
    set rejected [dict get $context rejected]
    set window [gridpatch::tech::um2dbu [dict get $settings reserve_window_um]]
    lassign [dict get $spot box] hxlo hylo hxhi hyhi
    set focus [list [expr {($hxlo + $hxhi) / 2}] [expr {($hylo + $hyhi) / 2}]]
    if {[dict exists $context focus]} {
        set focus [dict get $context focus]
    }
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    set stats [dict create]
    set found {}
    set load_level [expr {[gridpatch::tech::get [lindex [dict get $kit strap_layers] 0] level] - 1}]
    set radius [gridpatch::tech::um2dbu [expr {[dict exists $settings feed_radius_um] ? [dict get $settings feed_radius_um] : 3.0}]]
    set feeds [expr {[dict exists $context feeds] ? [dict get $context feeds] : {}}]
    set macros [expr {[dict exists $context macros] ? [dict get $context macros] : {}}]

    # Two scans of each strap layer. The local scan takes short straps across the hot spot. The feed scan takes
    # straps that run from the hot spot to the rail's nearest feed points, which doubles the upper grid where its
    # current is densest: on the layer that carries the feed points, along the landing straps between two rows of
    # points, and on the other layers, from the hot spot to the nearest landing straps on either side.
    set margin [expr {$window / 4}]
    set scans {}
    foreach layer [dict get $kit strap_layers] {
        set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
        if {$horizontal} {
            lappend scans [list local $layer [expr {$hylo - $margin}] [expr {$hyhi + $margin}] \
                [expr {max($dxlo, $hxlo - $window)}] [expr {min($dxhi, $hxhi + $window)}] $hxlo $hxhi]
        } else {
            lappend scans [list local $layer [expr {$hxlo - $margin}] [expr {$hxhi + $margin}] \
                [expr {max($dylo, $hylo - $window)}] [expr {min($dyhi, $hyhi + $window)}] $hylo $hyhi]
        }
        set scan [feed_scan $layer $feeds $focus [list $hxlo $hylo $hxhi $hyhi] $window]
        if {$scan ne {}} {
            lappend scans $scan
        }
        set scan [row_scan $layer $feeds $focus [list $hxlo $hylo $hxhi $hyhi] $window]
        if {$scan ne {}} {
            lappend scans $scan
        }
    }

    foreach scan $scans {
        lassign $scan mode layer across_lo across_hi lo hi spot_lo spot_hi
        set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
        if {$mode eq "row"} {
            set point [row_point $layer $feeds $focus $across_lo $across_hi]
        }
        foreach width_um [dict get $kit strap_widths $layer] {
            set width [gridpatch::tech::um2dbu $width_um]
            set half [expr {$width / 2}]
            # Tracks nearest the spot's worst cell first, then a spread over the rest; tracks already tried drop out
            set open {}
            foreach axis [track_positions $layer $across_lo $across_hi] {
                set key [expr {$mode eq "local" ? [list $layer $width $axis] : [list $layer $width $axis $mode]}]
                if {![dict exists $rejected $key]} { lappend open $axis }
            }
            set focus_axis [expr {$horizontal ? [lindex $focus 1] : [lindex $focus 0]}]
            if {$mode eq "row"} {
                set focus_axis [expr {($across_lo + $across_hi) / 2}]
            }
            set near [lrange [lsort -integer -command [list gridpatch::candidates::closer $focus_axis] $open] 0 [expr {$max_tracks / 2 - 1}]]
            set rest [lmap axis $open { if {$axis in $near} continue; set axis }]
            foreach axis [concat $near [spread $rest [expr {$max_tracks - [llength $near]}]]] {
                set key [expr {$mode eq "local" ? [list $layer $width $axis] : [list $layer $width $axis $mode]}]
                set best {}
                set best_overlap 0
                foreach span [gridpatch::rules::free_spans $net $layer $width $axis $lo $hi] {
                    lassign $span start end
                    if {$mode eq "local"} {
                        set overlap [expr {min($end, $spot_hi) - max($start, $spot_lo)}]
                    } elseif {$mode eq "row" && ($start >= $point || $end <= $point)} {
                        set overlap 0
                    } elseif {min($end, $spot_hi + $window) > max($start, $spot_lo - $window)} {
                        # A feed strap must come near the hot spot, and the longer it runs towards the feed the better
                        set overlap [expr {$end - $start}]
                    } else {
                        set overlap 0
                    }
                    if {$overlap > $best_overlap} {
                        set best $span
                        set best_overlap $overlap
                    }
                }
                # A row strap is worth its via on the feed point however short it is. Where the other rail's row
                # straps leave only a few microns of the track through the point, a short one is still taken.
                if {$mode eq "feed" && $best_overlap < 2 * $window} {
                    set best {}
                }
                if {$best eq {}} {
                    dict incr stats no_track
                    continue
                }
                lassign $best start end
                set start [snap_up $start]
                set end [snap_down $end]
                if {$horizontal} {
                    set rect [list $start [expr {$axis - $half}] $end [expr {$axis - $half + $width}]]
                } else {
                    set rect [list [expr {$axis - $half}] $start [expr {$axis - $half + $width}] $end]
                }
                # A strap over the net's own metal on this layer adds nothing
                set doubled 0
                foreach record [gridpatch::index::query $layer {*}$rect] {
                    if {[lindex $record 7] eq $net && [lindex $record 6] in {supply tool}} {
                        set doubled 1
                        break
                    }
                }
                if {$doubled} {
                    dict incr stats no_track
                    continue
                }
                set sites [sites $net $layer $rect $top_level $tiles [dict get $context threshold] $load_level $radius $feeds]
                if {[llength $sites] < 2 || ($mode eq "row" && ![lands_on_point $sites $horizontal $point])} {
                    dict incr stats dead_end
                    continue
                }
                set rect [to_sites $layer $rect $sites]
                lassign [score $layer $width $rect $sites $tiles $top_level $macros] value current tracks
                if {$value <= 0} {
                    dict incr stats no_gain
                    continue
                }
                lappend found [dict create key $key layer $layer width $width axis $axis rect $rect sites $sites \
                    score $value current $current tracks $tracks mode $mode]
            }
        }
    }
    # Feed straps come first: the upper grid between the feed points and the hot spots carries most of the drop,
    # which a short strap across the hot spot cannot relieve
    # and among them the strap that carries the most current goes first, since it is conductance that they add
    set feed_first {}
    set local_only {}
    foreach candidate [lsort -command gridpatch::candidates::by_score $found] {
        if {[dict get $candidate mode] eq "local"} { lappend local_only $candidate } else { lappend feed_first $candidate }
    }
    set feed_first [lsort -command gridpatch::candidates::by_current $feed_first]

    # Crossing upgrades lead the batch, since they take no track
    lassign [gridpatch::upgrades::scan $context $focus] upgrades upgrade_stats
    dict for {reason count} $upgrade_stats {
        dict incr stats $reason $count
    }
    list [concat $upgrades $feed_first $local_only] $stats
}

proc gridpatch::candidates::by_current {a b} {
    set ca [dict get $a current]
    set cb [dict get $b current]
    if {$ca != $cb} { return [expr {$ca > $cb ? -1 : 1}] }
    string compare [dict get $a key] [dict get $b key]
}

# The feed scan of LAYER for a hot spot: {feed LAYER ACROSS_LO ACROSS_HI LO HI SPOT_LO SPOT_HI}, or {} when the rail
# has no feed point to run towards. Along the layer, the strap may run from the nearest feed position below the
# focus to the nearest above (rows of points on the feed layer, landing straps on the others), a window beyond
# each. A landing strap within a window of the focus already lies under the hot spot, so the strap runs on to the
# next one, while on the feed layer a strap still runs a window past the nearest row. A side with no position ends a
# window past the hot spot rather than at the die's edge, where a strap would only gather the current of what lies
# beyond. Across, it stays within a quarter window of the focus, the hot
# spot's worst point, and on the feed layer it may also lie anywhere between the focus and a quarter window past
# the nearest landing strap.
proc gridpatch::candidates::feed_scan {layer feeds focus spot window} {
    if {![llength $feeds]} {
        return {}
    }
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    lassign $focus fx fy
    lassign $spot hxlo hylo hxhi hyhi
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    set along_at [expr {$horizontal ? $fx : $fy}]
    set across_at [expr {$horizontal ? $fy : $fx}]
    set below {}
    set above {}
    set nearest {}
    set on_layer 0
    foreach feed $feeds {
        lassign $feed feed_layer x y
        if {$feed_layer eq $layer} { set on_layer 1 }
        set along [expr {$horizontal ? $x : $y}]
        set reach [expr {$feed_layer eq $layer ? 0 : $window}]
        if {$along <= $along_at - $reach && ($below eq {} || $along > $below)} { set below $along }
        if {$along >= $along_at + $reach && ($above eq {} || $along < $above)} { set above $along }
        if {$feed_layer eq $layer} {
            set across [expr {$horizontal ? $y : $x}]
            if {$nearest eq {} || abs($across - $across_at) < abs($nearest - $across_at)} { set nearest $across }
        }
    }
    # A hot spot can spread over much of a block, so the scan centres on its worst point
    set margin [expr {$window / 4}]
    if {$horizontal} {
        set lo [expr {max($dxlo, ($below eq {} ? $hxlo : $below) - $window)}]
        set hi [expr {min($dxhi, ($above eq {} ? $hxhi : $above) + $window)}]
    } else {
        set lo [expr {max($dylo, ($below eq {} ? $hylo : $below) - $window)}]
        set hi [expr {min($dyhi, ($above eq {} ? $hyhi : $above) + $window)}]
    }
    set across_lo [expr {$across_at - $margin}]
    set across_hi [expr {$across_at + $margin}]
    set spot_lo $along_at
    set spot_hi $along_at
    if {$on_layer && $nearest ne {}} {
        set across_lo [expr {min($across_lo, $nearest - $margin)}]
        set across_hi [expr {max($across_hi, $nearest + $margin)}]
    }
    # Nothing to gain when the feed positions lie within the local scan's reach anyway
    set local_lo [expr {$horizontal ? $hxlo : $hylo}]
    set local_hi [expr {$horizontal ? $hxhi : $hyhi}]
    if {$lo >= $local_lo - $window && $hi <= $local_hi + $window && !$on_layer} {
        return {}
    }
    list feed $layer $across_lo $across_hi $lo $hi $spot_lo $spot_hi
}

# The row scan of LAYER: {row LAYER ACROSS_LO ACROSS_HI LO HI SPOT_LO SPOT_HI} or {}. On the layer just below the
# feed layer that runs along the rows of points, a strap within a quarter window of a row's own track crosses the
# landing strap at its feed point, so its via takes current into the point without the landing strap's own
# resistance, which near the point carries the current of the whole row pitch. The row must lie within two windows
# of the focus, and the strap runs from the hot spot to the row's nearest point and a window beyond both.
proc gridpatch::candidates::row_scan {layer feeds focus spot window} {
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    set level [gridpatch::tech::get $layer level]
    lassign $focus fx fy
    lassign $spot hxlo hylo hxhi hyhi
    lassign [gridpatch::index::die] dxlo dylo dxhi dyhi
    set across_at [expr {$horizontal ? $fy : $fx}]
    set along_at [expr {$horizontal ? $fx : $fy}]
    set best {}
    foreach feed $feeds {
        lassign $feed feed_layer x y
        if {[gridpatch::tech::get $feed_layer level] != $level + 1} continue
        if {[gridpatch::tech::get $feed_layer dir] eq [gridpatch::tech::get $layer dir]} continue
        set row [expr {$horizontal ? $y : $x}]
        set at [expr {$horizontal ? $x : $y}]
        if {abs($row - $across_at) > 2 * $window} continue
        set distance [expr {hypot($row - $across_at, $at - $along_at)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row $at]
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best - row at
    set margin [expr {$window / 4}]
    set spot_lo [expr {$horizontal ? $hxlo : $hylo}]
    set spot_hi [expr {$horizontal ? $hxhi : $hyhi}]
    set edge_lo [expr {$horizontal ? $dxlo : $dylo}]
    set edge_hi [expr {$horizontal ? $dxhi : $dyhi}]
    set lo [expr {max($edge_lo, min($spot_lo, $at) - $window)}]
    set hi [expr {min($edge_hi, max($spot_hi, $at) + $window)}]
    list row $layer [expr {$row - $margin}] [expr {$row + $margin}] $lo $hi $along_at $along_at
}

# Position along LAYER of the feed point on the row between ACROSS_LO and ACROSS_HI nearest the focus, the one that
# the row scan chose
proc gridpatch::candidates::row_point {layer feeds focus across_lo across_hi} {
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]
    lassign $focus fx fy
    set best {}
    foreach feed $feeds {
        lassign $feed feed_layer x y
        if {[gridpatch::tech::get $feed_layer level] != [gridpatch::tech::get $layer level] + 1} continue
        set row [expr {$horizontal ? $y : $x}]
        if {$row < $across_lo || $row > $across_hi} continue
        set distance [expr {hypot($x - $fx, $y - $fy)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$horizontal ? $x : $y}]]
        }
    }
    lindex $best 1
}

# Whether a site above the strap crosses it at POINT along the strap, as a row strap's via on the feed point must
proc gridpatch::candidates::lands_on_point {sites horizontal point} {
    foreach site $sites {
        if {[dict get $site side] ne "above"} continue
        lassign [dict get $site cross] xlo ylo xhi yhi
        if {$horizontal ? ($xlo <= $point && $xhi >= $point) : ($ylo <= $point && $yhi >= $point)} {
            return 1
        }
    }
    return 0
}

proc gridpatch::candidates::closer {focus a b} {
    set da [expr {abs($a - $focus)}]
    set db [expr {abs($b - $focus)}]
    if {$da != $db} { return [expr {$da < $db ? -1 : 1}] }
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

proc gridpatch::candidates::by_score {a b} {
    set sa [dict get $a score]
    set sb [dict get $b score]
    if {$sa != $sb} { return [expr {$sa > $sb ? -1 : 1}] }
    string compare [dict get $a key] [dict get $b key]
}

# Where CUT must span the wire above it (the kit's spanning_cuts) and that wire is a fixed end of the stack, the
# cut arrays whose cuts are exactly as wide as that wire come first, in their own order, then the rest. The stack
# tries only the first few fits of each cut, and on ASAP7 a V6 onto a 0.544 um M7 landing strap fitted as a
# 0.160, 0.288 or 0.032 um cut first: the 0.544 um cut, the only legal one, came seventh and was never tried, so
# no strap was ever joined to a landing strap at its feed point (review row M6).
proc gridpatch::candidates::spanning_first {cut above ends fits} {
    if {$cut ni [gridpatch::kit::get spanning_cuts {}] || ![dict exists $ends $above]} {
        return $fits
    }
    lassign [dict get $ends $above] xlo ylo xhi yhi
    set vertical [expr {[gridpatch::tech::get $above dir] eq "V"}]
    set wire [expr {$vertical ? $xhi - $xlo : $yhi - $ylo}]
    set spanning {}
    set others {}
    foreach fit $fits {
        lassign [lindex $fit 0] rows cols width height
        if {($vertical ? $width : $height) == $wire} {
            lappend spanning $fit
        } else {
            lappend others $fit
        }
    }
    concat $spanning $others
}

# Build one connection: pads on the layers between, then the cuts from the far end. Returns the new ids or {} and a reason.
proc gridpatch::candidates::build_site {net layer strap site} {
    set target_layer [dict get $site layer]
    set target [dict get $site target]
    set cross [dict get $site cross]
    lassign $cross cxlo cylo cxhi cyhi
    set cx [expr {($cxlo + $cxhi) / 2}]
    set cy [expr {($cylo + $cyhi) / 2}]

    # Layers from the far end to the strap
    set low [expr {min([gridpatch::tech::get $layer level], [gridpatch::tech::get $target_layer level])}]
    set high [expr {max([gridpatch::tech::get $layer level], [gridpatch::tech::get $target_layer level])}]
    set metals {}
    foreach name [gridpatch::tech::routing_layers] {
        set level [gridpatch::tech::get $name level]
        if {$level >= $low && $level <= $high} { lappend metals $name }
    }
    set cuts {}
    foreach lower [lrange $metals 0 end-1] upper [lrange $metals 1 end] {
        set cut [gridpatch::tech::cut_between $lower $upper]
        if {$cut eq ""} {
            return [list {} rules "no cut layer between $lower and $upper"]
        }
        lappend cuts $cut
    }
    set ends [dict create [lindex $metals 0] [expr {[lindex $metals 0] eq $layer ? $strap : $target}] \
        [lindex $metals end] [expr {[lindex $metals end] eq $layer ? $strap : $target}]]

    set last_reason rules
    set last_detail ""
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        # One cut array per cut layer, each the attempt-th that fits its fixed ends
        set arrays {}
        set ok 1
        for {set index 0} {$index < [llength $cuts]} {incr index} {
            set cut [lindex $cuts $index]
            set below [lindex $metals $index]
            set above [lindex $metals $index+1]
            set fits {}
            foreach array [via_options $cut] {
                set box [array_box $array $cx $cy]
                set good 1
                foreach end_layer [list $below $above] side {below above} {
                    if {[dict exists $ends $end_layer]} {
                        set need [grow_for $end_layer $box [overhang $cut $array $side]]
                        if {![gridpatch::geometry::inside $box [dict get $ends $end_layer]] || ![gridpatch::geometry::inside $need [dict get $ends $end_layer]]} {
                            set good 0
                        }
                    }
                }
                if {$good} { lappend fits [list $array $box] }
            }
            if {![llength $fits]} {
                set ok 0
                set last_detail "no cut array of $cut fits the crossing"
                break
            }
            set fits [spanning_first $cut $above $ends $fits]
            lappend arrays [lindex $fits [expr {min($attempt, [llength $fits] - 1)}]]
        }
        if {!$ok} break

        # Pads on the layers in between
        set pads {}
        for {set index 0} {$index < [llength $metals] - 2} {incr index} {
            set metal [lindex $metals $index+1]
            set cut_below [lindex $cuts $index]
            set cut_above [lindex $cuts $index+1]
            lassign [lindex $arrays $index] array_below box_below
            lassign [lindex $arrays $index+1] array_above box_above
            set rect [pad_rect $metal [list \
                [grow_for $metal $box_below [overhang $cut_below $array_below above]] \
                [grow_for $metal $box_above [overhang $cut_above $array_above below]]]]
            if {$rect eq {}} {
                set ok 0
                set last_detail "no legal pad width on $metal"
                break
            }
            lappend pads [list $metal $rect]
        }
        if {!$ok} continue

        set made {}
        set failed {}
        foreach pad $pads {
            lassign $pad metal rect
            lassign [gridpatch::rules::strap $net $metal $rect -role pad] verdict reasons
            if {$verdict ne "legal"} {
                set failed $reasons
                break
            }
            lappend made [gridpatch::edit::strap $net $metal $rect -role pad]
        }
        if {![llength $failed]} {
            foreach cut $cuts entry $arrays {
                lassign $entry array box
                lassign [gridpatch::rules::via $net $cut $box $array] verdict reasons
                if {$verdict ne "legal"} {
                    set failed $reasons
                    break
                }
                lappend made [gridpatch::edit::via $net $cut $box $array]
            }
        }
        if {![llength $failed]} {
            return [list $made {} {}]
        }
        foreach id [lreverse $made] {
            gridpatch::edit::undo $id
        }
        set last_reason [reason_of $failed]
        set last_detail [lindex $failed 0 1]
    }
    return [list {} $last_reason $last_detail]
}

# Commit one candidate: strap, then its connections. Returns a dict: ok, ids, connections, records, or reason and detail.
proc gridpatch::candidates::commit {candidate context} {
    if {[dict exists $candidate mode] && [dict get $candidate mode] eq "upgrade"} {
        return [gridpatch::upgrades::commit $candidate $context]
    }
    set net [dict get $context net]
    set settings [dict get $context settings]
    set rails [dict get $context rails]
    set margin [dict get $settings timing_margin_ps]
    set layer [dict get $candidate layer]
    set rect [dict get $candidate rect]
    set sites [dict get $candidate sites]
    set horizontal [expr {[gridpatch::tech::get $layer dir] eq "H"}]

    # Trim the ends until the strap is legal, keeping two sites at least
    set step [expr {4 * [gridpatch::tech::get $layer pitch]}]
    set verdict illegal
    for {set trim 0} {$trim < 4} {incr trim} {
        lassign [gridpatch::rules::strap $net $layer $rect] verdict reasons
        if {$verdict eq "legal"} break
        lassign $rect xlo ylo xhi yhi
        if {$horizontal} {
            set rect [list [expr {$xlo + $step}] $ylo [expr {$xhi - $step}] $yhi]
        } else {
            set rect [list $xlo [expr {$ylo + $step}] $xhi [expr {$yhi - $step}]]
        }
        set sites [lmap site $sites {
            if {[gridpatch::geometry::inside [dict get $site cross] $rect]} { set site } else continue
        }]
        if {[llength $sites] < 2} break
    }
    if {$verdict ne "legal"} {
        return [dict create ok 0 reason [reason_of $reasons] detail [lindex $reasons 0 1]]
    }

    set problem [reserve $net $layer $rect $settings]
    if {$problem ne ""} {
        return [dict create ok 0 reason reserve detail $problem]
    }
    set problem [critical_neighbour $net $layer $rect $margin $rails]
    if {$problem ne ""} {
        return [dict create ok 0 reason reserve detail $problem]
    }
    set problem [slack_check [list [list 0 $layer {*}$rect]] $margin $rails]
    if {$problem ne ""} {
        return [dict create ok 0 reason [lindex $problem 0] detail [lindex $problem 1]]
    }

    set strap [gridpatch::edit::strap $net $layer $rect]
    set ids [list $strap]
    set connections 0
    set reasons [dict create]
    # Shapes of earlier straps that a connection lands on; taking one of those out takes this strap out too
    set depends {}
    foreach site $sites {
        lassign [build_site $net $layer $rect $site] made reason detail
        if {[llength $made]} {
            lappend ids {*}$made
            incr connections
            lassign [dict get $site source] source_id source_kind
            if {$source_kind eq "tool"} {
                lappend depends $source_id
            }
        } else {
            dict incr reasons $reason
        }
    }
    if {$connections < 2} {
        foreach id [lreverse $ids] {
            gridpatch::edit::undo $id
        }
        set detail "$connections of [llength $sites] connections could be built"
        if {[dict size $reasons]} {
            append detail " ([join [lmap {name count} $reasons {format "%s %d" $name $count}] {, }])"
        }
        return [dict create ok 0 reason dead_end detail $detail]
    }

    # Pads and vias load their neighbours as well
    set records {}
    foreach id $ids {
        foreach record_id [gridpatch::edit::records $id] {
            lappend records [gridpatch::index::get $record_id]
        }
    }
    set loads {}
    set problem [slack_check $records $margin $rails loads]
    if {$problem ne ""} {
        foreach id [lreverse $ids] {
            gridpatch::edit::undo $id
        }
        return [dict create ok 0 reason [lindex $problem 0] detail [lindex $problem 1]]
    }
    dict create ok 1 ids $ids connections $connections records $records rect $rect loads $loads depends $depends
}
