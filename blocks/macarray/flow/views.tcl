# Timing views of a macarray layout for gridpatch: Liberty and sign-off's SPEF of each corner, and the SDC
# Usage: tclsh views.tcl OUT SIGNOFF_OUT VIEWS_DIR
#   VIEWS_DIR holds the run-time SRAM views that macarray.mk writes.

lassign $argv out signoff views
set flow [file dirname [file normalize [info script]]]
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_1024x16_c2_bm_bist

set corners {}
foreach {corner cells macro} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set files [list $library/sg13g2_stdcell_$cells.lib [file join $views ${sram}_$macro.lib]]
    foreach file $files {
        if {![file exists $file]} { error "no Liberty file $file" }
    }
    set spef [file join $signoff parasitics $cells.spef]
    if {![file exists $spef]} { error "no $spef: run signoff's parasitics first" }
    dict set corners $corner [dict create liberty [lmap file $files {file normalize $file}] spef [file normalize $spef]]
}

set stream [open $out w]
puts $stream [list sdc $flow/macarray.sdc corners $corners]
close $stream
