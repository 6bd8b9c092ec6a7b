# Input files of a run and the checks made before the first edit

namespace eval gridpatch::inputs {}

proc gridpatch::inputs::plain {name} {
    string map {\\ {}} $name
}

# Feed points
proc gridpatch::inputs::read_sources {file} {
    if {![file readable $file]} {
        error "gridpatch: cannot read the feed points file $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {#.*$} $text {} text

    set sources [dict create]
    set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    set point "\\\[\\s*\"(\[^\"\]+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
    if {[regexp {sources\.} $text]} {
        set start 0
        while {[regexp -indices -start $start {sources\.("?)([^\s="]+)\1\s*=\s*\[} $text whole - name]} {
            set net [string range $text {*}$name]
            set open [lindex $whole 1]
            set depth 0
            set end -1
            for {set at $open} {$at < [string length $text]} {incr at} {
                switch -- [string index $text $at] {
                    \[ { incr depth }
                    \] { if {[incr depth -1] == 0} { set end $at; break } }
                }
            }
            if {$end < 0} {
                error "gridpatch: $file: the list sources.$net is not closed"
            }
            set body [string range $text $open $end]
            set points {}
            foreach {- layer x y} [regexp -all -inline $point $body] {
                lappend points [list $layer $x $y]
            }
            if {![llength $points]} {
                error "gridpatch: $file: sources.$net holds no \[\"LAYER\", X, Y\] point"
            }
            dict lappend sources $net {*}$points
            set start $end
        }
    } else {
        if {[catch {dict size $text}]} {
            error "gridpatch: $file is neither a feeds file (sources.NET = \[...\]) nor a Tcl dict of NET {{LAYER X Y} ...}"
        }
        dict for {net points} $text {
            foreach entry $points {
                if {[llength $entry] != 3 || ![string is double -strict [lindex $entry 1]] || ![string is double -strict [lindex $entry 2]]} {
                    error "gridpatch: $file: $net: each feed point is {LAYER X Y} in micrometres, not '$entry'"
                }
            }
            dict set sources $net $points
        }
    }
    return $sources
}

# Drop map (analyze_power_grid -voltage_file, sign-off's ir/NET.voltage.csv)
proc gridpatch::inputs::read_drop_map {file} {
    if {![file readable $file]} {
        error "gridpatch: cannot read the drop map $file"
    }
    set channel [open $file]
    set header [split [string trim [gets $channel]] ,]
    set columns {}
    foreach want {Instance {X location} {Y location} Voltage} {
        set index [lsearch -exact $header $want]
        if {$index < 0} {
            close $channel
            error "gridpatch: $file has no column '$want'; a drop map has Instance,Terminal,Layer,X location,Y location,Voltage"
        }
        lappend columns $index
    }
    lassign $columns name_at x_at y_at volts_at
    set rows [dict create]
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        set volts [lindex $fields $volts_at]
        set x [lindex $fields $x_at]
        set y [lindex $fields $y_at]
        if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
            close $channel
            error "gridpatch: $file line $line_number cannot be read: $line"
        }
        dict lappend rows [plain [lindex $fields $name_at]] [list $x $y $volts]
    }
    close $channel
    if {![dict size $rows]} {
        error "gridpatch: the drop map $file holds no instance"
    }
    return $rows
}

# Instance power (sign-off's power/instances.tsv)
proc gridpatch::inputs::read_power {file} {
    if {![file readable $file]} {
        error "gridpatch: cannot read the instance power file $file"
    }
    set channel [open $file]
    set header [split [string trim [gets $channel]] \t]
    set name_at [lsearch -exact $header instance]
    set total_at [lsearch -exact $header total_w]
    if {$name_at < 0 || $total_at < 0} {
        close $channel
        error "gridpatch: $file has no instance and total_w columns"
    }
    set power [dict create]
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        set fields [split $line \t]
        set watts [lindex $fields $total_at]
        if {![string is double -strict $watts]} {
            close $channel
            error "gridpatch: $file line $line_number has no power figure: $line"
        }
        dict set power [plain [lindex $fields $name_at]] $watts
    }
    close $channel
    return $power
}

