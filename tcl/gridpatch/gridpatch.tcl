# gridpatch: power straps and vias added to a routed block

package require Tcl 8.6

namespace eval gridpatch {
    variable home [file dirname [file normalize [info script]]]
    variable version 0.1
}

# Hashes
#
# tcllib's sha256 runs in pure Tcl here (no critcl build) and needs about a
# minute for the supply shapes of a full block, so coreutils does the work.

proc gridpatch::sha256_text {text} {
    set handle [file tempfile path gridpatch_hash]
    fconfigure $handle -translation binary -encoding utf-8
    puts -nonewline $handle $text
    close $handle
    try {
        set digest [sha256_file $path]
    } finally {
        file delete -force $path
    }
    return $digest
}

proc gridpatch::sha256_file {path} {
    if {[auto_execok sha256sum] ne ""} {
        return [lindex [exec sha256sum $path] 0]
    }
    package require sha256
    return [sha2::sha256 -hex -filename $path]
}

# Rectangles {xlo ylo xhi yhi} in DBU

namespace eval gridpatch::geometry {}

proc gridpatch::geometry::touches {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}
}

proc gridpatch::geometry::overlaps {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}

proc gridpatch::geometry::inside {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo >= $bxlo && $aylo >= $bylo && $axhi <= $bxhi && $ayhi <= $byhi}
}

# Gaps along x and y (zero where the projections meet)
proc gridpatch::geometry::gaps {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    list [expr {max(0, $bxlo - $axhi, $axlo - $bxhi)}] [expr {max(0, $bylo - $ayhi, $aylo - $byhi)}]
}

proc gridpatch::geometry::distance {a b} {
    lassign [gaps $a $b] dx dy
    expr {hypot($dx, $dy)}
}

# Parallel run length: overlap of the projections across the gap, negative when apart both ways
proc gridpatch::geometry::run_length {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    set x [expr {min($axhi, $bxhi) - max($axlo, $bxlo)}]
    set y [expr {min($ayhi, $byhi) - max($aylo, $bylo)}]
    if {$x >= 0 && $y >= 0} {
        return [expr {max($x, $y)}]
    }
    if {$x >= 0} {
        return $x
    }
    if {$y >= 0} {
        return $y
    }
    return [expr {max($x, $y)}]
}

proc gridpatch::geometry::width {rect} {
    lassign $rect xlo ylo xhi yhi
    expr {min($xhi - $xlo, $yhi - $ylo)}
}

proc gridpatch::geometry::area {rect} {
    lassign $rect xlo ylo xhi yhi
    expr {wide($xhi - $xlo) * ($yhi - $ylo)}
}

proc gridpatch::geometry::grow {rect dx {dy ""}} {
    if {$dy eq ""} {
        set dy $dx
    }
    lassign $rect xlo ylo xhi yhi
    list [expr {$xlo - $dx}] [expr {$ylo - $dy}] [expr {$xhi + $dx}] [expr {$yhi + $dy}]
}

# A less B, as up to four rectangles
proc gridpatch::geometry::subtract {a b} {
    if {![overlaps $a $b]} {
        return [list $a]
    }
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    set pieces {}
    if {$bxlo > $axlo} {
        lappend pieces [list $axlo $aylo $bxlo $ayhi]
    }
    if {$bxhi < $axhi} {
        lappend pieces [list $bxhi $aylo $axhi $ayhi]
    }
    set xlo [expr {max($axlo, $bxlo)}]
    set xhi [expr {min($axhi, $bxhi)}]
    if {$bylo > $aylo} {
        lappend pieces [list $xlo $aylo $xhi $bylo]
    }
    if {$byhi < $ayhi} {
        lappend pieces [list $xlo $byhi $xhi $ayhi]
    }
    return $pieces
}

proc gridpatch::geometry::subtract_all {pieces b} {
    set result {}
    foreach piece $pieces {
        lappend result {*}[subtract $piece $b]
    }
    return $result
}

# Whether the rectangles in COVER together cover A
proc gridpatch::geometry::covered {a cover} {
    set left [list $a]
    foreach rect $cover {
        set left [subtract_all $left $rect]
        if {![llength $left]} {
            return 1
        }
    }
    expr {[llength $left] == 0}
}

# Command options: pairs, each known, the required ones present; -changes may repeat
proc gridpatch::parse_options {command words allowed required} {
    if {[llength $words] % 2} {
        error "$command: options come in pairs"
    }
    set options {}
    foreach {option value} $words {
        if {$option ni $allowed} {
            error "$command: unknown option $option"
        }
        if {$option eq "-changes"} {
            dict lappend options $option $value
        } else {
            dict set options $option $value
        }
    }
    foreach option $required {
        if {![dict exists $options $option]} {
            error "$command: $option is required"
        }
    }
    return $options
}

# Index options that name where supply shapes come from
proc gridpatch::origin_options {options} {
    set result {}
    if {[dict exists $options -reference]} {
        lappend result -reference [dict get $options -reference]
    }
    if {[dict exists $options -changes]} {
        foreach path [dict get $options -changes] {
            lappend result -changes $path
        }
    }
    return $result
}

proc gridpatch::origin_notes {options} {
    if {![dict exists $options -reference]} {
        return [list "no reference database was given, so every supply shape that no change list explains reads as grid, and a hand edit cannot be told from the stock grid"]
    }
    return {}
}

# Kit and index of the loaded block, built once per block and kit
#
# Other origin sources only relabel the supply shapes, so the ids that a run
# holds for its live shapes stay valid.

proc gridpatch::prepare {kit_path args} {
    if {$kit_path ne ""} {
        set path [file normalize $kit_path]
        if {$path ne $gridpatch::kit::file || [gridpatch::sha256_file $path] ne $gridpatch::kit::sha256} {
            if {[llength [gridpatch::edit::live]]} {
                error "gridpatch: the kit cannot change while tool shapes are live"
            }
            gridpatch::kit::load $path
        }
    }
    set key [list [ord::get_db_block] $gridpatch::kit::sha256]
    if {![gridpatch::index::built] || $gridpatch::index::state ne $key} {
        if {[llength [gridpatch::edit::live]]} {
            error "gridpatch: the shape index cannot be rebuilt while tool shapes are live"
        }
        gridpatch::index::build {*}$args
        gridpatch::kit::validate
    } elseif {$gridpatch::index::options ne $args} {
        gridpatch::index::origins {*}$args
    }
}

# Parts

foreach part {kit tech index rules edit connect changes} {
    source [file join $gridpatch::home $part.tcl]
}
foreach part {inputs solver timing judge repair protect hotspots candidates upgrades run start batches final budget drc} {
    if {[file exists [file join $gridpatch::home $part.tcl]]} {
        source [file join $gridpatch::home $part.tcl]
    }
}
unset part

package provide gridpatch $gridpatch::version
