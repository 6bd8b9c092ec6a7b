# Timing in the loaded session: views, snapshot, charged capacitance and the final extraction

namespace eval gridpatch::timing {
    variable views {}
    variable loaded ""
    variable corners {}
    variable start {}
    variable figures_start {}
    variable charged {}
    variable models {}
    variable nets {}
    variable structures {}
    variable structures_block ""
    variable calibration {}
    variable disabled 0
    # Threads of the session's timer, up to four; more gained little on the full block
    variable threads ""
    variable extract_seconds 0
    # Largest memory of an extraction so far, in MB
    variable extract_mb 0
    variable annotate_seconds 0
    # Routing layers above and below a strap that the calibration and the estimate cover. OpenRCX couples a
    # supply shape to signal wiring four layers off (an ASAP7 M7 strap to M3) unless a supply shape lies between,
    # and signal wiring between shields nothing.
    variable depth 4
}

proc gridpatch::timing::expand {path base} {
    set path [gridpatch::solver::expand $path]
    if {[file pathtype $path] ne "absolute"} {
        set path [file join $base $path]
    }
    file normalize $path
}

# Views file: corners {NAME {liberty {...} spef FILE ?role R? ?rcx FILE? ?cap_scale X?}} sdc FILE
proc gridpatch::timing::read_views {file} {
    if {![file readable $file]} {
        error "gridpatch: cannot read the views file $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {dict size $text}] || ![dict exists $text corners] || ![dict exists $text sdc]} {
        error "gridpatch: $file is no views dict (corners {NAME {liberty {...} spef FILE}} sdc FILE)"
    }
    set base [file dirname [file normalize $file]]
    set views [dict create sdc [expand [dict get $text sdc] $base] corners {}]
    dict for {corner entry} [dict get $text corners] {
        if {![dict exists $entry liberty] || ![dict exists $entry spef]} {
            error "gridpatch: $file: the corner $corner needs liberty and spef"
        }
        set clean [dict create liberty [lmap lib [dict get $entry liberty] { expand $lib $base }] \
            spef [expand [dict get $entry spef] $base]]
        foreach key {rcx cap_scale} {
            if {[dict exists $entry $key]} {
                dict set clean $key [expr {$key eq "rcx" ? [expand [dict get $entry $key] $base] : [dict get $entry $key]}]
            }
        }
        if {[dict exists $entry role]} {
            set role [dict get $entry role]
            if {$role ni {slow fast typical}} {
                error "gridpatch: $file: the corner $corner has the role $role, which is none of slow, fast and typical"
            }
        } elseif {[string match slow* $corner]} {
            set role slow
        } elseif {[string match fast* $corner]} {
            set role fast
        } else {
            set role typical
        }
        dict set clean role $role
        foreach path [concat [dict get $clean liberty] [list [dict get $clean spef]]] {
            if {![file readable $path]} {
                error "gridpatch: $file: the corner $corner names $path, which cannot be read"
            }
        }
        dict set views corners $corner $clean
    }
    if {![file readable [dict get $views sdc]]} {
        error "gridpatch: $file: cannot read the SDC [dict get $views sdc]"
    }
    return $views
}

proc gridpatch::timing::active {} {
    variable loaded
    variable disabled
    expr {$loaded ne "" && !$disabled}
}

# A corner read before is read again into its own parasitics by name, since OpenSTA names them after the corner.
# A second -corner read makes a new set and never frees the old one, so every re-annotation grew the process.
proc gridpatch::timing::read_spef_file {corner spef {again 0}} {
    set divider /
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    if {$again} {
        read_spef -name $corner -corner $corner $spef
    } else {
        read_spef -corner $corner $spef
    }
    sta::set_path_divider /
}

# Corners of the session: the slow and fast roles. A typical corner is timed by the judge alone.
proc gridpatch::timing::session_corners {views} {
    set names {}
    dict for {corner entry} [dict get $views corners] {
        set role [expr {[dict exists $entry role] ? [dict get $entry role] : [gridpatch::judge::default_role $corner]}]
        if {$role in {slow fast}} {
            lappend names $corner
        }
    }
    if {![llength $names]} {
        error "gridpatch: the views give no slow or fast corner"
    }
    return $names
}

