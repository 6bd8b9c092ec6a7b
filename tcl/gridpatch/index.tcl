# Shape index of the loaded block

namespace eval gridpatch::index {
    # Records {id layer xlo ylo xhi yhi kind owner origin} by id, and their ids per layer bucket
    variable records
    array set records {}
    variable buckets
    array set buckets {}
    # Cut array of a via's cut record: {rows cols cut_w cut_h pitch_x pitch_y}
    variable cuts
    array set cuts {}
    variable next_id 1
    # Bucket edge per layer, about twenty tracks
    variable sizes
    array set sizes {}
    variable built 0
    variable die {0 0 0 0}
    # Kind of each clock, shielded and dont_touch net (clock or shield)
    variable clock_nets
    array set clock_nets {}
    # Non-default rule spacing by net, a dict of layer and DBU, and the largest per layer
    variable ndr_spacing
    array set ndr_spacing {}
    variable ndr_reach
    array set ndr_reach {}
    variable signal_hash ""
    variable counts
    array set counts {}
    variable options {}
    # Block and kit hash the index was built for
    variable state {}
    variable conducting {signal clock shield supply pin tool}
    # Whether the origins were decided with a reference database, which alone tells the stock grid from hand edits
    variable stock_known 0
}

proc gridpatch::index::clear {} {
    variable records
    variable buckets
    variable cuts
    variable next_id
    variable built
    variable clock_nets
    variable ndr_spacing
    variable ndr_reach
    variable counts
    variable signal_hash
    array unset records
    array unset buckets
    array unset cuts
    array unset clock_nets
    array unset ndr_spacing
    array unset ndr_reach
    array unset counts
    set next_id 1
    set built 0
    set signal_hash ""
}

# Filing

proc gridpatch::index::file_record {id layer xlo ylo xhi yhi class} {
    variable buckets
    variable sizes
    set size $sizes($layer)
    set layer $layer,$class
    set bx0 [expr {$xlo / $size}]
    set bx1 [expr {$xhi / $size}]
    set by0 [expr {$ylo / $size}]
    set by1 [expr {$yhi / $size}]
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
        for {set by $by0} {$by <= $by1} {incr by} {
            lappend buckets($layer,$bx,$by) $id
        }
    }
}

proc gridpatch::index::add {record} {
    variable records
    variable next_id
    variable counts
    lassign $record - layer xlo ylo xhi yhi kind
    if {$xlo > $xhi || $ylo > $yhi} {
        error "gridpatch: inverted rectangle $record"
    }
    set id $next_id
    incr next_id
    set records($id) [lreplace $record 0 0 $id]
    file_record $id $layer $xlo $ylo $xhi $yhi [class $kind]
    incr counts($kind)
    return $id
}

proc gridpatch::index::remove {id} {
    variable records
    variable buckets
    variable sizes
    variable cuts
    variable counts
    if {![info exists records($id)]} {
        error "gridpatch: no shape $id in the index"
    }
    lassign $records($id) - layer xlo ylo xhi yhi kind
    set size $sizes($layer)
    set class [class $kind]
    for {set bx [expr {$xlo / $size}]} {$bx <= $xhi / $size} {incr bx} {
        for {set by [expr {$ylo / $size}]} {$by <= $yhi / $size} {incr by} {
            set key $layer,$class,$bx,$by
            set position [lsearch -exact -integer $buckets($key) $id]
            if {$position >= 0} {
                set buckets($key) [lreplace $buckets($key) $position $position]
            }
        }
    }
    unset records($id)
    unset -nocomplain cuts($id)
    incr counts($kind) -1
}

proc gridpatch::index::get {id} {
    variable records
    if {![info exists records($id)]} {
        error "gridpatch: no shape $id in the index"
    }
    return $records($id)
}

proc gridpatch::index::exists {id} {
    variable records
    info exists records($id)
}

proc gridpatch::index::set_origin {id origin} {
    variable records
    lset records($id) 8 $origin
}

