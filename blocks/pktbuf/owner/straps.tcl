# Owner's power straps for pktbuf: halve the grid pitch of the top two supply layers on the routed block

# Settings
set strap_layers {M6 M7}
set strap_nets {VDD VSS}
set rail_layer M2
set macro_margin_layers 1
set min_strap_um 1.0
set stack_step_um 0.54
set stack_reach_um 0.54
set bin_um 2.0

# Spacing from a new cut to every other cut: the larger of the technology LEF's rule and the deck's, and on V6
# the gap that the deck's cut pitch leaves
set cut_spacing_um {V2 0.030 V3 0.034 V4 0.034 V5 0.034 V6 0.048}

# Vias between crossing straps, drawn as the stock grid draws them. V5 is a row of bars (short side, pitch) that
# span the M6 strap. V6 is an array of square cuts (size, pitch x y) with M6 enclosing it by 11 nm along x and
# M7 along y; its pitch is the deck's (0.34 x 0.08 um), because pdngen's own 34 nm spacing breaks the deck's
# 45 nm rule. An array is as large as both straps allow.
set crossing_cuts {
    V5 {bar {0.024 0.058}}
    V6 {array {0.032 0.34 0.08 0.011 0.000 0.000 0.011}}
}

# The stock grid's M2 to M5 stack: cut width and height, spacing x y, bottom enclosure x y, top enclosure x y, rows, columns
set stack_cuts {
    V2 {0.018 0.018 0.018 0.018 0.005 0.000 0.000 0.005 1 3}
    V3 {0.018 0.024 0.034 0.034 0.005 0.005 0.011 0.000 1 2}
    V4 {0.024 0.024 0.034 0.034 0.011 0.000 0.019 0.011 1 2}
}

set started [clock milliseconds]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} { return [expr {int(round($um * $::dbu))}] }
set bin [dbu $bin_um]

# Layers
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
        lappend cuts [$layer getName]
        set cut_above([[$layer getLowerLayer] getName]) [$layer getName]
        set cut_ends([$layer getName]) [list [[$layer getLowerLayer] getName] [[$layer getUpperLayer] getName]]
    }
}
proc level {name} { return [lsearch -exact $::routing $name] }
proc horizontal {name} { return [expr {[[$::tech findLayer $name] getDirection] eq "HORIZONTAL"}] }
set top_level [level [lindex $strap_layers end]]
set indexed [list $cut_above($rail_layer)]
for {set i [expr {[level $rail_layer] + 1}]} {$i <= $top_level} {incr i} {
    lappend indexed [lindex $routing $i]
    if {$i < $top_level} { lappend indexed $cut_above([lindex $routing $i]) }
}

# Spacing rules of each routing layer from the technology LEF
foreach name [lrange $routing [expr {[level $rail_layer] + 1}] $top_level] {
    set layer [$tech findLayer $name]
    set eol_width 0
    set eol_space 0
    foreach rule [$layer getTechLayerSpacingEolRules] {
        set eol_width [expr {max($eol_width, [$rule getEolWidth])}]
        set eol_space [expr {max($eol_space, [$rule getEolSpace], [$rule getEndToEndSpace])}]
    }
    foreach rule [$layer getTechLayerEolKeepOutRules] {
        set eol_width [expr {max($eol_width, [$rule getEolWidth])}]
        set eol_space [expr {max($eol_space, [$rule getForwardExt], [$rule getSideExt] + 1)}]
    }
    set corner 0
    set property [odb::dbStringProperty_find $layer LEF58_CORNERSPACING]
    if {$property ne "NULL"} {
        foreach {- value} [regexp -all -inline {SPACING\s+([0-9.]+)} [$property getValue]] {
            set corner [expr {max($corner, [dbu $value])}]
        }
    }
    set rules($name) [list $eol_width $eol_space $corner [$layer hasV55SpacingRules] [$layer getSpacing] [$layer getArea]]
}

