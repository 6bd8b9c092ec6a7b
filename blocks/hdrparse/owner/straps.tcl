# Owner's power straps for hdrparse: halve the strap pitch of the top two supply layers on the routed block

# Settings
set strap_layers {TopMetal1 TopMetal2}
set strap_nets {VDD VSS}
set rail_layer Metal1
set stack_layer TopMetal1
set crossing_kinds {STRIPE RING}
set min_strap_um 2.0
set bin_um 4.0

set started [clock milliseconds]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} { return [expr {int(round($um * $::dbu))}] }
set bin [dbu $bin_um]

# Layers
set routing {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} { lappend routing $name }
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
        set cut_above([[$layer getLowerLayer] getName]) $name
        set cut_ends($name) [list [[$layer getLowerLayer] getName] [[$layer getUpperLayer] getName]]
    }
}
proc level {name} { return [lsearch -exact $::routing $name] }
proc horizontal {name} { return [expr {[[$::tech findLayer $name] getDirection] eq "HORIZONTAL"}] }
foreach name [concat $strap_layers $rail_layer] {
    if {[level $name] < 0} { error "owner straps: $name is not a routing layer of [$tech getName]" }
}
if {[horizontal $stack_layer] == [horizontal $rail_layer]} {
    error "owner straps: $stack_layer must cross the $rail_layer followpins"
}
set top_level [level [lindex $strap_layers end]]
set indexed {}
for {set i [level $rail_layer]} {$i < $top_level} {incr i} {
    lappend indexed $cut_above([lindex $routing $i]) [lindex $routing [expr {$i + 1}]]
}
foreach layer $indexed { set indexed_layer($layer) 1 }
proc keep {layer} { return [info exists ::indexed_layer($layer)] }

# Metal rules from the technology LEF
foreach name $indexed {
    set layer [$tech findLayer $name]
    if {[$layer getType] ne "ROUTING"} continue
    set eol_width 0
    set eol_space 0
    foreach rule [$layer getTechLayerSpacingEolRules] {
        set eol_width [expr {max($eol_width, [$rule getEolWidth])}]
        set eol_space [expr {max($eol_space, [$rule getEolSpace], [$rule getEndToEndSpace])}]
    }
    set rules($name) [list $eol_width $eol_space [$layer hasV55SpacingRules] [$layer getSpacing] \
        [expr {round([$layer getArea] * $dbu * $dbu)}] [$layer getMinWidth]]
}

# Required spacing between two shapes of the given widths and parallel run on one layer
proc spacing {name width_a width_b run} {
    set key $name,$width_a,$width_b,$run
    if {[info exists ::spacing_cache($key)]} { return $::spacing_cache($key) }
    lassign $::rules($name) eol_width eol_space table plain
    set wide [expr {max($width_a, $width_b)}]
    set space [expr {$table ? [[$::tech findLayer $name] findV55Spacing $wide $run] : $plain}]
    if {min($width_a, $width_b) < $eol_width} { set space [expr {max($space, $eol_space)}] }
    return [set ::spacing_cache($key) [expr {max($space, $plain)}]]
}

# Cut rules from the technology LEF
# Cuts of one array stand at the layer's plain spacing. A new cut keeps the largest spacing of the layer (on
# Metal1 to Metal5 the 0.29 um that applies once a cut has three neighbours) from every cut that is not its own,
# so it never pushes a routing via into that rule.
foreach name $indexed {
    if {![info exists cut_ends($name)]} continue
    set layer [$tech findLayer $name]
    set spacings [lsort -integer [lmap rule [$layer getV54SpacingRules] { $rule getSpacing }]]
    if {$spacings eq {}} { set spacings [$layer getSpacing] }
    set cut_spacing($name) [lindex $spacings 0]
    set cut_clearance($name) [lindex $spacings end]
    set cut_size($name) [$layer getWidth]
    if {$cut_size($name) == 0} {
        foreach via [$tech getVias] {
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer || [$box getDX] != [$box getDY]} continue
                if {$cut_size($name) == 0 || [$box getDX] < $cut_size($name)} { set cut_size($name) [$box getDX] }
            }
        }
    }
    foreach side {below above} { set overhang($name,$side) {0 0} }
    foreach rule [$layer getTechLayerCutEnclosureRules] {
        set pair [lsort -integer [list [$rule getFirstOverhang] [$rule getSecondOverhang]]]
        set sides [expr {[$rule isBelow] ? "below" : ([$rule isAbove] ? "above" : "below above")}]
        foreach side $sides {
            lassign $overhang($name,$side) small large
            set overhang($name,$side) [list [expr {max($small, [lindex $pair 0])}] [expr {max($large, [lindex $pair 1])}]]
        }
    }
    if {$cut_size($name) == 0} { error "owner straps: no cut size for $name" }
}

