# Inputs of gridpatch::run on the ihp_upgrade case, and checks of the TopVia2 cuts a run leaves

namespace eval upgrade {
    variable case ihp_upgrade
    variable volts 1.2
}

proc upgrade::input {suffix} {
    harness::case_file $upgrade::case $suffix
}

proc upgrade::layout {} {
    harness::read_text [input layout]
}

proc upgrade::crossing {label} {
    dict get [layout] crossings $label
}

# Options of a normal run, any given ones replacing them. The tool's solver
# and the case's maps are 5.6% apart on VSS here, so the tolerance is
# widened, since the run's solver agreement is not what these tests judge.
proc upgrade::options {out args} {
    set options [dict create \
        -kit [harness::kit_file ihp-sg13g2] \
        -drop_map [list VDD [input VDD.voltage.csv] VSS [input VSS.voltage.csv]] \
        -power [input power.tsv] \
        -sources [input sources] \
        -views [input views] \
        -settings {max_batches 2 solver_tolerance_pct 8.0} \
        -out $out]
    foreach {key value} $args {
        if {$value eq "-"} {
            dict unset options $key
        } else {
            dict set options $key $value
        }
    }
    return $options
}

# The stock kit file with upgrade_cuts set, written beside the scratch files
proc upgrade::kit_with {cuts path} {
    set text [harness::read_text [harness::kit_file ihp-sg13g2]]
    append text "\n" [list dict set kit upgrade_cuts $cuts] "\n"
    harness::write_text $path $text
}

# Drop
#
# The worst drop in volts over the rows of a voltage file, and where it is
proc upgrade::worst {path rail} {
    set worst 0.0
    set where {}
    set lines [split [string trim [harness::read_text $path]] \n]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 6} continue
        set value [lindex $fields 5]
        set drop [expr {$rail eq "VSS" ? $value : $upgrade::volts - $value}]
        if {$drop > $worst} {
            set worst $drop
            set where [list [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    list $worst $where
}

# Solves a database as the case's maps were solved, in a fresh openroad,
# with every TopVia2 cut's resistance multiplied by SCALE
proc upgrade::solve {database stem {scale 1.0}} {
    set driver $stem.solve.tcl
    set stream [open $driver w]
    puts $stream [list source [harness::repo tests lib drop_map.tcl]]
    puts $stream [list read_db $database]
    puts $stream [list set scale $scale]
    puts $stream {
        set cut [[ord::get_db_tech] findLayer TopVia2]
        $cut setResistance [expr {[$cut getResistance] * $scale}]
    }
    puts $stream [list drop_map::solve $stem ihp-sg13g2 [input power.tsv] [harness::read_text [input sources]] $upgrade::volts]
    close $stream
    exec openroad -exit -no_init -no_splash -threads 1 $driver >& $stem.solve.log
    if {[regexp {PSM-007[123]\]} [harness::read_text $stem.solve.log]]} {
        error "the solver found no node under a feed point; see $stem.solve.log"
    }
    list VDD $stem.VDD.voltage.csv VSS $stem.VSS.voltage.csv
}

# Geometry
#
# Every TopVia2 cut of the rails in a block, as {NET XLO YLO XHI YHI}, read
# from the via parameters. A via without parameters cannot be split into
# its cuts and is an error.
proc upgrade::cuts {block {layer TopVia2}} {
    set found {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![$via hasParams]} {
                    set tech [$box getTechVia]
                    if {$tech ne "NULL" && [[[$tech getTopLayer] getLowerLayer] getName] ne $layer} continue
                    error "a via of $name at [$box getViaXY] has no cut parameters"
                }
                set params [$via getViaParams]
                if {[[$params getCutLayer] getName] ne $layer} continue
                lassign [$box getViaXY] x y
                foreach cut [array_cuts $params $x $y] { lappend found [list $name {*}$cut] }
            }
        }
    }
    lsort $found
}

# The cut rectangles of a generated via whose cut array is centred on X Y
proc upgrade::array_cuts {params x y} {
    set rows [$params getNumCutRows]
    set cols [$params getNumCutCols]
    set width [$params getXCutSize]
    set height [$params getYCutSize]
    set pitch_x [expr {$width + [$params getXCutSpacing]}]
    set pitch_y [expr {$height + [$params getYCutSpacing]}]
    set left [expr {$x - (($cols - 1) * $pitch_x + $width) / 2}]
    set bottom [expr {$y - (($rows - 1) * $pitch_y + $height) / 2}]
    set cuts {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set col 0} {$col < $cols} {incr col} {
            set xlo [expr {$left + $col * $pitch_x}]
            set ylo [expr {$bottom + $row * $pitch_y}]
            lappend cuts [list $xlo $ylo [expr {$xlo + $width}] [expr {$ylo + $height}]]
        }
    }
    return $cuts
}

