# Post-route timing ECO of a routed block, as its owner runs it on sign-off's parasitics
#   openroad -exit -no_init stages/eco.tcl   with ECO_STEP=repair, ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBERTY,
#       ECO_FAST_LIBERTY, ECO_SLOW_SPEF, ECO_FAST_SPEF, ECO_LAYER_RC (the kit's set_layer_rc script),
#       ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_SEQUENCE (repair_timing's moves), ECO_DONT_USE
#   openroad -exit -no_init stages/eco.tcl   with ECO_STEP=route, ECO_OUT, ECO_FILL_CELLS, ECO_ANTENNA_PASSES
#       (the flow's antenna repair after detailed route, 0 where the kit has no antenna rules)
# Both steps write into the folder of ECO_OUT. The detailed router runs in a session of its own, without the
# timing views and parasitics, which keeps those off its peak memory.

set out [file dirname [file normalize $::env(ECO_OUT)]]

# Every special wire and via of both rails, one sorted line each
proc supply_shapes {} {
    set lines {}
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                    set via_name [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                    set via_name -
                }
                lappend lines [join [list $name $layer $via_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$box getWireShapeType]] \t]
            }
        }
    }
    return [lsort $lines]
}

proc write_lines {path header lines} {
    set stream [open $path w]
    puts $stream $header
    if {[llength $lines]} { puts $stream [join $lines \n] }
    close $stream
}

proc read_lines {path} {
    set stream [open $path]
    set lines [lrange [split [string trimright [read $stream] \n] \n] 1 end]
    close $stream
    return $lines
}

# Master, origin, orientation and signal nets of every cell
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# Centre-line length (dbu) and via count of a net's routed wire
proc wire_figures {wire} {
    set decoder [odb::dbWireDecoder]
    set length 0
    set vias 0
    set points {}
    set previous {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lassign $point x y
                lassign $previous x_previous y_previous
                incr length [expr {abs($x - $x_previous) + abs($y - $y_previous)}]
            }
            set previous $point
            dict set points [$decoder getJunctionId] $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
            dict set points [$decoder getJunctionId] $previous
        }
    }
    $decoder -delete
    return [list $length $vias]
}

# Worst setup and hold slack of each corner, in ps
proc slacks {} {
    set figures {}
    foreach corner [sta::get_scenes] {
        foreach {check side} {setup max hold min} {
            dict set figures $corner $check [format %.3f [expr {[sta::worst_slack_scene $corner $side] * 1e12}]]
        }
    }
    return $figures
}

