# Static drop of the rails, solved by PSM in child processes on a written copy of the design

namespace eval gridpatch::solver {
    variable work ""
    variable ohms {}
    variable limits {}
    variable volts 0
    variable rails {}
    variable watts {}
    variable sources {}
    variable placed {}
    variable threads 1
    variable times {}
    variable lef_cache
    array set lef_cache {}
    variable jobs 0
}

# Resistance and current density limits stated by the technology LEF, read line by line
proc gridpatch::solver::lef_figures {file} {
    variable lef_cache
    if {[info exists lef_cache($file)]} {
        return $lef_cache($file)
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set figures [dict create resistance {} current {}]
    set layer ""
    set statement ""
    foreach line [split $text \n] {
        regsub {#.*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} continue
        if {$layer eq ""} {
            if {[regexp {^LAYER\s+(\S+)\s*$} $line - name]} {
                set layer $name
                set statement ""
            }
            continue
        }
        if {[regexp {^END\s+(\S+)} $line - name] && $name eq $layer} {
            set layer ""
            continue
        }
        # Statements may run over several lines up to their semicolon
        append statement " " $line
        if {[string index $line end] ne ";"} continue
        set words [string trim $statement " ;"]
        set statement ""
        if {[regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([-+0-9.eE]+)$} $words - value]} {
            dict set figures resistance $layer $value
        } elseif {[regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([-+0-9.eE]+)$} $words - value]} {
            dict set figures current $layer $value
        } elseif {[regexp {^DCCURRENTDENSITY\s+AVERAGE\s+(?:WIDTH|CUTAREA)\M.*TABLEENTRIES\s+(.*)$} $words - values]} {
            # A table by width or cut area is judged at its lowest entry, to stay on the safe side.
            dict set figures current $layer [tcl::mathfunc::min {*}$values]
        }
    }
    set lef_cache($file) $figures
    return $figures
}

proc gridpatch::solver::expand {path} {
    foreach name {FLOW_HOME PDK_ROOT} {
        if {[info exists ::env($name)]} {
            set path [string map [list "\$$name" $::env($name) "\${$name}" $::env($name)] $path]
        }
    }
    return $path
}

# Ohms per square or per cut: the LEF's where it states one, then the kit's, then the database's
proc gridpatch::solver::resistances {kit} {
    set stated {}
    if {[dict exists $kit tech_lef]} {
        set file [expand [dict get $kit tech_lef]]
        if {![file readable $file]} {
            error "gridpatch: cannot read the kit's technology LEF $file"
        }
        set stated [dict get [lef_figures $file] resistance]
    }
    set table {}
    if {[dict exists $kit resistance]} {
        set table [dict get $kit resistance]
    }
    set ohms [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        set name [$layer getName]
        if {[dict exists $stated $name] && [dict get $stated $name] > 0} {
            dict set ohms $name [dict get $stated $name]
        } elseif {[dict exists $table $name]} {
            dict set ohms $name [dict get $table $name]
        } else {
            dict set ohms $name [$layer getResistance]
        }
    }
    return $ohms
}

proc gridpatch::solver::current_limits {kit} {
    if {![dict exists $kit tech_lef]} {
        return {}
    }
    dict get [lef_figures [expand [dict get $kit tech_lef]]] current
}

# Each feed point becomes a square of its wire's width, inside that wire
proc gridpatch::solver::source_boxes {net points} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set shapes [gridpatch::inputs::rail_shapes $net]
    set boxes {}
    foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set under {}
        foreach shape [dict get $shapes $layer] {
            lassign $shape xlo ylo xhi yhi
            if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
                set under $shape
                break
            }
        }
        if {$under eq ""} {
            error "gridpatch: the feed point {$point} lies on no wire of $net"
        }
        lassign $under xlo ylo xhi yhi
        set width [expr {min($xhi - $xlo, $yhi - $ylo)}]
        set left [expr {min(max($x - $width / 2, $xlo), $xhi - $width)}]
        set low [expr {min(max($y - $width / 2, $ylo), $yhi - $width)}]
        lappend boxes [list $layer [list $left $low [expr {$left + $width}] [expr {$low + $width}]]]
    }
    return $boxes
}

