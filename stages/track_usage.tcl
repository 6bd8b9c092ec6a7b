# Track usage in the reserve windows of a run's hot spots, at the start and as the tool left it
#   openroad -exit -no_init stages/track_usage.tcl   with TRACK_DB, TRACK_HOTSPOTS (hotspots.tsv),
#       TRACK_OUT (folder), and optionally TRACK_LAYERS (M6 M7), TRACK_WINDOW_UM (5.4), TRACK_RESERVE (0.25),
#       TRACK_BAR (0.92) and TRACK_STRAP_UM (0.16, the narrowest strap)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "track_usage: $name is not set"
    }
    return $default
}

proc um {dbu} {
    format %.3f [expr {double($dbu) / $::units}]
}

proc share {part whole} {
    if {$whole <= 0} {
        return -
    }
    format %.4f [expr {double($part) / $whole}]
}

proc largest {values} {
    if {![llength $values]} {
        return -
    }
    format %.4f [tcl::mathfunc::max {*}$values]
}

# Nearest-rank percentile of a sorted list
proc percentile {sorted fraction} {
    set count [llength $sorted]
    if {!$count} {
        return -
    }
    set rank [expr {max(1, int(ceil($fraction * $count)))}]
    lindex $sorted [expr {$rank - 1}]
}

set database [setting TRACK_DB ""]
set hotspot_path [setting TRACK_HOTSPOTS ""]
set out [setting TRACK_OUT ""]
set layer_names [setting TRACK_LAYERS "M6 M7"]
set window_um [setting TRACK_WINDOW_UM 5.4]
set reserve [setting TRACK_RESERVE 0.25]
set bar [setting TRACK_BAR 0.92]
set strap_um [setting TRACK_STRAP_UM 0.16]
foreach path [list $database $hotspot_path] {
    if {![file readable $path]} {
        error "track_usage: cannot read $path"
    }
}
file mkdir $out

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set window [expr {round($window_um * $units)}]
set half_window [expr {$window / 2}]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Hot spots
set channel [open $hotspot_path]
gets $channel header
set columns [split $header "\t"]
foreach column {rank net xlo ylo xhi yhi action reason} {
    set position($column) [lsearch -exact $columns $column]
    if {$position($column) < 0} {
        error "track_usage: $hotspot_path has no $column column"
    }
}
set spots {}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
        error "track_usage: $hotspot_path line $line_number has [llength $fields] fields, the header [llength $columns]"
    }
    set spot {}
    foreach column {rank net xlo ylo xhi yhi action reason} {
        dict set spot $column [lindex $fields $position($column)]
    }
    foreach column {xlo ylo xhi yhi} {
        set value [dict get $spot $column]
        if {![string is double -strict $value]} {
            error "track_usage: $hotspot_path line $line_number: $column is \"$value\""
        }
        dict set spot $column [expr {round($value * $units)}]
    }
    lappend spots $spot
}
close $channel
if {![llength $spots]} {
    error "track_usage: $hotspot_path holds no hot spot"
}

# Layers: tracks across the wire direction and gcells along it
set gcells [$block getGCellGrid]
if {$gcells eq "NULL" || $gcells eq ""} {
    error "track_usage: the database has no gcell grid"
}
foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        error "track_usage: no layer $name in the technology"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} {
        error "track_usage: no tracks on $name"
    }
    set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    if {$patterns != 1} {
        error "track_usage: $name has $patterns track patterns across its direction, one is handled"
    }
    lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    set along_edges [lsort -integer -unique [concat [expr {$horizontal ? [$gcells getGridX] : [$gcells getGridY]}] \
        [expr {$horizontal ? [$die xMax] : [$die yMax]}]]]
    set minimum [$layer getWidth]
    set strap_width [expr {round($strap_um * $units)}]
    # Tracks that a narrowest strap centred on a track takes
    set strap_reach [expr {$strap_width / 2 + [$layer getSpacing $strap_width 0] + $minimum / 2}]
    set strap_tracks [expr {2 * (($strap_reach - 1) / $step) + 1}]
    dict set layers $name [dict create object $layer horizontal $horizontal origin $origin count $count step $step \
        edges $along_edges minimum $minimum min_spacing [$layer getSpacing] strap_tracks $strap_tracks]
}

# Shapes
#
# Each shape is {xlo ylo xhi yhi tool}, filed in buckets of 5.4 um. Tool shapes are the special wires that
# carry the tool's property, so a patched database tells the start's metal from the tool's by itself. TOOL is
# 2 for the tool's wires, 1 for its via metal and 0 for everything else.

