# Final timing repair from the extraction: nets that grew, worsened paths and the straps beside them

namespace eval gridpatch::repair {
    # Net totals of the SPEF files read last, by path, size and time of change
    variable totals {}
    variable kept_files 4
    variable neighbours {}
    variable reaches {}
    # Index, calibration and layer span that the two caches above were made on
    variable made_on {}
    # Routing layers above and below a shape whose overlapping wires count as within reach
    variable span 2
}

# SPEF names escape every special character with a backslash, the timer and the database do not
proc gridpatch::repair::plain {name} {
    if {[string first \\ $name] < 0} {
        return $name
    }
    regsub -all {\\(.)} $name {\1}
}

proc gridpatch::repair::unit_scale {value unit file} {
    set per [dict create FF 1.0 PF 1e3 NF 1e6 UF 1e9]
    set unit [string toupper $unit]
    if {![string is double -strict $value] || $value <= 0 || ![dict exists $per $unit]} {
        error "gridpatch: $file: cannot read the capacitance unit *C_UNIT $value $unit"
    }
    expr {$value * [dict get $per $unit]}
}

# Name map and capacitance unit from the text ahead of the first net
proc gridpatch::repair::read_header {text file} {
    if {![regexp {^\s*\*SPEF\M} $text]} {
        error "gridpatch: $file is no SPEF (it does not begin with *SPEF)"
    }
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text - value unit]} {
        error "gridpatch: $file: the header gives no *C_UNIT"
    }
    set scale [unit_scale $value $unit $file]

    set names [dict create]
    set start [string first "\n*NAME_MAP" $text]
    if {$start >= 0} {
        set start [expr {[string first \n $text [expr {$start + 1}]] + 1}]
        # The map runs to the next keyword, such as *PORTS or *POWER_NETS
        if {[regexp -indices -start $start -line {^\*[A-Za-z]} $text where]} {
            set map [string range $text $start [expr {[lindex $where 0] - 1}]]
        } else {
            set map [string range $text $start end]
        }
        # Every line is one "*N name" pair. Read as a Tcl list with its backslashes doubled, each
        # name keeps its SPEF escapes. SPEF escapes braces and quotes too, so none opens a word.
        set words [string map {\\ \\\\} $map]
        set lines [regexp -all -line {^[ \t\r]*[^ \t\r\n]} $map]
        if {![string is list $words] || [llength $words] != 2 * $lines} {
            error "gridpatch: $file: the *NAME_MAP holds lines other than \"*N name\""
        }
        set odd [lsearch -all -inline -not -regexp [lmap {id name} $words { set id }] {^\*[0-9]+$}]
        if {[llength $odd]} {
            error "gridpatch: $file: the *NAME_MAP holds lines other than \"*N name\" (such as [lindex $odd 0])"
        }
        set names $words
        if {[dict size $names] != $lines} {
            error "gridpatch: $file: the *NAME_MAP gives a number twice"
        }
    }
    list $scale $names
}

proc gridpatch::repair::read_nets {text scale names file totals_name} {
    upvar 1 $totals_name totals
    set at 0
    while {[set at [string first "\n*D_NET" $text $at]] >= 0} {
        incr at
        set end [string first \n $text $at]
        if {$end < 0} {
            set end [string length $text]
        }
        set line [string range $text $at [expr {$end - 1}]]
        set at $end
        if {[scan $line {*D_NET %s %s} reference total] != 2 || ![string is double -strict $total]} {
            error "gridpatch: $file: cannot read the net line \"[string range $line 0 80]\""
        }
        if {[string index $reference 0] eq "*"} {
            if {![dict exists $names $reference]} {
                error "gridpatch: $file: the net $reference is not in the *NAME_MAP"
            }
            set reference [dict get $names $reference]
        }
        dict set totals [plain $reference] [expr {$total * $scale}]
    }
}