proc gridpatch::solver::setup {kit inputs work_dir} {
    variable work
    variable ohms
    variable limits
    variable volts
    variable rails
    variable watts
    variable sources
    variable times

    set work $work_dir
    set placed {}
    file mkdir $work
    set rails [dict get $kit rails]
    set ohms [resistances $kit]
    set limits [current_limits $kit]
    set settings [dict get $kit settings]
    if {![dict exists $kit supply_volts]} {
        error "gridpatch: the kit gives no supply_volts, so the instance power cannot be turned into current"
    }
    set volts [dict get $kit supply_volts]
    set times {}

    # Only logic cells and macros draw current, as in the static analysis.
    set macro_mw {}
    if {[dict exists $settings macro_mw]} {
        set macro_mw [dict get $settings macro_mw]
    }
    set watts [dict create]
    dict for {net use} $rails {
        dict set watts $net {}
    }
    set power [dict get $inputs power]
    dict for {name info} [dict get $inputs instances] {
        if {![dict get $info signals]} continue
        if {![string match CORE* [[[dict get $info inst] getMaster] getType]] && ![dict get $info macro]} continue
        set value [expr {[dict exists $power $name] ? max(0.0, [dict get $power $name]) : 0.0}]
        if {[dict get $info macro] && [dict exists $macro_mw [dict get $info master]]} {
            set value [expr {$value + [dict get $macro_mw [dict get $info master]] / 1e3}]
        }
        foreach net [dict get $info rails] {
            dict set watts $net $name $value
        }
    }

    set sources [dict create]
    dict for {net points} [dict get $inputs sources] {
        if {[dict exists $rails $net]} {
            dict set sources $net [source_boxes $net $points]
        }
    }

    # Data that every child reads
    set channel [open [file join $work setup.tcl] w]
    puts $channel [list set ::gridpatch_solve(ohms) $ohms]
    puts $channel [list set ::gridpatch_solve(volts) $volts]
    puts $channel [list set ::gridpatch_solve(rails) $rails]
    dict for {net table} $watts {
        puts $channel [list set ::gridpatch_solve(watts,$net) $table]
        puts $channel [list set ::gridpatch_solve(sources,$net) [dict get $sources $net]]
    }
    close $channel
    set channel [open [file join $work child.tcl] w]
    puts $channel [child_script]
    close $channel
}

# Solve the nets on the design as it stands; returns {NET {drops DICT voltage FILE current FILE seconds S worst V}}
proc gridpatch::solver::solve {nets tag {odb ""}} {
    solve_finish [solve_spawn $nets $tag $odb]
}

# Starts one solve a rail on ODB, or on a copy of the loaded design written here. Returns a handle for solve_finish.
proc gridpatch::solver::solve_spawn {nets tag {odb ""}} {
    variable work
    variable threads
    variable placed

    set start [clock milliseconds]
    set own [expr {$odb eq ""}]
    if {$own} {
        set odb [file join $work $tag.odb]
        write_db $odb
    }
    set written [clock milliseconds]

    set pipes {}
    foreach net $nets {
        set stem [file join $work $tag.$net]
        set driver [open $stem.run.tcl w]
        puts $driver [list set ::gridpatch_solve(net) $net]
        puts $driver [list set ::gridpatch_solve(odb) $odb]
        puts $driver [list set ::gridpatch_solve(stem) $stem]
        puts $driver [list source [file join $work setup.tcl]]
        # Sources already moved onto solver nodes by an earlier solve save the child a second solve
        if {[dict exists $placed $net]} {
            puts $driver [list set ::gridpatch_solve(sources,$net) [dict get $placed $net]]
        }
        puts $driver [list source [file join $work child.tcl]]
        close $driver
        file delete -force $stem.voltage.csv $stem.current.csv
        dict set pipes $net [spawn [list openroad -exit -no_init -threads $threads $stem.run.tcl] $stem.log]
    }
    dict create nets $nets tag $tag odb $odb own $own pipes $pipes start $start written $written
}

