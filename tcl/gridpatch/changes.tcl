# Change list: fingerprint, writing and replay

namespace eval gridpatch::changes {
    # A written list has a header of exactly this many lines, so shape K is on line header_lines + K
    variable header_lines 7
    variable format 1
}

# Supply shapes of the rails as sorted text lines "NET LAYER XLO YLO XHI YHI"
#
# A via gives one line per layer: its cut array box and its metal on either side.
# SKIP holds dbSWire handles to leave out.

proc gridpatch::changes::supply_lines {{skip {}}} {
    set block [ord::get_db_block]
    set lines {}
    set shapes 0
    set skipped {}
    foreach swire $skip {
        dict set skipped $swire 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        foreach swire [$net getSWires] {
            if {[dict exists $skipped $swire]} {
                continue
            }
            foreach box [$swire getWires] {
                incr shapes
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || $via eq ""} {
                        set via [$box getTechVia]
                    }
                    set definition [gridpatch::index::via_shapes $via]
                    lassign [dict get $definition bbox] bx by
                    set x [expr {[$box xMin] - $bx}]
                    set y [expr {[$box yMin] - $by}]
                    foreach shape [dict get $definition shapes] {
                        lassign $shape layer xlo ylo xhi yhi
                        lappend lines "$name $layer [expr {$xlo + $x}] [expr {$ylo + $y}] [expr {$xhi + $x}] [expr {$yhi + $y}]"
                    }
                } else {
                    lappend lines "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    list $shapes [lsort $lines]
}

proc gridpatch::changes::instance_hash {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    gridpatch::sha256_text [join [lsort $lines] "\n"]
}

# Fingerprint of the loaded design; -start leaves this session's live tool shapes out
proc gridpatch::changes::fingerprint {args} {
    set skip {}
    if {$args eq "-start"} {
        foreach id [gridpatch::edit::live] {
            lappend skip [lindex [dict get $gridpatch::edit::live $id] 5]
        }
    } elseif {[llength $args]} {
        error "gridpatch::changes::fingerprint: unknown arguments $args"
    }
    if {![gridpatch::index::built]} {
        error "gridpatch: the shape index must be built before a fingerprint is taken"
    }
    set block [ord::get_db_block]
    set area [$block getDieArea]
    lassign [supply_lines $skip] shapes lines
    dict create \
        die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] \
        tech [[[ord::get_db] getTech] getName] \
        units [$block getDbUnitsPerMicron] \
        instances [instance_hash] \
        signal [gridpatch::index::signal_hash] \
        supply [gridpatch::sha256_text [join $lines "\n"]] \
        supply_shapes $shapes
}

# The header keys that identify the start
proc gridpatch::changes::identity {fingerprint} {
    dict remove $fingerprint supply_shapes
}

proc gridpatch::changes::line_of {id} {
    lassign [gridpatch::edit::shape $id] kind net layer rect extra
    if {$kind eq "strap"} {
        set line [list gridpatch::strap -net $net -layer $layer -rect $rect]
        if {$extra eq "pad"} {
            lappend line -role pad
        }
    } else {
        set line [list gridpatch::via -net $net -cut $layer -rect $rect -array $extra]
    }
    return $line
}

proc gridpatch::changes::one_line {name value} {
    if {[string first "\n" $value] >= 0} {
        error "gridpatch: the $name of a change list must fit on one line"
    }
    return "    [list $name $value]"
}

proc gridpatch::changes::write {path settings} {
    variable header_lines
    variable format
    set start [identity [fingerprint -start]]
    set end [fingerprint]
    set kit [dict create name [gridpatch::kit::get name unknown] sha256 $gridpatch::kit::sha256]

    set lines [list "# gridpatch change list" "gridpatch::header \{" \
        [one_line format $format] [one_line fingerprint $start] [one_line kit $kit] [one_line settings $settings] "\}"]
    if {[llength $lines] != $header_lines} {
        error "gridpatch: change list header is [llength $lines] lines, not $header_lines"
    }
    set count 0
    foreach id [gridpatch::edit::live] {
        incr count
        set origin [lindex [gridpatch::index::get $id] 8]
        if {$origin ne "list:[expr {$header_lines + $count}]"} {
            error "gridpatch: tool shape $id has origin $origin out of line order"
        }
        lappend lines [line_of $id]
    }
    lappend lines [list gridpatch::trailer -count $count -supply_shapes [dict get $end supply_shapes] \
        -supply_hash [dict get $end supply]]

    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
    return $count
}

# Reading a list
#
# Lines are parsed as Tcl lists and never evaluated. Returns
# {header DICT shapes {{LINE KIND OPTIONS} ...} trailer OPTIONS}.

proc gridpatch::changes::parse {path} {
    if {![file readable $path]} {
        error "gridpatch: change list $path cannot be read"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    set header {}
    set trailer {}
    set shapes {}
    set buffer ""
    set start 0
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {$buffer eq ""} {
            if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
                continue
            }
            set start $number
            set buffer $line
        } else {
            append buffer "\n" $line
        }
        if {![info complete $buffer]} {
            continue
        }
        if {[catch {llength $buffer}]} {
            error "gridpatch: change list $path line $start cannot be read"
        }
        set command [lindex $buffer 0]
        set words [lrange $buffer 1 end]
        set buffer ""
        if {$trailer ne {}} {
            error "gridpatch: change list $path line $start follows the trailer"
        }
        switch -- $command {
            gridpatch::header {
                if {$header ne {} || [llength $shapes] || [llength $words] != 1} {
                    error "gridpatch: change list $path line $start: misplaced header"
                }
                set header [lindex $words 0]
                foreach key {format fingerprint kit settings} {
                    if {![dict exists $header $key]} {
                        error "gridpatch: change list $path header lacks $key"
                    }
                }
            }
            gridpatch::strap {
                lappend shapes [list $start strap [shape_options $path $start $words {-net -layer -rect} {-role}]]
            }
            gridpatch::via {
                lappend shapes [list $start via [shape_options $path $start $words {-net -cut -rect -array} {}]]
            }
            gridpatch::trailer {
                set trailer [shape_options $path $start $words {-count -supply_shapes -supply_hash} {}]
            }
            default {
                error "gridpatch: change list $path line $start: unknown command [string range $command 0 40]"
            }
        }
    }
    if {$buffer ne ""} {
        error "gridpatch: change list $path ends inside the command of line $start"
    }
    if {$header eq {}} {
        error "gridpatch: change list $path has no header"
    }
    if {$trailer eq {}} {
        error "gridpatch: change list $path has no trailer"
    }
    dict create header $header shapes $shapes trailer $trailer
}

