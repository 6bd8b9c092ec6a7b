# Timing judge: one fresh timing session per corner, set up as sign-off's, and the verdict of a round

namespace eval gridpatch::judge {
    # Threads of each session; empty shares the machine's processors between the corners
    variable threads ""
    variable figure_keys {setup_worst_ps setup_tns_ps hold_worst_ps hold_tns_ps}
}

proc gridpatch::judge::processors {} {
    if {[catch {exec nproc} count] || ![string is integer -strict $count]} {
        return 1
    }
    return $count
}

# Starts one session per corner of VIEWS, side by side, on ODB with the corner's SPEF from SPEFS
# TRACE, {CHECK PIN} each, asks every session for the full report of the worst path into each pin.
# With READY the SPEFs may still be in the making: each session reads its libraries and the database, and waits
# until release names the word go.
proc gridpatch::judge::spawn {views odb spefs work tag {trace {}} {ready 0}} {
    variable threads
    file mkdir $work
    set corners [dict keys [dict get $views corners]]
    if {![llength $corners]} {
        error "gridpatch: the views hold no corner to judge"
    }
    if {![file readable $odb]} {
        error "gridpatch: the judge cannot read the database $odb"
    }
    set count $threads
    if {$count eq ""} {
        set count [expr {max(1, [processors] / [llength $corners])}]
    }

    # Every driver is written before the first session starts, so that a bad input leaves nothing running
    set commands {}
    set sessions {}
    set word ""
    if {$ready} {
        set word [file normalize [file join $work $tag.ready]]
        file delete -force $word
    }
    foreach corner $corners {
        if {![dict exists $spefs $corner]} {
            error "gridpatch: no SPEF was given for the corner $corner"
        }
        set entry [dict get $views corners $corner]
        set role [expr {[dict exists $entry role] ? [dict get $entry role] : [default_role $corner]}]
        set spef [file normalize [dict get $spefs $corner]]
        if {!$ready && ![file readable $spef]} {
            error "gridpatch: the judge cannot read the SPEF $spef of $corner"
        }
        set base [file join $work $tag.$corner]
        file delete -force $base.tsv
        set driver [open $base.run.tcl w]
        puts $driver "namespace eval ::judge {}"
        foreach {name value} [list \
                corner $corner role $role odb [file normalize $odb] spef $spef \
                libs [unique_files [dict get $entry liberty]] sdc [file normalize [dict get $views sdc]] \
                out [file normalize $base.tsv] trace $trace ready $word] {
            puts $driver [list set ::judge::$name $value]
        }
        puts $driver [session_wrapper [session_script]]
        close $driver
        lappend commands $corner [list openroad -exit -no_init -threads $count [file normalize $base.run.tcl]]
        dict set sessions $corner [dict create tsv $base.tsv log $base.log role $role]
    }
    dict for {corner command} $commands {
        dict set sessions $corner job [gridpatch::solver::spawn $command [dict get $sessions $corner log]]
    }
    dict create sessions $sessions started [clock milliseconds] ready $word
}

# Lets waiting sessions go on (go) or stop (any other word). The word is renamed into place, so that a session
# never reads it half written.
proc gridpatch::judge::release {handle word} {
    set path [expr {[dict exists $handle ready] ? [dict get $handle ready] : ""}]
    if {$path eq "" || [file exists $path]} {
        return
    }
    set channel [open $path.part w]
    puts $channel $word
    close $channel
    file rename -force $path.part $path
}

# Waits for every session and reads its file: dict CORNER RESULT
proc gridpatch::judge::finish {handle} {
    release $handle go
    set sessions [dict get $handle sessions]
    set jobs [dict create]
    dict for {corner session} $sessions {
        dict set jobs [dict get $session job] $corner
    }
    set failed [gridpatch::solver::wait_all [dict keys $jobs]]
    foreach job $failed {
        set corner [dict get $jobs $job]
        error "gridpatch: the timing judge's session for $corner failed; see [dict get $sessions $corner log]"
    }
    set results [dict create]
    dict for {corner session} $sessions {
        if {[catch {read_file [dict get $session tsv]} result]} {
            error "gridpatch: the timing judge's session for $corner gave no result ($result); see [dict get $session log]"
        }
        if {[dict get $result role] ne [dict get $session role]} {
            error "gridpatch: [dict get $session tsv] was timed as [dict get $result role], not [dict get $session role]"
        }
        dict set results $corner $result
    }
    return $results
}