# Instances and their rails
proc gridpatch::inputs::survey {rails count_macros} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        set nets {}
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getName] in $rails && [$net getName] ni $nets} {
                    lappend nets [$net getName]
                }
            } else {
                set signals 1
            }
        }
        set type [$master getType]
        set macro [string match BLOCK* $type]
        set counted [expr {$signals && ([string match CORE* $type] || ($macro && $count_macros))}]
        set box [$inst getBBox]
        dict set instances [plain [$inst getName]] [dict create \
            inst $inst master [$master getName] placed [$inst isPlaced] macro $macro signals $signals counted $counted \
            rails $nets box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $instances
}

# Placed, routed, both rails, views of this placement, feed points on their rail
proc gridpatch::inputs::check {kit drop_files power_file sources_file} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "gridpatch: no design is loaded"
    }
    set units [$block getDbUnitsPerMicron]
    set rails [dict keys [dict get $kit rails]]
    set settings [dict get $kit settings]
    set count_macros [dict get $settings count_macros]

    foreach {net use} [dict get $kit rails] {
        set found [$block findNet $net]
        if {$found eq "NULL"} {
            error "gridpatch: the design has no net $net, which the kit names as a rail"
        }
        if {[$found getSigType] ne $use} {
            error "gridpatch: $net is a [$found getSigType] net, and the kit names it a $use rail"
        }
        if {![llength [$found getSWires]]} {
            error "gridpatch: the rail $net has no special wiring; the tool runs after the grid is built"
        }
    }

    set instances [survey $rails $count_macros]
    set unplaced {}
    dict for {name info} $instances {
        if {![dict get $info placed]} { lappend unplaced $name }
    }
    if {[llength $unplaced]} {
        error "gridpatch: [llength $unplaced] instances are not placed (e.g. [lrange [lsort $unplaced] 0 2])"
    }

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [plain [$net getName]] }
    }
    if {[llength $unrouted]} {
        error "gridpatch: [llength $unrouted] signal nets have no detailed routing (e.g. [lrange [lsort $unrouted] 0 2]); the tool runs after routing"
    }

    # Strap layers and their vias
    set tech [ord::get_db_tech]
    foreach layer_name [dict get $kit strap_layers] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "gridpatch: the kit's strap layer $layer_name is no routing layer of this technology"
        }
        foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
            if {$cut eq "NULL" || [$cut getType] ne "CUT"} continue
            set metal [expr {$cut eq [$layer getLowerLayer] ? [$cut getLowerLayer] : [$cut getUpperLayer]}]
            if {$metal eq "NULL" || [$metal getType] ne "ROUTING"} continue
            if {![has_via $tech $cut]} {
                error "gridpatch: the technology has no via definition or via rule on [$cut getName], so straps on $layer_name cannot connect"
            }
        }
    }

    set upgrade_cuts [expr {[dict exists $kit upgrade_cuts] ? [dict get $kit upgrade_cuts] : {}}]
    foreach cut_name $upgrade_cuts {
        set cut [$tech findLayer $cut_name]
        if {$cut eq "NULL" || [$cut getType] ne "CUT" || [$cut getLowerLayer] eq "NULL" || [$cut getUpperLayer] eq "NULL"} {
            error "gridpatch: the kit's upgrade cut layer $cut_name is no cut layer between two routing layers of this technology"
        }
    }

    # Instance power
    set power [read_power $power_file]
    set unknown {}
    dict for {name watts} $power {
        if {![dict exists $instances $name]} { lappend unknown $name }
    }
    if {[llength $unknown]} {
        error "gridpatch: the power file names [llength $unknown] instances that the design lacks (e.g. [lrange [lsort $unknown] 0 2]); it belongs to another netlist"
    }
    set missing {}
    set loose {}
    dict for {name info} $instances {
        if {[dict get $info signals] && [llength [dict get $info rails]] && ![dict exists $power $name]} {
            lappend missing $name
        }
        if {![llength [dict get $info rails]] && [dict exists $power $name] && [dict get $power $name] > 0} {
            lappend loose $name
        }
    }
    if {[llength $loose]} {
        error "gridpatch: [llength $loose] powered instances have no supply pin on a rail (e.g. [lrange [lsort $loose] 0 2]); run global_connect after adding cells"
    }
    if {[llength $missing]} {
        error "gridpatch: the power file lacks [llength $missing] instances of the design (e.g. [lrange [lsort $missing] 0 2])"
    }

    # Drop maps
    if {[llength $drop_files] % 2} {
        error "gridpatch: -drop_map is {NET FILE ...}"
    }
    set maps [dict create]
    foreach net $rails {
        if {![dict exists $drop_files $net]} {
            error "gridpatch: no drop map was given for $net"
        }
        set rows [read_drop_map [dict get $drop_files $net]]
        set file [dict get $drop_files $net]
        set strangers {}
        set misplaced {}
        dict for {name entries} $rows {
            if {![dict exists $instances $name]} {
                lappend strangers $name
                continue
            }
            lassign [dict get $instances $name box] xlo ylo xhi yhi
            foreach entry $entries {
                lassign $entry x y
                set x [expr {round($x * $units)}]
                set y [expr {round($y * $units)}]
                if {$x < $xlo || $x > $xhi || $y < $ylo || $y > $yhi} {
                    lappend misplaced "$name at ([lindex $entry 0], [lindex $entry 1])"
                    break
                }
            }
        }
        if {[llength $strangers]} {
            error "gridpatch: the drop map of $net ($file) names [llength $strangers] instances that the design lacks (e.g. [lrange [lsort $strangers] 0 2]); it belongs to another netlist"
        }
        if {[llength $misplaced]} {
            error "gridpatch: [llength $misplaced] rows of the drop map of $net ($file) lie outside their instance (e.g. [lrange [lsort $misplaced] 0 1]); it belongs to another placement"
        }
        set uncovered {}
        dict for {name info} $instances {
            if {$net ni [dict get $info rails]} continue
            if {![dict exists $power $name] || [dict get $power $name] <= 0} continue
            if {![dict exists $rows $name]} { lappend uncovered $name }
        }
        if {[llength $uncovered]} {
            error "gridpatch: the drop map of $net ($file) lacks [llength $uncovered] powered instances (e.g. [lrange [lsort $uncovered] 0 2])"
        }
        dict set maps $net $rows
    }

    # Feed points
    set sources [read_sources $sources_file]
    foreach net $rails {
        if {![dict exists $sources $net] || ![llength [dict get $sources $net]]} {
            error "gridpatch: $sources_file gives no feed point for $net"
        }
        set shapes [rail_shapes $net]
        foreach point [dict get $sources $net] {
            lassign $point layer x y
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            set on 0
            foreach shape [dict get $shapes $layer] {
                lassign $shape xlo ylo xhi yhi
                if {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
                    set on 1
                    break
                }
            }
            if {!$on} {
                error "gridpatch: the feed point {$point} of $net lies on no shape of $net"
            }
        }
    }

    dict create instances $instances power $power maps $maps sources $sources
}

proc gridpatch::inputs::has_via {tech cut} {
    foreach via [$tech getVias] {
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $cut} { return 1 }
        }
    }
    foreach rule [$tech getViaGenerateRules] {
        for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
            if {[[$rule getViaLayerRule $index] getLayer] eq $cut} { return 1 }
        }
    }
    return 0
}

# Special wire and block pin rectangles of a net, by layer
proc gridpatch::inputs::rail_shapes {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set shapes [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set shapes [$layer getName] {}
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}