# Overhang of a cut by one of its layers as {x y}, the larger one along the layer's direction as the stock grid
# draws it
proc overhang_xy {cut side} {
    lassign $::overhang($cut,$side) small large
    set layer [lindex $::cut_ends($cut) [expr {$side eq "below" ? 0 : 1}]]
    if {[horizontal $layer]} { return [list $large $small] }
    return [list $small $large]
}

# Shape index
# Every shape is {layer xlo ylo xhi yhi net kind}. Kinds: metal, cut, block (conducts nothing, has no net).
set next_id 0
proc add_shape {layer xlo ylo xhi yhi net kind} {
    set id [incr ::next_id]
    set ::shape($id) [list $layer $xlo $ylo $xhi $yhi $net $kind]
    for {set bx [expr {$xlo / $::bin}]} {$bx <= $xhi / $::bin} {incr bx} {
        for {set by [expr {$ylo / $::bin}]} {$by <= $yhi / $::bin} {incr by} {
            lappend ::bins($layer,$bx,$by) $id
        }
    }
    return $id
}
proc remove_shape {id} { unset ::shape($id) }
proc query {layer xlo ylo xhi yhi} {
    set found {}
    for {set bx [expr {$xlo / $::bin}]} {$bx <= $xhi / $::bin} {incr bx} {
        for {set by [expr {$ylo / $::bin}]} {$by <= $yhi / $::bin} {incr by} {
            if {![info exists ::bins($layer,$bx,$by)]} continue
            foreach id $::bins($layer,$bx,$by) {
                if {![info exists ::shape($id)] || [info exists seen($id)]} continue
                set seen($id) 1
                lassign $::shape($id) - a b c d
                if {$a <= $xhi && $c >= $xlo && $b <= $yhi && $d >= $ylo} { lappend found $id }
            }
        }
    }
    return [lsort -integer $found]
}

# Instance orientation applied to a master rectangle
proc place_rect {orient ox oy xlo ylo xhi yhi} {
    set points {}
    foreach {x y} [list $xlo $ylo $xhi $yhi] {
        switch $orient {
            R0 { lappend points $x $y }
            R90 { lappend points [expr {-$y}] $x }
            R180 { lappend points [expr {-$x}] [expr {-$y}] }
            R270 { lappend points $y [expr {-$x}] }
            MY { lappend points [expr {-$x}] $y }
            MX { lappend points $x [expr {-$y}] }
            MYR90 { lappend points [expr {-$y}] [expr {-$x}] }
            MXR90 { lappend points $y $x }
        }
    }
    lassign $points x1 y1 x2 y2
    return [list [expr {min($x1, $x2) + $ox}] [expr {min($y1, $y2) + $oy}] [expr {max($x1, $x2) + $ox}] [expr {max($y1, $y2) + $oy}]]
}

# Via boxes placed at a point: {layer xlo ylo xhi yhi}
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}
proc add_via_boxes {boxes net} {
    set ids {}
    foreach box $boxes {
        lassign $box layer xlo ylo xhi yhi
        if {![keep $layer]} continue
        set kind [expr {[info exists ::cut_ends($layer)] ? "cut" : "metal"}]
        lappend ids [add_shape $layer $xlo $ylo $xhi $yhi $net $kind]
    }
    return $ids
}