proc gridpatch::changes::shape_options {path line words required optional} {
    if {[llength $words] % 2} {
        error "gridpatch: change list $path line $line: options come in pairs"
    }
    set options {}
    foreach {option value} $words {
        if {$option ni $required && $option ni $optional} {
            error "gridpatch: change list $path line $line: unknown option $option"
        }
        dict set options $option $value
    }
    foreach option $required {
        if {![dict exists $options $option]} {
            error "gridpatch: change list $path line $line lacks $option"
        }
    }
    foreach option {-rect -array} size {4 6} {
        if {[dict exists $options $option]} {
            set value [dict get $options $option]
            if {[llength $value] != $size} {
                error "gridpatch: change list $path line $line: $option needs $size integers"
            }
            foreach number $value {
                if {![string is integer -strict $number]} {
                    error "gridpatch: change list $path line $line: $option needs integers"
                }
            }
        }
    }
    if {[dict exists $options -role] && [dict get $options -role] ni {strap pad}} {
        error "gridpatch: change list $path line $line: -role is strap or pad"
    }
    return $options
}

# Keys of the shapes of a list, as index::shape_key makes them, with their lines
proc gridpatch::changes::shape_keys {path} {
    set result {}
    foreach shape [dict get [parse $path] shapes] {
        lassign $shape line kind options
        set net [dict get $options -net]
        if {$kind eq "strap"} {
            lappend result "wire $net [dict get $options -layer] [dict get $options -rect]" $line
        } else {
            lappend result "via $net [dict get $options -cut] [dict get $options -rect]" $line
        }
    }
    return $result
}

# Replay
#
# Every line goes through the legality rules; the slack and track-reserve
# rules are choices of a run and are not repeated. Any refusal takes back
# every shape applied so far and checks that the design is as it was.

