# Clock, non-default rule and dont_touch clearances judged by gridpatch::check_shape

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start clock_ndr

set kit [harness::kit_file asap7]

proc judged {args} {
    harness::verdict [gridpatch::check_shape -kit $::kit {*}$args]
}

proc names_clock {args} {
    harness::names [gridpatch::check_shape -kit $::kit {*}$args] clock
}

# Wires of the case, centre in DBU and width
#
# Every M4 wire is 0.024 um wide and runs from x 8 to 16 um. The rule of
# clk_ndr asks 0.1 um on M4 and names no other layer.

set rule_spacing 100
set wires {
    clk_ndr_m4 {M4 7212 24}
    clk_ndr_m6 {M6 9616 32}
    clk_plain {M4 8652 24}
    keep {M4 10092 24}
    sig {M4 11532 24}
}

# A strap of the narrowest kit width, TRACKS tracks below the wire, and its
# gap to the wire
proc strap {wire tracks} {
    lassign [dict get $::wires $wire] layer centre width
    lassign [dict get {M4 {48 120} M6 {64 160}} $layer] pitch strap
    set middle [expr {$centre - $tracks * $pitch}]
    set gap [expr {$centre - $width / 2 - ($middle + $strap / 2)}]
    list $layer [list 9000 [expr {$middle - $strap / 2}] 15000 [expr {$middle + $strap / 2}]] $gap
}

# The gap must lie on the stated side of a figure, so a changed kit or rule
# shows as an error and not as a quiet pass.
proc placed {wire tracks relation figure} {
    lassign [strap $wire $tracks] layer rect gap
    if {![expr "$gap $relation $figure"]} {
        error "a strap $tracks tracks from $wire leaves $gap DBU, not $relation $figure"
    }
    list -layer $layer -rect $rect
}

proc clearance {} {
    set values [harness::kit_values asap7]
    harness::dbu [dict get $values clock_clearance]
}

# Plain spacing first, so a wrong layout of the case shows here

test signal_at_wide_wire_spacing {
    judged -net VDD {*}[placed sig 3 == 72]
} legal

test signal_at_narrow_spacing {
    judged -net VDD {*}[placed sig 2 < 72]
} {illegal spacing}

# Clock with a non-default rule

test ndr_clock_inside_rule_spacing {
    judged -net VDD {*}[placed clk_ndr_m4 3 < $rule_spacing]
} {illegal clock}

test ndr_clock_inside_rule_spacing_from_vss {
    names_clock -net VSS {*}[placed clk_ndr_m4 3 < $rule_spacing]
} 1

test ndr_clock_at_rule_spacing_inside_clearance {
    if {[clearance] <= 120} { error "the kit's clearance no longer lies beyond this strap" }
    judged -net VDD {*}[placed clk_ndr_m4 4 >= $rule_spacing]
} legal

test ndr_clock_on_layer_the_rule_does_not_name {
    if {[clearance] <= 96} { error "the kit's clearance no longer lies beyond this strap" }
    judged -net VDD {*}[placed clk_ndr_m6 3 >= 72]
} legal

# Clock without a rule takes straps at ordinary spacing

test plain_clock_at_wide_wire_spacing {
    if {[clearance] <= 72} { error "the kit's clearance no longer lies beyond this strap" }
    judged -net VDD {*}[placed clk_plain 3 == 72]
} legal

test plain_clock_at_narrow_spacing {
    judged -net VDD {*}[placed clk_plain 2 < 72]
} {illegal spacing}

# dont_touch net, kept clear by the kit's clearance

test dont_touch_at_wide_wire_spacing {
    names_clock -net VDD {*}[placed keep 3 < [clearance]]
} 1

test dont_touch_just_inside_clearance {
    names_clock -net VDD {*}[placed keep 4 < [clearance]]
} 1

test dont_touch_outside_clearance {
    judged -net VDD {*}[placed keep 5 >= [clearance]]
} legal

harness::finish
