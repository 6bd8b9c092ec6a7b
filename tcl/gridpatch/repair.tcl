# Naming the straps of a failed round: nets that grew, the paths and clocks that the findings point at, and the
# straps beside them

namespace eval gridpatch::repair {
    # Net totals of the SPEF files read last, by path, size and time of change. A round reads one file per corner
    # against the start's, so the start's stay.
    variable totals {}
    variable kept_files 8
    variable neighbours {}
    variable reaches {}
    # Index, calibration and layer span that the two caches above were made on
    variable made_on {}
    # Routing layers above and below a shape whose overlapping wires count as within reach
    variable span 4
    # Growth in fF by which a net counts as grown: any rise at all, since the nets asked about are only those of
    # the paths that set a failing figure
    variable threshold_ff 0.0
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

# Signal nets within coupling reach of a unit's shapes. With BESIDE 1 that is the calibrated same-layer reach
# around each shape, on its own layer and up to the span of layers away, as the naming uses it; with BESIDE 0 the
# other layers count only where they lie under or over the shape, as the protected paths use it. Returns dict NET
# LAYER. Signal wiring does not move during a run, so the answer is kept for each set of records unless KEEP is 0.
proc gridpatch::repair::neighbours {records {keep 1} {beside 1}} {
    variable neighbours
    set key [list $beside $records]
    if {[dict exists $neighbours $key]} {
        return [dict get $neighbours $key]
    }
    variable span
    set routing [gridpatch::tech::routing_layers]
    set found [dict create]
    foreach record $records {
        lassign $record - layer xlo ylo xhi yhi
        set at [lsearch -exact $routing $layer]
        if {$at < 0} continue
        set grow [reach $layer [expr {min($xhi - $xlo, $yhi - $ylo)}]]
        # OpenRCX couples a wire on another layer beside the shape as well as under it, a little
        set grown [gridpatch::geometry::grow [list $xlo $ylo $xhi $yhi] $grow]
        foreach other [lrange $routing [expr {max(0, $at - $span)}] [expr {$at + $span}]] {
            if {$other ne $layer && [shielded $layer $other [list $xlo $ylo $xhi $yhi]]} continue
            set box [expr {$other eq $layer || $beside ? $grown : [list $xlo $ylo $xhi $yhi]}]
            foreach near [gridpatch::index::query $other {*}$box c] {
                lassign $near - - nxlo nylo nxhi nyhi kind owner
                if {$kind ni {signal clock shield pin}} continue
                if {$other ne $layer && !$beside && ($nxhi <= $xlo || $nxlo >= $xhi || $nyhi <= $ylo || $nylo >= $yhi)} continue
                set name [plain $owner]
                if {![dict exists $found $name]} {
                    dict set found $name $other
                }
            }
        }
    }
    if {$keep} {
        dict set neighbours $key $found
    }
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

# Signal nets within reach of each unit, one dict NET LAYER a unit
proc gridpatch::repair::unit_neighbours {units} {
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
    lmap unit $units { neighbours [dict get $unit records] }
}

# Largest rise of each net's total capacitance over the corners, in fF, for every net that rose at all
proc gridpatch::repair::growth {start_spefs spefs} {
    set result [dict create]
    dict for {corner deltas} [grown $start_spefs $spefs 0.0] {
        dict for {name delta} $deltas {
            if {![dict exists $result $name] || $delta > [dict get $result $name]} {
                dict set result $name $delta
            }
        }
    }
    return $result
}

# Endpoints of the paths that set each failing figure: {CORNER PIN CHECK} each. An endpoint finding names its own.
# A worst-slack figure names the new worst endpoint at that corner and check and the start's. TNS names the
# endpoints that lost most, until their losses cover the fall in TNS.
proc gridpatch::repair::worsened {start now findings} {
    set result {}
    foreach finding $findings {
        set corner [dict get $finding corner]
        set kind [dict get $finding kind]
        switch -- $kind {
            endpoint_setup - endpoint_hold {
                lappend result [list $corner [dict get $finding subject] [string range $kind 9 end]]
                continue
            }
            setup_worst - setup_tns { set check setup }
            hold_worst { set check hold }
            default continue
        }
        if {![dict exists $start $corner endpoints] || ![dict exists $now $corner endpoints]} continue
        set column [expr {$check eq "setup" ? 0 : 1}]
        if {$kind ne "setup_tns"} {
            foreach stage [list $now $start] {
                set worst ""
                set worst_pin ""
                dict for {pin pair} [dict get $stage $corner endpoints] {
                    set value [lindex $pair $column]
                    if {![string is double -strict $value]} continue
                    if {$worst eq "" || $value < $worst || ($value == $worst && $pin < $worst_pin)} {
                        set worst $value
                        set worst_pin $pin
                    }
                }
                if {$worst_pin ne ""} {
                    lappend result [list $corner $worst_pin $check]
                }
            }
            continue
        }
        set losses {}
        dict for {pin pair} [dict get $now $corner endpoints] {
            if {![dict exists $start $corner endpoints $pin]} continue
            set after [lindex $pair $column]
            set before [lindex [dict get $start $corner endpoints $pin] $column]
            if {![string is double -strict $after] || ![string is double -strict $before]} continue
            # TNS counts only what lies below zero
            set lost [expr {min($before, 0.0) - min($after, 0.0)}]
            if {$lost > 0} {
                lappend losses [list $pin $lost]
            }
        }
        set shortfall [expr {abs([dict get $finding before] - [dict get $finding after])}]
        set covered 0.0
        foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $losses]] {
            lappend result [list $corner [lindex $entry 0] $check]
            set covered [expr {$covered + [lindex $entry 1]}]
            if {$covered >= $shortfall - 1e-9} break
        }
    }
    lsort -unique $result
}

