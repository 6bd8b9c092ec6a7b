# Current density of each rail from signoff's ir/NET.current.csv, against the technology LEF's DC limits.
#   openroad -exit -no_init -no_splash stages/em.tcl   with EM_LEF, EM_DIR (signoff's output folder), EM_OUT
# Optional: EM_ODB when the database is not signoff's own layout/final.odb, EM_NETS when the rails are not
# every supply net with special wiring, EM_VIOLATIONS for a list of every segment and via over its limit.

foreach name {EM_LEF EM_DIR EM_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set out $::env(EM_OUT)
file delete -force $out

# Limits of the LEF
# A routing layer's limit is in mA per um of width, a cut layer's in mA per cut. A table is looked up by
# wire width or cut area. We read CUTAREA entries per cut too, as the plain value of a cut layer is.
set lef $::env(EM_LEF)
if {![file readable $lef]} { error "cannot read the LEF $lef" }
set stream [open $lef]
set text [read $stream]
close $stream
set tokens {}
foreach token [regexp -all -inline {"[^"]*"|#[^\n]*|[^\s"#]+} $text] {
    if {[string index $token 0] ne "#"} { lappend tokens $token }
}

# Keywords of LEF are not case sensitive, names are
proc keyword {index} {
    string toupper [lindex $::tokens $index]
}

proc number {token context} {
    if {![string is double -strict $token] || [string match -nocase *n* $token]} {
        error "$context: expected a number, found \"$token\""
    }
    return $token
}

set limits {}
set stated 0
set position 0
set count [llength $tokens]
while {$position < $count} {
    set keyword [keyword $position]
    set name [lindex $tokens [expr {$position + 1}]]
    switch -- $keyword {
        LAYER {
            set position [expr {$position + 2}]
            set type ""
            while {$position < $count && !([keyword $position] eq "END" && [lindex $tokens $position+1] eq $name)} {
                set word [keyword $position]
                if {$word eq "TYPE"} {
                    set type [keyword $position+1]
                } elseif {$word eq "DCCURRENTDENSITY"} {
                    incr stated
                    set context "$lef, layer $name"
                    if {[keyword $position+1] ne "AVERAGE"} {
                        error "$context: DCCURRENTDENSITY [lindex $tokens $position+1] is not read"
                    }
                    if {[dict exists $limits $name]} { error "$context: a second DCCURRENTDENSITY" }
                    set first [keyword $position+2]
                    if {$first in {WIDTH CUTAREA}} {
                        set keys {}
                        set values {}
                        incr position 3
                        while {$position < $count && [lindex $tokens $position] ne ";"} {
                            lappend keys [number [lindex $tokens $position] $context]
                            incr position
                        }
                        if {[keyword $position+1] ne "TABLEENTRIES"} { error "$context: no TABLEENTRIES after $first" }
                        incr position 2
                        while {$position < $count && [lindex $tokens $position] ne ";"} {
                            lappend values [number [lindex $tokens $position] $context]
                            incr position
                        }
                        if {[llength $keys] == 0 || [llength $keys] != [llength $values]} {
                            error "$context: $first has [llength $keys] entries and TABLEENTRIES [llength $values]"
                        }
                        if {[lsort -real $keys] ne $keys} { error "$context: $first values are not ascending" }
                        dict set limits $name [dict create by $first keys $keys values $values]
                    } else {
                        if {[lindex $tokens $position+3] ne ";"} { error "$context: DCCURRENTDENSITY AVERAGE $first is not followed by ;" }
                        dict set limits $name [dict create by none keys 0 values [list [number $first $context]]]
                    }
                } elseif {$word eq "ACCURRENTDENSITY" && ![string is double -strict [lindex $tokens $position+2]]} {
                    # A frequency table has a semicolon after each of its lists, so it is skipped up to its entries.
                    while {$position < $count && [keyword $position] ne "TABLEENTRIES"} { incr position }
                }
                while {$position < $count && [lindex $tokens $position] ne ";"} { incr position }
                incr position
            }
            if {$position >= $count} { error "$lef: layer $name has no END" }
            if {[dict exists $limits $name]} { dict set limits $name type $type }
            incr position 2
        }
        VIA - VIARULE - NONDEFAULTRULE - SITE - MACRO - ARRAY - UNITS - PROPERTYDEFINITIONS - SPACING - IRDROP {
            set ending [expr {$keyword in {UNITS PROPERTYDEFINITIONS SPACING IRDROP} ? $keyword : $name}]
            incr position
            while {$position < $count && !([keyword $position] eq "END" && [string equal -nocase [lindex $tokens $position+1] $ending])} {
                incr position
            }
            incr position 2
        }
        BEGINEXT {
            while {$position < $count && [keyword $position] ne "ENDEXT"} { incr position }
            incr position
        }
        END {
            break
        }
        default {
            while {$position < $count && [lindex $tokens $position] ne ";"} { incr position }
            incr position
        }
    }
}

# Every statement in the text must have been read, or a limit could be missing without notice
set written [llength [lsearch -all -exact -nocase $tokens DCCURRENTDENSITY]]
if {$written == 0} { error "$lef has no DCCURRENTDENSITY" }
if {$written != $stated} { error "$lef has $written DCCURRENTDENSITY statements but $stated were read in LAYER blocks" }
dict for {name limit} $limits {
    if {[dict get $limit type] ni {ROUTING CUT}} { error "$lef: layer $name has a DC limit but is of type [dict get $limit type]" }
    if {[dict get $limit type] eq "ROUTING" && [dict get $limit by] eq "CUTAREA"} { error "$lef: routing layer $name has a CUTAREA table" }
    if {[dict get $limit type] eq "CUT" && [dict get $limit by] eq "WIDTH"} { error "$lef: cut layer $name has a WIDTH table" }
}

# Linear between entries, and the end entry beyond either end
proc lookup {limit at} {
    set keys [dict get $limit keys]
    set values [dict get $limit values]
    if {[llength $keys] == 1 || $at <= [lindex $keys 0]} { return [lindex $values 0] }
    for {set index 1} {$index < [llength $keys]} {incr index} {
        set high [lindex $keys $index]
        if {$at <= $high} {
            set low [lindex $keys $index-1]
            set share [expr {($at - $low) / ($high - $low)}]
            return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        }
    }
    return [lindex $values end]
}

# Database
set folder $::env(EM_DIR)
set odb [expr {[info exists ::env(EM_ODB)] && $::env(EM_ODB) ne "" ? $::env(EM_ODB) : [file join $folder layout final.odb]}]
if {![file readable $odb]} { error "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Rails and their files
set files {}
if {[info exists ::env(EM_NETS)] && $::env(EM_NETS) ne ""} {
    set nets $::env(EM_NETS)
} else {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]]} { lappend nets [$net getName] }
    }
}
foreach name $nets {
    dict set files $name [file join $folder ir [regsub -all {[^\w.!-]} $name _].current.csv]
}
foreach path [lsort [glob -nocomplain -directory [file join $folder ir] *.current.csv]] {
    if {$path ni [dict values $files]} {
        set name [file rootname [file rootname [file tail $path]]]
        if {[$block findNet $name] eq "NULL"} { error "$path names no net of $odb" }
        dict set files $name $path
    }
}
if {![dict size $files]} { error "no rail to check in $odb and no current file in [file join $folder ir]" }
dict for {name path} $files {
    if {![file readable $path]} { error "no current file $path for $name" }
    if {[$block findNet $name] eq "NULL"} { error "$name is no net of $odb" }
}