# Liberty, SDC and SPEF of the slow and fast corners, once per session
proc gridpatch::timing::load {views_file} {
    variable views
    variable loaded
    variable corners
    variable threads
    if {$loaded eq [file normalize $views_file]} {
        return
    }
    if {$loaded ne ""} {
        error "gridpatch: the session already holds the views of $loaded"
    }
    set views [read_views $views_file]
    set corners [session_corners $views]
    sta::set_thread_count [expr {$threads eq "" ? min(4, [gridpatch::judge::processors]) : $threads}]
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $views corners $corner liberty] {
            read_liberty -corner $corner $lib
        }
    }
    # The parasitics come before the SDC, and the SDC is told that the tree is built, as sign-off
    # reads them: its port budgets then count from the routed tree's mean arrival.
    foreach corner $corners {
        read_spef_file $corner [dict get $views corners $corner spef]
    }
    set ::clock_tree_built 1
    read_sdc [dict get $views sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    catch {set_operating_conditions -analysis_type on_chip_variation}
    set loaded [file normalize $views_file]
}

# Picoseconds per unit of the timer's answers, which follow the first Liberty read (ns on IHP)
proc gridpatch::timing::ps_per_unit {} {
    expr {[sta::unit_scale time] / 1e-12}
}

proc gridpatch::timing::in_ps {value scale} {
    if {![string is double -strict $value] || abs($value) >= 1e30} {
        return Inf
    }
    expr {$value * $scale}
}

# Worst setup and hold slack of each endpoint over the session's corners, in ps
proc gridpatch::timing::endpoint_slacks {} {
    set scale [ps_per_unit]
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        set setup [in_ps [sta::pin_property $pin slack_max] $scale]
        set hold [in_ps [sta::pin_property $pin slack_min] $scale]
        dict set slacks [get_full_name $pin] [list $setup $hold]
    }
    return $slacks
}

# Setup WNS and TNS and hold WNS per corner, in ps
proc gridpatch::timing::figures {} {
    variable corners
    set result [dict create]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        dict set result $corner [dict create \
            setup_wns_ps [format %.3f [expr {min(0.0, $setup)}]] \
            setup_tns_ps [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]] \
            hold_wns_ps [format %.3f [expr {min(0.0, $hold)}]] \
            setup_worst_ps [format %.3f [expr {min($setup, 1e9)}]] \
            hold_worst_ps [format %.3f [expr {min($hold, 1e9)}]]]
    }
    return $result
}

proc gridpatch::timing::snapshot {} {
    variable start
    variable figures_start
    set start [endpoint_slacks]
    set figures_start [figures]
    return $figures_start
}

# A reason of the verdict, as a dict: kind figure (check a figure's key, at a corner) or endpoint (check setup
# or hold, at a pin), the values before and after, and the text for the log
proc gridpatch::timing::reason {kind check where before after text} {
    dict create kind $kind check $check [expr {$kind eq "figure" ? "corner" : "pin"}] $where \
        before $before after $after text $text
}

# Figures of END worse than those of START: every corner's worst setup slack, setup TNS and worst hold slack,
# positive or not, at the judge's 0.001 ps and with no allowance, since an unedited rerun shows no noise
proc gridpatch::timing::worse_figures {start end} {
    set worse {}
    dict for {corner values} $end {
        foreach key {setup_worst_ps setup_tns_ps hold_worst_ps} {
            if {![dict exists $values $key] || ![dict exists $start $corner $key]} continue
            set before [format %.3f [dict get $start $corner $key]]
            set after [format %.3f [dict get $values $key]]
            if {$after < $before} {
                lappend worse [reason figure $key $corner $before $after "$key $corner $before -> $after ps"]
            }
        }
    }
    return $worse
}

# Why the estimate breaks the timing verdict, as reasons; none when it does not. A failing endpoint may trade
# slack with others as long as the corner's figures hold, but an endpoint that met the margin must stay at or
# above it. Without the figures only that last rule is judged.
proc gridpatch::timing::verdict {margin_ps {with_figures 1}} {
    variable start
    variable figures_start
    set reasons {}
    if {$with_figures} {
        set reasons [worse_figures $figures_start [figures]]
    }
    dict for {pin pair} [endpoint_slacks] {
        if {![dict exists $start $pin]} continue
        foreach check {setup hold} before [dict get $start $pin] after $pair {
            if {$before eq "Inf" || $after eq "Inf"} continue
            if {$before >= $margin_ps && $after < $margin_ps} {
                lappend reasons [reason endpoint $check $pin $before $after \
                    "$check at $pin [format %.3f $before] -> [format %.3f $after] ps, below the margin"]
            }
        }
    }
    return $reasons
}