# Total capacitance of every net of a SPEF in fF: dict NET fF
#
# The file is read in blocks and only the lines that open a net are parsed, because a
# line-by-line read of a full block's SPEF takes about ten times as long.
proc gridpatch::repair::net_totals {file} {
    variable totals
    variable kept_files
    if {![file readable $file]} {
        error "gridpatch: cannot read the SPEF $file"
    }
    set key [list [file normalize $file] [file size $file] [file mtime $file]]
    if {[dict exists $totals $key]} {
        # The start's files are asked for on every pass, so a file read again moves to the back
        set result [dict get $totals $key]
        dict unset totals $key
        dict set totals $key $result
        return $result
    }

    set channel [open $file r]
    fconfigure $channel -encoding iso8859-1 -translation lf -buffersize 1048576
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set result [dict create]
    try {
        set header \n
        set body ""
        set from 0
        while {![eof $channel]} {
            append header [read $channel 4194304]
            set first [string first "\n*D_NET" $header $from]
            set from [expr {max(0, [string length $header] - 8)}]
            if {$first >= 0} {
                set body [string range $header $first end]
                set header [string range $header 0 $first]
                break
            }
        }
        lassign [read_header [string range $header 1 end] $file] scale names
        while {1} {
            set cut [string last \n $body]
            read_nets [string range $body 0 $cut] $scale $names $file result
            set body \n[string range $body [expr {$cut + 1}] end]
            if {[eof $channel]} break
            append body [read $channel 4194304]
        }
        read_nets $body\n $scale $names $file result
    } finally {
        close $channel
    }
    if {![dict size $result]} {
        error "gridpatch: $file holds no *D_NET section"
    }

    dict set totals $key $result
    while {[dict size $totals] > $kept_files} {
        dict unset totals [lindex [dict keys $totals] 0]
    }
    return $result
}

# Nets whose total capacitance grew by more than the threshold: dict CORNER {NET fF}
proc gridpatch::repair::grown {start_spefs spefs threshold_ff} {
    set result [dict create]
    dict for {corner spef} $spefs {
        if {![dict exists $start_spefs $corner]} {
            error "gridpatch: the start's extraction has no SPEF for the corner $corner"
        }
        set before [net_totals [dict get $start_spefs $corner]]
        set after [net_totals $spef]
        set deltas [dict create]
        dict for {name total} $after {
            if {![dict exists $before $name]} continue
            set delta [expr {$total - [dict get $before $name]}]
            if {$delta > $threshold_ff} {
                dict set deltas $name $delta
            }
        }
        dict set result $corner $deltas
    }
    return $result
}

# Nets of the worst setup and hold path into each pin at each corner, data path and both clock paths:
# dict PIN {NET ...}
proc gridpatch::repair::path_nets {pins} {
    set corners $gridpatch::timing::corners
    if {![llength $corners]} {
        error "gridpatch: no timing corners are loaded"
    }
    set paths [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "gridpatch: the endpoint $name is neither a pin nor a port of the design"
        }
        set nets [dict create]
        foreach corner $corners {
            foreach delay {max min} {
                foreach end [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] {
                    foreach step [end_pins $end $delay] {
                        set net [$step net]
                        if {$net ne "NULL" && $net ne ""} {
                            dict set nets [plain [get_full_name $net]] 1
                        }
                    }
                }
            }
        }
        dict set paths $name [lsort [dict keys $nets]]
    }
    return $paths
}

# Pins of a path end with its launch and capture clock paths
#
# With propagated clocks the path runs back through the launch tree to the clock source. Where
# it stops at the launching register's clock pin instead, the worst arrival there gives the tree.
proc gridpatch::repair::end_pins {end delay} {
    set pins [[$end path] pins]
    set first [lindex $pins end]
    if {$first ne "" && ![sta::Pin_is_top_level_port $first] && ![sta::is_clock_src $first]} {
        set vertex [lindex [sta::Pin_vertices $first] 0]
        if {$vertex ne "NULL" && $vertex ne ""} {
            set launch [sta::vertex_worst_arrival_path $vertex $delay]
            if {$launch ne "NULL" && $launch ne ""} {
                lappend pins {*}[lrange [$launch pins] 1 end]
            }
        }
    }
    set capture [$end target_clk_path]
    if {$capture ne "NULL" && $capture ne ""} {
        lappend pins {*}[$capture pins]
    }
    return $pins
}