# Whether a timer pin is a register's clock pin. Ports are asked nothing, since the property query fails on them.
proc gridpatch::repair::register_clock {pin} {
    expr {![sta::Pin_is_top_level_port $pin] && [get_property $pin is_register_clock]}
}

proc gridpatch::repair::pin_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    plain [get_full_name $net]
}

proc gridpatch::repair::find_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
        if {[llength $pin]} {
            set pin [sta::get_port_pin $pin]
        }
    }
    if {![llength $pin]} {
        return ""
    }
    lindex $pin 0
}

# Nets of the clock tree from its source to a register's clock pin, early and late
proc gridpatch::repair::clock_path_nets {name} {
    set nets [dict create]
    foreach step [clock_path_pins $name] {
        set net [pin_net $step]
        if {$net ne ""} { dict set nets $net 1 }
    }
    dict keys $nets
}

# Pins of the clock tree from its source to a register's clock pin, early and late
proc gridpatch::repair::clock_path_pins {name} {
    set pin [find_pin $name]
    if {$pin eq ""} {
        return {}
    }
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    if {$vertex eq "NULL" || $vertex eq ""} {
        return {}
    }
    set pins {}
    foreach delay {max min} {
        set path [sta::vertex_worst_arrival_path $vertex $delay]
        if {$path eq "NULL" || $path eq ""} continue
        lappend pins {*}[$path pins]
    }
    return $pins
}

# Worst path into an endpoint at one corner of the session, split at the registers' clock pins:
# {data NETS side NETS last NET launch PIN launch_nets NETS capture PIN capture_nets NETS}, side being the other
# inputs of the cells that drive the data path and last the net into the endpoint
proc gridpatch::repair::path_split {pin corner check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] 0]
    set facts [dict create data {} side {} last "" launch "" launch_nets {} capture "" capture_nets {}]
    if {$end eq ""} {
        return $facts
    }
    # The path runs from the endpoint back through the launching register to the clock source
    set data {}
    set data_pins {}
    set launch_nets {}
    set launch ""
    foreach step [[$end path] pins] {
        if {$launch eq "" && [register_clock $step]} {
            set launch [get_full_name $step]
        }
        if {$launch eq ""} { lappend data_pins $step }
        set net [pin_net $step]
        if {$net eq ""} continue
        if {$launch eq ""} { lappend data $net } else { lappend launch_nets $net }
    }
    # Where the path stops at the launching register's clock pin, the tree comes from its arrival
    if {$launch ne ""} {
        lappend launch_nets {*}[clock_path_nets $launch]
    }
    set capture ""
    set capture_nets {}
    set clock [$end target_clk_path]
    if {$clock ne "NULL" && $clock ne ""} {
        foreach step [$clock pins] {
            if {$capture eq "" && [register_clock $step]} {
                set capture [get_full_name $step]
            }
            set net [pin_net $step]
            if {$net ne ""} { lappend capture_nets $net }
        }
    }
    set last [pin_net [$end pin]]
    dict create data [lsort -unique $data] side [gridpatch::protect::side_nets $data_pins] last $last \
        launch $launch launch_nets [lsort -unique $launch_nets] capture $capture capture_nets [lsort -unique $capture_nets]
}