proc um {dbu} {
    format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Repair session
if {$::env(ECO_STEP) eq "repair"} {
    # Views
    define_corners slow fast
    foreach library $::env(ECO_SLOW_LIBERTY) { read_liberty -corner slow $library }
    foreach library $::env(ECO_FAST_LIBERTY) { read_liberty -corner fast $library }
    read_db $::env(ECO_IN)
    set block [ord::get_db_block]
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)

    # The port budgets count from the tree's mean arrival, which the SDC measures on the parasitics just read.
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    source $::env(ECO_LAYER_RC)
    set_dont_use $::env(ECO_DONT_USE)

    set supply_before [supply_shapes]
    write_lines $out/supply_before.tsv "net\tlayer\tvia\txlo\tylo\txhi\tyhi\tshape" $supply_before

    # Repair
    remove_fillers
    set cells_before [cell_states]
    set slack_before [slacks]

    # On a routed block the repair builds a net's buffer tree from its detailed wire, and where it cannot, from the
    # global router's view of the net. On both kits that view misses pins and stops the whole repair with RSZ-0074
    # once buffering or buffer removal is allowed. The repair therefore runs with the moves that keep every net's
    # tree (Vt swap where the kit has flavours, sizing and pin swaps), and hold repair still inserts its buffers.
    global_route -start_incremental
    set started [clock seconds]
    set setup_margin [sta::time_sta_ui [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]]
    set hold_margin [sta::time_sta_ui [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]]
    set sequence [expr {$::env(ECO_SEQUENCE) eq "" ? {} : [list -sequence $::env(ECO_SEQUENCE)]}]
    tee -file $out/repair_timing.log [list repair_timing -setup -hold -setup_margin $setup_margin \
        -hold_margin $hold_margin -repair_tns 100 {*}$sequence -verbose]
    set repair_seconds [expr {[clock seconds] - $started}]
    set slack_repaired [slacks]

    # Legalize new and resized cells only
    set cells_repaired [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_repaired $name] 0]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Changed cells and their nets
    set cells_after [cell_states]
    set changes {}
    set eco_nets {}
    foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
        set before [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : ""}]
        set after [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : ""}]
        if {$before eq $after} continue
        if {$before eq ""} {
            set change added
        } elseif {$after eq ""} {
            set change removed
        } elseif {[lindex $before 0] ne [lindex $after 0]} {
            set change resized
        } elseif {[lrange $before 1 3] ne [lrange $after 1 3]} {
            set change moved
        } else {
            set change reconnected
        }
        set place [expr {$after eq "" ? $before : $after}]
        lappend changes [join [list $name $change [lindex $before 0] [lindex $after 0] [um [lindex $place 1]] \
            [um [lindex $place 2]]] \t]
        foreach {pin net} [concat [lindex $before 4] [lindex $after 4]] {
            if {$net ne ""} { dict set eco_nets $net eco }
        }
    }
    write_lines $out/eco_cells.tsv "instance\tchange\tmaster_before\tmaster_after\tx_um\ty_um" $changes

    # Wires of the changed nets
    foreach name [dict keys $eco_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset eco_nets $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # ECO routing
    # Overflow is recorded rather than fatal, so that the detailed router and sign-off give the verdict.
    tee -file $out/global_route.log {global_route -end_incremental -allow_congestion -verbose}
    set stream [open $out/global_route.log]
    set log [read $stream]
    close $stream
    set total {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
    if {![regexp -line $total $log -> overflow_max_h overflow_max_v overflow]} {
        error "no congestion report in $out/global_route.log"
    }

    # Global length of each changed net from its guides, each one gcell wide. grt::route_layer_lengths
    # undercounts nets that were routed incrementally, so it is not used.
    set lines {}
    foreach name [dict keys $eco_nets] {
        set length 0
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
        lappend lines [join [list $name eco $length] \t]
    }
    write_lines $out/global_route.tsv "net\tcause\tglobal_dbu" $lines

    # Figures of the repair
    set counts {added 0 resized 0 removed 0 moved 0 reconnected 0}
    foreach line $changes { dict incr counts [lindex [split $line \t] 1] }
    set figures {}
    foreach change [dict keys $counts] { lappend figures cells_$change [dict get $counts $change] }
    lappend figures overflow $overflow overflow_max_h $overflow_max_h overflow_max_v $overflow_max_v \
        repair_seconds $repair_seconds
    foreach corner [dict keys $slack_before] {
        foreach check {setup hold} {
            lappend figures repair_view_${corner}_${check}_before_ps [dict get $slack_before $corner $check] \
                repair_view_${corner}_${check}_after_ps [dict get $slack_repaired $corner $check]
        }
    }
    write_lines $out/repair.tsv "figure\tvalue" [lmap {name value} $figures { join [list $name $value] \t }]
    write_db $out/global_route.odb
    exit
}

# Route session
if {$::env(ECO_STEP) ne "route"} { error "ECO_STEP must be repair or route" }
read_db $out/global_route.odb
set block [ord::get_db_block]
set eco_nets {}
set global_lengths {}
foreach line [read_lines $out/global_route.tsv] {
    lassign [split $line \t] name cause length
    dict set eco_nets $name $cause
    dict set global_lengths $name $length
}

# The router can stop with DRT-1231 at a pin of a net that the ECO did not touch, whose access a moved neighbour
# took. That net loses its wire too and the route runs again, three times at most.
proc route_detailed {} {
    global block eco_nets global_lengths out route_log attempts
    set tries 1
    while {[catch {tee -file $route_log -append [list detailed_route -output_drc $out/route_drc.rpt \
            -droute_end_iter 64 -verbose 1]} message]} {
        set stream [open $route_log]
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} \
            [read $stream]] { set pin }]]
        close $stream
        set nets {}
        foreach pin $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "detailed_route stopped ($message) at $pin" }
            set net [$iterm getNet]
            if {![dict exists $eco_nets [$net getName]]} { lappend nets $net }
        }
        if {$tries == 3 || ![llength $nets]} { error "detailed_route stopped ($message), pins $pins" }
        foreach net $nets {
            dict set eco_nets [$net getName] access
            dict set global_lengths [$net getName] ""
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        incr tries
        incr attempts
    }
}