# Required spacing between two shapes of the given widths and parallel run on one layer. End-of-line, keep-out
# and corner rules are applied whether or not the end faces the neighbour. That errs on the safe side, and it
# also keeps the deck's 25 to 31 nm rules on M3, which the technology LEF does not state.
proc spacing {name width_a width_b run} {
    set key $name,$width_a,$width_b,$run
    if {[info exists ::spacing_cache($key)]} { return $::spacing_cache($key) }
    lassign $::rules($name) eol_width eol_space corner table plain
    set wide [expr {max($width_a, $width_b)}]
    set space [expr {$table ? [[$::tech findLayer $name] findV55Spacing $wide $run] : $plain}]
    if {min($width_a, $width_b) < $eol_width} { set space [expr {max($space, $eol_space)}] }
    set space [expr {max($space, $corner, $plain)}]
    return [set ::spacing_cache($key) $space]
}

# Shape index
# Every shape is {layer xlo ylo xhi yhi net kind}. Kinds: metal, cut, block (no net), rail.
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
foreach layer $indexed { set indexed_layer($layer) 1 }
proc keep {layer} { return [info exists ::indexed_layer($layer)] }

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
    foreach box $boxes {
        lassign $box layer xlo ylo xhi yhi
        if {![keep $layer]} continue
        set kind [expr {[info exists ::cut_ends($layer)] ? "cut" : "metal"}]
        add_shape $layer $xlo $ylo $xhi $yhi $net $kind
    }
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
puts "owner straps: [llength [array names shape]] shapes from $wire_count wire shapes"

# Special wires of every net
# The rails' followpins and the supply straps are also listed by net and by layer.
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
            if {$layer eq $rail_layer && $name in $strap_nets && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails($name) [add_shape $layer {*}$rect $name rail]
            } elseif {[keep $layer]} {
                set id [add_shape $layer {*}$rect $name metal]
                if {$name in $strap_nets && [$box getWireShapeType] eq "STRIPE"} { lappend stripes($layer) $id }
            }
        }
    }
}

# Pins and obstructions of instances, macro footprints
# Each master's shapes on the indexed layers are listed once, so that the many cells with pins on M1 alone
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

