# Protected paths and the port budgets' reference registers

namespace eval gridpatch::protect {
    # NET -> why, for every net that a load must not touch
    variable nets {}
    # Paths and nets protected, by corner and check
    variable counts {}
    # Sinks of each clock with a port budget: CLOCK -> {PIN NETS}, and the number of sinks below each of its nets
    variable trees {}
    variable below {}
}

proc gridpatch::protect::clear {} {
    variable nets
    variable counts
    variable trees
    variable below
    set nets [dict create]
    set counts [dict create]
    set trees [dict create]
    set below [dict create]
}

proc gridpatch::protect::add {net why} {
    variable nets
    if {$net ne "" && ![dict exists $nets $net]} {
        dict set nets $net $why
    }
}

# Inputs of the cells that drive a path's data pins, other than the path's own pins. The timer keeps the largest
# slew over a cell's inputs, so a load on any of them can set the slew that the path sees.
proc gridpatch::protect::side_nets {pins} {
    set own [dict create]
    foreach pin $pins {
        dict set own [get_full_name $pin] 1
    }
    set found {}
    foreach pin $pins {
        if {[sta::Pin_is_top_level_port $pin] || ![sta::Pin_is_driver $pin]} continue
        set instance [$pin instance]
        if {$instance eq "NULL" || $instance eq ""} continue
        set iterator [$instance pin_iterator]
        while {[$iterator has_next]} {
            set input [$iterator next]
            if {[sta::pin_direction $input] ni {input bidirect}} continue
            if {[dict exists $own [get_full_name $input]]} continue
            set net [gridpatch::repair::pin_net $input]
            if {$net ne "" && ![info exists gridpatch::index::clock_nets($net)]} { lappend found $net }
        }
        $iterator finish
    }
    lsort -unique $found
}

# Nets of the paths within BAND_PS of each corner's worst setup and worst hold slack, at most COUNT endpoints a
# corner and check, on the side that a load can hurt: for setup the data nets, their side inputs and the launch
# clock beyond the point it shares with the capture clock; for hold the capture clock beyond that point and the last
# data net, since a hold check's constraint rises with the data slew. The endpoints and slacks are the start judge's
# (START, dict CORNER RESULT), because the session's port budgets count from other reference registers. A port
# path counts from its clock's reference register, and both clock paths are protected whole.
proc gridpatch::protect::collect {band_ps count start} {
    variable nets
    variable counts
    clear
    set loaded $gridpatch::timing::corners
    foreach corner [lsort [dict keys $start]] {
        set result [dict get $start $corner]
        set references {}
        dict for {clock pins} [dict get $result references] {
            foreach pin $pins { lappend references {*}[gridpatch::repair::clock_path_nets $pin] }
        }
        set references [lsort -unique $references]
        set scenes [expr {$corner in $loaded ? [list $corner] : $loaded}]
        foreach check {setup hold} column {0 1} {
            set ends {}
            dict for {pin pair} [dict get $result endpoints] {
                set slack [lindex $pair $column]
                if {[string is double -strict $slack]} { lappend ends [list $pin $slack] }
            }
            if {![llength $ends]} continue
            set ends [lsort -real -index 1 [lsort -index 0 $ends]]
            set worst [lindex $ends 0 1]
            set paths 0
            set before [dict size $nets]
            foreach entry [lrange $ends 0 [expr {$count - 1}]] {
                lassign $entry endpoint slack
                if {$slack > $worst + $band_ps} break
                incr paths
                set why "$check path to $endpoint at [format %.3f $slack] ps ($corner)"
                set pin [gridpatch::repair::find_pin $endpoint]
                if {$pin eq ""} continue
                foreach scene $scenes {
                    set end [lindex [find_timing_paths -to $pin -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                        -scenes $scene -group_path_count 1] 0]
                    if {$end eq ""} continue
                    lassign [split_path $end] data launch capture
                    # A port budget counts from its reference register's arrival, and no common path is removed
                    # between that register and the other end, so both clock paths are protected whole
                    set port [expr {([llength $data] && [sta::Pin_is_top_level_port [lindex $data end]])
                        || [sta::Pin_is_top_level_port [$end pin]]}]
                    if {$port} {
                        foreach net [lsort -unique [concat $references $launch $capture]] {
                            add $net "clock of the $why, a port path"
                        }
                        set launch {}
                        set capture {}
                    }
                    if {$check eq "setup"} {
                        foreach net [lsort -unique [lmap item $data { gridpatch::repair::pin_net $item }]] { add $net $why }
                        foreach net [side_nets $data] { add $net "side input of the $why" }
                        foreach net $launch {
                            if {$net ni $capture} { add $net "launch clock of the $why" }
                        }
                    } else {
                        foreach net $capture {
                            if {$net ni $launch} { add $net "capture clock of the $why" }
                        }
                        add [gridpatch::repair::pin_net [$end pin]] "last data net of the $why"
                    }
                }
            }
            dict set counts $corner $check [list $paths [expr {[dict size $nets] - $before}] $worst]
        }
    }
    return $nets
}

