# Connectivity of the rails from geometry, and the short tracer

namespace eval gridpatch::connect {
    # A check made ahead of time, with the state of the shapes it saw
    variable ahead {}
}

# Conducting records joined to RECORD: touching on its own layer, overlapping on the layers above and below
proc gridpatch::connect::neighbours {record} {
    upvar #0 gridpatch::index::records records
    lassign $record id layer xlo ylo xhi yhi
    set result {}
    foreach other [gridpatch::index::query_ids $layer $xlo $ylo $xhi $yhi c] {
        if {$other != $id} {
            lappend result $other
        }
    }
    foreach next [gridpatch::tech::neighbours $layer] {
        foreach other [gridpatch::index::query_ids $next $xlo $ylo $xhi $yhi c] {
            lassign $records($other) - - a b c d
            if {$a < $xhi && $c > $xlo && $b < $yhi && $d > $ylo} {
                lappend result $other
            }
        }
    }
    return $result
}

proc gridpatch::connect::touches_rail {id nets} {
    upvar #0 gridpatch::index::records records
    foreach other [neighbours $records($id)] {
        if {[lindex $records($other) 7] in $nets} {
            return 1
        }
    }
    return 0
}

# Feed points in DBU: {NET {{LAYER X Y} ...}}; a net without any is fed at its block pins
proc gridpatch::connect::feed_records {nets sources} {
    set feeds {}
    foreach net $nets {
        set points {}
        if {[dict exists $sources $net]} {
            set points [dict get $sources $net]
        }
        if {[llength $points]} {
            foreach point $points {
                lassign $point layer x y
                if {![gridpatch::tech::exists $layer]} {
                    error "gridpatch: feed point of $net on unknown layer $layer"
                }
                foreach record [gridpatch::index::query $layer $x $y $x $y c] {
                    if {[lindex $record 7] eq $net && [gridpatch::index::conducts $record]} {
                        dict lappend feeds $net [lindex $record 0]
                    }
                }
            }
        } else {
            foreach id [gridpatch::index::ids] {
                set record [gridpatch::index::get $id]
                if {[lindex $record 6] eq "pin" && [lindex $record 7] eq $net && [string match port:* [lindex $record 8]]} {
                    dict lappend feeds $net $id
                }
            }
        }
    }
    return $feeds
}

# Components, shorts and opens of the rails. A check made ahead on the same shapes stands for it.
proc gridpatch::connect::check {nets sources} {
    variable ahead
    set made $ahead
    set ahead {}
    if {[dict exists $made key] && [dict get $made key] eq [state $nets $sources]} {
        return [dict get $made result]
    }
    components $nets $sources
}

# The check made now, kept for the next call of check while the shapes stay as they are
proc gridpatch::connect::check_ahead {nets sources} {
    variable ahead
    set ahead {}
    set result [components $nets $sources]
    set ahead [dict create key [state $nets $sources] result $result]
    return $result
}

# What a check depends on besides the stock shapes: the rails, the feed points, the index's origins and every
# tool shape with its id, since an undo renumbers the shapes after it
proc gridpatch::connect::state {nets sources} {
    list $nets $sources $gridpatch::index::options [gridpatch::index::count] \
        [lmap id [gridpatch::edit::live] { list $id [gridpatch::edit::shape $id] }]
}