proc gridpatch::judge::default_role {corner} {
    if {[string match slow* $corner]} {
        return slow
    }
    if {[string match fast* $corner]} {
        return fast
    }
    return typical
}

# A file named twice, or by two links, is read once, at its first place
proc gridpatch::judge::unique_files {files} {
    set seen [dict create]
    set result {}
    foreach file $files {
        set real [file normalize $file]
        catch {
            while {[file type $real] eq "link"} {
                set real [file normalize [file join [file dirname $real] [file readlink $real]]]
            }
        }
        if {[dict exists $seen $real]} continue
        dict set seen $real 1
        lappend result [file normalize $file]
    }
    return $result
}

# Session file

proc gridpatch::judge::read_file {path} {
    variable figure_keys
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    set result [dict create role "" figures {} endpoints {} arrivals {} references {} limits {} clock_slew {} windows {} traces {}]
    set ended 0
    set number 0
    foreach line $lines {
        incr number
        if {$ended} {
            error "$path:$number: a line follows end"
        }
        set fields [split $line \t]
        set fields [lassign $fields kind]
        set count [llength $fields]
        switch -- $kind {
            role {
                expect $path $number $count 1
                dict set result role [lindex $fields 0]
            }
            figure {
                expect $path $number $count 2
                lassign $fields key value
                if {$key ni $figure_keys} {
                    error "$path:$number: unknown figure $key"
                }
                dict set result figures $key [number $path $number $value]
            }
            endpoint {
                expect $path $number $count 3
                lassign $fields pin setup hold
                dict set result endpoints $pin [list [number $path $number $setup 1] [number $path $number $hold 1]]
            }
            arrival {
                expect $path $number $count 4
                lassign $fields clock pin early late
                dict set result arrivals $clock $pin [list [number $path $number $early] [number $path $number $late]]
            }
            reference {
                expect $path $number $count 2
                lassign $fields clock pin
                set pins [expr {[dict exists $result references $clock] ? [dict get $result references $clock] : {}}]
                dict set result references $clock [linsert $pins end $pin]
            }
            limit {
                expect $path $number $count 4
                lassign $fields limit_kind pin limit value
                if {$limit_kind ni {slew capacitance fanout}} {
                    error "$path:$number: unknown limit $limit_kind"
                }
                dict set result limits $limit_kind $pin [list [number $path $number $limit] [number $path $number $value]]
            }
            clock_slew {
                expect $path $number $count 2
                lassign $fields pin slew
                dict set result clock_slew $pin [number $path $number $slew]
            }
            window {
                expect $path $number $count 5
                lassign $fields clock period mean pin off
                dict set result windows $clock [dict create period [number $path $number $period] \
                    mean [number $path $number $mean] pin $pin off [number $path $number $off]]
            }
            trace {
                expect $path $number $count 3
                lassign $fields check pin text
                set key "$check $pin"
                set lines [expr {[dict exists $result traces $key] ? [dict get $result traces $key] : {}}]
                dict set result traces $key [linsert $lines end $text]
            }
            end {
                expect $path $number $count 0
                set ended 1
            }
            default {
                error "$path:$number: cannot read the line \"$line\""
            }
        }
    }
    if {!$ended} {
        error "$path has no end line"
    }
    if {[dict get $result role] ni {slow fast typical}} {
        error "$path names no role"
    }
    foreach key $figure_keys {
        if {![dict exists $result figures $key]} {
            error "$path lacks the figure $key"
        }
    }
    return $result
}

proc gridpatch::judge::expect {path number count wanted} {
    if {$count != $wanted} {
        error "$path:$number: $wanted fields expected, $count found"
    }
}

proc gridpatch::judge::number {path number value {infinite 0}} {
    if {$infinite && $value eq "inf"} {
        return inf
    }
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        error "$path:$number: $value is no number"
    }
    return $value
}

proc gridpatch::judge::figures {result} {
    dict map {corner values} $result {
        dict get $values figures
    }
}

# Verdict

# Values are compared at the judge's 0.001 ps (0.001 fF for capacitance)
proc gridpatch::judge::below {value other} {
    expr {round($value * 1000) < round($other * 1000)}
}