# Data pins, launch clock nets, capture clock nets and the clock nets where the two part, of a path end. The two
# clock paths share every net up to the one whose loads take them apart.
proc gridpatch::protect::split_path {end} {
    set data {}
    set launch {}
    set register ""
    foreach pin [[$end path] pins] {
        if {$register eq "" && [gridpatch::repair::register_clock $pin]} {
            set register [get_full_name $pin]
        }
        if {$register eq ""} {
            lappend data $pin
        } else {
            lappend launch $pin
        }
    }
    if {$register ne ""} {
        lappend launch {*}[gridpatch::repair::clock_path_pins $register]
    }
    set capture {}
    set clock [$end target_clk_path]
    if {$clock ne "NULL" && $clock ne ""} {
        set capture [$clock pins]
    }
    set launch_loads [net_loads $launch]
    set capture_loads [net_loads $capture]
    set parting {}
    dict for {net loads} $launch_loads {
        if {[dict exists $capture_loads $net] && [lsort -unique [dict get $capture_loads $net]] ne [lsort -unique $loads]} {
            lappend parting $net
        }
    }
    list $data [lsort [dict keys $launch_loads]] [lsort [dict keys $capture_loads]] [lsort $parting]
}

# dict NET {LOAD PIN ...} of the nets that a list of path pins runs through
proc gridpatch::protect::net_loads {pins} {
    set loads [dict create]
    foreach pin $pins {
        set net [gridpatch::repair::pin_net $pin]
        if {$net eq ""} continue
        if {![dict exists $loads $net]} { dict set loads $net {} }
        if {![sta::Pin_is_top_level_port $pin] && [sta::Pin_is_driver $pin]} continue
        dict lappend loads $net [get_full_name $pin]
    }
    return $loads
}

proc gridpatch::protect::counts_text {} {
    variable counts
    set parts {}
    dict for {corner checks} $counts {
        dict for {check entry} $checks {
            lassign $entry paths added worst
            lappend parts "$corner $check: $paths paths within the band of [format %.3f $worst] ps, $added nets"
        }
    }
    join $parts {; }
}

# The first protected net within coupling reach of a unit's shapes, on its own layer or under or over it, as
# {NET WHY}, or "" where none is
proc gridpatch::protect::hit {records {keep 1}} {
    variable nets
    if {![dict size $nets]} {
        return ""
    }
    foreach net [lsort [dict keys [gridpatch::repair::neighbours $records $keep 0]]] {
        if {[dict exists $nets $net]} {
            return [list $net [dict get $nets $net]]
        }
    }
    return ""
}

# Port budgets
#
# Sign-off's SDC takes the register nearest each clock's mean arrival as the reference of its port budgets, so a
# load anywhere on that clock's tree moves the mean and can make another register the nearest. The start's judge
# gives each register's arrival, the mean and the reference at every corner.

# Sinks of CLOCK at the start and the clock nets on each one's path, and how many sinks lie below each net
proc gridpatch::protect::tree {clock pins} {
    variable trees
    variable below
    if {[dict exists $trees $clock]} {
        return [dict get $trees $clock]
    }
    set paths [dict create]
    set counts [dict create]
    foreach pin $pins {
        set path [gridpatch::repair::clock_path_nets $pin]
        dict set paths $pin $path
        foreach net $path { dict incr counts $net }
    }
    dict set trees $clock $paths
    dict set below $clock $counts
    return $paths
}