proc gridpatch::index::set_kind {id kind} {
    variable records
    variable counts
    incr counts([lindex $records($id) 6]) -1
    lset records($id) 6 $kind
    incr counts($kind)
}

proc gridpatch::index::cut_array {id} {
    variable cuts
    if {[info exists cuts($id)]} {
        return $cuts($id)
    }
    return {}
}

proc gridpatch::index::set_cut_array {id array} {
    variable cuts
    set cuts($id) $array
}

proc gridpatch::index::built {} {
    variable built
    return $built
}

proc gridpatch::index::die {} {
    variable die
    return $die
}

proc gridpatch::index::count {{kind ""}} {
    variable records
    variable counts
    if {$kind eq ""} {
        return [array size records]
    }
    if {[info exists counts($kind)]} {
        return $counts($kind)
    }
    return 0
}

# Ids of every record, in id order
proc gridpatch::index::ids {} {
    variable records
    lsort -integer [array names records]
}

# Records on LAYER overlapping or touching the box, in id order; CLASSES narrows them to conducting (c) or not (n)
proc gridpatch::index::query {layer xlo ylo xhi yhi {classes {c n}}} {
    set result {}
    foreach id [query_ids $layer $xlo $ylo $xhi $yhi $classes] {
        lappend result [get $id]
    }
    return $result
}

# Records are filed apart by class: c for conducting kinds, n for obstructions and keep-outs
proc gridpatch::index::class {kind} {
    expr {$kind in {obstruction keepout} ? "n" : "c"}
}

proc gridpatch::index::query_ids {layer xlo ylo xhi yhi {classes {c n}}} {
    variable records
    variable buckets
    variable sizes
    set size $sizes($layer)
    set found {}
    set bx1 [expr {$xhi / $size}]
    set by1 [expr {$yhi / $size}]
    foreach class $classes {
        for {set bx [expr {$xlo / $size}]} {$bx <= $bx1} {incr bx} {
            for {set by [expr {$ylo / $size}]} {$by <= $by1} {incr by} {
                if {[info exists buckets($layer,$class,$bx,$by)]} {
                    lappend found {*}$buckets($layer,$class,$bx,$by)
                }
            }
        }
    }
    set result {}
    foreach id [lsort -integer -unique $found] {
        lassign $records($id) - - a b c d
        if {$a <= $xhi && $c >= $xlo && $b <= $yhi && $d >= $ylo} {
            lappend result $id
        }
    }
    return $result
}

# Whether a record conducts
proc gridpatch::index::conducts {record} {
    variable conducting
    expr {[lindex $record 6] in $conducting}
}

# Decoding the database

proc gridpatch::index::net_kind {net name supply} {
    variable clock_nets
    if {$supply} {
        return supply
    }
    if {[info exists clock_nets($name)]} {
        return $clock_nets($name)
    }
    return signal
}

# Clock, shield and dont_touch nets
#
# The timer's clock network is used when a design with clocks is loaded;
# otherwise the nets' own signal type stands in. Shielded and dont_touch nets
# are marked shield, even where they carry a clock, and are kept at the kit's
# clearance. Other clock nets are plain clocks, and only their non-default
# rule's spacing is kept.

proc gridpatch::index::mark_clocks {block} {
    variable clock_nets
    variable ndr_spacing
    variable ndr_reach
    array unset clock_nets
    array unset ndr_spacing
    array unset ndr_reach
    set from_timer 0
    set clocks {}
    if {[llength [info commands ::sta::find_all_clk_nets]] && ![catch {sta::all_clocks} clocks] && [llength $clocks]} {
        foreach net [sta::find_all_clk_nets] {
            set clock_nets([$net getName]) clock
        }
        set from_timer 1
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {!$from_timer && [$net getSigType] eq "CLOCK"} {
            set clock_nets($name) clock
        }
        if {[$net isDoNotTouch]} {
            set clock_nets($name) shield
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            set shielded [$swire getShield]
            if {$shielded ne "NULL" && $shielded ne ""} {
                set clock_nets([$shielded getName]) shield
            }
        }
    }

    # Spacing of each net's non-default rule on the routing layers it names
    set tech [[ord::get_db] getTech]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || $rule eq ""} {
            continue
        }
        set spacing {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || ![gridpatch::tech::exists [$layer getName]]} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || $layer_rule eq "" || [$layer_rule getSpacing] <= 0} {
                continue
            }
            set layer_name [$layer getName]
            set space [$layer_rule getSpacing]
            dict set spacing $layer_name $space
            if {![info exists ndr_reach($layer_name)] || $ndr_reach($layer_name) < $space} {
                set ndr_reach($layer_name) $space
            }
        }
        if {[dict size $spacing]} {
            set ndr_spacing([$net getName]) $spacing
        }
    }
    return $from_timer
}