# Net facts for the rules: driver pins, loads, worst setup slack in ps, drive resistance in kOhm
proc gridpatch::timing::net {name} {
    variable nets
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    set info [structure $name]
    set slack Inf
    set scale [ps_per_unit]
    foreach pin [dict get $info drivers] {
        set value [in_ps [sta::pin_property $pin slack_max] $scale]
        if {$value ne "Inf" && ($slack eq "Inf" || $value < $slack)} { set slack $value }
    }
    set info [dict create drivers [dict get $info drivers] loads [dict get $info loads] slack $slack \
        resistance [dict get $info resistance]]
    dict set nets $name $info
    return $info
}

# Drivers, loads and drive resistance of a net. The netlist never changes under a run, so they are kept across
# extractions and only the slack is asked again.
proc gridpatch::timing::structure {name} {
    variable structures
    variable structures_block
    set block [ord::get_db_block]
    if {$structures_block ne $block} {
        set structures {}
        set structures_block $block
    }
    if {[dict exists $structures $name]} {
        return [dict get $structures $name]
    }
    set info [dict create drivers {} loads {} resistance 0.0]
    set net [get_nets -quiet $name]
    if {[llength $net] == 1} {
        set drivers {}
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[sta::Pin_is_driver $pin]} { lappend drivers $pin }
            if {[sta::Pin_is_load $pin]} { lappend loads $pin }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            set pin [sta::get_port_pin $port]
            if {[sta::Pin_is_driver $pin]} { lappend drivers $pin }
            if {[sta::Pin_is_load $pin]} { lappend loads $pin }
        }
        set resistance 0.0
        foreach pin $drivers {
            set port [$pin liberty_port]
            if {$port ne "NULL" && $port ne ""} {
                set value [sta::liberty_port_property $port drive_resistance]
                if {[string is double -strict $value]} { set resistance [expr {max($resistance, $value)}] }
            }
        }
        dict set info drivers $drivers
        dict set info loads $loads
        dict set info resistance $resistance
    }
    dict set structures $name $info
    return $info
}

# Added capacitance goes into each driver's reduced model: onto the near capacitor, and onto every load's Elmore delay
# through the model's resistance. Both sides of the estimate are pessimistic for setup.
proc gridpatch::timing::apply {name} {
    variable corners
    variable charged
    variable models
    set farads [expr {([dict exists $charged $name] ? [dict get $charged $name] : 0.0) * 1e-15}]
    set info [net $name]
    set saved [sta::cmd_scene]
    foreach corner $corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        foreach driver [dict get $info drivers] {
            foreach rf {rise fall} {
                foreach min_max {max min} {
                    set key [list $name [get_full_name $driver] $corner $rf $min_max]
                    if {![dict exists $models $key]} {
                        set pi [sta::find_pi_elmore $driver $rf $min_max]
                        if {[llength $pi] != 3} continue
                        set elmore {}
                        foreach load [dict get $info loads] {
                            lappend elmore $load [sta::find_elmore $driver $load $rf $min_max]
                        }
                        dict set models $key [list $pi $elmore]
                    }
                    lassign [dict get $models $key] pi elmore
                    lassign $pi c2 rpi c1
                    sta::set_pi_model_cmd $driver $rf $min_max [expr {$c2 + $farads}] $rpi $c1
                    foreach {load delay} $elmore {
                        sta::set_elmore_cmd $driver $load $rf $min_max [expr {$delay + $rpi * $farads}]
                    }
                }
            }
        }
    }
    sta::set_cmd_scene $saved
}

# loads: dict NET fF; sign 1 charges, -1 takes the charge back
proc gridpatch::timing::charge {loads {sign 1}} {
    variable charged
    dict for {name femtofarads} $loads {
        # A clock net's load is left to the timing judge. The estimate would give every sink the same delay, and
        # on a port-driven root it moved the worst setup slack by hundreds of ps.
        if {[gridpatch::index::clock_kind $name] eq "clock"} continue
        set total [expr {([dict exists $charged $name] ? [dict get $charged $name] : 0.0) + $sign * $femtofarads}]
        if {abs($total) < 1e-9} { set total 0.0 }
        dict set charged $name $total
        apply $name
    }
}