# Signal and clock wires
# Segments and vias come from the path iterator. Patches (RECT entries) are not paths, so they are read from
# the raw wire: the decoder gives their layer and anchor point in the same order.
set wire_count 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set piece [$path_shape cget -shape]
            if {[$piece isVia]} {
                set via [$piece getTechVia]
                if {$via eq "NULL"} { set via [$piece getVia] }
                set frame [$via getBBox]
                add_via_boxes [via_boxes $via [expr {[$piece xMin] - [$frame xMin]}] [expr {[$piece yMin] - [$frame yMin]}]] $name
            } else {
                set layer [[$piece getTechLayer] getName]
                if {[keep $layer]} { add_shape $layer [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] $name metal }
            }
            incr wire_count
        }
    }
    $walker -delete

    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} { lappend patches $i }
    }
    if {$patches eq {}} continue
    $decoder begin $wire
    set point {0 0}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} { set point [$decoder getPoint] }
        if {$op == $odb::dbWireDecoder_POINT_EXT} { set point [lrange [$decoder getPoint_ext] 0 1] }
        if {$op != $odb::dbWireDecoder_RECT} continue
        set patches [lassign $patches at]
        set layer [[$decoder getLayer] getName]
        lassign $point x y
        if {[keep $layer]} {
            add_shape $layer [expr {$x + [$wire getData $at]}] [expr {$y + [$wire getData [expr {$at + 1}]]}] \
                [expr {$x + [$wire getData [expr {$at + 2}]]}] [expr {$y + [$wire getData [expr {$at + 3}]]}] $name metal
        }
        incr wire_count
    }
}
set signal_count [llength [array names shape]]

# Special wires of every net
# The followpins of the strap nets are kept aside (their layer is not indexed), and their long stripes and rings
# are listed as crossing partners by layer.
set supply_count 0
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr supply_count
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                add_via_boxes [via_boxes $via {*}[$box getViaXY]] $name
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set kind [$box getWireShapeType]
            if {$layer eq $rail_layer && $name in $strap_nets && $kind eq "FOLLOWPIN"} {
                lappend rails($name) $rect
            } elseif {[keep $layer]} {
                set id [add_shape $layer {*}$rect $name metal]
                set long [expr {max([$box getDX], [$box getDY]) >= 10 * min([$box getDX], [$box getDY])}]
                if {$name in $strap_nets && $kind in $crossing_kinds && $long} { lappend partners($layer) $id }
                if {$name in $strap_nets && $kind eq "STRIPE" && $long && $layer in $strap_layers} { lappend stripes($layer) $id }
            }
        }
    }
}

# Pins and obstructions of instances
# Each master's shapes on the indexed layers are listed once, so that the many cells with pins on Metal1 alone
# cost nothing: {layer xlo ylo xhi yhi pin}, with an empty pin for an obstruction.
proc master_shapes {master} {
    if {[info exists ::master_cache($master)]} { return $::master_cache($master) }
    set found {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || ![keep [$layer getName]]} continue
        lappend found [list [$layer getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax] {}]
    }
    foreach mterm [$master getMTerms] {
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![keep [$layer getName]]} continue
                lappend found [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
            }
        }
    }
    return [set ::master_cache($master) $found]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set orient [$inst getOrient]
    lassign [$inst getOrigin] ox oy
    foreach entry [master_shapes $master] {
        lassign $entry layer xlo ylo xhi yhi pin
        set name {}
        set kind block
        if {$pin ne {}} {
            set net [[$inst findITerm $pin] getNet]
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            set kind metal
        }
        add_shape $layer {*}[place_rect $orient $ox $oy $xlo $ylo $xhi $yhi] $name $kind
    }
}

# Block terminals, routing obstructions and fill
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[keep $layer]} { add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name metal }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [keep [$layer getName]]} {
        add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {} block
    }
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {[keep $layer]} { add_shape $layer [$fill xMin] [$fill yMin] [$fill xMax] [$fill yMax] {} block }
}
puts "owner straps: [llength [array names shape]] shapes indexed ($signal_count from $wire_count wire shapes),\
    $supply_count special wire shapes"