proc gridpatch::repair::nets_of {paths} {
    lsort -unique [concat {*}[dict values $paths]]
}

# Endpoints of the worst path of each corner and check whose figure got worse. A corner's figure can
# move on an endpoint whose worst slack over all corners did not.
proc gridpatch::repair::corner_pins {start end eps} {
    set pins {}
    dict for {corner figures} $end {
        foreach delay {max min} prefix {setup hold} {
            set worse 0
            dict for {key value} $figures {
                if {[string match $prefix* $key] && $value < [dict get $start $corner $key] - $eps} {
                    set worse 1
                }
            }
            if {!$worse} continue
            foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
                lappend pins [get_full_name [[$path_end path] pin]]
            }
        }
    }
    lsort -unique $pins
}

# Same-layer coupling reach of a shape in DBU: the widest gap of the calibration at the nearest width
proc gridpatch::repair::reach {layer width} {
    variable reaches
    if {[dict exists $reaches $layer $width]} {
        return [dict get $reaches $layer $width]
    }
    set calibration $gridpatch::timing::calibration
    if {![dict size $calibration]} {
        error "gridpatch: the capacitance calibration has not been run"
    }
    if {[dict exists $calibration $layer]} {
        set table [gridpatch::timing::nearest_width [dict get $calibration $layer] $width]
        set result [lindex [dict get $table same] end 0]
    } else {
        # Pads below the strap layers are not calibrated; the pattern's widest gap is five pitches less a wire
        set object [[ord::get_db_tech] findLayer $layer]
        set result [expr {5 * [$object getPitch] - [$object getWidth]}]
    }
    dict set reaches $layer $width $result
    return $result
}

# Largest growth over the corners of each net on the paths: dict NET {delta fF corner C}
proc gridpatch::repair::grown_on {grown nets} {
    set wanted [dict create]
    foreach name $nets {
        dict set wanted [plain $name] {}
    }
    set result [dict create]
    dict for {corner deltas} $grown {
        dict for {name delta} $deltas {
            if {![dict exists $wanted $name]} continue
            if {![dict exists $result $name] || $delta > [dict get $result $name delta]} {
                dict set result $name [dict create delta $delta corner $corner]
            }
        }
    }
    return $result
}

# Signal nets within coupling reach of a unit's shapes: the same-layer reach on a shape's own layer,
# overlap up to the span of layers away. Returns dict NET LAYER. Signal wiring does not move during a run, so
# the answer is kept for each set of records.
proc gridpatch::repair::neighbours {records} {
    variable neighbours
    if {[dict exists $neighbours $records]} {
        return [dict get $neighbours $records]
    }
    variable span
    set routing [gridpatch::tech::routing_layers]
    set found [dict create]
    foreach record $records {
        lassign $record - layer xlo ylo xhi yhi
        set at [lsearch -exact $routing $layer]
        if {$at < 0} continue
        set grow [reach $layer [expr {min($xhi - $xlo, $yhi - $ylo)}]]
        foreach other [lrange $routing [expr {max(0, $at - $span)}] [expr {$at + $span}]] {
            if {$other eq $layer} {
                set box [gridpatch::geometry::grow [list $xlo $ylo $xhi $yhi] $grow]
            } elseif {[shielded $layer $other [list $xlo $ylo $xhi $yhi]]} {
                continue
            } else {
                set box [list $xlo $ylo $xhi $yhi]
            }
            foreach near [gridpatch::index::query $other {*}$box c] {
                lassign $near - - nxlo nylo nxhi nyhi kind owner
                if {$kind ni {signal clock shield pin}} continue
                if {$other ne $layer && ($nxhi <= $xlo || $nxlo >= $xhi || $nyhi <= $ylo || $nylo >= $yhi)} continue
                set name [plain $owner]
                if {![dict exists $found $name]} {
                    dict set found $name $other
                }
            }
        }
    }
    dict set neighbours $records $found
    return $found
}