proc gridpatch::timing::uncharge {loads} {
    charge $loads -1
}

# Take back every charge, restoring each driver's model from the SPEF
proc gridpatch::timing::clear_charges {} {
    variable charged
    foreach name [dict keys $charged] {
        dict set charged $name 0.0
        apply $name
    }
    set charged {}
}

# Forget every charge once a new extraction stands in for the estimates
proc gridpatch::timing::clear {} {
    variable charged
    variable models
    variable nets
    set charged {}
    set models {}
    set nets {}
}

# Calibration by OpenRCX on a pattern: same-layer coupling per um by gap, crossings and overlaps up to the depth
proc gridpatch::timing::calibrate {kit work} {
    variable calibration
    variable depth
    file mkdir $work
    set tech_lef [file join $work calibration_tech.lef]
    odb::write_tech_lef [ord::get_db_tech] $tech_lef
    set rules [rcx_rules $kit {}]
    set tech [ord::get_db_tech]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set cells {}
    set x 0
    set step [expr {40 * $units}]
    set length [expr {10 * $units}]
    foreach layer_name [dict get $kit strap_layers] {
        set layer [$tech findLayer $layer_name]
        set level [$layer getRoutingLevel]
        set pitch [$layer getPitch]
        set minimum [$layer getWidth]
        foreach width_um [dict get $kit strap_widths $layer_name] {
            set width [expr {round($width_um * $units)}]
            for {set k 1} {$k <= 5} {incr k} {
                set gap [expr {$k * $pitch - $minimum}]
                lappend cells [list same $layer_name $width $gap $x]
                incr x $step
            }
            foreach other [$tech getLayers] {
                if {[$other getType] ne "ROUTING" || $other eq $layer} continue
                if {abs([$other getRoutingLevel] - $level) > $depth} continue
                set kind [expr {[$other getDirection] eq [$layer getDirection] ? "over" : "cross"}]
                lappend cells [list $kind $layer_name $width [$other getName] $x]
                incr x $step
            }
        }
    }
    set channel [open [file join $work calibration_cells.tcl] w]
    puts $channel [list set ::gridpatch_cal(cells) $cells]
    puts $channel [list set ::gridpatch_cal(lef) $tech_lef]
    puts $channel [list set ::gridpatch_cal(rules) $rules]
    puts $channel [list set ::gridpatch_cal(size) [expr {$x + $step}]]
    puts $channel [list set ::gridpatch_cal(length) $length]
    close $channel
    set channel [open [file join $work calibration.tcl] w]
    puts $channel [calibration_script]
    close $channel

    set pipes {}
    foreach with {0 1} {
        set driver [file join $work calibration_$with.run.tcl]
        set out [open $driver w]
        puts $out [list set ::gridpatch_cal(with) $with]
        puts $out [list set ::gridpatch_cal(spef) [file join $work calibration_$with.spef]]
        puts $out [list source [file join $work calibration_cells.tcl]]
        puts $out [list source [file join $work calibration.tcl]]
        close $out
        lappend pipes [gridpatch::solver::spawn [list openroad -exit -no_init -threads 1 $driver] [file join $work calibration_$with.log]]
    }
    if {[llength [gridpatch::solver::wait_all $pipes]]} {
        error "gridpatch: the capacitance calibration failed; see [file join $work calibration_1.log]"
    }
    set without [spef_totals [file join $work calibration_0.spef]]
    set with [spef_totals [file join $work calibration_1.spef]]

    set tables [dict create]
    set index 0
    foreach cell $cells {
        set name victim$index
        incr index
        if {![dict exists $with $name] || ![dict exists $without $name]} {
            error "gridpatch: the calibration pattern lost $name; see [file join $work calibration_1.log]"
        }
        set added [expr {max(0.0, [dict get $with $name] - [dict get $without $name])}]
        lassign $cell kind layer width key
        set id [list $layer $width]
        if {![dict exists $tables $id]} {
            dict set tables $id [dict create same {} over {} cross {}]
        }
        set table [dict get $tables $id]
        switch -- $kind {
            same { dict lappend table same [list $key [expr {$added * $units / double($length)}]] }
            over { dict set table over $key [expr {$added * $units / double($length)}] }
            cross { dict set table cross $key $added }
        }
        dict set tables $id $table
    }
    set calibration [dict create]
    dict for {id table} $tables {
        dict set table same [lsort -integer -index 0 [dict get $table same]]
        dict set calibration {*}$id $table
    }
    write_calibration [file join $work calibration.tsv] $units
    return $calibration
}