# Legality of new metal and cuts: every shape nearby is an obstacle, whatever its net
proc metal_clear {layer xlo ylo xhi yhi} {
    set width [expr {min($xhi - $xlo, $yhi - $ylo)}]
    set reach [spacing $layer $width 1000000 1000000]
    foreach id [query $layer [expr {$xlo - $reach}] [expr {$ylo - $reach}] [expr {$xhi + $reach}] [expr {$yhi + $reach}]] {
        lassign $::shape($id) - a b c d
        set dx [expr {max($a - $xhi, $xlo - $c)}]
        set dy [expr {max($b - $yhi, $ylo - $d)}]
        set run [expr {$dx < 0 ? -$dx : ($dy < 0 ? -$dy : 0)}]
        if {max($dx, $dy) < [spacing $layer $width [expr {min($c - $a, $d - $b)}] $run]} { return 0 }
    }
    return 1
}
proc cut_clear {layer xlo ylo xhi yhi} {
    set space $::cut_clearance($layer)
    foreach id [query $layer [expr {$xlo - $space}] [expr {$ylo - $space}] [expr {$xhi + $space}] [expr {$yhi + $space}]] {
        lassign $::shape($id) - a b c d
        if {max($a - $xhi, $xlo - $c, $b - $yhi, $ylo - $d) < $space} { return 0 }
    }
    return 1
}
proc inside {box rect} {
    lassign $box - xlo ylo xhi yhi
    lassign $rect a b c d
    return [expr {$xlo >= $a && $ylo >= $b && $xhi <= $c && $yhi <= $d}]
}

# Block vias, made once for each set of parameters
proc make_via {cut rows columns} {
    set size $::cut_size($cut)
    set space $::cut_spacing($cut)
    lassign [overhang_xy $cut below] bottom_x bottom_y
    lassign [overhang_xy $cut above] top_x top_y
    set name owner_${cut}_${size}_${rows}x${columns}_${space}_${bottom_x}_${bottom_y}_${top_x}_${top_y}
    if {[info exists ::vias($name)]} { return $::vias($name) }
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $::block $name]
        set params [odb::dbViaParams]
        lassign $::cut_ends($cut) lower upper
        $params setBottomLayer [$::tech findLayer $lower]
        $params setCutLayer [$::tech findLayer $cut]
        $params setTopLayer [$::tech findLayer $upper]
        $params setXCutSize $size
        $params setYCutSize $size
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $bottom_x
        $params setYBottomEnclosure $bottom_y
        $params setXTopEnclosure $top_x
        $params setYTopEnclosure $top_y
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    return [set ::vias($name) $via]
}

# Number of cuts in a row that fit a room, with the overhang already taken off
proc fit {cut room} {
    set size $::cut_size($cut)
    if {$room < $size} { return 0 }
    return [expr {($room - $size) / ($size + $::cut_spacing($cut)) + 1}]
}

# Via where two shapes on adjacent layers cross: as many cuts as the crossing holds
proc crossing_via {cut below above} {
    lassign $::cut_ends($cut) lower upper
    lassign [overhang_xy $cut below] bottom_x bottom_y
    lassign [overhang_xy $cut above] top_x top_y
    lassign $below lx1 ly1 lx2 ly2
    lassign $above ux1 uy1 ux2 uy2
    set width_x [expr {min($lx2, $ux2) - max($lx1, $ux1)}]
    set width_y [expr {min($ly2, $uy2) - max($ly1, $uy1)}]
    set columns [fit $cut [expr {$width_x - 2 * max($bottom_x, $top_x)}]]
    set rows [fit $cut [expr {$width_y - 2 * max($bottom_y, $top_y)}]]
    if {$rows < 1 || $columns < 1} { return NULL }
    return [make_via $cut $rows $columns]
}

# Strap tracks
# A stripe of one net runs along every track midway between two stripes of the other net on these layers, so a
# new strap midway between two of its own net's stripes goes beside that stripe at the layer's spacing: on the
# upper side, or on the lower side where the upper one leaves the core.
proc stripe_entries {layer} {
    set across [expr {[horizontal $layer] ? {1 3} : {0 2}}]
    set along [expr {[horizontal $layer] ? {0 2} : {1 3}}]
    set entries {}
    foreach id [lsort -integer [expr {[info exists ::stripes($layer)] ? $::stripes($layer) : {}}]] {
        set rect [lrange $::shape($id) 1 4]
        set net [lindex $::shape($id) 5]
        lassign [lmap i $across { lindex $rect $i }] low high
        lassign [lmap i $along { lindex $rect $i }] start end
        lappend entries [list $net [expr {($low + $high) / 2}] [expr {$high - $low}] $start $end $low $high]
    }
    return $entries
}
proc midpoints {centres} {
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] < 2} { return {} }
    set gaps {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { lappend gaps [expr {$b - $a}] }
    set pitch [lindex [lsort -integer $gaps] [expr {[llength $gaps] / 2}]]
    set result [list [expr {[lindex $centres 0] - $pitch / 2}]]
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { lappend result [expr {($a + $b) / 2}] }
    lappend result [expr {[lindex $centres end] + $pitch / 2}]
    return $result
}
proc track_clear {entries low high space} {
    foreach entry $entries {
        lassign $entry - - - - - other_low other_high
        if {$low < $other_high + $space && $high > $other_low - $space} { return 0 }
    }
    return 1
}