proc gridpatch::solver::solve_finish {handle} {
    variable work
    variable times
    variable placed
    dict with handle {}
    set broken [wait_all [dict values $pipes]]
    set failed {}
    foreach net $nets {
        if {[dict get $pipes $net] in $broken} { lappend failed $net }
    }
    if {$own} {
        file delete -force $odb
    }
    foreach net $failed {
        set tail [lrange [split [string trim [read_file [file join $work $tag.$net.log]]] \n] end-3 end]
        error "gridpatch: the solver failed on $net: [join $tail { / }]"
    }

    set results [dict create]
    set ends {}
    foreach net $nets {
        set stem [file join $work $tag.$net]
        set log [read_file $stem.log]
        if {[regexp -line {^GRIDPATCH_ENDED (\d+)} $log - ended]} {
            lappend ends $ended
        }
        # Only the last round counts, since the child moves any source that found no node and solves again
        set last [string last "GRIDPATCH_ROUND " $log]
        if {[regexp {PSM-007[123]\]} [string range $log [expr {max(0, $last)}] end]]} {
            error "gridpatch: the solver found no node under the feed points of $net and made up its own; see $stem.log"
        }
        if {![regexp -line "^GRIDPATCH_SOLVED $net sources (.*)\$" $log - moved]} {
            error "gridpatch: the solver gave no result for $net; see $stem.log"
        }
        dict set placed $net $moved
        dict set results $net [dict create drops [read_voltages $net $stem.voltage.csv] \
            voltage $stem.voltage.csv current $stem.current.csv]
    }
    # A solve can be collected well after it ended, so its time runs to the children's own end
    set end [clock milliseconds]
    if {[llength $ends] == [llength $nets]} {
        set end [tcl::mathfunc::max {*}$ends]
    }
    set seconds [expr {($end - $start) / 1000.0}]
    lappend times [list $tag $nets [expr {($written - $start) / 1000.0}] $seconds]
    foreach net $nets {
        dict set results $net seconds $seconds
    }
    return $results
}

# Children run in parallel, each copying its output into its own log. A child is known by a job name of its
# own, since Tcl hands a closed channel's name to the next one it opens.
proc gridpatch::solver::spawn {command log} {
    variable running
    variable jobs
    set job job[incr jobs]
    set pipe [open |[concat $command [list 2>@1]] r]
    fconfigure $pipe -blocking 0 -buffering none
    set running($job) [list $pipe [open $log w]]
    fileevent $pipe readable [list gridpatch::solver::drain $job]
    return $job
}

proc gridpatch::solver::drain {job} {
    variable running
    variable finished
    lassign $running($job) pipe channel
    puts -nonewline $channel [read $pipe]
    if {[eof $pipe]} {
        fconfigure $pipe -blocking 1
        close $channel
        unset running($job)
        set finished($job) [catch {close $pipe}]
    }
}

# Returns the jobs whose command failed
proc gridpatch::solver::wait_all {pipes} {
    variable running
    variable finished
    set waiting 1
    while {$waiting} {
        set waiting 0
        foreach pipe $pipes {
            if {![info exists finished($pipe)]} { set waiting 1 }
        }
        if {$waiting} {
            vwait gridpatch::solver::finished
        }
    }
    set failed {}
    foreach pipe $pipes {
        if {$finished($pipe)} { lappend failed $pipe }
        unset finished($pipe)
    }
    return $failed
}