proc gridpatch::judge::finding {kind corner subject before after text} {
    dict create kind $kind corner $corner subject $subject before $before after $after text $text
}

# The endpoint with the lowest slack on one side (0 setup, 1 hold)
proc gridpatch::judge::worst_endpoint {endpoints side} {
    set worst ""
    set lowest inf
    dict for {pin pair} $endpoints {
        set slack [lindex $pair $side]
        if {$slack eq "inf"} continue
        if {$lowest eq "inf" || $slack < $lowest} {
            set lowest $slack
            set worst $pin
        }
    }
    return $worst
}

proc gridpatch::judge::verdict {start now margin_ps kit} {
    foreach corner [dict keys $start] {
        if {![dict exists $now $corner]} {
            error "gridpatch: the round was not judged at $corner"
        }
    }
    set findings {}
    dict for {corner result} $now {
        if {![dict exists $start $corner]} {
            error "gridpatch: the start was not judged at $corner"
        }
        set before [dict get $start $corner]
        lappend findings {*}[figure_findings $corner $before $result]
        lappend findings {*}[endpoint_findings $corner $before $result $margin_ps]
        lappend findings {*}[limit_findings $corner $before $result]
        if {[dict get $result role] eq "typical"} {
            lappend findings {*}[clock_slew_findings $corner $before $result [dict get $kit clock_slew_limit_ps]]
        }
        lappend findings {*}[window_findings $corner $before $result [dict get $kit port_window]]
    }
    return $findings
}

# Worst setup, setup TNS and worst hold no lower than the start's
proc gridpatch::judge::figure_findings {corner start now} {
    set findings {}
    foreach {kind key side} {setup_worst setup_worst_ps 0 setup_tns setup_tns_ps 0 hold_worst hold_worst_ps 1} {
        set before [dict get $start figures $key]
        set after [dict get $now figures $key]
        if {[below $after $before]} {
            set subject [worst_endpoint [dict get $now endpoints] $side]
            lappend findings [finding $kind $corner $subject $before $after \
                "$corner: $key fell from $before to $after ps (worst endpoint $subject)"]
        }
    }
    return $findings
}

# An endpoint that met the margin at the start keeps it
proc gridpatch::judge::endpoint_findings {corner start now margin_ps} {
    set findings {}
    set endpoints [dict get $start endpoints]
    dict for {pin pair} [dict get $now endpoints] {
        if {![dict exists $endpoints $pin]} continue
        foreach kind {endpoint_setup endpoint_hold} side {0 1} word {setup hold} {
            set before [lindex [dict get $endpoints $pin] $side]
            set after [lindex $pair $side]
            if {$before eq "inf" || $after eq "inf"} continue
            if {![below $before $margin_ps] && [below $after $margin_ps]} {
                lappend findings [finding $kind $corner $pin $before $after \
                    "$corner: $word slack at $pin fell from $before to $after ps, below the margin of $margin_ps ps"]
            }
        }
    }
    return $findings
}

# A pin over a limit is over it by no more than at the start, and a pin that met it still does
proc gridpatch::judge::limit_findings {corner start now} {
    set findings {}
    dict for {kind pins} [dict get $now limits] {
        dict for {pin pair} $pins {
            lassign $pair limit value
            set excess [expr {$value - $limit}]
            if {[dict exists $start limits $kind $pin]} {
                lassign [dict get $start limits $kind $pin] limit_before value_before
                if {![below [expr {$value_before - $limit_before}] $excess]} continue
                set text "$corner: $kind at $pin is $value against $limit, over by more than the start's $value_before against $limit_before"
            } else {
                set value_before ""
                set text "$corner: $kind at $pin is $value, over its limit of $limit, which it met at the start"
            }
            lappend findings [finding $kind $corner $pin $value_before $value $text]
        }
    }
    return $findings
}