set core [$block getCoreArea]
set tracks {}
set moved 0
foreach layer $strap_layers {
    set entries [stripe_entries $layer]
    if {$entries eq {}} { error "owner straps: no supply stripes on $layer to follow" }
    set width [lindex $entries 0 2]
    set start [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 3 }]]
    set end [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 4 }]]
    set space [spacing $layer $width $width [expr {$end - $start}]]
    if {[horizontal $layer]} {
        lassign [list [$core yMin] [$core yMax]] limit_low limit_high
    } else {
        lassign [list [$core xMin] [$core xMax]] limit_low limit_high
    }
    foreach net $strap_nets {
        set centres {}
        foreach entry $entries {
            if {[lindex $entry 0] eq $net} { lappend centres [lindex $entry 1] }
        }
        foreach position [midpoints $centres] {
            set choices [list $position]
            foreach entry $entries {
                lassign $entry - centre other_width
                if {abs($centre - $position) >= ($width + $other_width) / 2 + $space} continue
                set offset [expr {($width + $other_width) / 2 + $space}]
                set choices [list [expr {$centre + $offset}] [expr {$centre - $offset}]]
                break
            }
            foreach choice $choices {
                set low [expr {$choice - $width / 2}]
                set high [expr {$low + $width}]
                if {$low < $limit_low || $high > $limit_high || ![track_clear $entries $low $high $space]} continue
                lappend tracks [list $layer $net $low $high $start $end]
                if {$choice != $position} { incr moved }
                break
            }
        }
    }
}
puts "owner straps: [llength $tracks] strap tracks, $moved of them beside a stripe of the other net"

# Free spans of each track
proc free_spans {layer low high start end} {
    set width [expr {$high - $low}]
    set reach [spacing $layer $width 1000000 1000000]
    if {[horizontal $layer]} {
        set found [query $layer $start [expr {$low - $reach}] $end [expr {$high + $reach}]]
    } else {
        set found [query $layer [expr {$low - $reach}] $start [expr {$high + $reach}] $end]
    }
    set blocked {}
    foreach id $found {
        lassign $::shape($id) - a b c d
        if {[horizontal $layer]} {
            lassign [list $b $d $a $c] across_low across_high along_low along_high
        } else {
            lassign [list $a $c $b $d] across_low across_high along_low along_high
        }
        set gap [expr {max($across_low - $high, $low - $across_high)}]
        set space [spacing $layer $width [expr {min($c - $a, $d - $b)}] [expr {$along_high - $along_low}]]
        if {$gap >= $space} continue
        lappend blocked [list [expr {$along_low - $space}] [expr {$along_high + $space}]]
    }
    set spans {}
    set cursor $start
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval from to
        if {$from > $cursor} { lappend spans [list $cursor $from] }
        set cursor [expr {max($cursor, $to)}]
    }
    if {$cursor < $end} { lappend spans [list $cursor $end] }
    return $spans
}

set min_strap [dbu $min_strap_um]
set straps {}
set short_spans 0
foreach track $tracks {
    lassign $track layer net low high start end
    foreach span [free_spans $layer $low $high $start $end] {
        lassign $span from to
        if {$to - $from < $min_strap} {
            incr short_spans
            continue
        }
        if {[horizontal $layer]} {
            set rect [list $from $low $to $high]
        } else {
            set rect [list $low $from $high $to]
        }
        set id [add_shape $layer {*}$rect $net metal]
        set strap($id) [list $layer $net {*}$rect]
        set links($id) {}
        lappend straps $id
        lappend partners($layer) $id
    }
}
puts "owner straps: [llength $straps] strap candidates, $short_spans spans under [format %.2f $min_strap_um] um"

# Committed vias: {via x y net shape_ids} by id, and the straps each one serves
set via_id 0
proc commit_via {via x y net boxes owners} {
    set id [incr ::via_id]
    set ::placed($id) [list $via $x $y $net [add_via_boxes $boxes $net]]
    foreach {strap target} $owners { lappend ::links($strap) [list $target $id] }
    return $id
}

