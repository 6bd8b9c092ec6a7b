# Writes the timing views of a block for gridpatch: Liberty of each corner, the SDC and
# the sign-off SPEF of each corner.
#   tclsh stages/views.tcl OUT SDC SIGNOFF_DIR CORNER SPEF_CORNER LIBERTY... ?-- CORNER SPEF_CORNER LIBERTY...?
# A corner such as "slow SS" takes signoff's parasitics/SS.spef. The stage makefile gives the kit's cell
# Liberty of each corner and the block's macro Liberty.

lassign $argv out sdc signoff
set groups {}
set group {}
foreach word [lrange $argv 3 end] {
    if {$word eq "--"} {
        lappend groups $group
        set group {}
    } else {
        lappend group $word
    }
}
lappend groups $group

set corners {}
foreach group $groups {
    set files [lassign $group corner letters]
    if {$corner eq "" || $letters eq "" || ![llength $files]} {
        error "usage: tclsh stages/views.tcl OUT SDC SIGNOFF_DIR CORNER SPEF_CORNER LIBERTY... ?-- ...?"
    }
    foreach file $files {
        if {![file readable $file]} { error "cannot read $file" }
    }
    set spef [file join $signoff parasitics $letters.spef]
    if {![file exists $spef]} { error "no $spef: run signoff's parasitics first" }
    dict set corners $corner [dict create liberty [lsort $files] spef [file normalize $spef]]
}

set stream [open $out w]
puts $stream [list sdc [file normalize $sdc] corners $corners]
close $stream