# Spacing in DBU that the non-default rule of net NAME asks on LAYER, 0 without one
proc gridpatch::index::ndr_spacing {name layer} {
    variable ndr_spacing
    if {[info exists ndr_spacing($name)] && [dict exists $ndr_spacing($name) $layer]} {
        return [dict get $ndr_spacing($name) $layer]
    }
    return 0
}

# Largest non-default rule spacing of any net on LAYER
proc gridpatch::index::ndr_reach {layer} {
    variable ndr_reach
    if {[info exists ndr_reach($layer)]} {
        return $ndr_reach($layer)
    }
    return 0
}

# Kind of a clock net (clock or shield), empty for any other net
proc gridpatch::index::clock_kind {name} {
    variable clock_nets
    if {[info exists clock_nets($name)]} {
        return $clock_nets($name)
    }
    return ""
}

# Shapes of a via definition relative to its origin, cached per definition:
# {bbox {xlo ylo xhi yhi} shapes {{layer xlo ylo xhi yhi array} ...}}
proc gridpatch::index::via_shapes {via} {
    variable via_cache
    set name [$via getName]
    if {[info exists via_cache($name)]} {
        return $via_cache($name)
    }
    set bbox [$via getBBox]
    set result [dict create bbox [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] shapes {}]
    set by_layer {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![gridpatch::tech::exists $layer]} {
            continue
        }
        dict lappend by_layer $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer [dict keys $by_layer] {
        set boxes [dict get $by_layer $layer]
        set xlo [lindex $boxes 0 0]
        set ylo [lindex $boxes 0 1]
        set xhi [lindex $boxes 0 2]
        set yhi [lindex $boxes 0 3]
        foreach box $boxes {
            lassign $box a b c d
            set xlo [expr {min($xlo, $a)}]
            set ylo [expr {min($ylo, $b)}]
            set xhi [expr {max($xhi, $c)}]
            set yhi [expr {max($yhi, $d)}]
        }
        set array {}
        if {[gridpatch::tech::get $layer type] eq "CUT"} {
            set array [cut_array_of $boxes]
            dict lappend result shapes [list $layer $xlo $ylo $xhi $yhi $array]
        } else {
            foreach box $boxes {
                dict lappend result shapes [list $layer {*}$box {}]
            }
        }
    }
    set via_cache($name) $result
    return $result
}

# Rows, columns, size and pitch of a regular cut array, or a list of cuts
proc gridpatch::index::cut_array_of {boxes} {
    set xs {}
    set ys {}
    set sizes {}
    foreach box $boxes {
        lassign $box a b c d
        lappend xs $a
        lappend ys $b
        lappend sizes [list [expr {$c - $a}] [expr {$d - $b}]]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set sizes [lsort -unique $sizes]
    set cols [llength $xs]
    set rows [llength $ys]
    if {[llength $sizes] == 1 && $rows * $cols == [llength $boxes]} {
        set pitch_x [expr {$cols > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0}]
        set pitch_y [expr {$rows > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]
        set regular 1
        for {set index 1} {$index < $cols} {incr index} {
            if {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]] != $pitch_x} {
                set regular 0
            }
        }
        for {set index 1} {$index < $rows} {incr index} {
            if {[lindex $ys $index] - [lindex $ys [expr {$index - 1}]] != $pitch_y} {
                set regular 0
            }
        }
        if {$regular} {
            return [list $rows $cols {*}[lindex $sizes 0] $pitch_x $pitch_y]
        }
    }
    return [list cuts $boxes]
}

