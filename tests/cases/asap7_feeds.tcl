# ASAP7 block with M7 landing straps and two rows of feed points 32.4 um apart,
# for the feed scan of the candidate step (geometry in DBU, 1000 per um)

source [file join [file dirname [info script]] .. lib case.tcl]

set name asap7_feeds
set out [case::output_dir]
case::begin asap7 $name 30240 47520

# Routing gcells, as a routed database has them
set grid [odb::dbGCellGrid_create [ord::get_db_block]]
$grid addGridPatternX 0 56 540
$grid addGridPatternY 0 88 540

# Stock grid
#
# 168 rows from y 1.08 um. M5 pairs (VDD, then VSS 0.192 um to the right)
# and M6 pairs (VDD, then VSS 0.384 um above) at a 5.4 um pitch, VDD M6 at
# y 2.4 + 5.4k um. M7 landing straps 0.544 um wide, a VSS and VDD pair at
# x 4.048 and 5.136 um and again at 25.680 and 26.768 um.
case::rows asap7sc7p5t 1080 1080 168 520
set m5 {}
foreach centre {2412 7812 13212 18612 24012} {
    lappend m5 [list VDD [expr {$centre - 60}] [expr {$centre + 60}]]
    lappend m5 [list VSS [expr {$centre + 132}] [expr {$centre + 252}]]
}
set m6 {}
for {set k 0} {$k < 9} {incr k} {
    set centre [expr {2400 + 5400 * $k}]
    lappend m6 [list VDD [expr {$centre - 144}] [expr {$centre + 144}]]
    lappend m6 [list VSS [expr {$centre + 240}] [expr {$centre + 528}]]
}
set m7 {{VSS 3776 4320} {VDD 4864 5408} {VSS 25408 25952} {VDD 26496 27040}}
case::asap7_grid 1080 1080 168 28080 $m5 $m6 $m7

# Feed points where the parent's rows cross the landing straps, at the VDD M6
# straps of y 13.2 and 45.6 um and the VSS ones 0.384 um above
set sources {
    VDD {{M7 5.136 13.2} {M7 5.136 45.6} {M7 26.768 13.2} {M7 26.768 45.6}}
    VSS {{M7 4.048 13.584} {M7 4.048 45.984} {M7 25.68 13.584} {M7 25.68 45.984}}
}
case::write_sources $name $sources

# Cells
#
# Cluster A sits beside the VDD landing strap at x 5.136 um, halfway between
# the rows (rows 96 to 113, y 27 to 31.8 um, x 5.83 to 8.16 um). Cluster B is
# 7 um from that strap (x 12.2 to 13.23 um) on the same rows. A sparse field
# of quiet cells covers the rest of the core, clear of both clusters. The
# clusters are spread over 18 rows so that the followpin stacks do not hide
# the landing straps' share of the drop (about a fifth at cluster A).
proc place_cells {prefix rows sites} {
    set names {}
    foreach row $rows {
        foreach site $sites {
            set cell ${prefix}_${row}_$site
            case::inst INVx1_ASAP7_75t_R $cell [expr {1080 + 54 * $site}] [expr {1080 + 270 * $row}] \
                [expr {$row % 2 ? "MX" : "R0"}]
            lappend names $cell
        }
    }
    return $names
}

set rows_hot {}
for {set row 96} {$row <= 113} {incr row} { lappend rows_hot $row }
set sites_a {}
for {set site 88} {$site <= 128} {incr site 8} { lappend sites_a $site }
set sites_b {}
for {set site 206} {$site <= 222} {incr site 8} { lappend sites_b $site }
set cells_a [place_cells a $rows_hot $sites_a]
set cells_b [place_cells b $rows_hot $sites_b]

set quiet {}
for {set row 2} {$row <= 164} {incr row 6} {
    for {set site 10} {$site < 515} {incr site 25} {
        if {$row >= 90 && $row <= 119 && $site >= 70 && $site <= 240} continue
        lappend quiet {*}[place_cells q [list $row] [list $site]]
    }
}
case::supplies VDD VSS

# Power per instance
set power [file join $out $name.power.tsv]
set stream [open $power w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {cells watts} [list $cells_a 1.0e-5 $cells_b 8.0e-6 $quiet 1.5e-6] {
    foreach cell $cells {
        puts $stream [join [list $cell INVx1_ASAP7_75t_R [expr {0.6 * $watts}] [expr {0.3 * $watts}] \
            [expr {0.1 * $watts}] $watts] \t]
    }
}
close $stream

set database [case::write $name]

# Blocked variant
#
# Signal wires on every other M7 track from x 5.52 to 20.496 um over the
# whole height of the landing straps. The gaps between them (0.096 um) and
# beside the VDD landing strap hold no strap, so every M7 track within a
# window of cluster B is taken, and so is every one between cluster A and
# its landing strap.
for {set wire 0} {$wire < 118} {incr wire} {
    set x [expr {5520 + 128 * $wire}]
    case::net blk_$wire
    case::route blk_$wire M7 [list $x 700 $x 46820]
}
case::write ${name}_blocked

# Drop maps of the open variant; the blocked one has the same cells and grid
source [file join [file dirname [info script]] .. lib drop_map.tcl]
drop_map::run $database asap7 $power $sources 0.7 [file join $out $name]