proc gridpatch::replay {path args} {
    set options [parse_options gridpatch::replay $args {-kit -sources} {}]
    set list [gridpatch::changes::parse $path]
    set header [dict get $list header]
    set shapes [dict get $list shapes]
    set trailer [dict get $list trailer]
    if {[dict get $header format] != $gridpatch::changes::format} {
        error "gridpatch::replay: $path has format [dict get $header format], this tool reads $gridpatch::changes::format"
    }

    # Kit of the run that wrote the list
    set wanted [dict get $header kit sha256]
    if {[dict exists $options -kit]} {
        set kit_path [dict get $options -kit]
    } elseif {$gridpatch::kit::sha256 eq $wanted} {
        set kit_path $gridpatch::kit::file
    } else {
        set kit_path [gridpatch::kit::find [dict get $header kit name]]
    }
    if {[gridpatch::sha256_file $kit_path] ne $wanted} {
        error "gridpatch::replay: kit file $kit_path differs from the kit the list was written with"
    }
    prepare $kit_path

    # The list must start from this design
    set before [gridpatch::changes::fingerprint]
    set expected [dict get $header fingerprint]
    foreach key [lsort [dict keys [gridpatch::changes::identity $before]]] {
        if {![dict exists $expected $key] || [dict get $expected $key] ne [dict get $before $key]} {
            set what [expr {$key eq "instances" ? "instances differ" : "$key differs"}]
            error "gridpatch::replay: $path was written for another design (its $what)"
        }
    }
    set line [expr {$gridpatch::changes::header_lines}]
    foreach shape $shapes {
        incr line
        if {[lindex $shape 0] != $line} {
            error "gridpatch::replay: $path is not laid out as gridpatch writes it (a shape on line [lindex $shape 0])"
        }
    }

    set nets [gridpatch::kit::rails]
    set sources {}
    if {[dict exists $options -sources]} {
        set sources [gridpatch::connect::read_sources [dict get $options -sources]]
    }
    set start_check [gridpatch::connect::check $nets $sources]
    set made {}
    try {
        foreach shape $shapes {
            lassign $shape number kind options
            set net [dict get $options -net]
            if {$kind eq "strap"} {
                set role [expr {[dict exists $options -role] ? [dict get $options -role] : "strap"}]
                set verdict [gridpatch::rules::strap $net [dict get $options -layer] [dict get $options -rect] -role $role]
                if {[lindex $verdict 0] ne "legal"} {
                    error "line $number is refused: [lindex $verdict 1]"
                }
                lappend made [gridpatch::edit::strap $net [dict get $options -layer] [dict get $options -rect] -role $role]
            } else {
                set verdict [gridpatch::rules::via $net [dict get $options -cut] [dict get $options -rect] [dict get $options -array]]
                if {[lindex $verdict 0] ne "legal"} {
                    error "line $number is refused: [lindex $verdict 1]"
                }
                lappend made [gridpatch::edit::via $net [dict get $options -cut] [dict get $options -rect] [dict get $options -array]]
            }
        }

        # Connectivity and the trailer
        set end_check [gridpatch::connect::check $nets $sources]
        if {[llength [dict get $end_check shorts]] > [llength [dict get $start_check shorts]]} {
            error "the list makes a short ([llength [dict get $end_check shorts]] against [llength [dict get $start_check shorts]])"
        }
        if {[llength [dict get $end_check opens]] > [llength [dict get $start_check opens]]} {
            error "the list leaves an open stub ([llength [dict get $end_check opens]] opens against [llength [dict get $start_check opens]])"
        }
        set after [gridpatch::changes::fingerprint]
        if {[dict get $trailer -count] != [llength $made]} {
            error "the trailer counts [dict get $trailer -count] shapes, the list holds [llength $made]"
        }
        if {[dict get $trailer -supply_shapes] != [dict get $after supply_shapes]
                || [dict get $trailer -supply_hash] ne [dict get $after supply]} {
            error "the supply shapes after replay differ from the trailer"
        }
    } on error {message} {
        foreach id [lreverse $made] {
            gridpatch::edit::undo $id
        }
        set restored [gridpatch::changes::fingerprint]
        if {$restored ne $before} {
            error "gridpatch::replay: $path: $message; taking the shapes back did not restore the design"
        }
        error "gridpatch::replay: $path: $message; the design is unchanged"
    }
    return [llength $made]
}
