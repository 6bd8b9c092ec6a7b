# Worst static drop of each rail over standard-cell pins, from signoff's voltage files.
#   openroad -exit -no_init stages/drop.tcl   with DROP_ODB, DROP_DIR (signoff's ir folder), DROP_VOLTS, DROP_OUT
# A cell counts when it sits in a row and has a signal pin, as in signoff's own count. Macros count only with
# DROP_MACROS=1, since the ASAP7 SRAM abstracts carry no real power data.

read_db $::env(DROP_ODB)
set volts $::env(DROP_VOLTS)
set macros [expr {[info exists ::env(DROP_MACROS)] && $::env(DROP_MACROS)}]

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || ([$master isBlock] && !$macros)} continue
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set counted([string map {\\ {}} [$inst getName]]) 1
            break
        }
    }
}

set out [open $::env(DROP_OUT) w]
puts $out "net\tdrop_mv\tdrop_pct\tinstance\tx_um\ty_um\tpins"
foreach net {VDD VSS} {
    set path [file join $::env(DROP_DIR) $net.voltage.csv]
    if {![file exists $path]} { error "no voltage file $path" }
    set stream [open $path]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "unexpected header in $path: $header" }
    set worst -1
    set pins 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        set name [string map {\\ {}} $name]
        if {![info exists counted($name)]} continue
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        incr pins
        if {$drop > $worst} { set worst $drop; set where [list $name $x $y] }
    }
    close $stream
    if {$pins == 0} { error "no standard-cell pin of $net in $path" }
    puts $out [join [list $net [format %.3f [expr {1e3 * $worst}]] [format %.3f [expr {100.0 * $worst / $volts}]] {*}$where $pins] \t]
}
close $out
