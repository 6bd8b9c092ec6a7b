# How far OpenRCX couples a supply strap to signal wiring on ASAP7: tclsh stages/rcx_reach.tcl OUT.tsv
#
# Each case is a 10 um victim wire with an optional blocker, extracted once without and once with a 0.288 um
# M7 (or M6) supply strap over it. The table gives each victim's added capacitance.

set out [lindex $argv 0]
if {$out eq ""} { error "usage: tclsh stages/rcx_reach.tcl OUT.tsv" }
set work [file rootname $out].work
file mkdir $work
set lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Cases: name, victim layer, victim direction, blocker, strap layer
set cases {
    m4_cross_empty      M4 h none       M7
    m4_cross_m5_signal  M4 h m5_signal  M7
    m4_cross_m6_signal  M4 h m6_signal  M7
    m4_cross_m6_dense   M4 h m6_dense   M7
    m4_cross_m5m6_dense M4 h m5m6_dense M7
    m4_cross_m5_supply  M4 h m5_supply  M7
    m4_cross_m6_supply  M4 h m6_supply  M7
    m2_cross_empty      M2 h none       M7
    m6_cross_empty      M6 h none       M7
    m5_under_empty      M5 v none       M7
    m3_under_empty      M3 v none       M7
    m3_under_m4_supply  M3 v m4_supply  M7
    m1_under_empty      M1 v none       M7
    m2_under_m6_strap   M2 h none       M6
    m2_under_m3m4_dense M2 h m3m4_dense M6
}

set script [file join $work pattern.tcl]
set channel [open $script w]
puts $channel [list set cases $cases]
puts $channel [list set lef $lef]
puts $channel [list set rules $rules]
puts $channel {
read_lef $lef
set tech [ord::get_db_tech]
set block [odb::dbBlock_create [odb::dbChip_create [ord::get_db] $tech] reach]
set units [$block getDbUnitsPerMicron]
proc dbu {um} { expr {round($um * $::units)} }
$block setDieArea [odb::new_Rect 0 0 [dbu 1000] [dbu 60]]
foreach {name type} {VSS GROUND VDD POWER} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set swire($name) [odb::dbSWire_create $net ROUTED]
}
proc box {net layer x0 y0 x1 y1} {
    odb::dbSBox_create $::swire($net) [$::tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}
proc wire {name layer x0 y0 x1 y1} {
    set net [odb::dbNet_create $::block $name]
    odb::dbBTerm_create $net $name
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint [dbu $x0] [dbu $y0]
    $encoder addPoint [dbu $x1] [dbu $y1]
    $encoder end
}

set x 10
foreach {name layer direction blocker strap} $cases {
    set centre [expr {$x + 5}]

    # Victim
    if {$direction eq "h"} {
        wire victim_$name $layer $x 30 [expr {$x + 10}] 30
    } else {
        wire victim_$name $layer $centre 25 $centre 35
    }

    # Blocker over the crossing
    switch $blocker {
        m5_signal { wire blocker_$name M5 $centre 20 $centre 40 }
        m6_signal { wire blocker_$name M6 [expr {$centre - 1}] 30 [expr {$centre + 1}] 30 }
        m6_dense {
            foreach dy {-0.128 -0.064 0 0.064 0.128} {
                wire blocker_${name}_$dy M6 [expr {$centre - 1}] [expr {30 + $dy}] [expr {$centre + 1}] [expr {30 + $dy}]
            }
        }
        m5m6_dense {
            foreach offset {-0.144 -0.096 -0.048 0 0.048 0.096 0.144} {
                wire blocker_${name}_v$offset M5 [expr {$centre + $offset}] 20 [expr {$centre + $offset}] 40
            }
            foreach dy {-0.128 -0.064 0 0.064 0.128} {
                wire blocker_${name}_h$dy M6 [expr {$centre - 1}] [expr {30 + $dy}] [expr {$centre + 1}] [expr {30 + $dy}]
            }
        }
        m3m4_dense {
            foreach offset {-0.144 -0.096 -0.048 0 0.048 0.096 0.144} {
                wire blocker_${name}_h$offset M4 $x [expr {30 + $offset}] [expr {$x + 10}] [expr {30 + $offset}]
            }
            for {set step 0} {$step < 10} {incr step} {
                set wx [expr {$x + 0.5 + $step}]
                wire blocker_${name}_v$step M3 $wx 29 $wx 31
            }
        }
        m5_supply { box VDD M5 [expr {$centre - 0.012}] 20 [expr {$centre + 0.012}] 40 }
        m6_supply { box VDD M6 [expr {$centre - 1}] 29.856 [expr {$centre + 1}] 30.144 }
        m4_supply { box VDD M4 [expr {$centre - 1}] 25 [expr {$centre + 1}] 35 }
    }

    # Strap
    if {$::with} {
        if {$strap eq "M7"} {
            box VSS M7 [expr {$centre - 0.144}] 20 [expr {$centre + 0.144}] 40
        } else {
            box VSS M6 $x 29.856 [expr {$x + 10}] 30.144
        }
    }
    incr x 40
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::spef
}
close $channel

# Both extractions
foreach with {0 1} {
    set driver [file join $work run_$with.tcl]
    set channel [open $driver w]
    puts $channel [list set ::with $with]
    puts $channel [list set ::spef [file join $work reach_$with.spef]]
    puts $channel [list source $script]
    close $channel
    exec openroad -exit -no_init -threads 1 $driver > [file join $work run_$with.log] 2>@1
}

proc totals {file} {
    set names {}
    set totals {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+)\s+(\S+)$} $line - id name]} {
            dict set names *$id $name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line - id total]} {
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
            dict set totals $name [expr {$total * 1000.0}]
        }
    }
    close $channel
    return $totals
}
set without [totals [file join $work reach_0.spef]]
set with [totals [file join $work reach_1.spef]]

set channel [open $out w]
puts $channel "case\tvictim\tblocker\tstrap\tvictim_fF\tadded_fF"
foreach {name layer direction blocker strap} $cases {
    set key victim_$name
    if {![dict exists $without $key] || ![dict exists $with $key]} {
        error "rcx_reach: no extracted net $key; see $work"
    }
    puts $channel [join [list $name $layer $blocker $strap [format %.4f [dict get $without $key]] \
        [format %+.4f [expr {[dict get $with $key] - [dict get $without $key]}]]] \t]
}
close $channel
puts [exec cat $out]