# A macro's footprint is blocked up to one layer above the highest layer of its abstract, because an abstract
# can under-declare its metal.
proc macro_level {master} {
    set top 0
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [level [$layer getName]] > $top} { set top [level [$layer getName]] }
    }
    foreach mterm [$master getMTerms] {
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [level [$layer getName]] > $top} { set top [level [$layer getName]] }
            }
        }
    }
    return [expr {$top + $::macro_margin_layers}]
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
    if {[$master isBlock]} {
        set frame [$inst getBBox]
        set macro_level [macro_level $master]
        foreach layer $indexed {
            set at [level $layer]
            if {$at < 0} { set at [expr {[level [lindex $cut_ends($layer) 0]] + 1}] }
            if {$at > $macro_level} continue
            add_shape $layer [$frame xMin] [$frame yMin] [$frame xMax] [$frame yMax] {} block
        }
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
puts "owner straps: [llength [array names shape]] shapes indexed, $supply_count special wire shapes"

# Legality of one new metal rectangle: every shape nearby is an obstacle, whatever its net
proc metal_clear {layer xlo ylo xhi yhi} {
    set width [expr {min($xhi - $xlo, $yhi - $ylo)}]
    if {($xhi - $xlo) * ($yhi - $ylo) < [lindex $::rules($layer) 5] * $::dbu * $::dbu} { return 0 }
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
    set space [dbu [dict get $::cut_spacing_um $layer]]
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
proc make_via {cut cut_x cut_y space_x space_y bottom_x bottom_y top_x top_y rows columns} {
    set name owner_${cut}_${cut_x}x${cut_y}_${rows}x${columns}_${space_x}_${space_y}_${bottom_x}_${bottom_y}_${top_x}_${top_y}
    if {[info exists ::vias($name)]} { return $::vias($name) }
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $::block $name]
        set params [odb::dbViaParams]
        lassign $::cut_ends($cut) lower upper
        $params setBottomLayer [$::tech findLayer $lower]
        $params setCutLayer [$::tech findLayer $cut]
        $params setTopLayer [$::tech findLayer $upper]
        $params setXCutSize $cut_x
        $params setYCutSize $cut_y
        $params setXCutSpacing $space_x
        $params setYCutSpacing $space_y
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

# Via between a lower shape of width lower_width and an upper one of width upper_width that cross
proc crossing_via {cut lower_width upper_width} {
    lassign [dict get $::crossing_cuts $cut] style numbers
    lassign $::cut_ends($cut) lower upper
    if {[horizontal $lower] == [horizontal $upper]} { return NULL }
    if {$style eq "bar"} {
        lassign [lmap value $numbers { dbu $value }] short pitch
        set count [expr {($lower_width - $short) / $pitch + 1}]
        if {$count < 1} { return NULL }
        set space [expr {$pitch - $short}]
        if {[horizontal $upper]} {
            return [make_via $cut $short $upper_width $space $space 0 0 0 0 1 $count]
        }
        return [make_via $cut $upper_width $short $space $space 0 0 0 0 $count 1]
    }
    lassign [lmap value $numbers { dbu $value }] size pitch_x pitch_y lower_x lower_y upper_x upper_y
    if {[horizontal $lower]} {
        set span_x [expr {$upper_width - 2 * $upper_x}]
        set span_y [expr {$lower_width - 2 * $lower_y}]
    } else {
        set span_x [expr {$lower_width - 2 * $lower_x}]
        set span_y [expr {$upper_width - 2 * $upper_y}]
    }
    set columns [expr {($span_x - $size) / $pitch_x + 1}]
    set rows [expr {($span_y - $size) / $pitch_y + 1}]
    if {$span_x < $size || $span_y < $size} { return NULL }
    return [make_via $cut $size $size [expr {$pitch_x - $size}] [expr {$pitch_y - $size}] \
        $lower_x $lower_y $upper_x $upper_y $rows $columns]
}
proc stack_via {cut} {
    lassign [dict get $::stack_cuts $cut] cut_x cut_y space_x space_y bottom_x bottom_y top_x top_y rows columns
    return [make_via $cut [dbu $cut_x] [dbu $cut_y] [dbu $space_x] [dbu $space_y] [dbu $bottom_x] [dbu $bottom_y] \
        [dbu $top_x] [dbu $top_y] $rows $columns]
}

# Strap tracks
# A layer with straps gets a new one midway between each pair of same-net neighbours, and half a pitch beyond
# the outer ones.
proc strap_pattern {layer} {
    set across [expr {[horizontal $layer] ? {2 4} : {1 3}}]
    set along [expr {[horizontal $layer] ? {1 3} : {2 4}}]
    set pattern {}
    foreach id [lsort -integer [expr {[info exists ::stripes($layer)] ? $::stripes($layer) : {}}]] {
        lassign $::shape($id) - xlo ylo xhi yhi net
        set rect [list $xlo $ylo $xhi $yhi]
        set low [lindex $rect [expr {[lindex $across 0] - 1}]]
        set high [lindex $rect [expr {[lindex $across 1] - 1}]]
        set start [lindex $rect [expr {[lindex $along 0] - 1}]]
        set end [lindex $rect [expr {[lindex $along 1] - 1}]]
        if {$end - $start < 10 * ($high - $low)} continue
        dict lappend pattern $net [list [expr {($low + $high) / 2}] [expr {$high - $low}] $start $end]
    }
    return $pattern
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

# A layer without straps takes the strap width and the gap between the two nets from the layer below, and the
# positions of the nearest lower layer of its own direction: the first net's straps over that layer's first-net
# straps and midway between them, each other net beside them on the same side as there.
proc pattern_width {pattern} {
    dict for {net entries} $pattern { return [lindex $entries 0 1] }
}
proc pattern_extent {pattern} {
    set start 1000000000
    set end -1000000000
    dict for {net entries} $pattern {
        foreach entry $entries {
            set start [expr {min($start, [lindex $entry 2])}]
            set end [expr {max($end, [lindex $entry 3])}]
        }
    }
    return [list $start $end]
}
proc centres {pattern net} {
    if {![dict exists $pattern $net]} { return {} }
    return [lsort -integer [lmap entry [dict get $pattern $net] { lindex $entry 0 }]]
}
proc nearest_offset {from to} {
    set best {}
    foreach a $from {
        foreach b $to {
            if {$best eq {} || abs($b - $a) < abs($best)} { set best [expr {$b - $a}] }
        }
    }
    return $best
}

set core [$block getCoreArea]
set tracks {}
foreach layer $strap_layers {
    set pattern [strap_pattern $layer]
    set positions {}
    if {$pattern ne {}} {
        set width [pattern_width $pattern]
        lassign [pattern_extent $pattern] start end
        foreach net $strap_nets { dict set positions $net [midpoints [centres $pattern $net]] }
    } else {
        set below [strap_pattern [lindex $routing [expr {[level $layer] - 1}]]]
        for {set i [expr {[level $layer] - 1}]} {$i >= 0} {incr i -1} {
            set source [strap_pattern [lindex $routing $i]]
            if {[horizontal [lindex $routing $i]] == [horizontal $layer] && $source ne {}} break
        }
        if {$below eq {} || $source eq {}} { error "owner straps: no strap pattern to follow on $layer" }
        set width [pattern_width $below]
        lassign [pattern_extent $source] start end
        set anchor [lindex $strap_nets 0]
        set first [centres $source $anchor]
        set doubled [lsort -integer -unique [concat $first [midpoints $first]]]
        dict set positions $anchor $doubled
        foreach net [lrange $strap_nets 1 end] {
            set side [nearest_offset $first [centres $source $net]]
            set gap [expr {abs([nearest_offset [centres $below $anchor] [centres $below $net]]) - $width}]
            if {$side eq {} || $gap < 0} continue
            set shift [expr {($side < 0 ? -1 : 1) * ($width + $gap)}]
            dict set positions $net [lmap position $doubled { expr {$position + $shift} }]
        }
    }
    if {[horizontal $layer]} {
        set limits [list [$core yMin] [$core yMax]]
    } else {
        set limits [list [$core xMin] [$core xMax]]
    }
    foreach net $strap_nets {
        if {![dict exists $positions $net]} continue
        foreach position [dict get $positions $net] {
            set low [expr {$position - $width / 2}]
            if {$low < [lindex $limits 0] || $low + $width > [lindex $limits 1]} continue
            lappend tracks [list $layer $net $low [expr {$low + $width}] $start $end]
        }
    }
}
puts "owner straps: [llength $tracks] strap tracks"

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
    }
}
puts "owner straps: [llength $straps] strap candidates, $short_spans spans under [format %.2f $min_strap_um] um"

# Committed vias: {via x y net boxes} by id, and the straps each one serves
set via_id 0
proc commit_via {via x y net boxes owners} {
    set id [incr ::via_id]
    set ids {}
    foreach box $boxes {
        lassign $box layer xlo ylo xhi yhi
        if {![keep $layer]} continue
        set kind [expr {[info exists ::cut_ends($layer)] ? "cut" : "metal"}]
        lappend ids [add_shape $layer $xlo $ylo $xhi $yhi $net $kind]
    }
    set ::placed($id) [list $via $x $y $net $ids]
    foreach {strap target} $owners { lappend ::links($strap) [list $target $id] }
    return $id
}

# Vias where a new strap crosses a same-net strap on the next layer
# A crossing via adds no metal beyond the two straps, so it may stand on a stock strap over a macro. A crossing
# of two new straps is taken once, from the lower-numbered one.
set crossing_count 0
foreach id $straps {
    lassign $strap($id) layer net xlo ylo xhi yhi
    foreach step {-1 1} {
        set neighbour [lindex $routing [expr {[level $layer] + $step}]]
        if {[level $neighbour] > $top_level || $neighbour eq $rail_layer} continue
        set candidates [expr {[info exists stripes($neighbour)] ? $stripes($neighbour) : {}}]
        foreach other $straps { if {[lindex $strap($other) 0] eq $neighbour && $other > $id} { lappend candidates $other } }
        foreach other [lsort -integer -unique $candidates] {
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

            # The upper strap must cross the lower one over its whole width
            if {[horizontal $lower]} {
                if {$cx1 != $ux1 || $cx2 != $ux2 || $cy1 != $ly1 || $cy2 != $ly2} continue
                set via [crossing_via $cut_above($lower) [expr {$ly2 - $ly1}] [expr {$ux2 - $ux1}]]
            } else {
                if {$cy1 != $uy1 || $cy2 != $uy2 || $cx1 != $lx1 || $cx2 != $lx2} continue
                set via [crossing_via $cut_above($lower) [expr {$lx2 - $lx1}] [expr {$uy2 - $uy1}]]
            }
            if {$via eq "NULL"} continue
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
                incr refused(crossing)
                continue
            }
            set owners [list $id $other]
            if {[info exists strap($other)]} { lappend owners $other $id }
            commit_via $via $x $y $net $boxes $owners
            incr crossing_count
        }
    }
}
puts "owner straps: $crossing_count crossing vias"