set bucket_size $window
proc file_shape {name xlo ylo xhi yhi tool} {
    global shapes buckets bucket_size
    set id [llength $shapes($name)]
    lappend shapes($name) [list $xlo $ylo $xhi $yhi $tool]
    for {set bx [expr {$xlo / $bucket_size}]} {$bx <= $xhi / $bucket_size} {incr bx} {
        for {set by [expr {$ylo / $bucket_size}]} {$by <= $yhi / $bucket_size} {incr by} {
            lappend buckets($name,$bx,$by) $id
        }
    }
}

proc shapes_in {name xlo ylo xhi yhi} {
    global shapes buckets bucket_size
    set found {}
    for {set bx [expr {$xlo / $bucket_size}]} {$bx <= $xhi / $bucket_size} {incr bx} {
        for {set by [expr {$ylo / $bucket_size}]} {$by <= $yhi / $bucket_size} {incr by} {
            if {[info exists buckets($name,$bx,$by)]} {
                lappend found {*}$buckets($name,$bx,$by)
            }
        }
    }
    set result {}
    foreach id [lsort -integer -unique $found] {
        set shape [lindex $shapes($name) $id]
        lassign $shape a b c d
        if {$a < $xhi && $c > $xlo && $b < $yhi && $d > $ylo} {
            lappend result $shape
        }
    }
    return $result
}

foreach name $layer_names {
    set shapes($name) {}
}
array set counted {}

# Metal of a via on the measured layers, placed at X Y
proc file_via {via x y tool source} {
    global via_boxes layer_names counted
    set key [$via getName]
    if {![info exists via_boxes($key)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_boxes($key) $boxes
    }
    foreach box $via_boxes($key) {
        lassign $box name xlo ylo xhi yhi
        file_shape $name [expr {$xlo + $x}] [expr {$ylo + $y}] [expr {$xhi + $x}] [expr {$yhi + $y}] $tool
        incr counted($source,$name)
    }
}

set started [clock seconds]

# Special wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        set property [odb::dbStringProperty_find $swire gridpatch]
        set tool [expr {$property ne "NULL" && $property ne ""}]
        set source [expr {$tool ? "tool" : "special"}]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                file_via $via $x $y $tool $source
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name ni $layer_names} continue
            file_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {2 * $tool}]
            incr counted($source,$name)
        }
    }
}

# Signal wires
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                file_via $via $x $y 0 signal
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {$name ni $layer_names} continue
            file_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0
            incr counted(signal,$name)
        }
    }
}

# Instance pins and obstructions, for masters with metal on the measured layers
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set key [$master getName]
    if {![info exists master_boxes($key)]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set master_boxes($key) $boxes
    }
    if {![llength $master_boxes($key)] || ![$inst isPlaced]} continue
    set transform [$inst getTransform]
    foreach box $master_boxes($key) {
        lassign $box name xlo ylo xhi yhi
        set rect [odb::new_Rect $xlo $ylo $xhi $yhi]
        $transform apply $rect
        file_shape $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0
        incr counted(instance,$name)
    }
}

# Block pins and obstructions
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
            file_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
            incr counted(port,[$layer getName])
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
    file_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    incr counted(obstruction,[$layer getName])
}
set read_seconds [expr {[clock seconds] - $started}]

# Occupancy
#
# A track is used in a gcell when a minimum-width wire along it through the gcell would come nearer a shape
# than the spacing table allows for the wider of the two, at run length zero. The tool's own reserve count
# takes the layer's minimum spacing for every shape, which is kept as a second figure (used_min).
# Returns a dict with tracks {FIRST LAST}, gcells {FIRST LAST} and the marks "TRACK,GCELL,KIND" of the used
# cells, KIND start, min (both without the tool's shapes) or tool (the tool's shapes alone).