proc gridpatch::judge::clock_slew_findings {corner start now limit_ps} {
    set findings {}
    set slews [dict get $start clock_slew]
    dict for {pin slew} [dict get $now clock_slew] {
        if {![below $limit_ps $slew]} continue
        set before [expr {[dict exists $slews $pin] ? [dict get $slews $pin] : ""}]
        if {$before ne "" && ![below $limit_ps $before]} {
            set text "$corner: clock slew at $pin rose from $before to $slew ps, over the limit of $limit_ps ps"
        } elseif {$before eq "" || [below $before $slew]} {
            set text "$corner: clock slew at $pin is $slew ps, over the limit of $limit_ps ps and further than the start's [expr {$before eq "" ? "none" : "$before ps"}]"
        } else {
            continue
        }
        lappend findings [finding clock_slew $corner $pin $before $slew $text]
    }
    return $findings
}

# The port register furthest from its clock's mean arrival stays within the window, or gets no further
proc gridpatch::judge::window_findings {corner start now window} {
    lassign $window share floor_ps
    set findings {}
    dict for {clock values} [dict get $now windows] {
        set bar [expr {max($share * [dict get $values period], $floor_ps)}]
        set after [dict get $values off]
        if {![below $bar $after]} continue
        set before ""
        if {[dict exists $start windows $clock]} {
            set before [dict get $start windows $clock off]
            if {![below $bar $before] || [below $before $after]} {
                lappend findings [finding port_window $corner $clock $before $after \
                    "$corner: port register [dict get $values pin] of $clock lies $after ps from the mean arrival, past the window of [format %.3f $bar] ps (start $before ps)"]
            }
            continue
        }
        lappend findings [finding port_window $corner $clock $before $after \
            "$corner: port register [dict get $values pin] of $clock lies $after ps from the mean arrival, past the window of [format %.3f $bar] ps"]
    }
    return $findings
}

# Port budget references that changed, and clock arrivals that moved, between two judged layouts
proc gridpatch::judge::moves {start now} {
    set references {}
    set arrivals [dict create]
    dict for {corner result} $now {
        if {![dict exists $start $corner]} continue
        set before [dict get $start $corner]
        dict for {clock pins} [dict get $result references] {
            set old [expr {[dict exists $before references $clock] ? [dict get $before references $clock] : {}}]
            if {[lsort $old] ne [lsort $pins]} {
                lappend references [list $corner $clock [join $old] [join $pins]]
            }
        }
        dict for {clock pins} [dict get $before references] {
            if {![dict exists $result references $clock]} {
                lappend references [list $corner $clock [join $pins] {}]
            }
        }

        # A pin on two clocks keeps the larger move
        set moved [dict create]
        dict for {clock pins} [dict get $result arrivals] {
            dict for {pin pair} $pins {
                if {![dict exists $before arrivals $clock $pin]} continue
                lassign [dict get $before arrivals $clock $pin] early0 late0
                lassign $pair early late
                set early_move [expr {(round($early * 1000) - round($early0 * 1000)) / 1000.0}]
                set late_move [expr {(round($late * 1000) - round($late0 * 1000)) / 1000.0}]
                if {$early_move == 0 && $late_move == 0} continue
                if {[dict exists $moved $pin]} {
                    lassign [dict get $moved $pin] early_kept late_kept
                    if {max(abs($early_kept), abs($late_kept)) >= max(abs($early_move), abs($late_move))} continue
                }
                dict set moved $pin [list $early_move $late_move]
            }
        }
        if {[dict size $moved]} {
            dict set arrivals $corner $moved
        }
    }
    dict create references $references arrivals $arrivals
}