# Vias where a new strap crosses a same-net stripe, ring or new strap on the next layer up or down
# A crossing of two new straps is taken once, from the lower-numbered one.
set crossing_count 0
foreach id $straps {
    lassign $strap($id) layer net xlo ylo xhi yhi
    foreach step {-1 1} {
        set neighbour [lindex $routing [expr {[level $layer] + $step}]]
        if {$neighbour eq {} || ![info exists partners($neighbour)]} continue
        foreach other [lsort -integer -unique $partners($neighbour)] {
            if {[info exists strap($other)] && $other < $id} continue
            lassign $shape($other) - a b c d owner
            if {$owner ne $net} continue
            if {$step > 0} {
                lassign [list $layer [list $xlo $ylo $xhi $yhi] [list $a $b $c $d]] lower below above
            } else {
                lassign [list $neighbour [list $a $b $c $d] [list $xlo $ylo $xhi $yhi]] lower below above
            }
            lassign $below lx1 ly1 lx2 ly2
            lassign $above ux1 uy1 ux2 uy2
            set cx1 [expr {max($lx1, $ux1)}]
            set cy1 [expr {max($ly1, $uy1)}]
            set cx2 [expr {min($lx2, $ux2)}]
            set cy2 [expr {min($ly2, $uy2)}]
            if {$cx1 >= $cx2 || $cy1 >= $cy2} continue

            # Each shape must cross the other over its whole width
            if {[horizontal $lower]} {
                if {$cx1 != $ux1 || $cx2 != $ux2 || $cy1 != $ly1 || $cy2 != $ly2} continue
            } else {
                if {$cy1 != $uy1 || $cy2 != $uy2 || $cx1 != $lx1 || $cx2 != $lx2} continue
            }
            set cut $cut_above($lower)
            set via [crossing_via $cut $below $above]
            if {$via eq "NULL"} {
                incr refused(crossing_$cut)
                continue
            }
            set x [expr {($cx1 + $cx2) / 2}]
            set y [expr {($cy1 + $cy2) / 2}]
            set boxes [via_boxes $via $x $y]
            set fits 1
            foreach box $boxes {
                lassign $box name
                if {$name eq $lower} {
                    set fits [expr {$fits && [inside $box $below]}]
                } elseif {[info exists cut_ends($name)]} {
                    set fits [expr {$fits && [cut_clear $name {*}[lrange $box 1 4]]}]
                } else {
                    set fits [expr {$fits && [inside $box $above]}]
                }
            }
            if {!$fits} {
                incr refused(crossing_$cut)
                continue
            }
            set owners [list $id $other]
            if {[info exists strap($other)]} { lappend owners $other $id }
            commit_via $via $x $y $net $boxes $owners
            dict incr crossings $cut
            incr crossing_count
        }
    }
}
puts "owner straps: $crossing_count crossing vias ([lsort -stride 2 $crossings])"

# Via stacks from a strap down to the followpins
# A stack is one row of cuts across the strap on each cut layer, centred where the strap crosses a followpin
# of its net, as the stock grid stacks them. Every cut and every landing pad on the layers in between must be
# clear of all other shapes. Where the full stack is refused, shorter rows below the top cut are tried at the
# centre and at either edge of the strap, because a routed block rarely leaves the full width free on Metal2.
proc stack_choices {width} {
    set cuts {}
    for {set i [level $::rail_layer]} {$i < [level $::stack_layer]} {incr i} {
        lappend cuts $::cut_above([lindex $::routing $i])
    }
    set lower_cuts [lrange $cuts 0 end-1]
    set top_cut [lindex $cuts end]
    set full {}
    set widest 0
    foreach cut $cuts {
        lassign [overhang_xy $cut below] bottom_x
        lassign [overhang_xy $cut above] top_x
        set room [expr {$width - 2 * max($bottom_x, $top_x)}]
        set columns [fit $cut $room]
        if {$columns < 1} { error "owner straps: no $cut cut fits a [expr {$width / double($::dbu)}] um strap" }
        dict set full $cut $columns
    }
    set top [list [make_via $top_cut 1 [dict get $full $top_cut]] 0]
    set choices {}
    set most [tcl::mathfunc::min {*}[lmap cut $lower_cuts { dict get $full $cut }]]
    for {set columns $most} {$columns >= 1} {incr columns -1} {
        set vias {}
        set box_width 0
        foreach cut $lower_cuts {
            set via [make_via $cut 1 [expr {min($columns, [dict get $full $cut])}]]
            lappend vias $via
            foreach box [$via getBoxes] { set box_width [expr {max($box_width, [$box getDX])}] }
        }
        set slack [expr {($width - $box_width) / 2}]
        set offsets [expr {$columns == $most || $slack <= 0 ? {0} : [list 0 [expr {-$slack}] $slack]}]
        foreach offset $offsets {
            set choice {}
            foreach via $vias { lappend choice [list $via $offset] }
            lappend choice $top
            lappend choices $choice
        }
    }
    return $choices
}