proc gridpatch::connect::components {nets sources} {
    # Seeds: every rail shape and rail pin
    set seeds {}
    foreach id [gridpatch::index::ids] {
        set record [gridpatch::index::get $id]
        if {[lindex $record 7] in $nets && [lindex $record 6] in {supply tool pin}} {
            lappend seeds $id
        }
    }

    # Components by breadth-first search over rail shapes and the shapes touching them
    #
    # A foreign shape joins the component it touches but is not followed
    # further, except to a rail shape or to another foreign shape that also
    # touches a rail, so a shorted signal net is not flooded shape by shape.
    upvar #0 gridpatch::index::records records
    array set component {}
    set members {}
    set count 0
    foreach seed $seeds {
        if {[info exists component($seed)]} {
            continue
        }
        incr count
        set component($seed) $count
        set queue [list $seed]
        set list {}
        while {[llength $queue]} {
            set next {}
            foreach id $queue {
                lappend list $id
                set rail [expr {[lindex $records($id) 7] in $nets}]
                foreach other [neighbours $records($id)] {
                    if {[info exists component($other)]} {
                        continue
                    }
                    if {!$rail && [lindex $records($other) 7] ni $nets && ![touches_rail $other $nets]} {
                        continue
                    }
                    set component($other) $count
                    lappend next $other
                }
            }
            set queue $next
        }
        dict set members $count [lsort -integer $list]
    }

    # Labels: owning nets, and instances whose obstruction a rail shape enters
    set shorts {}
    set opens {}
    set summary {}
    set feeds [feed_records $nets $sources]
    set fed {}
    dict for {net ids} $feeds {
        foreach id $ids {
            dict set fed $component($id),$net 1
        }
    }
    foreach net $nets {
        dict set summary $net [dict create shapes 0 components 0]
    }
    dict for {number ids} $members {
        set labels {}
        set instances {}
        set rails {}
        set first_pin -
        set box {}
        foreach id $ids {
            lassign [gridpatch::index::get $id] - layer xlo ylo xhi yhi kind owner origin
            dict set labels $owner 1
            if {$owner in $nets} {
                dict set rails $owner 1
                dict set summary $owner shapes [expr {[dict get $summary $owner shapes] + 1}]
                if {$kind eq "pin" && $first_pin eq "-" && [string match pin:* $origin]} {
                    set first_pin [string range $origin 4 end]
                }
                if {$box eq {}} {
                    set box [list $xlo $ylo $xhi $yhi]
                } else {
                    lassign $box a b c d
                    set box [list [expr {min($a, $xlo)}] [expr {min($b, $ylo)}] [expr {max($c, $xhi)}] [expr {max($d, $yhi)}]]
                }
                if {$kind in {supply tool}} {
                    foreach other [gridpatch::index::query $layer $xlo $ylo $xhi $yhi n] {
                        lassign $other - - a b c d other_kind other_owner
                        if {$other_kind eq "obstruction" && $a < $xhi && $c > $xlo && $b < $yhi && $d > $ylo} {
                            dict set instances $other_owner [lindex $other 0]
                        }
                    }
                }
            }
        }
        foreach net [dict keys $rails] {
            dict set summary $net components [expr {[dict get $summary $net components] + 1}]
        }
        set label_list [concat [lsort [dict keys $labels]] [lsort [dict keys $instances]]]
        if {[llength $label_list] > 1} {
            set chains [short_chains $ids $nets [lsort [dict keys $labels]] $instances]
            lappend shorts [dict create component $number \
                nets [lsort [dict keys $labels]] instances [lsort [dict keys $instances]] chains $chains]
        }
        foreach net [lsort [dict keys $rails]] {
            if {![dict exists $fed $number,$net]} {
                set shapes 0
                foreach id $ids {
                    if {[lindex [gridpatch::index::get $id] 7] eq $net} {
                        incr shapes
                    }
                }
                lappend opens [dict create net $net component $number shapes $shapes bbox $box first_pin $first_pin]
            }
        }
    }
    dict create shorts $shorts opens $opens components $count nets $summary
}

# Chains inside a shorted component
#
# One breadth-first search from every shape of the first rail reaches each
# other label at its nearest shape, so the chains cost one pass over the
# component however many nets it has merged.