proc gridpatch::timing::write_calibration {file units} {
    variable calibration
    set channel [open $file w]
    puts $channel "layer\twidth_um\tkind\tother\tfF\tper"
    dict for {layer widths} $calibration {
        dict for {width table} $widths {
            set width_um [format %g [expr {$width / double($units)}]]
            foreach entry [dict get $table same] {
                puts $channel [join [list $layer $width_um same [format %g [expr {[lindex $entry 0] / double($units)}]] [format %.5g [lindex $entry 1]] um] \t]
            }
            dict for {other value} [dict get $table over] {
                puts $channel [join [list $layer $width_um over $other [format %.5g $value] um] \t]
            }
            dict for {other value} [dict get $table cross] {
                puts $channel [join [list $layer $width_um cross $other [format %.5g $value] crossing] \t]
            }
        }
    }
    close $channel
}

# Total capacitance of each net of a SPEF, in fF
proc gridpatch::timing::spef_totals {file} {
    set channel [open $file]
    set names [dict create]
    set totals [dict create]
    set scale 1000.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line - value unit]} {
            set scale [expr {$value * [dict get {PF 1000.0 FF 1.0 NF 1e6} [string toupper $unit]]}]
        } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line - id name]} {
            dict set names *$id $name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line - id total]} {
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
            dict set totals $name [expr {$total * $scale}]
        }
    }
    close $channel
    return $totals
}

proc gridpatch::timing::rcx_rules {kit entry} {
    if {[dict exists $entry rcx]} {
        return [dict get $entry rcx]
    }
    if {![dict exists $kit rcx]} {
        error "gridpatch: neither the views nor the kit give OpenRCX rules"
    }
    set rules [gridpatch::solver::expand [dict get $kit rcx]]
    if {![file readable $rules]} {
        error "gridpatch: cannot read the kit's OpenRCX rules $rules"
    }
    return $rules
}