proc gridpatch::solver::read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Worst drop in volts per instance of a voltage file
proc gridpatch::solver::read_voltages {net file} {
    variable rails
    variable volts
    set level [expr {[dict get $rails $net] eq "POWER" ? $volts : 0.0}]
    set drops [dict create]
    dict for {name entries} [gridpatch::inputs::read_drop_map $file] {
        set worst 0.0
        foreach entry $entries {
            set worst [expr {max($worst, abs([lindex $entry 2] - $level))}]
        }
        dict set drops $name $worst
    }
    return $drops
}

proc gridpatch::solver::map_drops {net rows} {
    variable rails
    variable volts
    set level [expr {[dict get $rails $net] eq "POWER" ? $volts : 0.0}]
    set drops [dict create]
    dict for {name entries} $rows {
        set worst 0.0
        foreach entry $entries {
            set worst [expr {max($worst, abs([lindex $entry 2] - $level))}]
        }
        dict set drops $name $worst
    }
    return $drops
}

# Worst drop over the counted instances: {volts instance}
proc gridpatch::solver::worst {drops counted} {
    set worst 0.0
    set where ""
    foreach name $counted {
        if {[dict exists $drops $name] && [dict get $drops $name] > $worst} {
            set worst [dict get $drops $name]
            set where $name
        }
    }
    list $worst $where
}

# Segments above the technology's DC current density limit: {LAYER X Y DENSITY LIMIT} in um, mA/um or mA per
# cut. A wire is named by its first node and a via by the centre of the cuts that carry its current.
proc gridpatch::solver::em_violations {net current_file} {
    variable limits
    if {![dict size $limits]} {
        return {}
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set floor [dict create]
    dict for {name limit} $limits {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            dict set floor $name [expr {$limit * [$layer getWidth] / double($units)}]
        } else {
            dict set floor $name $limit
        }
    }

    # Wires are judged as they are read, vias are grouped by cut layer as {LOWER_X LOWER_Y UPPER_X UPPER_Y MA} in DBU
    set channel [open $current_file]
    set header [gets $channel]
    if {![string match "Node0 Layer,*,Current" $header]} {
        close $channel
        error "gridpatch: $current_file is not a segment current file (header \"$header\")"
    }
    set found {}
    set vias [dict create]
    set pairs [dict create]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        lassign $fields layer0 x0 y0 layer1 x1 y1 amps
        if {[llength $fields] != 7 || ![string is double -strict $amps]} {
            close $channel
            error "gridpatch: cannot read the line \"$line\" of $current_file"
        }
        set milliamps [expr {abs($amps) * 1e3}]
        if {$layer0 eq $layer1} {
            # Below this current no width of the layer can break its limit.
            if {![dict exists $limits $layer0] || $milliamps <= [dict get $floor $layer0]} continue
            set width [segment_width $net $layer0 $x0 $y0 $x1 $y1]
            if {$width <= 0} continue
            set density [expr {$milliamps / $width}]
            if {$density > [dict get $limits $layer0]} {
                lappend found [list $layer0 [format %.4f $x0] [format %.4f $y0] [format %.4g $density] [dict get $limits $layer0]]
            }
            continue
        }
        if {![dict exists $pairs $layer0,$layer1]} {
            dict set pairs $layer0,$layer1 [cut_between $layer0 $layer1]
        }
        lassign [dict get $pairs $layer0,$layer1] cut flipped
        if {$cut eq ""} {
            close $channel
            error "gridpatch: no cut layer joins $layer0 and $layer1 in the line \"$line\" of $current_file"
        }
        if {![dict exists $limits $cut]} continue
        if {$flipped} {
            lassign [list $x1 $y1 $x0 $y0] x0 y0 x1 y1
        }
        dict lappend vias $cut [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] $milliamps]
    }
    close $channel

    foreach cut [lsort [dict keys $vias]] {
        set limit [dict get $limits $cut]
        set segments [dict get $vias $cut]
        set heavy {}
        for {set index 0} {$index < [llength $segments]} {incr index} {
            if {[lindex $segments $index 4] > $limit} { lappend heavy $index }
        }
        if {![llength $heavy]} continue
        set shares [cut_shares $net $cut $segments $heavy]
        foreach index $heavy {
            set milliamps [lindex $segments $index 4]
            lassign [dict get $shares $index] count xlo ylo xhi yhi
            if {$count} {
                set x [expr {($xlo + $xhi) / 2.0 / $units}]
                set y [expr {($ylo + $yhi) / 2.0 / $units}]
            } else {
                # A via that no cut of the net explains is charged to a single cut, to stay on the safe side.
                set count 1
                lassign [lindex $segments $index] x y
                set x [expr {$x / double($units)}]
                set y [expr {$y / double($units)}]
            }
            set density [expr {$milliamps / $count}]
            if {$density > $limit} {
                lappend found [list $cut [format %.4f $x] [format %.4f $y] [format %.4g $density] $limit]
            }
        }
    }
    return $found
}

