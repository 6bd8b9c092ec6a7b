# ASAP7 block for the track usage count of the reserve windows (geometry in DBU, 1000 per um)

source [file join [file dirname [info script]] .. lib case.tcl]

case::begin asap7 asap7_tracks 40000 40000

# Routing gcells of 0.57 um, as the routed blocks have them
set grid [odb::dbGCellGrid_create [ord::get_db_block]]
$grid addGridPatternX 0 70 570
$grid addGridPatternY 0 70 570

# M6 tracks lie at y 0.016 + 0.064k um. Spot A is centred on track 156
# (y 10.0 um) and spot B on track 390 (y 24.976 um).
proc track {index} {
    expr {16 + 64 * $index}
}

# A tool strap, as gridpatch draws it: its own special wire with the origin property
proc tool_strap {name layer xlo ylo xhi yhi line} {
    set swire [odb::dbSWire_create [case::net $name] ROUTED]
    odb::dbSBox_create $swire [case::layer $layer] $xlo $ylo $xhi $yhi STRIPE
    odb::dbStringProperty_create $swire gridpatch list:$line
}

# Spot A
#
# A 0.288 um VDD strap on track 156, min-width signal wires on every other
# track from 10 to 40 tracks either side, a block obstruction on track 197
# (x 9 to 12 um) and a single-cut V6 via on track 115 at x 10.448 um.
set centre 156
case::stripe VDD M6 2000 [expr {[track $centre] - 144}] 20000 [expr {[track $centre] + 144}]
case::net sig_a
for {set offset 10} {$offset <= 40} {incr offset 2} {
    foreach side {1 -1} {
        set y [track [expr {$centre + $side * $offset}]]
        case::route sig_a M6 [list 2000 $y 20000 $y]
    }
}
set y [track [expr {$centre + 41}]]
case::obstruction M6 9000 [expr {$y - 16}] 12000 [expr {$y + 16}]
set y [track [expr {$centre - 41}]]
case::via VSS V6 10432 [expr {$y - 16}] 1 1 32 32 64 64

# The tool's 0.16 um VDD strap on track 162, from x 8 to 14 um
set y [track [expr {$centre + 6}]]
tool_strap VDD M6 8000 [expr {$y - 80}] 14000 [expr {$y + 80}] 8

# Spot B, with every track from 330 to 450 taken except five
case::net sig_b
for {set index 330} {$index <= 450} {incr index} {
    if {$index >= 410 && $index <= 414} continue
    set y [track $index]
    case::route sig_b M6 [list 2000 $y 38000 $y]
}

case::write asap7_tracks

# Spot C on a copy, at x 30 um and y 10 um: fourteen more 0.16 um tool
# straps, six tracks apart from track 117, on empty M6. A window across the
# strap on track 159 holds 68 of its 85 tracks taken, above the three
# quarters that the reserve allows.
set line 9
for {set index 0} {$index < 14} {incr index} {
    set y [track [expr {117 + 6 * $index}]]
    tool_strap VSS M6 26000 [expr {$y - 80}] 34000 [expr {$y + 80}] [incr line]
}
case::write asap7_tracks_packed