# Via stacks from a strap down to a followpin rail
# A stack stands on the rail at x. Its top via sits on the strap's centre line where the strap runs along the
# rails, and the pad below it stretches to the rail. Pads take the width of the stock straps on their layer.
set pad_widths {}
foreach layer [lrange $routing [expr {[level $rail_layer] + 1}] $top_level] {
    if {[set pattern [strap_pattern $layer]] ne {}} {
        dict for {net entries} $pattern { dict set pad_widths $layer [lindex $entries 0 1] }
    }
}
proc stack_boxes {strap_id x rail_y} {
    lassign $::strap($strap_id) layer net xlo ylo xhi yhi
    set vias {}
    set top [level $layer]
    for {set i [level $::rail_layer]} {$i < $top} {incr i} {
        set lower [lindex $::routing $i]
        set cut $::cut_above($lower)
        set upper [lindex $::routing [expr {$i + 1}]]
        if {[dict exists $::stack_cuts $cut]} {
            lappend vias [list [stack_via $cut] $x $rail_y]
            continue
        }
        if {$upper eq $layer} {
            set upper_width [expr {[horizontal $upper] ? $yhi - $ylo : $xhi - $xlo}]
            set centre_y [expr {[horizontal $upper] ? ($ylo + $yhi) / 2 : $rail_y}]
        } else {
            set upper_width [dict get $::pad_widths $upper]
            set centre_y $rail_y
        }
        set lower_width [dict get $::pad_widths $lower]
        set via [crossing_via $cut $lower_width $upper_width]
        if {$via eq "NULL"} { return {} }
        lappend vias [list $via $x $centre_y]
    }
    return $vias
}