# Facts of the loaded session for the naming, a dict of
#   paths {CORNER {PIN {setup|hold {data NETS launch PIN launch_nets NETS capture PIN capture_nets NETS}}}}
#   clocks {PIN NETS}: the clock tree of each register clock pin that a reference, window or clock finding names
#   pins {PIN {net NET clock 0|1}}: the net of each pin that a limit or endpoint finding names
#   references {CORNER {CLOCK {PIN ...}}} and windows {CORNER {CLOCK PIN}}: the round's, from its judge
# A corner that the session does not hold (the typical one) takes its paths from the session's corners.
proc gridpatch::repair::facts {endpoints findings start now} {
    set loaded $gridpatch::timing::corners
    set paths [dict create]
    foreach entry $endpoints {
        lassign $entry corner name check
        set pin [find_pin $name]
        if {$pin eq ""} continue
        set merged {}
        foreach scene [expr {$corner in $loaded ? [list $corner] : $loaded}] {
            set split [path_split $pin $scene $check]
            if {![dict size $merged]} {
                set merged $split
                continue
            }
            foreach key {data side launch_nets capture_nets} {
                dict set merged $key [lsort -unique [concat [dict get $merged $key] [dict get $split $key]]]
            }
            foreach key {launch capture last} {
                if {[dict get $merged $key] eq ""} { dict set merged $key [dict get $split $key] }
            }
        }
        dict set paths $corner $name $check $merged
    }

    set registers [dict create]
    set references [dict create]
    set windows [dict create]
    foreach {stage result} [list start $start now $now] {
        dict for {corner entry} $result {
            if {[dict exists $entry references]} {
                dict for {clock pins} [dict get $entry references] {
                    foreach pin $pins { dict set registers $pin 1 }
                    if {$stage eq "now"} { dict set references $corner $clock $pins }
                }
            }
            if {[dict exists $entry windows]} {
                dict for {clock window} [dict get $entry windows] {
                    if {![dict exists $window pin]} continue
                    dict set registers [dict get $window pin] 1
                    if {$stage eq "now"} { dict set windows $corner $clock [dict get $window pin] }
                }
            }
        }
    }
    set pins [dict create]
    foreach finding $findings {
        set subject [dict get $finding subject]
        switch -- [dict get $finding kind] {
            clock_slew - port_window {
                # A window finding may name its clock, whose furthest register is among the windows above
                set corner [dict get $finding corner]
                if {![dict exists $now $corner windows $subject] && [find_pin $subject] ne ""} {
                    dict set registers $subject 1
                }
            }
            slew - capacitance - fanout - endpoint_setup - endpoint_hold {
                set pin [find_pin $subject]
                if {$pin eq ""} continue
                set net [pin_net $pin]
                if {$net eq ""} continue
                set clock [expr {[info exists gridpatch::index::clock_nets($net)] || [register_clock $pin]}]
                dict set pins $subject [dict create net $net clock $clock]
            }
        }
    }
    set clocks [dict create]
    foreach pin [dict keys $registers] {
        dict set clocks $pin [clock_path_nets $pin]
    }
    dict create paths $paths clocks $clocks pins $pins references $references windows $windows
}

# One key of a dict, empty where it is missing
proc gridpatch::repair::part {values key} {
    expr {[dict exists $values $key] ? [dict get $values $key] : {}}
}

proc gridpatch::repair::point {name nets clock why} {
    upvar 1 $name pointed
    foreach net $nets {
        if {![dict exists $pointed $net]} {
            dict set pointed $net [dict create clock $clock why $why]
        } elseif {$clock} {
            dict set pointed $net clock 1
        }
    }
}