proc occupancy {name across_lo across_hi along_lo along_hi} {
    global layers
    set info [dict get $layers $name]
    dict with info {}
    set first [expr {max(0, int(ceil(double($across_lo - $origin) / $step)))}]
    set last [expr {min($count - 1, int(floor(double($across_hi - $origin) / $step)))}]
    set edge_count [llength $edges]
    set gfirst -1
    set glast -1
    for {set index 0} {$index < $edge_count - 1} {incr index} {
        set g0 [lindex $edges $index]
        set g1 [lindex $edges $index+1]
        if {$g1 > $along_lo && $g0 < $along_hi} {
            if {$gfirst < 0} { set gfirst $index }
            set glast $index
        }
    }
    set marks [dict create]
    if {$first > $last || $gfirst < 0} {
        return [dict create tracks [list $first $last] gcells [list $gfirst $glast] marks $marks]
    }
    set widest [$object getSpacing 1000000 0]
    set reach_max [expr {max($widest, $min_spacing) + $minimum / 2}]
    set lo_across [expr {$origin + $first * $step - $reach_max}]
    set hi_across [expr {$origin + $last * $step + $reach_max}]
    set lo_along [lindex $edges $gfirst]
    set hi_along [lindex $edges [expr {$glast + 1}]]
    if {$horizontal} {
        set found [shapes_in $name $lo_along $lo_across $hi_along $hi_across]
    } else {
        set found [shapes_in $name $lo_across $lo_along $hi_across $hi_along]
    }
    foreach shape $found {
        lassign $shape xlo ylo xhi yhi tool
        if {$horizontal} {
            set a0 $ylo; set a1 $yhi; set l0 $xlo; set l1 $xhi
        } else {
            set a0 $xlo; set a1 $xhi; set l0 $ylo; set l1 $yhi
        }
        set width [expr {min($xhi - $xlo, $yhi - $ylo)}]
        set spacing [$object getSpacing [expr {max($width, $minimum)}] 0]
        set rules [list [expr {$spacing + $minimum / 2}] [expr {$min_spacing + $minimum / 2}]]
        set cells {}
        for {set gcell $gfirst} {$gcell <= $glast} {incr gcell} {
            if {$l1 > [lindex $edges $gcell] && $l0 < [lindex $edges $gcell+1]} {
                lappend cells $gcell
            }
        }
        if {![llength $cells]} continue
        if {$tool} {
            set kinds [list tool [lindex $rules 0]]
        } else {
            set kinds [list start [lindex $rules 0] min [lindex $rules 1]]
        }
        foreach {kind reach} $kinds {
            # Strictly inside the reach: a wire exactly at the spacing is legal
            set t0 [expr {max($first, int(floor(double($a0 - $reach - $origin) / $step)) + 1)}]
            set t1 [expr {min($last, int(ceil(double($a1 + $reach - $origin) / $step)) - 1)}]
            for {set track $t0} {$track <= $t1} {incr track} {
                foreach gcell $cells {
                    dict set marks $track,$gcell,$kind 1
                }
            }
        }
    }
    dict create tracks [list $first $last] gcells [list $gfirst $glast] marks $marks
}

# Counts of one window: the tracks within half a window of CENTRE in gcell GCELL
proc window_counts {name occupancy centre gcell} {
    global layers half_window
    set info [dict get $layers $name]
    set origin [dict get $info origin]
    set step [dict get $info step]
    lassign [dict get $occupancy tracks] first last
    set marks [dict get $occupancy marks]
    set t0 [expr {max($first, int(ceil(double($centre - $half_window - $origin) / $step)))}]
    set t1 [expr {min($last, int(floor(double($centre + $half_window - $origin) / $step)))}]
    set tracks 0
    set used 0
    set used_min 0
    set taken 0
    set taken_min 0
    for {set track $t0} {$track <= $t1} {incr track} {
        incr tracks
        set start [dict exists $marks $track,$gcell,start]
        set start_min [dict exists $marks $track,$gcell,min]
        set tool [dict exists $marks $track,$gcell,tool]
        incr used $start
        incr used_min $start_min
        incr taken [expr {$tool && !$start}]
        incr taken_min [expr {$tool && !$start_min}]
    }
    list $tracks $used $used_min $taken $taken_min
}

proc gcell_span {name gcell} {
    global layers
    set edges [dict get $layers $name edges]
    list [lindex $edges $gcell] [lindex $edges $gcell+1]
}

# Hot spots' windows
#
# The local scan takes tracks within a quarter window of the hot spot across the layer and runs at most one
# window beyond it along the layer, so a window is centred on every track of that band, in every gcell of
# that span.