# Estimated arrival shift (ps) that a unit's loads give each clock net it touches: the driver's resistance times
# the added capacitance
proc gridpatch::protect::net_shifts {loads} {
    set shifts [dict create]
    dict for {net femtofarads} $loads {
        if {![info exists gridpatch::index::clock_nets($net)]} continue
        set resistance [dict get [gridpatch::timing::net $net] resistance]
        dict set shifts $net [expr {$resistance * $femtofarads}]
    }
    return $shifts
}

# The references of the start's judge at each corner, with the mean, each register's mid arrival and the nearest
# other registers: dict CORNER {CLOCK {mean M reference PIN arrivals {PIN PS} nearest {PIN ...}}}
proc gridpatch::protect::references {start {nearest 8}} {
    set result [dict create]
    dict for {corner entry} $start {
        if {![dict exists $entry references] || ![dict exists $entry windows]} continue
        dict for {clock pins} [dict get $entry references] {
            if {![dict exists $entry windows $clock] || ![dict exists $entry arrivals $clock]} continue
            set mean [dict get $entry windows $clock mean]
            set reference [lindex $pins 0]
            set arrivals [dict create]
            dict for {pin pair} [dict get $entry arrivals $clock] {
                dict set arrivals $pin [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
            }
            if {![dict exists $arrivals $reference]} continue
            set others {}
            dict for {pin time} $arrivals {
                if {$pin ne $reference} { lappend others [list $pin [expr {abs($time - $mean)}]] }
            }
            set others [lmap entry [lrange [lsort -real -index 1 $others] 0 [expr {$nearest - 1}]] { lindex $entry 0 }]
            dict set result $corner $clock [dict create mean $mean reference $reference arrivals $arrivals nearest $others]
        }
    }
    return $result
}

# Whether the units' estimated shifts make another register nearer the mean than the reference at some corner,
# and each unit's share of the move. UNITS is a list of load dicts. Returns {FLIPS SHARES}: FLIPS a list of
# {CORNER CLOCK OLD NEW}, SHARES one figure (ps) a unit.
proc gridpatch::protect::predict {references units} {
    variable below
    set flips {}
    set shares [lrepeat [llength $units] 0.0]
    set unit_shifts [lmap loads $units { net_shifts $loads }]
    dict for {corner clocks} $references {
        dict for {clock entry} $clocks {
            set paths [tree $clock [dict keys [dict get $entry arrivals]]]
            set counts [dict get $below $clock]
            set sinks [dict size [dict get $entry arrivals]]
            set watched [concat [list [dict get $entry reference]] [dict get $entry nearest]]
            set mean_shift 0.0
            set moved [dict create]
            for {set index 0} {$index < [llength $units]} {incr index} {
                set share 0.0
                dict for {net shift} [lindex $unit_shifts $index] {
                    if {![dict exists $counts $net]} continue
                    set part [expr {$shift * [dict get $counts $net] / double($sinks)}]
                    set mean_shift [expr {$mean_shift + $part}]
                    set share [expr {$share + $part}]
                    foreach pin $watched {
                        if {$net in [dict get $paths $pin]} {
                            dict set moved $pin [expr {([dict exists $moved $pin] ? [dict get $moved $pin] : 0.0) + $shift}]
                            set share [expr {$share + $shift}]
                        }
                    }
                }
                lset shares $index [expr {[lindex $shares $index] + $share}]
            }
            set mean [expr {[dict get $entry mean] + $mean_shift}]
            set best ""
            set best_off 0.0
            foreach pin $watched {
                set time [expr {[dict get $entry arrivals $pin] + ([dict exists $moved $pin] ? [dict get $moved $pin] : 0.0)}]
                set off [expr {abs($time - $mean)}]
                if {$best eq "" || $off < $best_off - 1e-9 || (abs($off - $best_off) <= 1e-9 && $pin < $best)} {
                    set best $pin
                    set best_off $off
                }
            }
            if {$best ne [dict get $entry reference]} {
                lappend flips [list $corner $clock [dict get $entry reference] $best]
            }
        }
    }
    list $flips $shares
}