# FINDINGS and MOVES as gridpatch::judge gives them, FACTS as gridpatch::repair::facts gives them. Returns the nets
# they point at, dict NET {clock 0|1 why TEXT}, clock 1 where the net is pointed at as part of a clock path.
proc gridpatch::repair::pointed_nets {findings moves facts} {
    set pointed [dict create]
    set arrivals [part $moves arrivals]
    set clocks [part $facts clocks]

    # Worsened endpoints: the data path, and a clock path only on the side that hurts and only where it moved so
    dict for {corner pins} [part $facts paths] {
        dict for {pin checks} $pins {
            dict for {check path} $checks {
                # Load on the data path slows the data, which costs setup and gives hold; a hold check's
                # constraint still rises with the slew of its last data net
                if {$check eq "setup"} {
                    point pointed [dict get $path data] 0 "$check at $pin ($corner)"
                    point pointed [part $path side] 0 "side input of $check at $pin ($corner)"
                } elseif {[part $path last] ne ""} {
                    point pointed [list [dict get $path last]] 0 "last data net of $check at $pin ($corner)"
                }
                foreach side {launch capture} {
                    set register [dict get $path $side]
                    if {$register eq "" || ![dict exists $arrivals $corner $register]} continue
                    lassign [dict get $arrivals $corner $register] early late
                    # Setup sees the launch late and the capture early, hold the other way round
                    if {($check eq "setup") == ($side eq "launch")} {
                        set hurts [expr {$late > 0}]
                    } else {
                        set hurts [expr {$early < 0}]
                    }
                    if {$hurts} {
                        point pointed [dict get $path ${side}_nets] 1 "$side clock of $check at $pin ($corner)"
                    }
                }
            }
        }
    }

    # Port budgets: a changed reference points at the old and the new register, a moved one at itself
    foreach change [part $moves references] {
        lassign $change corner clock old new
        foreach register [concat $old $new] {
            if {[dict exists $clocks $register]} {
                point pointed [dict get $clocks $register] 1 "reference of $clock ($corner) $old -> $new"
            }
        }
    }
    dict for {corner references} [part $facts references] {
        dict for {clock registers} $references {
            foreach register $registers {
                if {[dict exists $arrivals $corner $register] && [dict exists $clocks $register]} {
                    point pointed [dict get $clocks $register] 1 "reference $register of $clock moved ($corner)"
                }
            }
        }
    }

    # Limits and margins at the pin's net, clock checks at the register's clock path
    foreach finding $findings {
        set corner [dict get $finding corner]
        set subject [dict get $finding subject]
        set kind [dict get $finding kind]
        switch -- $kind {
            slew - capacitance - fanout - endpoint_setup - endpoint_hold {
                if {[dict exists $facts pins $subject]} {
                    set pin [dict get $facts pins $subject]
                    point pointed [list [dict get $pin net]] [dict get $pin clock] "$kind at $subject ($corner)"
                }
            }
            clock_slew - port_window {
                set register $subject
                if {$kind eq "port_window" && [dict exists $facts windows $corner $subject]} {
                    set register [dict get $facts windows $corner $subject]
                }
                if {[dict exists $clocks $register]} {
                    point pointed [dict get $clocks $register] 1 "$kind at $register ($corner)"
                }
            }
        }
    }
    return $pointed
}

# FINDINGS, MOVES and FACTS as for pointed_nets, GROWN dict NET fF (largest rise over the corners), NEIGHBOURS one dict
# NET LAYER per strap. Returns the named straps, dict INDEX {net NET delta fF layer LAYER nets {NET ...} why TEXT}.
proc gridpatch::repair::name_straps {findings moves facts grown neighbours} {
    variable threshold_ff
    set wanted [dict create]
    dict for {net entry} [pointed_nets $findings $moves $facts] {
        if {![dict exists $grown $net]} continue
        set delta [dict get $grown $net]
        if {$delta <= $threshold_ff} continue
        dict set wanted $net [dict merge $entry [dict create delta $delta]]
    }
    set named [dict create]
    set index 0
    foreach near $neighbours {
        set best {}
        set hits {}
        dict for {net layer} $near {
            if {![dict exists $wanted $net]} continue
            lappend hits $net
            set delta [dict get $wanted $net delta]
            if {$best eq {} || $delta > [dict get $best delta]} {
                set best [dict create net $net delta $delta layer $layer why [dict get $wanted $net why]]
            }
        }
        if {$best ne {}} {
            dict set best nets $hits
            dict set named $index $best
        }
        incr index
    }
    return $named
}

# Straps within reach of any net of the worsened paths or of the findings' clock paths, grown or not: the last
# resort of the final check. FACTS and NEIGHBOURS as for name_straps. Returns the indices.
proc gridpatch::repair::near_paths {facts neighbours} {
    set nets [dict create]
    dict for {corner pins} [part $facts paths] {
        dict for {pin checks} $pins {
            dict for {check path} $checks {
                foreach net [concat [dict get $path data] [part $path side] [part $path last] [dict get $path launch_nets] [dict get $path capture_nets]] {
                    dict set nets $net 1
                }
            }
        }
    }
    dict for {pin entry} [part $facts pins] {
        dict set nets [dict get $entry net] 1
    }
    set found {}
    set index 0
    foreach near $neighbours {
        foreach net [dict keys $near] {
            if {[dict exists $nets $net]} {
                lappend found $index
                break
            }
        }
        incr index
    }
    return $found
}