# Cut layer between two routing layers, and whether the first of them is the upper one
proc gridpatch::solver::cut_between {first second} {
    set tech [ord::get_db_tech]
    set below [$tech findLayer $first]
    set above [$tech findLayer $second]
    if {$below eq "NULL" || $above eq "NULL"} {
        return {"" 0}
    }
    set flipped 0
    if {[$below getRoutingLevel] > [$above getRoutingLevel]} {
        lassign [list $above $below] below above
        set flipped 1
    }
    set cut [$below getUpperLayer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT" && [$cut getUpperLayer] eq $above} {
        return [list [$cut getName] $flipped]
    }
    return {"" 0}
}

proc gridpatch::solver::segment_width {net layer x0 y0 x1 y1} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set xlo [expr {round(min($x0, $x1) * $units)}]
    set ylo [expr {round(min($y0, $y1) * $units)}]
    set xhi [expr {round(max($x0, $x1) * $units)}]
    set yhi [expr {round(max($y0, $y1) * $units)}]
    set width 0
    foreach record [gridpatch::index::query $layer $xlo $ylo $xhi $yhi] {
        lassign $record - - sxlo sylo sxhi syhi kind owner
        if {$owner ne $net || $kind ni {supply tool pin}} continue
        if {$sxlo > $xlo || $sylo > $ylo || $sxhi < $xhi || $syhi < $yhi} continue
        set across [expr {$yhi - $ylo > $xhi - $xlo ? $sxhi - $sxlo : $syhi - $sylo}]
        set width [expr {max($width, $across)}]
    }
    expr {$width / double($units)}
}

# Distance within which the solver may move a via's node on a layer away from the via's cuts. PSM puts
# a small via's nodes at its centre and then merges nodes within half its node pitch (ten layer pitches,
# at most 10 um), so a node can end up a whole node pitch from a cut.
proc gridpatch::solver::node_reach {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {min(10 * $units, 10 * max(1, [$layer getPitch]))}
}