# The session, run by openroad with the ::judge variables set ahead of it
proc gridpatch::judge::session_script {} {
    return {
namespace eval ::judge {
    variable channel [open $::judge::out w]

    proc emit {args} { puts $::judge::channel [join $args \t] }
    proc name {object} { sta::get_full_name $object }

    # Seconds to ps, through sign-off's ns at six places
    proc ps {seconds} {
        set value [format %.3f [expr {[format %.6f [expr {$seconds * 1e9}]] * 1000}]]
        if {$value == 0} { return 0.000 }
        return $value
    }

    # A session started before its extraction ended waits for the word, an hour at most
    proc wait_ready {} {
        set waited 0
        while {![file exists $::judge::ready]} {
            if {[incr waited 100] > 3600000} { error "no word came in $::judge::ready" }
            after 100
        }
        set channel [open $::judge::ready]
        set word [string trim [read $channel]]
        close $channel
        if {$word ne "go"} { error "the extraction that this session waits for did not end ($word)" }
    }

    proc collect {iterator} {
        set found {}
        while {[$iterator has_next]} { lappend found [$iterator next] }
        $iterator finish
        return $found
    }

    proc read_parasitics {} {
        set divider /
        set file [open $::judge::spef]
        while {[gets $file line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
        }
        close $file
        sta::set_path_divider $divider
        read_spef $::judge::spef
        sta::set_path_divider /
    }

    # The edge of a register's clock pin that launches or captures, or "" for none
    proc active_edge {vertex} {
        set active ""
        foreach edge [collect [$vertex out_edge_iterator]] {
            if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
            if {[sta::is_clock [$edge to_pin]]} { return "" }
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
        return $active
    }

    # {clock {seconds ...}}: clock arrivals of one edge at a pin, less the source edge's time
    proc latencies {vertex edge side} {
        set found {}
        foreach path [collect [$vertex path_iterator $edge $side]] {
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            dict lappend found $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        }
        return $found
    }

    proc macro_masters {} {
        set names {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] { if {[$master isBlock]} { dict set names [$master getName] 1 } }
        }
        return $names
    }

    proc on_macro {pin} {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        expr {[$master isBlock] || [$master isPad]}
    }

    proc paths {side args} { sta::find_timing_paths -path_delay $side -group_path_count 10000000 {*}$args }

    proc slacks {} {
        set endpoints {}
        foreach {side index} {max 0 min 1} {
            set worst ""
            foreach end [paths $side] {
                set pin [name [$end pin]]
                set slack [$end slack]
                # An infinite slack is a check that a path exception took away
                if {![string is double -strict $slack] || abs($slack) > 1e-3} continue
                if {![dict exists $endpoints $pin]} { dict set endpoints $pin {inf inf} }
                set kept [lindex [dict get $endpoints $pin] $index]
                if {$kept eq "inf" || $slack < $kept} { dict set endpoints $pin [lreplace [dict get $endpoints $pin] $index $index $slack] }
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "no $side path is timed" }
            set word [expr {$side eq "max" ? "setup" : "hold"}]
            emit figure ${word}_worst_ps [ps $worst]
            emit figure ${word}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
        }
        dict for {pin pair} $endpoints {
            emit endpoint $pin {*}[lmap slack $pair { if {$slack eq "inf"} { string cat inf } else { ps $slack } }]
        }
    }

    # Clock arrivals at the active edge of every register's clock pin; {clock {pin ps}} of the tree's sinks
    proc arrivals {} {
        set macros [macro_masters]
        set sinks {}
        foreach pin [sta::all_registers -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set edge [active_edge $vertex]
            if {$edge eq ""} continue
            set early [latencies $vertex $edge min]
            set late [latencies $vertex $edge max]
            foreach clock [lsort -unique [concat [dict keys $early] [dict keys $late]]] {
                set times {}
                foreach side [list $early $late] { if {[dict exists $side $clock]} { lappend times {*}[dict get $side $clock] } }
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                emit arrival $clock [name $pin] [ps $low] [ps $high]
                if {![dict exists $macros [[[$pin instance] cell] name]]} {
                    dict set sinks $clock [name $pin] [ps [expr {($low + $high) / 2}]]
                }
            }
        }
        return $sinks
    }

    # Registers that a port's path starts or ends at
    proc port_registers {} {
        set found {}
        set inputs {}
        foreach pin [collect [[sta::top_instance] pin_iterator]] {
            if {[sta::pin_direction $pin] in {input bidirect} && ![sta::is_clock_src $pin]} { lappend inputs $pin }
        }
        if {[llength $inputs]} {
            foreach end [paths max -from $inputs] {
                if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
                    dict set found [name [[$end target_clk_path] pin]] 1
                }
            }
        }
        set outputs {}
        foreach end [paths max] {
            if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} { lappend outputs [$end pin] }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set found [name $pin] 1 }
        }
        return $found
    }

    proc windows {sinks} {
        set registers [port_registers]
        dict for {clock pins} $sinks {
            set values [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            set furthest ""
            set off -1
            dict for {pin latency} $pins {
                if {![dict exists $registers $pin]} continue
                set distance [expr {abs($latency - $mean)}]
                if {$distance > $off} {
                    set off $distance
                    set furthest $pin
                }
            }
            if {$furthest eq ""} continue
            set period [ps [[sta::find_clock $clock] period]]
            emit window $clock $period [format %.3f $mean] $furthest [format %.3f $off]
        }
    }

    proc references {} {
        if {![array exists ::clock_arrival::chosen]} return
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            regexp {^([^,]*),(.*)$} $key -> clock pin
            emit reference $clock $pin
        }
    }

    # Pins over a slew (ps), capacitance (fF) or fanout limit, from the timer's own report
    proc limits {} {
        foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
            sta::redirect_string_begin
            report_check_types $option -violators -max_count 10000000 -no_line_splits -digits 6
            set text [sta::redirect_string_end]
            foreach line [split $text \n] {
                set line [string trim $line]
                if {$line eq "" || [regexp {^(max |Pin\s|-+$)} $line]} continue
                if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:-?[\d.]+\s*)?\(VIOLATED\)$} $line -> pin limit value]} {
                    if {$kind eq "slew"} {
                        set limit [ps [expr {$limit * 1e-9}]]
                        set value [ps [expr {$value * 1e-9}]]
                    }
                    emit limit $kind $pin $limit $value
                } else {
                    error "cannot read the $kind report: $line"
                }
            }
        }
    }

    proc clock_slews {} {
        foreach pin [sta::all_registers -clock_pins] {
            if {[on_macro $pin]} continue
            set vertex [lindex [$pin vertices] 0]
            if {![dict size [latencies $vertex rise max]]} continue
            set slews [lmap edge {rise fall} { format %.6f [expr {[$vertex slew $edge max] * 1e9}] }]
            emit clock_slew [name $pin] [format %.3f [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
        }
    }
}

# Libraries, database and parasitics
set ::judge::started [clock milliseconds]
suppress_message STA 1212
foreach lib $::judge::libs { read_liberty $lib }
read_db $::judge::odb
if {$::judge::ready ne ""} { ::judge::wait_ready }
::judge::read_parasitics
set ::clock_tree_built 1

# A latency on a pin is meant for the tree builder. Left in, it would make the clock ideal from there on.
rename ::sta::set_clock_latency_cmd ::judge::set_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { ::judge::set_clock_latency_cmd $clock $pin {*}$args }
}
# A load on a supply port crashes the timer, and 'get_ports *' holds them.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::judge::set_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} { ::judge::set_%s $port {*}$args }
    } $command]
}