set quarter [expr {$window / 4}]
lassign $die_box dxlo dylo dxhi dyhi
set window_rows {}
set spot_rows {}
array set seen {}
foreach name $layer_names {
    set start_usage($name) {}
    set tool_share($name) {}
    set min_usage($name) {}
}
foreach spot $spots {
    dict with spot {}
    foreach name $layer_names {
        set horizontal [dict get $layers $name horizontal]
        set origin [dict get $layers $name origin]
        set step [dict get $layers $name step]
        if {$horizontal} {
            set band [list [expr {$ylo - $quarter}] [expr {$yhi + $quarter}]]
            set span [list [expr {max($dxlo, $xlo - $window)}] [expr {min($dxhi, $xhi + $window)}]]
        } else {
            set band [list [expr {$xlo - $quarter}] [expr {$xhi + $quarter}]]
            set span [list [expr {max($dylo, $ylo - $window)}] [expr {min($dyhi, $yhi + $window)}]]
        }
        lassign $band band_lo band_hi
        set occupancy [occupancy $name [expr {$band_lo - $half_window}] [expr {$band_hi + $half_window}] {*}$span]
        lassign [dict get $occupancy gcells] gfirst glast
        set c0 [expr {int(ceil(double($band_lo - $origin) / $step))}]
        set c1 [expr {int(floor(double($band_hi - $origin) / $step))}]
        set usages {}
        set shares {}
        set above 0
        set windows 0
        for {set centre_track $c0} {$centre_track <= $c1} {incr centre_track} {
            set centre [expr {$origin + $centre_track * $step}]
            for {set gcell $gfirst} {$gcell <= $glast && $gfirst >= 0} {incr gcell} {
                lassign [window_counts $name $occupancy $centre $gcell] tracks used used_min taken taken_min
                set free [expr {$tracks - $used}]
                set usage [expr {double($used) / $tracks}]
                lassign [gcell_span $name $gcell] g0 g1
                incr windows
                lappend usages $usage
                if {$usage > $bar} { incr above }
                if {$free > 0} { lappend shares [expr {double($taken) / $free}] }
                lappend window_rows [list $rank $net $name [um $centre] [um $g0] [um $g1] $tracks $used $used_min \
                    $free $taken [share $used $tracks] [share $taken $free]]
                if {![info exists seen($name,$centre,$gcell)]} {
                    set seen($name,$centre,$gcell) 1
                    lappend start_usage($name) $usage
                    lappend min_usage($name) [expr {double($used_min) / $tracks}]
                    if {$free > 0} { lappend tool_share($name) [expr {double($taken) / $free}] }
                }
            }
        }
        set sorted [lsort -real $usages]
        set worst_share [largest $shares]
        lappend spot_rows [list $rank $net $action $reason $name [um [lindex $band 0]] [um [lindex $band 1]] \
            [um [lindex $span 0]] [um [lindex $span 1]] $windows \
            [format %.4f [lindex $sorted end]] [format %.4f [percentile $sorted 0.95]] \
            [format %.4f [percentile $sorted 0.5]] $above $worst_share]
    }
}

# Windows across the tool's straps
#
# The rule's windows lie across each strap, centred on it and stepped along its length. A strap is a tool
# wire longer along the layer than across it, and pads and via metal still count as taken. A window breaches
# the rule when less than the reserve of its start's free tracks is left, and the rule binds when one more
# narrowest strap would breach it. The breach is also counted with the tool's own convention, where the
# start's shapes keep only the layer's minimum spacing (breached_min).

set strap_rows {}
set strap_windows 0
set breaches 0
set breaches_min 0
set binding 0
foreach name $layer_names {
    set strap_share($name) {}
    set strap_share_min($name) {}
    set horizontal [dict get $layers $name horizontal]
    set strap_tracks [dict get $layers $name strap_tracks]
    set index 0
    foreach shape $shapes($name) {
        lassign $shape xlo ylo xhi yhi tool
        if {$tool != 2} continue
        if {$horizontal} {
            set a0 $ylo; set a1 $yhi; set l0 $xlo; set l1 $xhi
        } else {
            set a0 $xlo; set a1 $xhi; set l0 $ylo; set l1 $yhi
        }
        if {$l1 - $l0 <= $a1 - $a0} continue
        incr index
        set centre [expr {($a0 + $a1) / 2}]
        set occupancy [occupancy $name [expr {$centre - $half_window}] [expr {$centre + $half_window}] $l0 $l1]
        lassign [dict get $occupancy gcells] gfirst glast
        for {set gcell $gfirst} {$gcell <= $glast && $gfirst >= 0} {incr gcell} {
            lassign [window_counts $name $occupancy $centre $gcell] tracks used used_min taken taken_min
            set free [expr {$tracks - $used}]
            lassign [gcell_span $name $gcell] g0 g1
            set left [expr {$free - $taken}]
            set free_min [expr {$tracks - $used_min}]
            set state ok
            if {$left < $reserve * $free} {
                set state breach
                incr breaches
            } elseif {$left - $strap_tracks < $reserve * $free} {
                set state binds
                incr binding
            }
            set state_min [expr {$free_min - $taken_min < $reserve * $free_min ? "breach" : "ok"}]
            if {$state_min eq "breach"} {
                incr breaches_min
            }
            incr strap_windows
            if {$free > 0} { lappend strap_share($name) [expr {double($taken) / $free}] }
            if {$free_min > 0} { lappend strap_share_min($name) [expr {double($taken_min) / $free_min}] }
            lappend strap_rows [list $name $index [um $xlo] [um $ylo] [um $xhi] [um $yhi] [um $g0] [um $g1] \
                $tracks $used $free $taken $left [share $used $tracks] [share $taken $free] $state \
                $used_min $taken_min [share $taken_min $free_min] $state_min]
        }
    }
}