# The solver merges nodes closer than this, as its node pitch
proc node_pitch {layer} {
    expr {min(10 * $::units, 10 * max(1, [$layer getPitch]))}
}

# Vias no further apart than GAP, joined into one {XLO YLO XHI YHI CUTS AREA CUT_LAYER} each
proc group_vias {vias gap} {
    set count [llength $vias]
    for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
    set cells {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $vias $index] xlo ylo xhi yhi
        for {set x [expr {($xlo - $gap) / $gap}]} {$x <= ($xhi + $gap) / $gap} {incr x} {
            for {set y [expr {($ylo - $gap) / $gap}]} {$y <= ($yhi + $gap) / $gap} {incr y} {
                dict lappend cells [list $x $y] $index
            }
        }
    }
    dict for {cell members} $cells {
        foreach first $members {
            lassign [lindex $vias $first] axlo aylo axhi ayhi
            foreach second $members {
                if {$second <= $first} continue
                lassign [lindex $vias $second] bxlo bylo bxhi byhi
                if {max($axlo - $bxhi, $bxlo - $axhi, $aylo - $byhi, $bylo - $ayhi) > $gap} continue
                set a [find_root parent $first]
                set b [find_root parent $second]
                if {$a != $b} { set parent($b) $a }
            }
        }
    }
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        dict lappend groups [find_root parent $index] [lindex $vias $index]
    }
    set joined {}
    dict for {root members} $groups {
        lassign [lindex $members 0] xlo ylo xhi yhi cuts area cut_layer
        foreach member [lrange $members 1 end] {
            lassign $member bxlo bylo bxhi byhi bcuts barea
            set xlo [expr {min($xlo, $bxlo)}]
            set ylo [expr {min($ylo, $bylo)}]
            set xhi [expr {max($xhi, $bxhi)}]
            set yhi [expr {max($yhi, $byhi)}]
            incr cuts $bcuts
            set area [expr {min($area, $barea)}]
        }
        lappend joined [list $xlo $ylo $xhi $yhi $cuts $area $cut_layer]
    }
    return $joined
}