proc gridpatch::timing::calibration_script {} {
    return {
read_lef $::gridpatch_cal(lef)
set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip calibration]
set size $::gridpatch_cal(size)
$block setDieArea [odb::new_Rect 0 0 $size [expr {40000 * [$block getDbUnitsPerMicron] / 1000}]]
set units [$block getDbUnitsPerMicron]
set length $::gridpatch_cal(length)
set rail [odb::dbNet_create $block gridpatch_rail]
$rail setSpecial
$rail setSigType POWER
set swire [odb::dbSWire_create $rail ROUTED]

proc wire {name layer x0 y0 x1 y1} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    odb::dbBTerm_create $net $name
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

# Straps are 20 um long and centred at (x + 10 um, 20 um); each victim sees one strap alone.
set index 0
set middle [expr {20 * $units}]
foreach cell $::gridpatch_cal(cells) {
    lassign $cell kind layer_name width key x
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set centre [expr {$x + 10 * $units}]
    set half [expr {$width / 2}]
    if {$vertical} {
        set strap [list [expr {$centre - $half}] [expr {$middle - 10 * $units}] [expr {$centre - $half + $width}] [expr {$middle + 10 * $units}]]
    } else {
        set strap [list [expr {$centre - 10 * $units}] [expr {$middle - $half}] [expr {$centre + 10 * $units}] [expr {$middle - $half + $width}]]
    }
    if {$::gridpatch_cal(with)} {
        odb::dbSBox_create $swire $layer {*}$strap STRIPE
    }
    set name victim$index
    incr index
    switch -- $kind {
        same {
            set wmin [$layer getWidth]
            set offset [expr {$width + $key + $wmin / 2}]
            if {$vertical} {
                wire $name $layer_name [expr {$centre - $half + $offset}] [expr {$middle - $length / 2}] [expr {$centre - $half + $offset}] [expr {$middle + $length / 2}]
            } else {
                wire $name $layer_name [expr {$centre - $length / 2}] [expr {$middle - $half + $offset}] [expr {$centre + $length / 2}] [expr {$middle - $half + $offset}]
            }
        }
        over {
            if {$vertical} {
                wire $name $key $centre [expr {$middle - $length / 2}] $centre [expr {$middle + $length / 2}]
            } else {
                wire $name $key [expr {$centre - $length / 2}] $middle [expr {$centre + $length / 2}] $middle
            }
        }
        cross {
            if {$vertical} {
                wire $name $key [expr {$centre - $length / 2}] $middle [expr {$centre + $length / 2}] $middle
            } else {
                wire $name $key $centre [expr {$middle - $length / 2}] $centre [expr {$middle + $length / 2}]
            }
        }
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::gridpatch_cal(rules)
write_spef $::gridpatch_cal(spef)
}
}

# Capacitance that new shapes add to their signal neighbours: dict NET fF
proc gridpatch::timing::loads {records rails} {
    variable calibration
    set tech [ord::get_db_tech]
    set loads [dict create]
    foreach record $records {
        lassign $record - layer_name xlo ylo xhi yhi
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || ![dict exists $calibration $layer_name]} continue
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set width [expr {$vertical ? $xhi - $xlo : $yhi - $ylo}]
        set table [nearest_width [dict get $calibration $layer_name] $width]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set same [dict get $table same]
        set reach [lindex $same end 0]

        # Same layer, nearest wire first on each side, so a wire behind another is shielded by it
        foreach side {low high} {
            if {$vertical} {
                set box [expr {$side eq "low" ? [list [expr {$xlo - $reach}] $ylo $xlo $yhi] : [list $xhi $ylo [expr {$xhi + $reach}] $yhi]}]
            } else {
                set box [expr {$side eq "low" ? [list $xlo [expr {$ylo - $reach}] $xhi $ylo] : [list $xlo $yhi $xhi [expr {$yhi + $reach}]]}]
            }
            set found {}
            foreach near [gridpatch::index::query $layer_name {*}$box] {
                lassign $near - - nxlo nylo nxhi nyhi kind owner
                if {$kind ni {signal clock shield} || $owner in $rails} continue
                if {$vertical} {
                    set gap [expr {$side eq "low" ? $xlo - $nxhi : $nxlo - $xhi}]
                    set run [list [expr {max($ylo, $nylo)}] [expr {min($yhi, $nyhi)}]]
                } else {
                    set gap [expr {$side eq "low" ? $ylo - $nyhi : $nylo - $yhi}]
                    set run [list [expr {max($xlo, $nxlo)}] [expr {min($xhi, $nxhi)}]]
                }
                if {$gap < 0 || [lindex $run 1] <= [lindex $run 0]} continue
                lappend found [list $gap $owner {*}$run]
            }
            set covered {}
            foreach entry [lsort -integer -index 0 $found] {
                lassign $entry gap owner lo hi
                set length [uncovered_length $covered $lo $hi]
                if {$length <= 0} continue
                lappend covered [list $lo $hi]
                set femtofarads [expr {[interpolate $same $gap] * $length / double($units)}]
                if {$femtofarads > 0} {
                    add_load loads $owner $femtofarads
                }
            }
        }

        # Crossings and overlaps on the layers above and below, except where a supply shape lies between
        set level [$layer getRoutingLevel]
        foreach {kind entries} [list cross [dict get $table cross] over [dict get $table over]] {
            dict for {other value} $entries {
                if {$value <= 0} continue
                set other_level [[$tech findLayer $other] getRoutingLevel]
                set shields [shields $level $other_level $xlo $ylo $xhi $yhi]
                foreach near [gridpatch::index::query $other $xlo $ylo $xhi $yhi] {
                    lassign $near - - nxlo nylo nxhi nyhi nkind owner
                    if {$nkind ni {signal clock shield} || $owner in $rails} continue
                    if {$nxhi <= $xlo || $nxlo >= $xhi || $nyhi <= $ylo || $nylo >= $yhi} continue
                    set box [list [expr {max($xlo, $nxlo)}] [expr {max($ylo, $nylo)}] [expr {min($xhi, $nxhi)}] [expr {min($yhi, $nyhi)}]]
                    set length [unshielded_length $shields $box $vertical]
                    if {$length <= 0} continue
                    if {$kind eq "cross"} {
                        set overlap [expr {$vertical ? [lindex $box 3] - [lindex $box 1] : [lindex $box 2] - [lindex $box 0]}]
                        set femtofarads [expr {$value * $length / double(max(1, $overlap))}]
                    } else {
                        set femtofarads [expr {$value * $length / double($units)}]
                    }
                    add_load loads $owner $femtofarads
                }
            }
        }
    }
    return $loads
}