# Reports
set stream [open [file join $out windows.tsv] w]
puts $stream [join {rank net layer centre_um along_lo_um along_hi_um tracks used used_min free taken usage taken_share} "\t"]
foreach row $window_rows { puts $stream [join $row "\t"] }
close $stream

set stream [open [file join $out track_usage.tsv] w]
puts $stream [join {rank net action reason layer band_lo_um band_hi_um span_lo_um span_hi_um windows worst p95 median above_bar worst_taken_share} "\t"]
foreach row $spot_rows { puts $stream [join $row "\t"] }
close $stream

set stream [open [file join $out straps.tsv] w]
puts $stream [join {layer strap xlo_um ylo_um xhi_um yhi_um along_lo_um along_hi_um tracks used free taken left usage taken_share state
    used_min taken_min taken_share_min state_min} "\t"]
foreach row $strap_rows { puts $stream [join $row "\t"] }
close $stream

set summary {}
lappend summary [list database [file normalize $database]]
lappend summary [list hotspots [file normalize $hotspot_path]]
lappend summary [list hot_spots [llength $spots]]
lappend summary [list window_um $window_um]
lappend summary [list bar $bar]
lappend summary [list reserve $reserve]
lappend summary [list read_seconds $read_seconds]
set failures {}
foreach name $layer_names {
    set gcell_sizes {}
    set edges [dict get $layers $name edges]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        dict incr gcell_sizes [expr {[lindex $edges $index+1] - [lindex $edges $index]}]
    }
    set typical [lindex [lsort -stride 2 -index 1 -integer -decreasing $gcell_sizes] 0]
    lappend summary [list ${name}_gcell_um [um $typical]]
    lappend summary [list ${name}_strap_tracks [dict get $layers $name strap_tracks]]
    foreach source {special signal tool instance port obstruction} {
        set value [expr {[info exists counted($source,$name)] ? $counted($source,$name) : 0}]
        lappend summary [list ${name}_shapes_$source $value]
    }
    set sorted [lsort -real $start_usage($name)]
    set count [llength $sorted]
    set above 0
    foreach usage $sorted { if {$usage > $bar} { incr above } }
    lappend summary [list ${name}_windows $count]
    if {$count} {
        lappend summary [list ${name}_usage_worst [format %.4f [lindex $sorted end]]]
        lappend summary [list ${name}_usage_p95 [format %.4f [percentile $sorted 0.95]]]
        lappend summary [list ${name}_usage_median [format %.4f [percentile $sorted 0.5]]]
        set sorted_min [lsort -real $min_usage($name)]
        lappend summary [list ${name}_usage_min_rule_worst [format %.4f [lindex $sorted_min end]]]
        lappend summary [list ${name}_usage_min_rule_median [format %.4f [percentile $sorted_min 0.5]]]
    }
    lappend summary [list ${name}_windows_above_bar $above]
    lappend summary [list ${name}_share_above_bar [share $above $count]]
    if {$above} {
        lappend failures "$above of $count $name windows above [format %.0f [expr {100 * $bar}]]% at the start"
    }
    set hot_share [largest $tool_share($name)]
    lappend summary [list ${name}_hot_spot_taken_share_worst $hot_share]
    set strap_worst [largest $strap_share($name)]
    lappend summary [list ${name}_strap_windows [llength $strap_share($name)]]
    lappend summary [list ${name}_strap_taken_share_worst $strap_worst]
    set strap_worst [largest $strap_share_min($name)]
    lappend summary [list ${name}_strap_taken_share_min_rule_worst $strap_worst]
}
lappend summary [list strap_windows $strap_windows]
lappend summary [list strap_windows_binding $binding]
lappend summary [list strap_windows_breached $breaches]
lappend summary [list strap_windows_breached_min_rule $breaches_min]
if {$breaches} {
    lappend failures "$breaches of $strap_windows windows across the tool's straps keep less than [format %.0f [expr {100 * $reserve}]]% of their free tracks"
}
lappend summary [list status [expr {[llength $failures] ? "failed" : "passed"}]]

set stream [open [file join $out summary.tsv] w]
foreach row $summary { puts $stream [join $row "\t"] }
close $stream
foreach row $summary { puts "track_usage: [join $row { }]" }
foreach failure $failures { puts "track_usage: FAIL $failure" }
if {[llength $failures]} {
    exit 1
}
puts "track_usage: PASS"
