# Where each rail's worst standard-cell drop comes from: the rail is solved as gridpatch solves it, then again with
# one layer's resistance cut to a hundredth, layer by layer. The fall of the worst drop is that layer's share.
#   openroad -exit -no_init stages/attribution.tcl   with ATTR_ODB, ATTR_KIT, ATTR_MAP ({VDD FILE VSS FILE}),
#   ATTR_POWER, ATTR_SOURCES, ATTR_OUT (a TSV), ATTR_WORK (a scratch folder), ATTR_LAYERS (optional list)
# The shares overlap and need not add up to the whole: cutting one layer also moves the current onto it.

lappend auto_path [file join [file dirname [file dirname [file normalize [info script]]]] tcl]
package require gridpatch

read_db $::env(ATTR_ODB)
set kit [gridpatch::kit::load $::env(ATTR_KIT)]
set inputs [gridpatch::inputs::check $kit $::env(ATTR_MAP) $::env(ATTR_POWER) $::env(ATTR_SOURCES)]
set work [file normalize $::env(ATTR_WORK)]
file delete -force $work
gridpatch::solver::setup $kit $inputs $work
set rails [dict keys [dict get $kit rails]]
set ohms $gridpatch::solver::ohms
set layers [expr {[info exists ::env(ATTR_LAYERS)] ? $::env(ATTR_LAYERS) : [dict keys $ohms]}]

set channel [open [file join $work setup.tcl]]
set setup [read $channel]
close $channel

proc worst_of {solved net inputs} {
    lassign [gridpatch::solver::worst [dict get $solved $net drops] [gridpatch::job::counted $inputs $net]] volts where
    list [expr {1e3 * $volts}] $where
}

set out [open $::env(ATTR_OUT) w]
puts $out "net\tlayer\tohms\tworst_mv\tshare_pct\tinstance"
set base [gridpatch::solver::solve $rails base]
foreach net $rails {
    lassign [worst_of $base $net $inputs] mv where
    dict set start $net $mv
    puts $out [join [list $net none - [format %.3f $mv] 0.0 $where] \t]
}
foreach layer $layers {
    if {![dict exists $ohms $layer]} { error "attribution: no resistance for layer $layer" }
    set changed [dict replace $ohms $layer [expr {[dict get $ohms $layer] / 100.0}]]
    set channel [open [file join $work setup.tcl] w]
    puts $channel $setup
    puts $channel [list set ::gridpatch_solve(ohms) $changed]
    close $channel
    set solved [gridpatch::solver::solve $rails cut_$layer]
    foreach net $rails {
        lassign [worst_of $solved $net $inputs] mv where
        set share [expr {100.0 * ([dict get $start $net] - $mv) / [dict get $start $net]}]
        puts $out [join [list $net $layer [dict get $ohms $layer] [format %.3f $mv] [format %.1f $share] $where] \t]
        flush $out
    }
}
close $out