# Records of one placed via; returns their ids
proc gridpatch::index::add_via {via x y kind owner origin} {
    set ids {}
    set shapes [via_shapes $via]
    foreach shape [dict get $shapes shapes] {
        lassign $shape layer xlo ylo xhi yhi array
        set id [add [list 0 $layer [expr {$xlo + $x}] [expr {$ylo + $y}] [expr {$xhi + $x}] [expr {$yhi + $y}] \
            $kind $owner $origin]]
        if {$array ne {}} {
            if {[lindex $array 0] eq "cuts"} {
                set moved {}
                foreach box [lindex $array 1] {
                    lassign $box a b c d
                    lappend moved [list [expr {$a + $x}] [expr {$b + $y}] [expr {$c + $x}] [expr {$d + $y}]]
                }
                set array [list cuts $moved]
            }
            set_cut_array $id $array
        }
        lappend ids $id
    }
    return $ids
}

# Names of the opcodes that odb::dbWireDecoder next returns, as in its OpCode enum
proc gridpatch::index::wire_opcode {code} {
    switch -- $code {
        0 {
            return path
        }
        1 {
            return junction
        }
        2 {
            return short
        }
        3 {
            return vwire
        }
        4 {
            return point
        }
        5 {
            return point_ext
        }
        6 {
            return via
        }
        7 {
            return tech_via
        }
        8 {
            return rect
        }
        9 {
            return iterm
        }
        10 {
            return bterm
        }
        11 {
            return rule
        }
        12 {
            return end_decode
        }
    }
    return ""
}

namespace eval gridpatch::index {
    variable wire_opcodes [apply {{} {
        lmap code {0 1 2 3 4 5 6 7 8 9 10 11 12} { gridpatch::index::wire_opcode $code }
    }}]
}