# Cuts of the net that carry each heavy via segment: {INDEX {COUNT XLO YLO XHI YHI}}. One segment of the
# solver may stand for a whole cut array, for part of one or for several arrays, and its nodes need not
# lie on any cut. Each cut goes to the segment whose nodes lie nearest to it on both layers, among
# those within the solver's node reach.
proc gridpatch::solver::cut_shares {net cut segments heavy} {
    set tech [ord::get_db_tech]
    set cut_layer [$tech findLayer $cut]
    set lower_reach [node_reach [[$cut_layer getLowerLayer] getName]]
    set upper_reach [node_reach [[$cut_layer getUpperLayer] getName]]
    set size [expr {max($lower_reach, $upper_reach)}]
    set buckets [dict create]
    for {set index 0} {$index < [llength $segments]} {incr index} {
        lassign [lindex $segments $index] x y
        dict lappend buckets "[expr {$x / $size}],[expr {$y / $size}]" $index
    }

    set owners [dict create]
    set shares [dict create]
    foreach index $heavy {
        lassign [lindex $segments $index] lower_x lower_y upper_x upper_y
        set xlo [expr {max($lower_x - $lower_reach, $upper_x - $upper_reach)}]
        set ylo [expr {max($lower_y - $lower_reach, $upper_y - $upper_reach)}]
        set xhi [expr {min($lower_x + $lower_reach, $upper_x + $upper_reach)}]
        set yhi [expr {min($lower_y + $lower_reach, $upper_y + $upper_reach)}]
        set share [list 0 0 0 0 0]
        if {$xlo <= $xhi && $ylo <= $yhi} {
            foreach entry [net_cuts $net $cut $xlo $ylo $xhi $yhi] {
                lassign $entry key cxlo cylo cxhi cyhi
                if {![dict exists $owners $key]} {
                    set x [expr {($cxlo + $cxhi) / 2}]
                    set y [expr {($cylo + $cyhi) / 2}]
                    set best -1
                    set best_distance 0.0
                    foreach dx {-1 0 1} {
                        foreach dy {-1 0 1} {
                            set bucket "[expr {$x / $size + $dx}],[expr {$y / $size + $dy}]"
                            if {![dict exists $buckets $bucket]} continue
                            foreach other [dict get $buckets $bucket] {
                                lassign [lindex $segments $other] ax ay bx by
                                if {max(abs($ax - $x), abs($ay - $y)) > $lower_reach} continue
                                if {max(abs($bx - $x), abs($by - $y)) > $upper_reach} continue
                                set distance [expr {hypot($ax - $x, $ay - $y) + hypot($bx - $x, $by - $y)}]
                                if {$best < 0 || $distance < $best_distance || ($distance == $best_distance && $other < $best)} {
                                    set best $other
                                    set best_distance $distance
                                }
                            }
                        }
                    }
                    dict set owners $key $best
                }
                if {[dict get $owners $key] != $index} continue
                lassign $share count sxlo sylo sxhi syhi
                if {$count} {
                    set share [list [incr count] [expr {min($sxlo, $cxlo)}] [expr {min($sylo, $cylo)}] \
                        [expr {max($sxhi, $cxhi)}] [expr {max($syhi, $cyhi)}]]
                } else {
                    set share [list 1 $cxlo $cylo $cxhi $cyhi]
                }
            }
        }
        dict set shares $index $share
    }
    return $shares
}

# Cuts of the net on a cut layer whose centres lie in a box: {KEY XLO YLO XHI YHI}, keyed by record and place
proc gridpatch::solver::net_cuts {net cut xlo ylo xhi yhi} {
    set found {}
    foreach id [gridpatch::index::query_ids $cut $xlo $ylo $xhi $yhi {c}] {
        lassign [gridpatch::index::get $id] - - axlo aylo axhi ayhi kind owner
        if {$owner ne $net || $kind ni {supply tool pin}} continue
        set array [gridpatch::index::cut_array $id]
        if {[lindex $array 0] eq "cuts"} {
            set boxes [lindex $array 1]
        } elseif {[llength $array] == 6} {
            lassign $array rows cols width height pitch_x pitch_y
            # Only the rows and columns that can have a centre inside the box
            set first_col 0
            set last_col [expr {$cols - 1}]
            if {$pitch_x > 0} {
                set first_col [expr {max(0, ($xlo - $axlo - $width / 2 + $pitch_x - 1) / $pitch_x)}]
                set last_col [expr {min($cols - 1, ($xhi - $axlo - $width / 2) / $pitch_x)}]
            }
            set first_row 0
            set last_row [expr {$rows - 1}]
            if {$pitch_y > 0} {
                set first_row [expr {max(0, ($ylo - $aylo - $height / 2 + $pitch_y - 1) / $pitch_y)}]
                set last_row [expr {min($rows - 1, ($yhi - $aylo - $height / 2) / $pitch_y)}]
            }
            set boxes {}
            for {set row $first_row} {$row <= $last_row} {incr row} {
                for {set col $first_col} {$col <= $last_col} {incr col} {
                    set x [expr {$axlo + $col * $pitch_x}]
                    set y [expr {$aylo + $row * $pitch_y}]
                    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}] $row,$col]
                }
            }
        } else {
            set boxes [list [list $axlo $aylo $axhi $ayhi]]
        }
        set number 0
        foreach box $boxes {
            lassign $box bxlo bylo bxhi byhi place
            if {$place eq ""} { set place $number }
            incr number
            set x [expr {($bxlo + $bxhi) / 2}]
            set y [expr {($bylo + $byhi) / 2}]
            if {$x < $xlo || $x > $xhi || $y < $ylo || $y > $yhi} continue
            lappend found [list $id/$place $bxlo $bylo $bxhi $byhi]
        }
    }
    return $found
}

