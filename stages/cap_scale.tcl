# Gives corners of a gridpatch views file the capacitance scale that sign-off's extraction uses
# Usage: tclsh stages/cap_scale.tcl VIEWS CORNER SCALE ?CORNER SCALE ...?
# signoff extracts IHP SG13G2 with nominal rules and scales the capacitance by 1.12 for the slow corner and 0.88
# for the fast one, so the tool's own extractions must do the same to time as the judge does.

set views [lindex $argv 0]
set stream [open $views]
set text [read $stream]
close $stream
if {[catch {dict size $text}] || ![dict exists $text corners]} { error "$views is not a views file" }

foreach {corner scale} [lrange $argv 1 end] {
    if {![dict exists $text corners $corner]} { error "$views has no corner $corner" }
    if {![string is double -strict $scale] || $scale <= 0} { error "bad scale $scale for $corner" }
    dict set text corners $corner cap_scale $scale
}

set stream [open $views.new w]
puts $stream $text
close $stream
file rename -force $views.new $views