proc try_stack {strap_id x rail_id} {
    lassign $::strap($strap_id) layer net xlo ylo xhi yhi
    lassign $::shape($rail_id) - - rail_low - rail_high
    set rail_y [expr {($rail_low + $rail_high) / 2}]
    set vias [stack_boxes $strap_id $x $rail_y]
    if {$vias eq {}} { return 0 }
    set placed {}
    foreach entry $vias {
        lassign $entry via vx vy
        lappend placed [list $via $vx $vy [via_boxes $via $vx $vy]]
    }

    # Pads on the layers in between
    set pads {}
    for {set i [expr {[level $::rail_layer] + 1}]} {$i < [level $layer]} {incr i} {
        set name [lindex $::routing $i]
        set pad {}
        foreach entry $placed {
            foreach box [lindex $entry 3] {
                if {[lindex $box 0] ne $name} continue
                if {$pad eq {}} { set pad [lrange $box 1 4]; continue }
                lassign $pad a b c d
                lassign $box - e f g h
                set pad [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
            }
        }
        lappend pads $name $pad
    }

    # Rail landing, strap landing, cuts and pads
    foreach entry $placed {
        foreach box [lindex $entry 3] {
            lassign $box name
            if {$name eq $::rail_layer} {
                if {![inside $box [lrange $::shape($rail_id) 1 4]]} { incr ::refused(rail); return 0 }
            } elseif {$name eq $layer} {
                if {![inside $box [list $xlo $ylo $xhi $yhi]]} { incr ::refused(strap); return 0 }
            } elseif {[info exists ::cut_ends($name)]} {
                if {![cut_clear $name {*}[lrange $box 1 4]]} { incr ::refused($name); return 0 }
            }
        }
    }
    set new_pads {}
    foreach {name pad} $pads {
        set covered 0
        foreach id [query $name {*}$pad] {
            lassign $::shape($id) - a b c d owner kind
            if {$owner eq $net && $kind eq "metal" && [inside [list $name {*}$pad] [list $a $b $c $d]]} { set covered 1 }
        }
        if {$covered} continue
        if {![metal_clear $name {*}$pad]} { incr ::refused($name); return 0 }
        lappend new_pads $name $pad
    }

    # Commit
    set ids {}
    foreach {name pad} $new_pads { lappend ids [add_shape $name {*}$pad $net metal] }
    lappend ::pads($strap_id) {*}$ids
    foreach entry $placed {
        lassign $entry via vx vy boxes
        commit_via $via $vx $vy $net $boxes [list $strap_id rail$rail_id]
    }
    incr ::stack_count
    return 1
}

set stack_count 0
set stack_step [dbu $stack_step_um]
set stack_reach [dbu $stack_reach_um]
foreach id $straps {
    lassign $strap($id) layer net xlo ylo xhi yhi
    if {![info exists rails($net)]} continue
    if {[horizontal $layer]} {
        # Along the rails: at a fixed step, onto the nearest same-net rail under the site. Rails stop at macros,
        # so each site looks for its own.
        set centre [expr {($ylo + $yhi) / 2}]
        set near {}
        foreach rail $rails($net) {
            lassign $shape($rail) - - a - b
            set distance [expr {abs(($a + $b) / 2 - $centre)}]
            if {$distance <= $stack_reach} { lappend near [list $distance $rail] }
        }
        set near [lsort -integer -index 0 [lsort -integer -index 1 $near]]
        for {set x [expr {$xlo + $stack_step / 2}]} {$x < $xhi} {incr x $stack_step} {
            foreach entry $near {
                set rail [lindex $entry 1]
                lassign $shape($rail) - a - c
                if {$x > $a && $x < $c} {
                    try_stack $id $x $rail
                    break
                }
            }
        }
    } else {
        # Across the rails: every same-net rail the strap crosses
        set x [expr {($xlo + $xhi) / 2}]
        foreach rail [query $rail_layer $xlo $ylo $xhi $yhi] {
            lassign $shape($rail) - a b c d owner kind
            if {$kind ne "rail" || $owner ne $net} continue
            if {$b < $ylo || $d > $yhi} continue
            try_stack $id $x $rail
        }
    }
}
puts "owner straps: $stack_count via stacks; refused by layer: [lsort -stride 2 [array get refused]]"

# Straps that reach fewer than two same-net shapes, or are too short once trimmed to their vias, are removed
# with their vias and pads. Removing one can strand another, so this repeats until nothing changes.
proc drop_strap {id} {
    foreach link $::links($id) {
        lassign $link target via
        if {![info exists ::placed($via)]} continue
        foreach shape_id [lindex $::placed($via) 4] { remove_shape $shape_id }
        unset ::placed($via)
    }
    if {[info exists ::pads($id)]} { foreach shape_id $::pads($id) { remove_shape $shape_id } }
    remove_shape $id
    unset ::strap($id)
}
proc live_links {id} {
    set targets {}
    foreach link $::links($id) {
        lassign $link target via
        if {![info exists ::placed($via)]} continue
        if {[string is integer -strict $target] && ![info exists ::strap($target)] && ![info exists ::shape($target)]} continue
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
set written_pads 0
set length 0
foreach net $strap_nets {
    set new_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach id $straps {
    if {![info exists strap($id)]} continue
    lassign $strap($id) layer net xlo ylo xhi yhi
    odb::dbSBox_create $new_wire($net) [$tech findLayer $layer] $xlo $ylo $xhi $yhi STRIPE
    incr written_straps
    incr length [expr {max($xhi - $xlo, $yhi - $ylo)}]
    if {[info exists pads($id)]} {
        foreach shape_id $pads($id) {
            if {![info exists shape($shape_id)]} continue
            lassign $shape($shape_id) name a b c d
            odb::dbSBox_create $new_wire($net) [$tech findLayer $name] $a $b $c $d STRIPE
            incr written_pads
        }
    }
}
set via_counts [dict create $cut_above($rail_layer) 0]
foreach id [lsort -integer [array names placed]] {
    lassign $placed($id) via x y net
    odb::dbSBox_create $new_wire($net) $via $x $y STRIPE
    incr written_vias
    dict incr via_counts [[[$via getViaParams] getCutLayer] getName]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set owner_summary [list straps $written_straps strap_um [format %.1f [expr {double($length) / $dbu}]] \
    vias $written_vias pads $written_pads stacks [dict get $via_counts $cut_above($rail_layer)] dropped $dropped \
    seconds $seconds]
foreach {cut count} [lsort -stride 2 $via_counts] { lappend owner_summary vias_$cut $count }
puts "owner straps: $owner_summary"