proc gridpatch::connect::short_chains {ids nets owners instances} {
    set first ""
    foreach net $nets {
        if {$net in $owners} {
            set first $net
            break
        }
    }
    if {$first eq ""} {
        set first [lindex $owners 0]
    }
    set by_owner {}
    foreach id $ids {
        dict lappend by_owner [lindex [gridpatch::index::get $id] 7] $id
    }
    set targets {}
    foreach owner $owners {
        if {$owner ne $first} {
            foreach id [dict get $by_owner $owner] {
                dict set targets $id $owner
            }
        }
    }
    dict for {instance obstruction} $instances {
        # A rail shape inside the obstruction ends the chain, then the obstruction itself
        lassign [gridpatch::index::get $obstruction] - layer a b c d
        foreach id $ids {
            lassign [gridpatch::index::get $id] - other_layer xlo ylo xhi yhi kind owner
            if {$other_layer eq $layer && $owner in $nets && $kind in {supply tool} && $a < $xhi && $c > $xlo && $b < $yhi && $d > $ylo} {
                dict lappend targets $id $instance
            }
        }
    }

    set reached [search_all [dict get $by_owner $first] [dict keys $targets] $ids]
    set chains {}
    foreach owner $owners {
        if {$owner eq $first} {
            continue
        }
        lappend chains [list $owner [chain_to $reached $owner $targets {}]]
    }
    dict for {instance obstruction} $instances {
        lappend chains [list $instance [chain_to $reached $instance $targets $obstruction]]
    }
    return $chains
}

# The chain to the first-reached shape carrying LABEL
proc gridpatch::connect::chain_to {reached label targets tail} {
    lassign $reached order parents
    foreach id $order {
        if {[dict exists $targets $id] && $label in [dict get $targets $id]} {
            set chain {}
            for {set at $id} {$at ne ""} {set at [dict get $parents $at]} {
                lappend chain $at
            }
            set chain [lreverse $chain]
            if {$tail ne ""} {
                lappend chain $tail
            }
            return $chain
        }
    }
    return [expr {$tail ne "" ? [list $tail] : {}}]
}

# Breadth-first search from FROM until every one of TARGETS is reached,
# inside the shapes WITHIN: {ORDER PARENTS} with the targets in the order
# reached and each shape's parent
proc gridpatch::connect::search_all {from targets within} {
    array set parent {}
    array set wanted {}
    array set inside {}
    foreach id $within {
        set inside($id) 1
    }
    foreach id $targets {
        set wanted($id) 1
    }
    set left [array size wanted]
    set order {}
    set queue {}
    foreach id [lsort -integer -unique $from] {
        set parent($id) ""
        lappend queue $id
    }
    while {[llength $queue] && $left > 0} {
        set next {}
        foreach id $queue {
            if {[info exists wanted($id)]} {
                lappend order $id
                incr left -1
                if {$left == 0} {
                    break
                }
            }
            foreach other [lsort -integer [neighbours [gridpatch::index::get $id]]] {
                if {![info exists parent($other)] && [info exists inside($other)]} {
                    set parent($other) $id
                    lappend next $other
                }
            }
        }
        set queue $next
    }
    set parents {}
    foreach id $order {
        for {set at $id} {$at ne "" && ![dict exists $parents $at]} {set at $parent($at)} {
            dict set parents $at $parent($at)
        }
    }
    list $order $parents
}

# Breadth-first search over conducting shapes: the chain with the fewest shapes from any of FROM to any of TO
proc gridpatch::connect::search {from to} {
    array set parent {}
    array set target {}
    foreach id $to {
        set target($id) 1
    }
    set queue {}
    foreach id [lsort -integer -unique $from] {
        set parent($id) ""
        lappend queue $id
    }
    set found ""
    while {[llength $queue] && $found eq ""} {
        set next {}
        foreach id $queue {
            if {[info exists target($id)]} {
                set found $id
                break
            }
            foreach other [lsort -integer [neighbours [gridpatch::index::get $id]]] {
                if {![info exists parent($other)]} {
                    set parent($other) $id
                    lappend next $other
                }
            }
        }
        set queue $next
    }
    if {$found eq ""} {
        return {}
    }
    set chain {}
    for {set id $found} {$id ne ""} {set id $parent($id)} {
        lappend chain $id
    }
    lreverse $chain
}