proc find_root {name index} {
    upvar 1 $name parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Shape index of one rail
set bucket_size [expr {5 * $units}]

proc add_shape {layer xlo ylo xhi yhi} {
    global shapes bucket bucket_size
    lappend shapes($layer) [list $xlo $ylo $xhi $yhi]
    set index [expr {[llength $shapes($layer)] - 1}]
    for {set x [expr {$xlo / $bucket_size}]} {$x <= $xhi / $bucket_size} {incr x} {
        for {set y [expr {$ylo / $bucket_size}]} {$y <= $yhi / $bucket_size} {incr y} {
            lappend bucket($layer,$x,$y) $index
        }
    }
}

proc shapes_in {layer xlo ylo xhi yhi} {
    global shapes bucket bucket_size
    set found {}
    for {set x [expr {int(floor($xlo / $bucket_size))}]} {$x <= int(floor($xhi / $bucket_size))} {incr x} {
        for {set y [expr {int(floor($ylo / $bucket_size))}]} {$y <= int(floor($yhi / $bucket_size))} {incr y} {
            if {[info exists bucket($layer,$x,$y)]} { lappend found {*}$bucket($layer,$x,$y) }
        }
    }
    lmap index [lsort -integer -unique $found] { lindex $shapes($layer) $index }
}

# Width of the metal on LAYER across a line at U along AXIS (0 is x), through C on the other axis. Shapes
# that overlap or abut count as one piece of metal, as the solver merges them.
proc across {layer axis u c} {
    global bucket_size
    set other [expr {1 - $axis}]
    set from [expr {floor($c / $bucket_size) * $bucket_size}]
    set to [expr {$from + $bucket_size}]
    while 1 {
        set spans {}
        set box [expr {$axis ? [list $from $u $to $u] : [list $u $from $u $to]}]
        foreach rect [shapes_in $layer {*}$box] {
            if {[lindex $rect $axis] <= $u && $u <= [lindex $rect $axis+2]} {
                lappend spans [list [lindex $rect $other] [lindex $rect $other+2]]
            }
        }
        set low $c
        set high $c
        set inside 0
        set grown 1
        while {$grown} {
            set grown 0
            foreach span $spans {
                lassign $span start end
                if {$start <= $high && $end >= $low} {
                    set inside 1
                    if {$start < $low} { set low $start; set grown 1 }
                    if {$end > $high} { set high $end; set grown 1 }
                }
            }
        }
        if {!$inside} { return 0 }
        if {$low >= $from && $high <= $to} { return [expr {$high - $low}] }
        set from [expr {min($from, floor($low / $bucket_size) * $bucket_size)}]
        set to [expr {max($to, (floor($high / $bucket_size) + 1) * $bucket_size)}]
    }
}

# Narrowest width along a segment, taken in each stretch between the edges of shapes that it crosses. The
# solver gives a segment the direction of its longer side.
proc segment_width {layer x0 y0 x1 y1} {
    set axis [expr {abs($x1 - $x0) > abs($y1 - $y0) ? 0 : 1}]
    lassign [expr {$axis ? [list $y0 $x0 $y1 $x1] : [list $x0 $y0 $x1 $y1]}] u0 c0 u1 c1
    set start [expr {min($u0, $u1)}]
    set end [expr {max($u0, $u1)}]
    set edges [list $start $end]
    foreach rect [shapes_in $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] {
        foreach edge [list [lindex $rect $axis] [lindex $rect $axis+2]] {
            if {$edge > $start && $edge < $end} { lappend edges $edge }
        }
    }
    set edges [lsort -real -unique $edges]
    set width ""
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set u [expr {($low + $high) / 2.0}]
        set c [expr {$c0 + ($c1 - $c0) * ($u - $u0) / double($u1 - $u0)}]
        set here [across $layer $axis $u $c]
        if {$width eq "" || $here < $width} { set width $here }
    }
    return $width
}

# Each rail
set summary [list [join {net segments vias cuts violations worst_ratio layer x0_um y0_um x1_um y1_um current_ma limit_ma} \t]]
set listing [list [join {net layer x0_um y0_um x1_um y1_um current_ma limit_ma ratio width_um cuts} \t]]
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set decimal {^[+-]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][+-]?[0-9]+)?$}