# Signal wiring of one net, decoded as dbWire::getSegment does it: half the
# width beyond each end unless an extension is given, and a default-width
# segment against the preferred direction at the layer's wrong-way width
proc gridpatch::index::add_wire {wire kind owner} {
    variable wire_layers
    variable wire_opcodes
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set half 0
    set wrong 0
    set horizontal 1
    set default 1
    set has_width 0
    set points 0
    set px 0
    set py 0
    set pext 0
    set has_pext 0
    set count 0
    while 1 {
        set op [lindex $wire_opcodes [$decoder next]]
        switch -- $op {
            end_decode {
                break
            }
            path - junction - short - vwire {
                set layer [[$decoder getLayer] getName]
                lassign $wire_layers($layer) half wrong horizontal
                set default 1
                set points 0
                if {$op eq "junction"} {
                    set pext 0
                    set has_pext 0
                }
            }
            rule {
                set half [expr {[[$decoder getRule] getWidth] >> 1}]
                set wrong $half
                set default 0
                set has_width 1
            }
            point - point_ext {
                if {$op eq "point_ext"} {
                    lassign [$decoder getPoint_ext] x y ext
                    set has_ext 1
                } else {
                    lassign [$decoder getPoint] x y
                    set ext 0
                    set has_ext 0
                }
                if {$points == 0} {
                    set points 1
                    set px $x
                    set py $y
                    set pext $ext
                    set has_pext $has_ext
                    continue
                }
                incr points
                if {$x == $px && $y == $py} {
                    # Colinear point: an extension starts a new segment, the next one cancels it
                    if {$has_ext} {
                        set pext $ext
                        set has_pext 1
                        continue
                    }
                    if {$has_pext} {
                        set pext 0
                        set has_pext 0
                        continue
                    }
                }
                set low_ext [expr {$has_pext ? $pext : $half}]
                set high_ext [expr {$has_ext ? $ext : $half}]
                if {$x == $px && $y == $py} {
                    set rect [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
                } elseif {$x == $px} {
                    set side [expr {$horizontal && $default ? $wrong : $half}]
                    if {$y > $py} {
                        set rect [list [expr {$x - $side}] [expr {$py - $low_ext}] [expr {$x + $side}] [expr {$y + $high_ext}]]
                    } else {
                        set rect [list [expr {$x - $side}] [expr {$y - $high_ext}] [expr {$x + $side}] [expr {$py + $low_ext}]]
                    }
                } else {
                    set side [expr {!$horizontal && $default ? $wrong : $half}]
                    if {$x > $px} {
                        set rect [list [expr {$px - $low_ext}] [expr {$y - $side}] [expr {$x + $high_ext}] [expr {$y + $side}]]
                    } else {
                        set rect [list [expr {$x - $high_ext}] [expr {$y - $side}] [expr {$px + $low_ext}] [expr {$y + $side}]]
                    }
                }
                add [list 0 $layer {*}$rect $kind $owner route]
                incr count
                set px $x
                set py $y
                set pext $ext
                set has_pext $has_ext
            }
            via - tech_via {
                set via [expr {$op eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [[$decoder getLayer] getName]
                if {!$has_width} {
                    lassign $wire_layers($layer) half wrong horizontal
                } else {
                    set horizontal [lindex $wire_layers($layer) 2]
                }
                set pext 0
                set has_pext 0
                add_via $via $px $py $kind $owner route
                incr count
            }
            rect {
                # Patch rectangle relative to the last point; the decoder's getter fills references
                set at [$decoder getJunctionId]
                set x1 [$wire getData $at]
                set y1 [$wire getData [expr {$at + 1}]]
                set x2 [$wire getData [expr {$at + 2}]]
                set y2 [$wire getData [expr {$at + 3}]]
                add [list 0 $layer [expr {$px + min($x1, $x2)}] [expr {$py + min($y1, $y2)}] \
                    [expr {$px + max($x1, $x2)}] [expr {$py + max($y1, $y2)}] $kind $owner route]
                incr count
            }
        }
    }
    return $count
}

# Special wiring of one net; returns {id sbox} pairs of the supply shapes
proc gridpatch::index::add_swires {net kind owner} {
    set made {}
    set origin [expr {$kind eq "supply" ? "" : "route"}]
    foreach swire [$net getSWires] {
        set tool ""
        set property [odb::dbStringProperty_find $swire gridpatch]
        if {$property ne "NULL" && $property ne ""} {
            set tool [$property getValue]
        }
        foreach box [$swire getWires] {
            set ids [add_sbox $box $kind $owner $origin]
            if {[llength $ids]} {
                lappend made [list $ids $box $tool]
            }
        }
    }
    return $made
}

proc gridpatch::index::add_sbox {box kind owner {origin ""}} {
    if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
            set via [$box getTechVia]
        }
        set shapes [via_shapes $via]
        lassign [dict get $shapes bbox] bx by
        return [add_via $via [expr {[$box xMin] - $bx}] [expr {[$box yMin] - $by}] $kind $owner $origin]
    }
    set layer [[$box getTechLayer] getName]
    if {![gridpatch::tech::exists $layer]} {
        return {}
    }
    return [list [add [list 0 $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind $owner $origin]]]
}

# Pin and obstruction shapes of a master in its own coordinates, cached:
# {pins {{mterm layer xlo ylo xhi yhi} ...} obstructions {{layer xlo ylo xhi yhi} ...} top LEVEL}
proc gridpatch::index::master_shapes {master} {
    variable master_cache
    set name [$master getName]
    if {[info exists master_cache($name)]} {
        return $master_cache($name)
    }
    set pins {}
    set top 0
    foreach mterm [$master getMTerms] {
        set term [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![gridpatch::tech::exists [$layer getName]]} {
                    continue
                }
                set layer [$layer getName]
                lappend pins [list $term $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set top [expr {max($top, [gridpatch::tech::get $layer level])}]
            }
        }
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![gridpatch::tech::exists [$layer getName]]} {
            continue
        }
        set layer [$layer getName]
        set top [expr {max($top, [gridpatch::tech::get $layer level])}]
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        foreach pin $pins {
            if {[lindex $pin 1] eq $layer} {
                set pieces [gridpatch::geometry::subtract_all $pieces [lrange $pin 2 5]]
            }
        }
        foreach piece $pieces {
            lappend obstructions [list $layer {*}$piece]
        }
    }
    set master_cache($name) [dict create pins $pins obstructions $obstructions top $top]
    return $master_cache($name)
}