# The script each child runs; it alters only its own copy of the design
proc gridpatch::solver::child_script {} {
    return {
read_db $::gridpatch_solve(odb)
set net_name $::gridpatch_solve(net)
set stem $::gridpatch_solve(stem)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $::gridpatch_solve(ohms) { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::gridpatch_solve(volts) }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set watts $::gridpatch_solve(watts,$net_name)
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name] }
}

# PSM feeds a net over all of its pins, so the pins become plain wires and the feed points become the pin.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net gridpatch_source] }

set shapes {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} { lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
set units [$block getDbUnitsPerMicron]
set sources $::gridpatch_solve(sources,$net_name)

# A source that covers no node of the solver is dropped by it, so each is stretched along its wire to the nearest node.
for {set round 0} {$round < 4} {incr round} {
    puts "GRIDPATCH_ROUND $round"
    set pin [odb::dbBPin_create $port]
    foreach source $sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1] }
    $pin setPlacementStatus FIRM
    psm::clear_solvers
    analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv

    set layers [lsort -unique [lmap source $sources { lindex $source 0 }]]
    set nodes {}
    set channel [open $stem.current.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        foreach at {0 3} {
            if {[lindex $fields $at] in $layers} {
                lappend nodes [list [lindex $fields $at] [expr {round([lindex $fields $at+1] * $units)}] [expr {round([lindex $fields $at+2] * $units)}]]
            }
        }
    }
    close $channel
    set nodes [lsort -unique $nodes]
    set moved {}
    foreach source $sources {
        lassign $source layer box
        lassign $box xlo ylo xhi yhi
        set covered 0
        foreach node $nodes {
            lassign $node on x y
            if {$on eq $layer && $x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} { set covered 1; break }
        }
        if {$covered} { lappend moved $source; continue }
        set best {}
        foreach shape $shapes {
            lassign $shape on wxlo wylo wxhi wyhi
            if {$on ne $layer || $wxhi < $xlo || $wxlo > $xhi || $wyhi < $ylo || $wylo > $yhi} continue
            foreach node $nodes {
                lassign $node at x y
                if {$at ne $layer || $x < $wxlo || $x > $wxhi || $y < $wylo || $y > $wyhi} continue
                set dx [expr {max($xlo - $x, 0, $x - $xhi)}]
                set dy [expr {max($ylo - $y, 0, $y - $yhi)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y $wxlo $wylo $wxhi $wyhi] }
            }
        }
        if {$best eq ""} { lappend moved $source; continue }
        lassign $best - x y wxlo wylo wxhi wyhi
        lappend moved [list $layer [list [expr {max($wxlo, min($xlo, $x - 1))}] [expr {max($wylo, min($ylo, $y - 1))}] \
            [expr {min($wxhi, max($xhi, $x + 1))}] [expr {min($wyhi, max($yhi, $y + 1))}]]]
    }
    if {$moved eq $sources} break
    set sources $moved
    odb::dbBPin_destroy $pin
}
puts "GRIDPATCH_SOLVED $net_name sources $sources"
puts "GRIDPATCH_ENDED [clock milliseconds]"
}
}