# Supply shapes on the routing layers strictly between two levels, over a box: {xlo ylo xhi yhi ...}
proc gridpatch::timing::shields {level other_level xlo ylo xhi yhi} {
    set shields {}
    set tech [ord::get_db_tech]
    foreach name [gridpatch::tech::routing_layers] {
        set between [[$tech findLayer $name] getRoutingLevel]
        if {$between <= min($level, $other_level) || $between >= max($level, $other_level)} continue
        foreach near [gridpatch::index::query $name $xlo $ylo $xhi $yhi c] {
            lassign $near - - nxlo nylo nxhi nyhi nkind
            if {$nkind in {supply tool}} {
                lappend shields [list $nxlo $nylo $nxhi $nyhi]
            }
        }
    }
    return $shields
}

# Length of an overlap box along the strap that no shield covers across its whole width
proc gridpatch::timing::unshielded_length {shields box vertical} {
    lassign $box xlo ylo xhi yhi
    set covered {}
    foreach shield $shields {
        lassign $shield sxlo sylo sxhi syhi
        if {$vertical} {
            if {$sxlo > $xlo || $sxhi < $xhi || $syhi <= $ylo || $sylo >= $yhi} continue
            lappend covered [list $sylo $syhi]
        } else {
            if {$sylo > $ylo || $syhi < $yhi || $sxhi <= $xlo || $sxlo >= $xhi} continue
            lappend covered [list $sxlo $sxhi]
        }
    }
    expr {$vertical ? [uncovered_length $covered $ylo $yhi] : [uncovered_length $covered $xlo $xhi]}
}

proc gridpatch::timing::add_load {name owner femtofarads} {
    upvar 1 $name loads
    if {[dict exists $loads $owner]} {
        set femtofarads [expr {[dict get $loads $owner] + $femtofarads}]
    }
    dict set loads $owner $femtofarads
}

proc gridpatch::timing::nearest_width {widths width} {
    set best ""
    dict for {candidate table} $widths {
        if {$best eq "" || abs($candidate - $width) < abs($best - $width)} {
            set best $candidate
        }
    }
    set table [dict get $widths $best]
    if {$width > $best && $best > 0} {
        # A wider shape than any calibrated couples at least as much; scale the crossings by width.
        set scale [expr {double($width) / $best}]
        dict set table cross [dict map {other value} [dict get $table cross] { expr {$value * $scale} }]
    }
    return $table
}

proc gridpatch::timing::interpolate {table gap} {
    if {$gap <= [lindex $table 0 0]} {
        return [lindex $table 0 1]
    }
    foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
        lassign $low g0 c0
        lassign $high g1 c1
        if {$gap <= $g1} {
            return [expr {$c0 + ($c1 - $c0) * ($gap - $g0) / double($g1 - $g0)}]
        }
    }
    return 0.0
}

proc gridpatch::timing::uncovered_length {covered lo hi} {
    set pieces [list [list $lo $hi]]
    foreach span $covered {
        lassign $span clo chi
        set next {}
        foreach piece $pieces {
            lassign $piece plo phi
            if {$chi <= $plo || $clo >= $phi} {
                lappend next $piece
                continue
            }
            if {$clo > $plo} { lappend next [list $plo $clo] }
            if {$chi < $phi} { lappend next [list $chi $phi] }
        }
        set pieces $next
    }
    set total 0
    foreach piece $pieces {
        incr total [expr {[lindex $piece 1] - [lindex $piece 0]}]
    }
    return $total
}

