# Tool shapes, committed and taken back

# Every strap, pad and via is its own dbSWire of the net with one dbSBox, and
# the wire's string property "gridpatch" holds its origin list:LINE, so a
# patched database read later still knows the tool's shapes. Lines follow
# commit order below a header of fixed length, and are renumbered on undo.

namespace eval gridpatch::edit {
    # Live shapes in commit order: id -> {kind net layer rect extra swire ids}
    variable live {}
    variable property gridpatch
}

proc gridpatch::edit::net_object {net} {
    set object [[ord::get_db_block] findNet $net]
    if {$object eq "NULL" || $object eq ""} {
        error "gridpatch: no net $net in the design"
    }
    if {[$object getSigType] ni {POWER GROUND}} {
        error "gridpatch: $net is no supply net"
    }
    return $object
}

proc gridpatch::edit::layer_object {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        error "gridpatch: no layer $name in the technology"
    }
    return $layer
}

proc gridpatch::edit::next_line {} {
    variable live
    expr {$gridpatch::changes::header_lines + [dict size $live] + 1}
}

proc gridpatch::edit::strap {net layer rect args} {
    variable live
    variable property
    set role strap
    foreach {option value} $args {
        switch -- $option {
            -role { set role $value }
            default { error "gridpatch::edit::strap: unknown option $option" }
        }
    }
    if {$role ni {strap pad}} {
        error "gridpatch::edit::strap: role must be strap or pad, not $role"
    }
    lassign $rect xlo ylo xhi yhi
    if {$xhi <= $xlo || $yhi <= $ylo} {
        error "gridpatch::edit::strap: empty rectangle $rect"
    }
    set object [net_object $net]
    set layer_object [layer_object $layer]
    set origin list:[next_line]

    set swire [odb::dbSWire_create $object ROUTED]
    if {[catch {
        odb::dbSBox_create $swire $layer_object $xlo $ylo $xhi $yhi STRIPE
        odb::dbStringProperty_create $swire $property $origin
    } message]} {
        odb::dbSWire_destroy $swire
        error "gridpatch::edit::strap: $message"
    }
    set id [gridpatch::index::add [list 0 $layer $xlo $ylo $xhi $yhi tool $net $origin]]
    dict set live $id [list strap $net $layer $rect $role $swire [list $id]]
    return $id
}

# Generated via of the cut array, shared by every via of the same shape
proc gridpatch::edit::via_definition {cut array enclosure} {
    set block [ord::get_db_block]
    lassign $array rows cols width height pitch_x pitch_y
    lassign [dict get $enclosure below] bx by
    lassign [dict get $enclosure above] tx ty
    set name [join [list gridpatch $cut ${rows}x$cols ${width}x$height ${pitch_x}x$pitch_y $bx $by $tx $ty] _]
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set lower [layer_object [gridpatch::tech::get $cut below]]
    set upper [layer_object [gridpatch::tech::get $cut above]]
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $lower
    $params setCutLayer [layer_object $cut]
    $params setTopLayer $upper
    $params setXCutSize $width
    $params setYCutSize $height
    $params setXCutSpacing [expr {$cols > 1 ? $pitch_x - $width : 0}]
    $params setYCutSpacing [expr {$rows > 1 ? $pitch_y - $height : 0}]
    $params setXBottomEnclosure $bx
    $params setYBottomEnclosure $by
    $params setXTopEnclosure $tx
    $params setYTopEnclosure $ty
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $via setViaParams $params
    return $via
}

proc gridpatch::edit::via {net cut rect array} {
    variable live
    variable property
    gridpatch::rules::check_array $rect $array
    set object [net_object $net]
    lassign [gridpatch::rules::landing $net $cut $rect $array] enclosure
    if {$enclosure eq {}} {
        error "gridpatch::edit::via: the via on $cut at $rect does not land on $net metal at both ends"
    }
    set via [via_definition $cut $array $enclosure]

    # Place the definition so that its cut array falls on RECT
    set shapes [gridpatch::index::via_shapes $via]
    set offset {}
    foreach shape [dict get $shapes shapes] {
        if {[lindex $shape 0] eq $cut} {
            lassign $shape - cxlo cylo cxhi cyhi
            set offset [list [expr {[lindex $rect 0] - $cxlo}] [expr {[lindex $rect 1] - $cylo}]]
            if {$cxhi - $cxlo != [lindex $rect 2] - [lindex $rect 0] || $cyhi - $cylo != [lindex $rect 3] - [lindex $rect 1]} {
                error "gridpatch: generated via [$via getName] does not match the cut array box $rect"
            }
        }
    }
    if {$offset eq {}} {
        error "gridpatch: generated via [$via getName] has no cuts on $cut"
    }
    lassign $offset x y
    set origin list:[next_line]

    set swire [odb::dbSWire_create $object ROUTED]
    if {[catch {
        odb::dbSBox_create $swire $via $x $y STRIPE
        odb::dbStringProperty_create $swire $property $origin
    } message]} {
        odb::dbSWire_destroy $swire
        error "gridpatch::edit::via: $message"
    }
    set ids [gridpatch::index::add_via $via $x $y tool $net $origin]
    set id [lindex $ids 0]
    dict set live $id [list via $net $cut $rect $array $swire $ids]
    return $id
}

proc gridpatch::edit::undo {id} {
    variable live
    if {![dict exists $live $id]} {
        error "gridpatch::edit::undo: $id is no live tool shape"
    }
    lassign [dict get $live $id] kind net layer rect extra swire ids
    odb::dbSWire_destroy $swire
    foreach record $ids {
        gridpatch::index::remove $record
    }
    # Shapes before the one taken out keep their lines, so only the later ones are renumbered
    set position [lsearch -exact [dict keys $live] $id]
    dict unset live $id
    renumber $position
}

proc gridpatch::edit::undo_all {} {
    variable live
    foreach id [lreverse [dict keys $live]] {
        undo $id
    }
}

proc gridpatch::edit::live {} {
    variable live
    dict keys $live
}

proc gridpatch::edit::is_live {id} {
    variable live
    dict exists $live $id
}

# {kind net layer rect role|array} of a live shape
proc gridpatch::edit::shape {id} {
    variable live
    if {![dict exists $live $id]} {
        error "gridpatch::edit::shape: $id is no live tool shape"
    }
    lrange [dict get $live $id] 0 4
}

# Every record of a live shape (a via has three)
proc gridpatch::edit::records {id} {
    variable live
    lindex [dict get $live $id] 6
}

# Lines of the live shapes from position FROM on (0, the first, by default)
proc gridpatch::edit::renumber {{from 0}} {
    variable live
    variable property
    set line [expr {$gridpatch::changes::header_lines + $from}]
    foreach id [lrange [dict keys $live] $from end] {
        incr line
        lassign [dict get $live $id] kind net layer rect extra swire ids
        set origin list:$line
        if {[lindex [gridpatch::index::get [lindex $ids 0]] 8] eq $origin} {
            continue
        }
        foreach record $ids {
            gridpatch::index::set_origin $record $origin
        }
        [odb::dbStringProperty_find $swire $property] setValue $origin
    }
}