proc boxes_touch {first second} {
    lassign $first - a b c d
    lassign $second - e f g h
    return [expr {$a < $g && $e < $c && $b < $h && $f < $d}]
}

proc check_stack {strap_id rail choice} {
    lassign $::strap($strap_id) layer net xlo ylo xhi yhi
    lassign $rail - rail_y1 - rail_y2
    set x [expr {($xlo + $xhi) / 2}]
    set y [expr {($rail_y1 + $rail_y2) / 2}]
    set placed {}
    set pads {}
    set previous {}
    foreach entry $choice {
        lassign $entry via offset
        set boxes [via_boxes $via [expr {$x + $offset}] $y]
        lappend placed [list $via [expr {$x + $offset}] $y $boxes]
        foreach box $boxes {
            lassign $box name
            if {$name eq $::rail_layer} {
                if {![inside $box $rail]} { return rail }
            } elseif {$name eq $layer} {
                if {![inside $box [list $xlo $ylo $xhi $yhi]]} { return strap }
            } elseif {[info exists ::cut_ends($name)]} {
                if {![cut_clear $name {*}[lrange $box 1 4]]} { return $name }
            } else {
                if {[dict exists $previous $name] && ![boxes_touch [dict get $previous $name] $box]} { return join_$name }
                lappend pads $box
            }
        }
        set previous {}
        foreach box $boxes { dict set previous [lindex $box 0] $box }
    }

    # Landing pads, with the minimum area taken by the larger box of each layer
    set area {}
    foreach box $pads {
        lassign $box name a b c d
        if {![dict exists $area $name]} { dict set area $name 0 }
        dict set area $name [expr {max([dict get $area $name], ($c - $a) * ($d - $b))}]
        if {![metal_clear {*}$box]} { return $name }
    }
    dict for {name largest} $area {
        if {$largest < [lindex $::rules($name) 4]} { return area_$name }
    }
    return [list ok $placed]
}

proc try_stack {strap_id rail} {
    lassign $::strap($strap_id) layer net xlo ylo xhi yhi
    set first {}
    set index 0
    foreach choice $::stack_choices([expr {$xhi - $xlo}]) {
        set result [check_stack $strap_id $rail $choice]
        if {[lindex $result 0] eq "ok"} {
            foreach entry [lindex $result 1] {
                lassign $entry via vx vy boxes
                commit_via $via $vx $vy $net $boxes [list $strap_id rail,$rail]
            }
            return [list $index $first]
        }
        if {$first eq {}} { set first $result }
        incr index
    }
    return [list -1 $first]
}

set stack_count 0
set narrow_count 0
set stack_refused 0
foreach id $straps {
    lassign $strap($id) layer net xlo ylo xhi yhi
    if {$layer ne $stack_layer || ![info exists rails($net)]} continue
    set width [expr {$xhi - $xlo}]
    if {![info exists stack_choices($width)]} { set stack_choices($width) [stack_choices $width] }
    foreach rail [lsort -integer -index 1 [lsort -integer -index 0 $rails($net)]] {
        lassign $rail a b c d
        if {$a > $xlo || $c < $xhi || $b < $ylo || $d > $yhi} continue
        lassign [try_stack $id $rail] index reason
        if {$index != 0} { incr refused($reason) }
        if {$index < 0} {
            incr stack_refused
        } else {
            incr stack_count
            if {$index > 0} { incr narrow_count }
        }
    }
}
puts "owner straps: $stack_count via stacks ($narrow_count with shorter rows), $stack_refused left out; full stacks refused by layer: [lsort -stride 2 [array get refused]]"