# Constraints
foreach {name value} [list SIGNOFF_CORNER $::judge::corner SIGNOFF_ROLE $::judge::role SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
set ::judge::here [pwd]
cd [file dirname $::judge::sdc]
uplevel #0 [list source $::judge::sdc]
cd $::judge::here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The timer keeps each net's reduced model once the SDC has asked for an arrival, so the parasitics are read again.
::judge::read_parasitics

# Results, with reports in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
sta::worst_slack_cmd max
::judge::emit role $::judge::role
::judge::slacks
set ::judge::sinks [::judge::arrivals]
::judge::references
::judge::limits
if {$::judge::role eq "typical"} { ::judge::clock_slews }
::judge::windows $::judge::sinks
foreach ::judge::item $::judge::trace {
    lassign $::judge::item ::judge::check ::judge::pin
    sta::redirect_string_begin
    report_checks -path_delay [expr {$::judge::check eq "setup" ? "max" : "min"}] -to $::judge::pin \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 6
    foreach ::judge::line [split [sta::redirect_string_end] \n] {
        if {[string trim $::judge::line] ne ""} { ::judge::emit trace $::judge::check $::judge::pin [string map {\t " "} $::judge::line] }
    }
}
::judge::emit end
close $::judge::channel
set ::judge::peak unknown
catch {
    set ::judge::status [open /proc/self/status]
    regexp -line {^VmHWM:\s*(\d+)} [read $::judge::status] -> ::judge::peak
    close $::judge::status
}
puts "judge session: [expr {[clock milliseconds] - $::judge::started}] ms, peak memory $::judge::peak kB"
}
}

# Sessions abort on the first error with a non-zero status
proc gridpatch::judge::session_wrapper {body} {
    return "if {\[catch {\n$body\n} message\]} { puts \"Error: \$message\\n\$::errorInfo\"; exit 1 }\nexit 0\n"
}
