# Adds a typical corner to a gridpatch views file, for the timing judge's clock-slew check
# Usage: tclsh stages/views_typical.tcl VIEWS NAME LIBERTY... -- SPEF

set separator [lsearch -exact $argv --]
if {$separator < 3 || $separator != [llength $argv] - 2} {
    error "usage: tclsh stages/views_typical.tcl VIEWS NAME LIBERTY... -- SPEF"
}
lassign $argv views name
set libraries [lrange $argv 2 [expr {$separator - 1}]]
set spef [lindex $argv end]

set stream [open $views]
set text [read $stream]
close $stream
if {[catch {dict size $text}] || ![dict exists $text corners]} { error "$views is not a views file" }
if {[dict exists $text corners $name]} { error "$views already has a corner $name" }

foreach file [concat $libraries [list $spef]] {
    if {![file readable $file]} { error "cannot read $file" }
}
dict set text corners $name [dict create liberty [lmap file $libraries { file normalize $file }] \
    spef [file normalize $spef] role typical]

set stream [open $views.new w]
puts $stream $text
close $stream
file rename -force $views.new $views