# Start or end of a trace: {LAYER X Y} in um, {INSTANCE PIN} or {PORT}
proc gridpatch::connect::end_records {end nets} {
    set ids {}
    if {[llength $end] == 3} {
        lassign $end layer x y
        if {![gridpatch::tech::exists $layer]} {
            error "gridpatch::trace: unknown layer $layer"
        }
        set x [gridpatch::tech::um2dbu $x]
        set y [gridpatch::tech::um2dbu $y]
        set preferred {}
        foreach record [gridpatch::index::query $layer $x $y $x $y c] {
            if {[gridpatch::index::conducts $record]} {
                lappend ids [lindex $record 0]
                if {[lindex $record 7] in $nets} {
                    lappend preferred [lindex $record 0]
                }
            }
        }
        if {[llength $preferred]} {
            set ids $preferred
        }
    } elseif {[llength $end] == 2 || [llength $end] == 1} {
        set origin [expr {[llength $end] == 2 ? "pin:[join $end /]" : "port:[lindex $end 0]"}]
        foreach id [gridpatch::index::ids] {
            if {[lindex [gridpatch::index::get $id] 8] eq $origin} {
                lappend ids $id
            }
        }
    } else {
        error "gridpatch::trace: an end is {LAYER X Y}, {INSTANCE PIN} or {PORT}, not {$end}"
    }
    if {![llength $ids]} {
        error "gridpatch::trace: no conducting shape at {$end}"
    }
    return $ids
}

# Chain text, one shape a line, marking where the owning net changes
proc gridpatch::connect::format_chain {chain} {
    set lines [list [format "%4s  %-10s %-40s %-12s %-11s %s" step layer "xlo ylo xhi yhi (um)" net kind origin]]
    set previous ""
    set step 0
    foreach id $chain {
        incr step
        lassign [gridpatch::index::get $id] - layer xlo ylo xhi yhi kind owner origin
        set rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list $xlo $ylo $xhi $yhi] {gridpatch::tech::dbu2um $value}]]
        set line [format "%4d  %-10s %-40s %-12s %-11s %s" $step $layer $rect $owner $kind $origin]
        if {$previous ne "" && $owner ne $previous} {
            append line "  <- net changes"
        }
        set previous $owner
        lappend lines $line
    }
    join $lines "\n"
}

# The shape of a chain where the owner first differs from the first shape's
proc gridpatch::connect::changed_at {chain} {
    set first ""
    foreach id $chain {
        set owner [lindex [gridpatch::index::get $id] 7]
        if {$first eq ""} {
            set first $owner
        } elseif {$owner ne $first} {
            return [gridpatch::index::get $id]
        }
    }
    return {}
}

# Of the two shapes where the owner changes, the one that no stock source explains
proc gridpatch::connect::suspect {chain} {
    set previous {}
    foreach id $chain {
        set record [gridpatch::index::get $id]
        if {$previous ne {} && [lindex $record 7] ne [lindex $previous 7]} {
            foreach candidate [list $previous $record] {
                if {[lindex $candidate 8] eq "hand" || [string match list:* [lindex $candidate 8]]} {
                    return $candidate
                }
            }
            return {}
        }
        set previous $record
    }
    return {}
}

proc gridpatch::connect::um_rect {rect} {
    format "%.3f %.3f %.3f %.3f" {*}[lmap value $rect {gridpatch::tech::dbu2um $value}]
}