proc gridpatch::index::transform {orient dx dy xlo ylo xhi yhi} {
    switch -- $orient {
        R0 { set r [list $xlo $ylo $xhi $yhi] }
        R90 { set r [list [expr {-$yhi}] $xlo [expr {-$ylo}] $xhi] }
        R180 { set r [list [expr {-$xhi}] [expr {-$yhi}] [expr {-$xlo}] [expr {-$ylo}]] }
        R270 { set r [list $ylo [expr {-$xhi}] $yhi [expr {-$xlo}]] }
        MY { set r [list [expr {-$xhi}] $ylo [expr {-$xlo}] $yhi] }
        MX { set r [list $xlo [expr {-$yhi}] $xhi [expr {-$ylo}]] }
        MXR90 { set r [list $ylo $xlo $yhi $xhi] }
        MYR90 { set r [list [expr {-$yhi}] [expr {-$xhi}] [expr {-$ylo}] [expr {-$xlo}]] }
        default { error "gridpatch: unknown orientation $orient" }
    }
    lassign $r a b c d
    list [expr {$a + $dx}] [expr {$b + $dy}] [expr {$c + $dx}] [expr {$d + $dy}]
}

# Keep-out of a macro: its footprint grown by the kit's halo on every layer it may use
proc gridpatch::index::add_keepout {inst name master shapes} {
    set rule [gridpatch::kit::macro_rule [$master getName]]
    if {$rule eq {}} {
        if {[$master getType] ne "BLOCK"} {
            return
        }
        set rule {layout no}
    }
    set halo [gridpatch::tech::um2dbu [expr {[dict exists $rule halo] ? [dict get $rule halo] : 0}]]
    if {[dict exists $rule layout] && [dict get $rule layout] eq "yes" && [dict exists $rule top_layer]} {
        set top [gridpatch::tech::get [dict get $rule top_layer] level]
    } else {
        set top [expr {[dict get $shapes top] + [gridpatch::kit::get keepout_margin 1]}]
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach layer [gridpatch::tech::stack] {
        set level [gridpatch::tech::get $layer level]
        set type [gridpatch::tech::get $layer type]
        # A cut layer belongs to the routing layer above it
        if {($type eq "ROUTING" && $level <= $top) || ($type eq "CUT" && $level < $top)} {
            add [list 0 $layer {*}$rect keepout inst:$name keepout:$name]
        }
    }
}

# Empty index, technology view and bucket sizes for the loaded block
proc gridpatch::index::setup {block} {
    variable die
    variable sizes
    variable wire_layers
    variable via_cache
    variable master_cache
    clear
    array unset via_cache
    array unset master_cache
    gridpatch::tech::build

    set area [$block getDieArea]
    set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    array unset sizes
    set pitch [gridpatch::tech::get [lindex [gridpatch::tech::routing_layers] 0] pitch]
    foreach layer [gridpatch::tech::stack] {
        if {[gridpatch::tech::get $layer type] eq "ROUTING"} {
            set pitch [gridpatch::tech::get $layer pitch]
        }
        set sizes($layer) [expr {max(20 * $pitch, [gridpatch::tech::um2dbu 0.5])}]
    }
    array unset wire_layers
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set wire_layers([$layer getName]) [list [expr {[$layer getWidth] >> 1}] \
                [expr {[$layer getWrongWayWidth] >> 1}] [expr {[$layer getDirection] eq "HORIZONTAL"}]]
        }
    }
}

# Ids follow the sorted names of nets, instances and terminals, and queries
# return id order, so two runs on the same input see shapes in the same order.

