# Hot spots: tiles of one routing gcell above the threshold, joined into groups

namespace eval gridpatch::hotspots {
    variable tile 0
    variable origin {0 0}
}

# Tile edge in DBU: the routing gcell of the block, or the kit's figure
proc gridpatch::hotspots::setup {gcell_um} {
    variable tile
    variable origin
    set block [ord::get_db_block]
    set area [$block getDieArea]
    set origin [list [$area xMin] [$area yMin]]
    set tile 0
    set grid [$block getGCellGrid]
    if {$grid ne "NULL" && $grid ne ""} {
        set xs [$grid getGridX]
        if {[llength $xs] > 1} {
            set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
            set origin [list [lindex $xs 0] [lindex [$grid getGridY] 0]]
        }
    }
    if {$tile <= 0} {
        set tile [gridpatch::tech::um2dbu $gcell_um]
    }
    return $tile
}

proc gridpatch::hotspots::tile_of {x y} {
    variable tile
    variable origin
    list [expr {($x - [lindex $origin 0]) / $tile}] [expr {($y - [lindex $origin 1]) / $tile}]
}

proc gridpatch::hotspots::tile_box {i j} {
    variable tile
    variable origin
    set x [expr {[lindex $origin 0] + $i * $tile}]
    set y [expr {[lindex $origin 1] + $j * $tile}]
    list $x $y [expr {$x + $tile}] [expr {$y + $tile}]
}