foreach name [lsort [dict keys $files]] {
    set path [dict get $files $name]
    set net [$block findNet $name]
    array unset shapes
    array unset bucket

    # Metal of the rail, as the solver sees it: special wires, via enclosures, and the pins of its
    # instances and ports
    set vias_of_pair {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set definition [$box getBlockVia]
            if {$definition eq "NULL"} { set definition [$box getTechVia] }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach shape [$definition getBoxes] {
                set layer [$shape getTechLayer]
                set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                if {[$layer getType] eq "CUT"} {
                    lappend cuts $rect
                    set cut_layer [$layer getName]
                } else {
                    add_shape [$layer getName] {*}$rect
                }
            }
            if {![llength $cuts]} { error "via [$definition getName] at ($x, $y) of $name has no cut" }
            set pair [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]
            set xlo [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set ylo [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set xhi [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set yhi [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            set area [tcl::mathfunc::min {*}[lmap cut $cuts { lassign $cut a b c d; expr {($c - $a) * ($d - $b)} }]]
            dict lappend vias_of_pair $pair [list $xlo $ylo $xhi $yhi [llength $cuts] $area $cut_layer]
        }
    }
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getRoutingLevel] == 0} continue
            add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] == 0} continue
                add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # Segments and vias of the file
    set stream [open $path]
    set first [gets $stream]
    if {$first ne $header} {
        close $stream
        error "$path: the header is \"$first\", not signoff's current file header"
    }
    set wires {}
    set vias {}
    set number 1
    while {[gets $stream line] >= 0} {
        incr number
        set fields [split $line ,]
        set where "$path line $number"
        if {[llength $fields] != 7} { error "$where: [llength $fields] fields in \"$line\"" }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        foreach value [list $x0 $y0 $x1 $y1 $amperes] {
            if {![regexp $decimal $value]} { error "$where: \"$value\" is not a number in \"$line\"" }
        }
        if {$amperes < 0} { error "$where: negative current in \"$line\"" }
        set points {}
        foreach layer [list $layer0 $layer1] x [list $x0 $x1] y [list $y0 $y1] {
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} { error "$where: $layer is no routing layer" }
            lappend points [expr {round($x * $units)}] [expr {round($y * $units)}]
        }
        set record [list $layer0 $x0 $y0 $layer1 $x1 $y1 $amperes {*}$points]
        if {$layer0 eq $layer1} {
            if {[lindex $points 0] == [lindex $points 2] && [lindex $points 1] == [lindex $points 3]} {
                error "$where: a segment of no length in \"$line\""
            }
            lappend wires $record
            continue
        }
        set level0 [[$tech findLayer $layer0] getRoutingLevel]
        set level1 [[$tech findLayer $layer1] getRoutingLevel]
        if {abs($level0 - $level1) != 1} { error "$where: $layer0 and $layer1 are not neighbours in \"$line\"" }
        # The lower node first
        if {$level0 > $level1} { set record [list {*}[lrange $record 3 5] {*}[lrange $record 0 2] $amperes {*}[lrange $points 2 3] {*}[lrange $points 0 1]] }
        lappend vias $record
    }
    close $stream
    if {![llength $wires] && ![llength $vias]} { error "$path holds no segment or via" }

    set checked_wires 0
    set checked_cuts 0
    set violations 0
    set worst ""
    set worst_ratio -1

    # Wires
    foreach record $wires {
        lassign $record layer x0 y0 - x1 y1 amperes px0 py0 px1 py1
        if {![dict exists $limits $layer]} { error "$path: $layer carries current but the LEF gives it no DC limit" }
        set width [segment_width $layer $px0 $py0 $px1 $py1]
        if {$width <= 0} { error "$path: the segment on $layer from ($x0, $y0) to ($x1, $y1) lies off the metal of $name" }
        set width_um [expr {double($width) / $units}]
        set limit_ma [expr {[lookup [dict get $limits $layer] $width_um] * $width_um}]
        set current_ma [expr {1e3 * $amperes}]
        set ratio [expr {$current_ma / $limit_ma}]
        incr checked_wires
        set row [list $name $layer $x0 $y0 $x1 $y1 [format %.4g $current_ma] [format %.4g $limit_ma] [format %.3f $ratio] [format %.3f $width_um] -]
        if {$ratio > 1} {
            incr violations
            lappend listing [join $row \t]
        }
        if {$ratio > $worst_ratio} { set worst_ratio $ratio; set worst $row }
    }

    # Vias
    # The solver moves a via's nodes onto neighbours up to half its node pitch away, splits a via as wide as
    # that pitch into cuts, and adds up the cuts that end on the same two nodes. Its rows therefore need not
    # match the vias of the layout. So vias of a layer pair within half a node pitch of each other are judged
    # as one (the cuts of an upgraded crossing share the solver's nodes), each row goes to the nearest such
    # group, and a group is judged on the sum of its rows over all of its cuts.
    dict for {pair list} $vias_of_pair {
        lassign $pair layer0 layer1
        set gap [expr {max([node_pitch [$tech findLayer $layer0]], [node_pitch [$tech findLayer $layer1]]) / 2}]
        dict set vias_of_pair $pair [group_vias $list $gap]
    }
    set index_of_pair {}
    dict for {pair list} $vias_of_pair {
        lassign $pair layer0 layer1
        set reach [expr {max([node_pitch [$tech findLayer $layer0]], [node_pitch [$tech findLayer $layer1]])}]
        set index 0
        foreach via $list {
            lassign $via xlo ylo xhi yhi
            for {set x [expr {($xlo - $reach) / $reach}]} {$x <= ($xhi + $reach) / $reach} {incr x} {
                for {set y [expr {($ylo - $reach) / $reach}]} {$y <= ($yhi + $reach) / $reach} {incr y} {
                    dict lappend index_of_pair [list {*}$pair $x $y] $index
                }
            }
            incr index
        }
    }
    set carried {}
    foreach record $vias {
        lassign $record layer0 x0 y0 layer1 x1 y1 amperes px0 py0 px1 py1
        set pair [list $layer0 $layer1]
        set reach [expr {max([node_pitch [$tech findLayer $layer0]], [node_pitch [$tech findLayer $layer1]])}]
        set key [list {*}$pair [expr {$px0 / $reach}] [expr {$py0 / $reach}]]
        set best ""
        set best_distance ""
        if {[dict exists $index_of_pair $key]} {
            foreach candidate [lsort -integer -unique [dict get $index_of_pair $key]] {
                lassign [lindex [dict get $vias_of_pair $pair] $candidate] xlo ylo xhi yhi
                set distance 0
                foreach {x y} [list $px0 $py0 $px1 $py1] {
                    set distance [expr {max($distance, $xlo - $x, $x - $xhi, $ylo - $y, $y - $yhi)}]
                }
                if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "$path: no via of $name between $layer0 and $layer1 near ($x0, $y0) and ($x1, $y1)" }
        dict set carried [list {*}$pair $best] [expr {[dict exists $carried [list {*}$pair $best]] ? [dict get $carried [list {*}$pair $best]] + $amperes : $amperes}]
    }
    set checked_vias 0
    foreach key [lsort -dictionary [dict keys $carried]] {
        set amperes [dict get $carried $key]
        lassign [lindex [dict get $vias_of_pair [lrange $key 0 1]] [lindex $key 2]] xlo ylo xhi yhi cuts area cut_layer
        if {![dict exists $limits $cut_layer]} { error "$path: $cut_layer carries current but the LEF gives it no DC limit" }
        set limit_ma [expr {[lookup [dict get $limits $cut_layer] [expr {double($area) / $units / $units}]] * $cuts}]
        set current_ma [expr {1e3 * $amperes}]
        set ratio [expr {$current_ma / $limit_ma}]
        incr checked_vias
        incr checked_cuts $cuts
        set where [lmap value [list $xlo $ylo $xhi $yhi] { format %.4f [expr {double($value) / $units}] }]
        set row [list $name $cut_layer {*}$where [format %.4g $current_ma] [format %.4g $limit_ma] [format %.3f $ratio] - $cuts]
        if {$ratio > 1} {
            incr violations
            lappend listing [join $row \t]
        }
        if {$ratio > $worst_ratio} { set worst_ratio $ratio; set worst $row }
    }
    set idle [expr {[llength [join [dict values $vias_of_pair]]] - $checked_vias}]

    lassign $worst - layer x0 y0 x1 y1 current_ma limit_ma ratio
    lappend summary [join [list $name $checked_wires $checked_vias $checked_cuts $violations $ratio $layer $x0 $y0 $x1 $y1 $current_ma $limit_ma] \t]
    puts "$name: $checked_wires segments, $checked_vias vias with $checked_cuts cuts ($idle vias with no row of their own), $violations over the limit, worst $ratio on $layer at ($x0, $y0)"
}

if {[info exists ::env(EM_VIOLATIONS)] && $::env(EM_VIOLATIONS) ne ""} {
    set stream [open $::env(EM_VIOLATIONS) w]
    puts $stream [join $listing \n]
    close $stream
}
set stream [open $out.new w]
puts $stream [join $summary \n]
close $stream
file rename -force $out.new $out