# Wires (not vias) of a net on a routing layer, as rectangles
proc upgrade::wires {block net layer} {
    set rects {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $rects
}

# The metal a via draws on its layers, for vias with parameters: {LAYER RECT ...}
proc upgrade::via_metal {block net} {
    set found {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![$via hasParams]} continue
            set params [$via getViaParams]
            if {[[$params getCutLayer] getName] ne "TopVia2"} continue
            lassign [$box getViaXY] x y
            set cuts [array_cuts $params $x $y]
            lassign [lindex $cuts 0] xlo ylo
            lassign [lindex $cuts end] - - xhi yhi
            foreach {layer ex ey} [list [[$params getBottomLayer] getName] [$params getXBottomEnclosure] \
                [$params getYBottomEnclosure] [[$params getTopLayer] getName] [$params getXTopEnclosure] \
                [$params getYTopEnclosure]] {
                lappend found $layer [list [expr {$xlo - $ex}] [expr {$ylo - $ey}] [expr {$xhi + $ex}] [expr {$yhi + $ey}]]
            }
        }
    }
    return $found
}

proc upgrade::grow {rect by} {
    lassign $rect xlo ylo xhi yhi
    list [expr {$xlo - $by}] [expr {$ylo - $by}] [expr {$xhi + $by}] [expr {$yhi + $by}]
}

proc upgrade::overlap {first second} {
    lassign $first xlo ylo xhi yhi
    lassign $second left bottom right top
    expr {$xlo < $right && $left < $xhi && $ylo < $top && $bottom < $yhi}
}

# Edge distance between two rectangles, zero when they touch or overlap
proc upgrade::gap {first second} {
    lassign $first xlo ylo xhi yhi
    lassign $second left bottom right top
    set dx [expr {max(0, max($left - $xhi, $xlo - $right))}]
    set dy [expr {max(0, max($bottom - $yhi, $ylo - $top))}]
    expr {sqrt($dx * $dx + $dy * $dy)}
}

# The parts of RECT that no rectangle of COVER covers
proc upgrade::uncovered {rect cover} {
    set pieces [list $rect]
    foreach other $cover {
        lassign $other left bottom right top
        set next {}
        foreach piece $pieces {
            if {![overlap $piece $other]} {
                lappend next $piece
                continue
            }
            lassign $piece xlo ylo xhi yhi
            if {$xlo < $left} { lappend next [list $xlo $ylo $left $yhi] }
            if {$xhi > $right} { lappend next [list $right $ylo $xhi $yhi] }
            set inner_lo [expr {max($xlo, $left)}]
            set inner_hi [expr {min($xhi, $right)}]
            if {$ylo < $bottom} { lappend next [list $inner_lo $ylo $inner_hi $bottom] }
            if {$yhi > $top} { lappend next [list $inner_lo $top $inner_hi $yhi] }
        }
        set pieces $next
    }
    return $pieces
}

# Judging the cuts of a crossing
#
# Faults at one crossing between the start's cuts and the end's: a start
# cut that is gone, and an added cut that overlaps or comes nearer than the
# cut spacing to any other cut of the layer. Empty when none.
proc upgrade::crossing_faults {start end centre reach spacing} {
    lassign $centre x y
    set area [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set faults {}
    foreach cut $start {
        if {[overlap [lrange $cut 1 4] $area] && $cut ni $end} { lappend faults "old cut [lrange $cut 1 4] is gone" }
    }
    foreach cut [added $start $end] {
        if {![overlap [lrange $cut 1 4] $area]} continue
        foreach other $end {
            if {$other eq $cut} continue
            set distance [gap [lrange $cut 1 4] [lrange $other 1 4]]
            if {[overlap [lrange $cut 1 4] [lrange $other 1 4]]} {
                lappend faults "cut [lrange $cut 1 4] overlaps [lrange $other 1 4]"
            } elseif {$distance < $spacing} {
                lappend faults "cut [lrange $cut 1 4] is [format %.0f $distance] from [lrange $other 1 4]"
            }
        }
    }
    lsort -unique $faults
}

proc upgrade::added {start end} {
    lmap cut $end { if {$cut in $start} continue; set cut }
}

# Added cuts whose centre lies within REACH of a point on both axes
proc upgrade::added_near {start end centre reach} {
    lassign $centre x y
    lmap cut [added $start $end] {
        lassign $cut - xlo ylo xhi yhi
        if {abs(($xlo + $xhi) / 2 - $x) > $reach || abs(($ylo + $yhi) / 2 - $y) > $reach} continue
        set cut
    }
}

# The centre of a crossing's old cut
proc upgrade::centre {label} {
    lassign [crossing $label] net x y dx dy
    list [expr {$x + $dx}] [expr {$y + $dy}]
}

# Shapes of a layer in END but not in START, as rectangles
proc upgrade::new_wires {start_block end_block net layer} {
    set before [wires $start_block $net $layer]
    lmap rect [wires $end_block $net $layer] { if {$rect in $before} continue; set rect }
}

proc upgrade::summary {path} {
    set values {}
    foreach row [lrange [split [string trim [harness::read_text $path]] \n] 1 end] {
        set fields [split $row \t]
        if {[llength $fields] >= 2} { dict set values [lindex $fields 0] [lindex $fields 1] }
    }
    return $values
}