proc gridpatch::index::build {args} {
    variable built
    variable signal_hash
    variable options

    set reference ""
    set change_lists {}
    foreach {option value} $args {
        switch -- $option {
            -reference { set reference $value }
            -changes { lappend change_lists $value }
            default { error "gridpatch::index::build: unknown option $option" }
        }
    }
    if {[llength $args] % 2} {
        error "gridpatch::index::build: options come in pairs"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        error "gridpatch: no design is loaded"
    }

    setup $block
    set options $args
    mark_clocks $block

    # Nets in name order
    set supply_made {}
    set signal_lines {}
    set nets {}
    foreach net [$block getNets] {
        lappend nets [list [$net getName] $net]
    }
    foreach pair [lsort -index 0 $nets] {
        lassign $pair name net
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        set kind [net_kind $net $name $supply]
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            variable next_id
            set first $next_id
            add_wire $wire $kind $name
            if {!$supply} {
                for {set id $first} {$id < $next_id} {incr id} {
                    set record [get $id]
                    lappend signal_lines "$name [lrange $record 1 5]"
                }
            }
        }
        foreach made [add_swires $net $kind $name] {
            if {$supply} {
                lappend supply_made $made
            }
        }
    }

    # Instances in name order
    set insts {}
    foreach inst [$block getInsts] {
        lappend insts [list [$inst getName] $inst]
    }
    foreach pair [lsort -index 0 $insts] {
        lassign $pair name inst
        if {![$inst isPlaced]} {
            continue
        }
        set master [$inst getMaster]
        set shapes [master_shapes $master]
        set transform [$inst getTransform]
        set orient [$transform getOrient]
        lassign [$transform getOffset] dx dy
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} {
                dict set nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        foreach pin [dict get $shapes pins] {
            lassign $pin term layer xlo ylo xhi yhi
            set owner [expr {[dict exists $nets $term] ? [dict get $nets $term] : "$name/$term"}]
            add [list 0 $layer {*}[transform $orient $dx $dy $xlo $ylo $xhi $yhi] pin $owner pin:$name/$term]
        }
        foreach obstruction [dict get $shapes obstructions] {
            lassign $obstruction layer xlo ylo xhi yhi
            add [list 0 $layer {*}[transform $orient $dx $dy $xlo $ylo $xhi $yhi] obstruction inst:$name obs:$name]
        }
        if {[$master isBlock]} {
            add_keepout $inst $name $master $shapes
        }
    }

    # Block terminals in name order
    set terms {}
    foreach bterm [$block getBTerms] {
        lappend terms [list [$bterm getName] $bterm]
    }
    foreach pair [lsort -index 0 $terms] {
        lassign $pair name bterm
        set net [$bterm getNet]
        set owner [expr {$net ne "NULL" && $net ne "" ? [$net getName] : "port:$name"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![gridpatch::tech::exists [$layer getName]]} {
                    continue
                }
                add [list 0 [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin $owner port:$name]
            }
        }
    }

    # Block obstructions
    set obstructions {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![gridpatch::tech::exists [$layer getName]]} {
            continue
        }
        set inst [$obstruction getInstance]
        set owner [expr {$inst ne "NULL" && $inst ne "" ? "inst:[$inst getName]" : "block"}]
        lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
    }
    foreach obstruction [lsort $obstructions] {
        lassign $obstruction layer xlo ylo xhi yhi owner
        add [list 0 $layer $xlo $ylo $xhi $yhi obstruction $owner obs:[string map {inst: ""} $owner]]
    }

    set signal_hash [gridpatch::sha256_text [join [lsort $signal_lines] "\n"]]
    variable supply_groups $supply_made
    assign_origins $supply_made $reference $change_lists
    variable state [list $block $gridpatch::kit::sha256]
    set built 1
    return [count]
}