# Whether supply shapes on the layers between cover RECT wholly, as a pad over its own strap is covered
proc gridpatch::repair::shielded {layer other rect} {
    set level [gridpatch::tech::get $layer level]
    set other_level [gridpatch::tech::get $other level]
    foreach between [gridpatch::tech::routing_layers] {
        set at [gridpatch::tech::get $between level]
        if {$at <= min($level, $other_level) || $at >= max($level, $other_level)} continue
        set shields {}
        foreach near [gridpatch::index::query $between {*}$rect c] {
            if {[lindex $near 6] in {supply tool}} {
                lappend shields [lrange $near 2 5]
            }
        }
        if {[llength $shields] && [gridpatch::geometry::covered $rect $shields]} {
            return 1
        }
    }
    return 0
}

# Units with a net within coupling reach that grew and lies on the paths. Returns {INDICES REASONS},
# REASONS being dict INDEX {net NET delta fF layer LAYER nets {NET ...}}: the largest growth that the
# unit explains, the layer where that net passes it, and every such net.
proc gridpatch::repair::culprits {units grown nets} {
    variable neighbours
    variable reaches
    variable made_on
    variable span
    set now [list $gridpatch::index::state $gridpatch::timing::calibration $span]
    if {$now ne $made_on} {
        set neighbours {}
        set reaches {}
        set made_on $now
    }
    set wanted [grown_on $grown $nets]
    set indices {}
    set reasons [dict create]
    if {![dict size $wanted]} {
        return [list $indices $reasons]
    }
    for {set index 0} {$index < [llength $units]} {incr index} {
        set best {}
        set hits {}
        dict for {name layer} [neighbours [dict get [lindex $units $index] records]] {
            if {![dict exists $wanted $name]} continue
            lappend hits $name
            set delta [dict get $wanted $name delta]
            if {$best eq {} || $delta > [dict get $best delta]} {
                set best [dict create net $name delta $delta layer $layer]
            }
        }
        if {$best ne {}} {
            lappend indices $index
            dict set best nets $hits
            dict set reasons $index $best
        }
    }
    list $indices $reasons
}

# Endpoints whose paths hold no net that a culprit explains, left to the estimate: dict PIN {NET ...}
proc gridpatch::repair::unexplained {paths reasons} {
    set explained [dict create]
    dict for {index reason} $reasons {
        foreach name [dict get $reason nets] {
            dict set explained $name 1
        }
    }
    set rest [dict create]
    dict for {pin nets} $paths {
        set found 0
        foreach name $nets {
            if {[dict exists $explained $name]} {
                set found 1
                break
            }
        }
        if {!$found} {
            dict set rest $pin $nets
        }
    }
    return $rest
}

# One line for the log: the nets on the paths that grew most
proc gridpatch::repair::summary {grown nets {count 10}} {
    set wanted [grown_on $grown $nets]
    if {![dict size $wanted]} {
        return "no net on the worsened paths grew in the extraction"
    }
    set rows {}
    dict for {name entry} $wanted {
        lappend rows [list $name [dict get $entry delta] [dict get $entry corner]]
    }
    set rows [lsort -real -decreasing -index 1 $rows]
    set shown [lmap row [lrange $rows 0 [expr {$count - 1}]] {
        lassign $row name delta corner
        format "%s +%.3f fF (%s)" $name $delta $corner
    }]
    set text "[llength $rows] nets on the worsened paths grew: [join $shown {, }]"
    if {[llength $rows] > $count} {
        append text ", and [expr {[llength $rows] - $count}] more"
    }
    return $text
}