# OpenRCX on a written copy, one SPEF per distinct rule file and scale. The children start here and are
# collected by extract_finish, so that other work can run meanwhile.
proc gridpatch::timing::extract_spawn {kit work tag odb cut_ohms} {
    variable views
    file mkdir $work
    set jobs [dict create]
    set spefs [dict create]
    foreach corner [dict keys [dict get $views corners]] {
        set entry [dict get $views corners $corner]
        set rules [rcx_rules $kit $entry]
        set scale [expr {[dict exists $entry cap_scale] ? [dict get $entry cap_scale] : 1.0}]
        set key [list $rules $scale]
        if {![dict exists $jobs $key]} {
            dict set jobs $key [file join $work $tag.[dict size $jobs].spef]
        }
        dict set spefs $corner [dict get $jobs $key]
    }
    set pipes {}
    dict for {key spef} $jobs {
        lassign $key rules scale
        set driver [file rootname $spef].run.tcl
        set channel [open $driver w]
        puts $channel [list read_db $odb]
        puts $channel [list dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }]
        puts $channel "define_process_corner -ext_model_index 0 X"
        puts $channel [list extract_parasitics -ext_model_file $rules]
        puts $channel [list write_spef $spef.raw]
        puts $channel {catch {
    set status [open /proc/self/status]
    if {[regexp {VmHWM:\s+(\d+)} [read $status] - peak_kb]} { puts "GRIDPATCH_PEAK_KB $peak_kb" }
    close $status
}}
        close $channel
        lappend pipes [gridpatch::solver::spawn [list openroad -exit -no_init -threads 1 $driver] [file rootname $spef].log]
    }
    dict create pipes $pipes jobs $jobs spefs $spefs work $work started [clock milliseconds]
}

# Waits for the extraction and returns dict CORNER SPEF
proc gridpatch::timing::extract_finish {extraction} {
    variable extract_seconds
    variable extract_mb
    set failed [gridpatch::solver::wait_all [dict get $extraction pipes]]
    if {[llength $failed]} {
        error "gridpatch: OpenRCX failed; see the logs in [dict get $extraction work]"
    }
    dict for {key spef} [dict get $extraction jobs] {
        lassign $key rules scale
        if {![file exists $spef.raw]} {
            error "gridpatch: OpenRCX wrote no SPEF; see [file rootname $spef].log"
        }
        if {[regexp -line {^GRIDPATCH_PEAK_KB (\d+)} [gridpatch::solver::read_file [file rootname $spef].log] - kb]} {
            set extract_mb [expr {max($extract_mb, $kb / 1024.0)}]
        }
        fix_spef $spef.raw $spef $scale
        file delete -force $spef.raw
    }
    set extract_seconds [expr {([clock milliseconds] - [dict get $extraction started]) / 1000.0}]
    return [dict get $extraction spefs]
}

# The capacitance unit carries the corner's scale. A flat netlist with a slash in its names gets another divider,
# since the reader would look for a module there.
proc gridpatch::timing::fix_spef {raw spef scale} {
    # Only the header is read as text and edited. The nets are copied as they are, since reading a full block's
    # SPEF into a string and writing it out took two seconds a round.
    set in [open $raw rb]
    set text ""
    set first -1
    while {$first < 0 && ![eof $in]} {
        set from [expr {max(0, [string length $text] - 6)}]
        append text [read $in 1048576]
        set first [string first *D_NET $text $from]
    }
    set head [string range $text 0 $first]
    if {$first < 0 || ![regexp {\*C_UNIT 1 PF} $head]} {
        close $in
        error "gridpatch: OpenRCX found no routed net ($raw)"
    }
    regsub {\*C_UNIT 1 PF} $head "*C_UNIT $scale PF" head
    if {[regexp -line {^\*\d+ \S*[^\\\s]/} $head]} {
        regsub {\*DIVIDER /} $head {*DIVIDER |} head
    }
    set out [open $spef wb]
    puts -nonewline $out $head
    puts -nonewline $out [string range $text [expr {$first + 1}] end]
    fcopy $in $out
    close $in
    close $out
}

# Annotate the session's corners with their SPEFs and give its figures and endpoint slacks
proc gridpatch::timing::annotate {spefs} {
    variable annotate_seconds
    variable corners
    set start [clock milliseconds]
    clear
    foreach corner $corners {
        read_spef_file $corner [dict get $spefs $corner] 1
    }
    set result [list [figures] [endpoint_slacks]]
    set annotate_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    return $result
}