set started [clock seconds]
set route_log $out/detailed_route.log
set attempts 1
route_detailed

# Antenna repair as the flow does it after its own detailed route: diodes, then the router again
set cells_routed [llength [$block getInsts]]
set antenna_passes 0
set antenna_nets -
if {$::env(ECO_ANTENNA_PASSES) > 0} {
    while {$antenna_passes < $::env(ECO_ANTENNA_PASSES) && [check_antennas] > 0} {
        incr antenna_passes
        if {![repair_antennas]} break
        route_detailed
    }
    set antenna_nets [check_antennas -report_file $out/antennas.rpt]
}
set antenna_diodes [expr {[llength [$block getInsts]] - $cells_routed}]

set route_seconds [expr {[clock seconds] - $started}]
set stream [open $route_log]
set violations [lindex [regexp -all -inline -line {Number of violations = (\d+)\.} [read $stream]] end]
close $stream
if {$violations eq ""} { error "no violation count in $route_log" }

# Fill and supply pins
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# ECO nets after routing
set rows {}
set totals {length 0 vias 0 global 0 hpwl 0 unrouted 0 access 0}
foreach name [lsort [dict keys $eco_nets]] {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        lappend xs [$pin xCenter]
        lappend ys [$pin yCenter]
    }
    set pins [llength $xs]
    if {!$pins} {
        set xs 0
        set ys 0
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $box xlo ylo xhi yhi
    set hpwl [expr {$xhi - $xlo + $yhi - $ylo}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lassign {0 0} length vias
        if {$pins > 1} { dict incr totals unrouted }
    } else {
        lassign [wire_figures $wire] length vias
    }
    set global [dict get $global_lengths $name]
    if {[dict get $eco_nets $name] eq "access"} { dict incr totals access }
    dict incr totals length $length
    dict incr totals vias $vias
    if {$global ne ""} { dict incr totals global $global }
    dict incr totals hpwl $hpwl
    lappend rows [join [list $name [dict get $eco_nets $name] $pins [um $hpwl] \
        [expr {$global eq "" ? "" : [um $global]}] \
        [um $length] $vias {*}[lmap value $box { um $value }]] \t]
}
write_lines $out/eco_nets.tsv \
    "net\tcause\tpins\thpwl_um\tglobal_um\trouted_um\tvias\txlo_um\tylo_um\txhi_um\tyhi_um" $rows

# Supply shapes after, and every difference
set supply_before [read_lines $out/supply_before.tsv]
set supply_after [supply_shapes]
write_lines $out/supply_after.tsv "net\tlayer\tvia\txlo\tylo\txhi\tyhi\tshape" $supply_after
foreach line $supply_before { set kept($line) 1 }
foreach line $supply_after { set present($line) 1 }
set differences {}
foreach line $supply_before { if {![info exists present($line)]} { lappend differences "removed\t$line" } }
foreach line $supply_after { if {![info exists kept($line)]} { lappend differences "added\t$line" } }
write_lines $out/supply_diff.tsv "difference\tnet\tlayer\tvia\txlo\tylo\txhi\tyhi\tshape" $differences

write_db $::env(ECO_OUT)

# Figures of the run
set figures [concat {*}[lmap line [read_lines $out/repair.tsv] { split $line \t }]]
lappend figures \
    eco_nets [llength $rows] \
    eco_nets_access [dict get $totals access] \
    eco_nets_unrouted [dict get $totals unrouted] \
    eco_wire_length_um [um [dict get $totals length]] \
    eco_vias [dict get $totals vias] \
    eco_global_length_um [um [dict get $totals global]] \
    eco_hpwl_um [um [dict get $totals hpwl]] \
    route_violations $violations \
    route_attempts $attempts \
    antenna_passes $antenna_passes \
    antenna_diodes $antenna_diodes \
    antenna_nets_left $antenna_nets \
    route_seconds $route_seconds \
    supply_shapes_before [llength $supply_before] \
    supply_shapes_after [llength $supply_after] \
    supply_shapes_changed [llength $differences]
write_lines $out/eco.tsv "figure\tvalue" [lmap {name value} $figures { join [list $name $value] \t }]
puts [join [lmap {name value} $figures { list $name $value }] \n]
if {[llength $differences]} { error "the ECO changed [llength $differences] supply shapes ($out/supply_diff.tsv)" }