# Worst drop per tile of the given instances: dict {i j} {volts instance}
proc gridpatch::hotspots::tiles {drops instances names} {
    set result [dict create]
    foreach name $names {
        if {![dict exists $drops $name]} continue
        set drop [dict get $drops $name]
        lassign [dict get $instances $name box] xlo ylo xhi yhi
        set key [tile_of [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
        if {![dict exists $result $key] || [lindex [dict get $result $key] 0] < $drop} {
            dict set result $key [list $drop $name]
        }
    }
    return $result
}

# Groups of tiles above THRESHOLD volts, ranked by worst drop. Tiles up to one empty tile apart
# are joined, because a gcell of a sparse region may hold no instance at all.
proc gridpatch::hotspots::find {net drops instances names threshold} {
    set tiles [tiles $drops $instances $names]
    set hot [dict create]
    foreach key [lsort -dictionary [dict keys $tiles]] {
        if {[lindex [dict get $tiles $key] 0] > $threshold} {
            dict set hot $key [dict get $tiles $key]
        }
    }
    set group [dict create]
    set groups {}
    foreach key [dict keys $hot] {
        if {[dict exists $group $key]} continue
        set members {}
        set queue [list $key]
        dict set group $key [llength $groups]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            lappend members $current
            lassign $current i j
            for {set di -2} {$di <= 2} {incr di} {
                for {set dj -2} {$dj <= 2} {incr dj} {
                    set other [list [expr {$i + $di}] [expr {$j + $dj}]]
                    if {[dict exists $hot $other] && ![dict exists $group $other]} {
                        dict set group $other [llength $groups]
                        lappend queue $other
                    }
                }
            }
        }
        lappend groups $members
    }

    set spots {}
    foreach members $groups {
        set worst 0.0
        set where ""
        set box {}
        set names_in {}
        foreach key $members {
            lassign [dict get $hot $key] drop name
            if {$drop > $worst || ($drop == $worst && [string compare $name $where] < 0)} {
                set worst $drop
                set where $name
            }
            set tile_box [tile_box {*}$key]
            if {$box eq {}} {
                set box $tile_box
            } else {
                lassign $box a b c d
                lassign $tile_box e f g h
                set box [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
            }
        }
        lappend spots [make $net [lsort -dictionary $members] $box $worst $where]
    }
    set spots [lsort -command gridpatch::hotspots::compare $spots]

    # Counted instances of each group, for its drop as the run goes on
    set index [dict create]
    set number 0
    foreach spot $spots {
        foreach key [dict get $spot tiles] {
            dict set index $key $number
        }
        incr number
    }
    set members [lrepeat [llength $spots] {}]
    foreach name $names {
        lassign [dict get $instances $name box] xlo ylo xhi yhi
        set key [tile_of [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
        if {[dict exists $index $key]} {
            set at [dict get $index $key]
            lset members $at [concat [lindex $members $at] [list $name]]
        }
    }
    set result {}
    foreach spot $spots group_names $members {
        set_field spot instances $group_names
        lappend result $spot
    }
    return $result
}

# Hot-spot record
#
# find gives net, tiles, box, worst, where and instances. A run adds its own fields in begin, and later reason,
# size, fails and exhausted as it needs them.

proc gridpatch::hotspots::make {net tiles box worst where} {
    dict create net $net tiles $tiles box $box worst $worst where $where
}

proc gridpatch::hotspots::begin {spot status} {
    dict set spot start [dict get $spot worst]
    dict set spot now [dict get $spot worst]
    dict set spot status $status
    dict set spot straps 0
    dict set spot pads 0
    dict set spot vias 0
    dict set spot reasons {}
    dict set spot rejected {}
    dict set spot detail ""
    return $spot
}

# A field's value, or DEFAULT where the record has none
proc gridpatch::hotspots::field {spot name args} {
    if {[llength $args] && ![dict exists $spot $name]} {
        return [lindex $args 0]
    }
    dict get $spot $name
}

proc gridpatch::hotspots::has {spot name} {
    dict exists $spot $name
}

proc gridpatch::hotspots::set_field {spot_name name value} {
    upvar 1 $spot_name spot
    dict set spot $name $value
}

proc gridpatch::hotspots::unset_field {spot_name name} {
    upvar 1 $spot_name spot
    dict unset spot $name
}

# Straps, pads or vias added (or, with a negative count, taken back)
proc gridpatch::hotspots::add {spot_name name count} {
    upvar 1 $spot_name spot
    dict incr spot $name $count
}

# Candidates turned down for a reason, counted by reason
proc gridpatch::hotspots::turned_down {spot_name reason {count 1}} {
    upvar 1 $spot_name spot
    dict set spot reasons $reason [expr {([dict exists $spot reasons $reason] ? [dict get $spot reasons $reason] : 0) + $count}]
}

# What became of one candidate, by its key: kept, or why it went
proc gridpatch::hotspots::mark {spot_name key outcome} {
    upvar 1 $spot_name spot
    dict set spot rejected $key $outcome
}

proc gridpatch::hotspots::compare {a b} {
    set worst_a [dict get $a worst]
    set worst_b [dict get $b worst]
    if {$worst_a > $worst_b} { return -1 }
    if {$worst_a < $worst_b} { return 1 }
    set box_a [dict get $a box]
    set box_b [dict get $b box]
    foreach x $box_a y $box_b {
        if {$x < $y} { return -1 }
        if {$x > $y} { return 1 }
    }
    return 0
}

# Worst drop over a hot spot's instances in the current solution
proc gridpatch::hotspots::worst {spot drops} {
    set worst 0.0
    foreach name [dict get $spot instances] {
        if {[dict exists $drops $name]} {
            set worst [expr {max($worst, [dict get $drops $name])}]
        }
    }
    return $worst
}

# Drop estimate at a point: the worst drop of the tile under it, or of the nearest tile with any
proc gridpatch::hotspots::drop_at {tiles x y} {
    lassign [tile_of $x $y] i j
    for {set radius 0} {$radius <= 3} {incr radius} {
        set best -1.0
        for {set di -$radius} {$di <= $radius} {incr di} {
            for {set dj -$radius} {$dj <= $radius} {incr dj} {
                set key [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {[dict exists $tiles $key]} {
                    set best [expr {max($best, [lindex [dict get $tiles $key] 0])}]
                }
            }
        }
        if {$best >= 0} {
            return $best
        }
    }
    return 0.0
}

# Worst tile drop within RADIUS of a point
proc gridpatch::hotspots::drop_near {tiles x y radius} {
    variable tile
    lassign [tile_of $x $y] i j
    set reach [expr {max(0, $radius / $tile)}]
    set worst 0.0
    for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
            set key [list [expr {$i + $di}] [expr {$j + $dj}]]
            if {[dict exists $tiles $key]} {
                set worst [expr {max($worst, [lindex [dict get $tiles $key] 0])}]
            }
        }
    }
    return $worst
}