# Straps that reach fewer than two same-net shapes, or are too short once trimmed to their vias, are removed
# with their vias. Removing one can strand another, so this repeats until nothing changes.
proc drop_strap {id} {
    foreach link $::links($id) {
        lassign $link target via
        if {![info exists ::placed($via)]} continue
        foreach shape_id [lindex $::placed($via) 4] { remove_shape $shape_id }
        unset ::placed($via)
    }
    remove_shape $id
    unset ::strap($id)
}
proc live_links {id} {
    set targets {}
    foreach link $::links($id) {
        lassign $link target via
        if {![info exists ::placed($via)]} continue
        lappend targets $target
    }
    return [lsort -unique $targets]
}
proc reach_of {id} {
    lassign $::strap($id) layer
    set low {}
    set high {}
    foreach link $::links($id) {
        set via [lindex $link 1]
        if {![info exists ::placed($via)]} continue
        foreach shape_id [lindex $::placed($via) 4] {
            lassign $::shape($shape_id) name a b c d
            if {$name ne $layer} continue
            set from [expr {[horizontal $layer] ? $a : $b}]
            set to [expr {[horizontal $layer] ? $c : $d}]
            set low [expr {$low eq {} ? $from : min($low, $from)}]
            set high [expr {$high eq {} ? $to : max($high, $to)}]
        }
    }
    return [list $low $high]
}
set dropped 0
set changed 1
while {$changed} {
    set changed 0
    foreach id $straps {
        if {![info exists strap($id)]} continue
        lassign [reach_of $id] low high
        if {[llength [live_links $id]] < 2 || $low eq {} || $high - $low < $min_strap} {
            drop_strap $id
            incr dropped
            set changed 1
        }
    }
}

# Trim every strap to its outermost vias
foreach id $straps {
    if {![info exists strap($id)]} continue
    lassign [reach_of $id] low high
    lassign $strap($id) layer net xlo ylo xhi yhi
    if {[horizontal $layer]} {
        set strap($id) [list $layer $net $low $ylo $high $yhi]
    } else {
        set strap($id) [list $layer $net $xlo $low $xhi $high]
    }
}

# Write the shapes, one special wire a net
set written_straps 0
set written_vias 0
set length 0
foreach net $strap_nets {
    set new_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach id $straps {
    if {![info exists strap($id)]} continue
    lassign $strap($id) layer net xlo ylo xhi yhi
    odb::dbSBox_create $new_wire($net) [$tech findLayer $layer] $xlo $ylo $xhi $yhi STRIPE
    incr written_straps
    dict incr layer_straps $layer
    incr length [expr {max($xhi - $xlo, $yhi - $ylo)}]
}
set via_counts {}
foreach cut [lsort [array names cut_ends]] {
    if {[keep $cut]} { dict set via_counts $cut 0 }
}
set cut_counts $via_counts
set stacks_kept 0
foreach id [lsort -integer [array names placed]] {
    lassign $placed($id) via x y net
    odb::dbSBox_create $new_wire($net) $via $x $y STRIPE
    incr written_vias
    set params [$via getViaParams]
    set cut [[$params getCutLayer] getName]
    dict incr via_counts $cut
    dict incr cut_counts $cut [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    if {$cut eq $cut_above($rail_layer)} { incr stacks_kept }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set owner_summary [list straps $written_straps]
foreach layer $strap_layers {
    lappend owner_summary straps_$layer [expr {[dict exists $layer_straps $layer] ? [dict get $layer_straps $layer] : 0}]
}
lappend owner_summary strap_um [format %.1f [expr {double($length) / $dbu}]] vias $written_vias stacks $stacks_kept stacks_narrow $narrow_count \
    stacks_refused $stack_refused stacks_lost_with_straps [expr {$stack_count - $stacks_kept}] \
    straps_dropped $dropped spans_too_short $short_spans
dict for {cut count} $via_counts { lappend owner_summary vias_$cut $count }
dict for {cut count} $cut_counts { lappend owner_summary cuts_$cut $count }
foreach reason [lsort [array names refused]] { lappend owner_summary refused_$reason $refused($reason) }
lappend owner_summary seconds $seconds
puts "owner straps: $owner_summary"