# Origins of the indexed supply shapes again, from other sources
proc gridpatch::index::origins {args} {
    variable supply_groups
    variable options
    set reference ""
    set change_lists {}
    foreach {option value} $args {
        switch -- $option {
            -reference { set reference $value }
            -changes { lappend change_lists $value }
            default { error "gridpatch::index::origins: unknown option $option" }
        }
    }
    set options $args
    assign_origins $supply_groups $reference $change_lists
}

# Origin of every supply shape: a line of a change list, the stock grid, or a hand edit. Without a reference
# every shape that no list explains is taken as grid, because a stock shape called a hand edit would be named as
# the suspect of a short that the tool's own shape made.
proc gridpatch::index::assign_origins {made reference change_lists} {
    variable stock_known [expr {$reference ne ""}]
    set stock {}
    if {$reference ne ""} {
        set lines [reference_shapes $reference]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {[lindex $lines 0] ne "dbu $dbu"} {
            error "gridpatch: the reference database $reference has other database units ([lindex $lines 0])"
        }
        foreach line [lrange $lines 1 end] {
            dict set stock $line 1
        }
    }
    set listed {}
    foreach path $change_lists {
        foreach {key line} [gridpatch::changes::shape_keys $path] {
            if {![dict exists $listed $key]} {
                dict set listed $key $line
            }
        }
    }
    foreach entry $made {
        lassign $entry ids box tool
        set key [shape_key $ids]
        if {[dict exists $listed $key]} {
            set origin list:[dict get $listed $key]
        } elseif {$tool ne ""} {
            set origin $tool
        } elseif {!$stock_known || [dict exists $stock $key]} {
            set origin grid
        } else {
            set origin hand
        }
        foreach id $ids {
            set_origin $id $origin
            if {$tool ne ""} {
                set_kind $id tool
            }
        }
    }
}

# The text that identifies a supply shape across databases: owner, layer and
# rectangle of a wire, or owner, cut layer and cut array box of a via, whose
# enclosures follow from the metal it lands on
proc gridpatch::index::shape_key {ids} {
    foreach id $ids {
        lassign [get $id] - layer xlo ylo xhi yhi - owner
        if {[gridpatch::tech::get $layer type] eq "CUT"} {
            return "via $owner $layer $xlo $ylo $xhi $yhi"
        }
    }
    lassign [get [lindex $ids 0]] - layer xlo ylo xhi yhi - owner
    return "wire $owner $layer $xlo $ylo $xhi $yhi"
}

# Supply shape keys of another database, read in a child process and kept per file and date
proc gridpatch::index::reference_shapes {path} {
    variable reference_cache
    if {![file readable $path]} {
        error "gridpatch: reference database $path cannot be read"
    }
    set key [list [file normalize $path] [file mtime $path] [file size $path]]
    if {[info exists reference_cache] && [lindex $reference_cache 0] eq $key} {
        return [lindex $reference_cache 1]
    }
    set script [file tempfile script_path gridpatch_reference.tcl]
    set output_path $script_path.out
    puts $script [list lappend auto_path [file dirname $::gridpatch::home]]
    puts $script {package require gridpatch}
    puts $script [list read_db $path]
    puts $script [list gridpatch::index::write_supply_keys $output_path]
    close $script
    try {
        set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash $script_path 2>@1} message]
        if {$status || ![file exists $output_path]} {
            error "gridpatch: reading the reference database $path failed: [string range $message end-2000 end]"
        }
        set channel [open $output_path]
        set keys [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
    } finally {
        file delete -force $script_path $output_path
    }
    set reference_cache [list $key $keys]
    return $keys
}

proc gridpatch::index::write_supply_keys {path} {
    set block [ord::get_db_block]
    setup $block
    set dbu [$block getDbUnitsPerMicron]
    set keys {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set ids [add_sbox $box supply $name]
                if {[llength $ids]} {
                    lappend keys [shape_key $ids]
                }
            }
        }
    }
    set channel [open $path w]
    puts $channel "dbu $dbu"
    puts $channel [join [lsort $keys] "\n"]
    close $channel
}

proc gridpatch::index::signal_hash {} {
    variable signal_hash
    return $signal_hash
}