# rails.rpt, shorts.tsv and opens.tsv of a check
proc gridpatch::connect::write_report {result nets dir {notes {}}} {
    file mkdir $dir
    set report [open [file join $dir rails.rpt] w]
    set shorts [open [file join $dir shorts.tsv] w]
    set opens [open [file join $dir opens.tsv] w]
    try {
        puts $shorts [join {component nets instances chain_length changed_at_layer changed_at_rect changed_at_origin} "\t"]
        puts $opens [join {net component shapes xlo ylo xhi yhi first_pin} "\t"]

        puts $report "Rail connectivity of [[ord::get_db_block] getName]"
        if {![llength $notes] && !$gridpatch::index::stock_known} {
            set notes [list "no reference database was given, so supply shapes that no change list explains read as grid, and hand edits cannot be told from the stock grid"]
        }
        foreach note $notes {
            puts $report "Note: $note"
        }
        puts $report ""
        puts $report [format "%-10s %10s %11s %7s %6s" rail shapes components shorts opens]
        foreach net $nets {
            set short_count 0
            foreach short [dict get $result shorts] {
                if {$net in [dict get $short nets]} {
                    incr short_count
                }
            }
            set open_count 0
            foreach open [dict get $result opens] {
                if {[dict get $open net] eq $net} {
                    incr open_count
                }
            }
            puts $report [format "%-10s %10d %11d %7d %6d" $net [dict get $result nets $net shapes] \
                [dict get $result nets $net components] $short_count $open_count]
        }

        foreach short [dict get $result shorts] {
            puts $report ""
            puts $report "Short in component [dict get $short component]: nets [join [dict get $short nets] {, }]"
            if {[llength [dict get $short instances]]} {
                puts $report "Rail metal inside the obstruction of [join [dict get $short instances] {, }]"
            }
            foreach pair [dict get $short chains] {
                lassign $pair label chain
                puts $report ""
                puts $report "Chain to $label:"
                puts $report [format_chain $chain]
                set suspect [suspect $chain]
                if {$suspect ne {}} {
                    puts $report "Suspect: [gridpatch::rules::describe $suspect]"
                }
                set changed [changed_at $chain]
                if {$changed eq {}} {
                    set changed [gridpatch::index::get [lindex $chain end]]
                }
                lassign $changed - layer xlo ylo xhi yhi - - origin
                puts $shorts [join [list [dict get $short component] [join [dict get $short nets] ,] \
                    [join [dict get $short instances] ,] [llength $chain] $layer [um_rect [list $xlo $ylo $xhi $yhi]] $origin] "\t"]
            }
        }
        foreach open [dict get $result opens] {
            puts $report ""
            puts $report "Open: [dict get $open shapes] shapes of [dict get $open net] in component [dict get $open component] reach no feed point ([um_rect [dict get $open bbox]] um, first pin [dict get $open first_pin])"
            puts $opens [join [list [dict get $open net] [dict get $open component] [dict get $open shapes] \
                {*}[split [um_rect [dict get $open bbox]]] [dict get $open first_pin]] "\t"]
        }
    } finally {
        close $report
        close $shorts
        close $opens
    }
}

# Feed points of the sign-off configuration, in DBU
proc gridpatch::connect::read_sources {path} {
    set sources {}
    dict for {net points} [gridpatch::inputs::read_sources $path] {
        set converted {}
        foreach point $points {
            lassign $point layer x y
            lappend converted [list $layer [gridpatch::tech::um2dbu $x] [gridpatch::tech::um2dbu $y]]
        }
        dict set sources $net $converted
    }
    return $sources
}

proc gridpatch::check_rails {args} {
    set options [parse_options gridpatch::check_rails $args {-nets -sources -out -reference -changes} {-nets -sources -out}]
    prepare "" {*}[origin_options $options]
    set nets [dict get $options -nets]
    foreach net $nets {
        if {[[ord::get_db_block] findNet $net] eq "NULL"} {
            error "gridpatch::check_rails: no net $net in the design"
        }
    }
    set sources [gridpatch::connect::read_sources [dict get $options -sources]]
    set result [gridpatch::connect::check $nets $sources]
    gridpatch::connect::write_report $result $nets [dict get $options -out] [origin_notes $options]
    expr {[llength [dict get $result shorts]] + [llength [dict get $result opens]]}
}

proc gridpatch::trace {args} {
    set options [parse_options gridpatch::trace $args {-from -to -nets -reference -changes} {-from -to}]
    prepare "" {*}[origin_options $options]
    set nets [expr {[dict exists $options -nets] ? [dict get $options -nets] : [gridpatch::kit::rails]}]
    set from [gridpatch::connect::end_records [dict get $options -from] $nets]
    set to [gridpatch::connect::end_records [dict get $options -to] $nets]
    set chain [gridpatch::connect::search $from $to]
    if {![llength $chain]} {
        puts "No conducting path from {[dict get $options -from]} to {[dict get $options -to]}"
        return {}
    }
    foreach note [origin_notes $options] {
        puts "Note: $note"
    }
    puts [gridpatch::connect::format_chain $chain]
    set records {}
    foreach id $chain {
        lappend records [gridpatch::index::get $id]
    }
    return $records
}
