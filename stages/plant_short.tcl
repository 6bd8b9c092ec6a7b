# A hand-drawn VDD edit that makes a short, and the check that the connectivity report finds it
#   openroad -exit -no_init stages/plant_short.tcl   with PLANT_IN, PLANT_OUT, PLANT_KIT, PLANT_RECORD,
#       PLANT_KIND (rails or signal), PLANT_LAYER (M7) and PLANT_GAP (2 12, in um)
#   tclsh stages/plant_short.tcl check RECORD CHECK_DIR TRACE_LOG

# Record of the planted shapes
#
# One line per shape, "ITEM LAYER XLO YLO XHI YHI" in um as the report prints them, and the two ends of the trace
# as "ITEM LAYER X Y". A via onto a signal wire also names that wire's net as "victim NET".

proc read_record {path} {
    set record {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        dict set record [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    foreach item [concat [planted_items $record] from to] {
        if {![dict exists $record $item]} {
            error "plant record $path lacks $item"
        }
    }
    return $record
}

# Items of the planted shapes, and of the via that makes the short
proc planted_items {record} {
    if {[dict exists $record victim]} {
        return {via_signal_below via_signal_cut via_signal_above}
    }
    return {strap via_vdd_below via_vdd_cut via_vdd_above via_vss_below via_vss_cut via_vss_above}
}
proc shorting_items {record} {
    if {[dict exists $record victim]} {
        return {via_signal_below via_signal_cut via_signal_above}
    }
    return {via_vss_below via_vss_cut via_vss_above}
}

# Chain lines of a report or trace: step, layer, rectangle, net, kind, origin
proc chain_shapes {path} {
    set shapes {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] >= 9 && [string is integer -strict [lindex $words 0]]
                && [string is double -strict [lindex $words 2]]} {
            lappend shapes [lrange $words 1 8]
        }
    }
    close $channel
    return $shapes
}

if {[llength $argv] && [lindex $argv 0] eq "check"} {
    if {[llength $argv] != 4} {
        puts stderr "usage: tclsh plant_short.tcl check RECORD CHECK_DIR TRACE_LOG"
        exit 2
    }
    lassign $argv - record_path check_dir trace_log
    set record [read_record $record_path]
    set via_shapes {}
    foreach item [shorting_items $record] {
        lappend via_shapes [dict get $record $item]
    }
    set planted {}
    foreach item [planted_items $record] {
        lappend planted [dict get $record $item]
    }

    # A via onto a signal wire shorts VDD alone, and the rails' own short shows on both
    if {[dict exists $record victim]} {
        set victim [lindex [dict get $record victim] 0]
        set expected {VDD {1 0} VSS {0 0}}
    } else {
        set victim VSS
        set expected {VDD {1 0} VSS {1 0}}
    }
    set failures {}

    # Every planted shape in a chain reads as a hand edit, and no stock shape does
    proc origins_hold {chain planted} {
        foreach shape $chain {
            lassign $shape layer xlo ylo xhi yhi net kind origin
            set is_planted [expr {[list $layer $xlo $ylo $xhi $yhi] in $planted}]
            if {$is_planted != ($origin eq "hand")} {
                return "$layer $xlo $ylo $xhi $yhi of $net has origin $origin"
            }
        }
        return ""
    }

    # Rail table
    set report [file join $check_dir rails.rpt]
    set rails {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] == 5 && [lindex $words 0] in {VDD VSS} && [string is integer -strict [lindex $words 1]]} {
            dict set rails [lindex $words 0] [lrange $words 1 end]
        }
    }
    close $channel
    foreach net {VDD VSS} {
        if {![dict exists $rails $net]} {
            lappend failures "rails.rpt has no table row for $net"
            continue
        }
        lassign [dict get $rails $net] shapes components shorts opens
        lassign [dict get $expected $net] planted_shorts planted_opens
        puts "rails.rpt $net: $shapes shapes, $components components, $shorts shorts, $opens opens"
        if {$shorts != $planted_shorts || $opens != $planted_opens} {
            lappend failures "rails.rpt gives $net $shorts shorts and $opens opens, where the plant makes $planted_shorts and $planted_opens"
        }
    }

    # shorts.tsv: VDD merged with the victim
    set channel [open [file join $check_dir shorts.tsv]]
    gets $channel header
    set rows {}
    while {[gets $channel line] >= 0} {
        lappend rows [split $line "\t"]
    }
    close $channel
    if {[llength $rows] != 1 || [lsort [split [lindex $rows 0 1] ,]] ne [lsort [list VDD $victim]]} {
        lappend failures "shorts.tsv holds [llength $rows] rows ([join [lmap row $rows {lindex $row 1}] {; }]), not one short of VDD and $victim"
    } else {
        puts "shorts.tsv: [join [lindex $rows 0] { | }]"
    }

    # The report's chain and its suspect name the planted via as a hand edit
    set named 0
    set wrong [origins_hold [chain_shapes $report] $planted]
    if {$wrong ne ""} {
        lappend failures "rails.rpt: $wrong"
    }
    foreach shape [chain_shapes $report] {
        lassign $shape layer xlo ylo xhi yhi net kind origin
        if {[list $layer $xlo $ylo $xhi $yhi] in $via_shapes && $net eq "VDD" && $origin eq "hand"} {
            set named 1
        }
    }
    if {!$named} {
        lappend failures "no chain in rails.rpt holds the planted via as a VDD hand edit"
    }
    set suspects {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Suspect: (\S+) (\S+) \((\S+)\) at (\S+) (\S+) (\S+) (\S+) (\S+)$} $line - net kind origin layer xlo ylo xhi yhi]} {
            lappend suspects [list $net $origin $layer $xlo $ylo $xhi $yhi]
            puts $line
        }
    }
    close $channel
    set suspect_named 0
    foreach suspect $suspects {
        lassign $suspect net origin layer xlo ylo xhi yhi
        if {$net eq "VDD" && $origin eq "hand" && [list $layer $xlo $ylo $xhi $yhi] in $via_shapes} {
            set suspect_named 1
        }
    }
    if {!$suspect_named} {
        lappend failures "rails.rpt names no suspect on the planted via ([llength $suspects] suspect lines)"
    }

    # Trace: from VDD to the victim through the planted via, net changing once
    set chain [chain_shapes $trace_log]
    if {![llength $chain]} {
        lappend failures "the trace printed no chain"
    } else {
        set through 0
        set changes 0
        set previous ""
        foreach shape $chain {
            lassign $shape layer xlo ylo xhi yhi net kind origin
            if {[list $layer $xlo $ylo $xhi $yhi] in $via_shapes && $net eq "VDD" && $origin eq "hand"} {
                set through 1
            }
            if {$previous ne "" && $net ne $previous} {
                incr changes
            }
            set previous $net
        }
        puts "trace: [llength $chain] shapes from [lindex $chain 0 5] to [lindex $chain end 5], net changes $changes times"
        if {[lindex $chain 0 5] ne "VDD" || [lindex $chain end 5] ne $victim || $changes != 1} {
            lappend failures "the trace does not run from VDD to $victim with one change of net"
        }
        if {!$through} {
            lappend failures "the trace does not pass the planted via as a VDD hand edit"
        }
        set wrong [origins_hold $chain $planted]
        if {$wrong ne ""} {
            lappend failures "trace: $wrong"
        }
    }

    foreach failure $failures {
        puts stderr "plant check: $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    puts "plant check: the short, its chain and the trace name the planted via as a hand edit"
    exit 0
}

# Planting
#
# Between the rails (PLANT_KIND rails), the site is found with the shape index: a track of the strap layer that is
# empty to the layer's widest spacing along a VDD and a VSS strap of the layer below, with no other cut near either
# crossing. The strap and both vias are then drawn by odb as one special wire of VDD, without the tool's origin
# property, as a block owner would. Onto a signal wire (PLANT_KIND signal), one via of the same kind is dropped
# from a VDD strap of the strap layer onto a signal wire that crosses under it.

lappend auto_path [file join [file dirname [file dirname [file normalize [info script]]]] tcl]
package require gridpatch

read_db $::env(PLANT_IN)
gridpatch::prepare $::env(PLANT_KIT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [expr {[info exists ::env(PLANT_LAYER)] ? $::env(PLANT_LAYER) : "M7"}]
set plant_kind [expr {[info exists ::env(PLANT_KIND)] ? $::env(PLANT_KIND) : "rails"}]
if {$plant_kind ni {rails signal}} {
    error "plant: PLANT_KIND is rails or signal, not $plant_kind"
}
set cut [gridpatch::tech::get $layer below]
set lower [gridpatch::tech::get $cut below]
set vertical [expr {[gridpatch::tech::get $layer dir] eq "V"}]
if {[gridpatch::tech::get $lower dir] eq [gridpatch::tech::get $layer dir]} {
    error "plant: $layer and $lower run the same way"
}

# Box from across and along ranges of the strap layer
proc strap_box {vertical across_lo across_hi along_lo along_hi} {
    if {$vertical} {
        return [list $across_lo $along_lo $across_hi $along_hi]
    }
    return [list $along_lo $across_lo $along_hi $across_hi]
}

# Stock via between the two layers: the definition most used by the rails
set uses {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                continue
            }
            set layers [lmap shape [dict get [gridpatch::index::via_shapes $via] shapes] {lindex $shape 0}]
            if {$cut in $layers} {
                dict incr uses [$via getName]
            }
        }
    }
}
if {![dict size $uses]} {
    error "plant: the rails hold no block via on $cut"
}
set via_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]
set via [$block findVia $via_name]
set via_shapes [gridpatch::index::via_shapes $via]
lassign [dict get $via_shapes bbox] bxlo bylo bxhi byhi
foreach shape [dict get $via_shapes shapes] {
    set relative([lindex $shape 0]) [lrange $shape 1 4]
}
foreach name [list $lower $cut $layer] {
    if {![info exists relative($name)]} {
        error "plant: via $via_name has no shape on $name"
    }
}
lassign $relative($layer) a b c d
set strap_width [expr {$vertical ? $c - $a : $d - $b}]
set enclosure_along [expr {$vertical ? $d - $b : $c - $a}]
puts "plant: via $via_name ([dict get $uses $via_name] in the rails), strap width [gridpatch::tech::dbu2um $strap_width] um"

# Via placed with the centre of its cut array at X Y: {origin_x origin_y {LAYER RECT} ...}
proc placed_via {x y} {
    upvar #0 relative relative cut cut
    lassign $relative($cut) a b c d
    set origin_x [expr {$x - ($a + $c) / 2}]
    set origin_y [expr {$y - ($b + $d) / 2}]
    set shapes [list $origin_x $origin_y]
    foreach name [array names relative] {
        lassign $relative($name) a b c d
        lappend shapes $name [list [expr {$a + $origin_x}] [expr {$b + $origin_y}] [expr {$c + $origin_x}] [expr {$d + $origin_y}]]
    }
    return $shapes
}

# Rectangles and points in um, printed as the report prints them
proc um_text {values} {
    join [lmap value $values {format %.3f [gridpatch::tech::dbu2um $value]}]
}

set minimum_length [gridpatch::tech::um2dbu 10.0]
set cut_space [expr {2 * max([gridpatch::tech::get $cut spacing], [gridpatch::tech::um2dbu 0.077])}]

# Via onto a signal wire
if {$plant_kind eq "signal"} {
    # Coordinates turned so that the strap runs upright
    proc upright {values} {
        if {$::vertical} {
            return $values
        }
        set turned {}
        foreach {a b} $values {
            lappend turned $b $a
        }
        return $turned
    }
    lassign [upright $relative($layer)] a b c d
    set pad_width [expr {$c - $a}]
    set pad_length [expr {$d - $b}]

    # VDD straps of the strap layer
    set straps {}
    foreach id [gridpatch::index::ids] {
        lassign [gridpatch::index::get $id] - record_layer xlo ylo xhi yhi kind owner
        if {$record_layer ne $layer || $kind ne "supply" || $owner ne "VDD"} {
            continue
        }
        lassign [upright [list $xlo $ylo $xhi $yhi]] a b c d
        if {$d - $b >= $minimum_length && $c - $a >= $pad_width} {
            lappend straps [list $xlo $ylo $xhi $yhi]
        }
    }
    puts "plant: [llength $straps] VDD straps on $layer"

    # Sites: a signal wire of the lower layer across the whole width of a strap, nearest the die centre first
    #
    # Net names that a Tcl list or a report column could split are passed over.
    lassign [gridpatch::index::die] die_xlo die_ylo die_xhi die_yhi
    lassign [upright [list [expr {($die_xlo + $die_xhi) / 2}] [expr {($die_ylo + $die_yhi) / 2}]]] centre_across centre_along
    set sites {}
    foreach strap $straps {
        lassign [upright $strap] sa sb sc sd
        foreach record [gridpatch::index::query $lower {*}$strap c] {
            lassign $record id - xlo ylo xhi yhi kind owner
            if {$kind ne "signal" || ![regexp {^[A-Za-z0-9_./\[\]]+$} $owner]} {
                continue
            }
            lassign [upright [list $xlo $ylo $xhi $yhi]] a b c d
            if {$a >= $sa || $c <= $sc || $b < $sb || $d > $sd} {
                continue
            }
            set across [expr {($sa + $sc) / 2}]
            set along [expr {($b + $d) / 2}]
            set distance [expr {abs($across - $centre_across) + abs($along - $centre_along)}]
            lappend sites [list $distance $id $across $along $strap]
        }
    }
    set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
    puts "plant: [llength $sites] signal wires on $lower cross a VDD strap of $layer"

    set layer_space [gridpatch::tech::max_spacing $layer]
    set chosen {}
    set tried 0
    foreach site $sites {
        lassign $site - wire_id across along strap
        incr tried
        lassign [gridpatch::index::get $wire_id] - - xlo ylo xhi yhi - victim
        set wire [list $xlo $ylo $xhi $yhi]
        set placed [placed_via {*}[upright [list $across $along]]]
        set shapes [lrange $placed 2 end]
        set upper_pad [dict get $shapes $layer]
        set lower_pad [dict get $shapes $lower]
        if {![gridpatch::geometry::inside $upper_pad $strap]} {
            continue
        }

        # The upper pad sees VDD alone, the lower pad the wire's net alone, and no other cut is near
        set clear 1
        foreach {pad_layer pad net} [list $layer $upper_pad VDD $lower $lower_pad $victim] {
            foreach record [gridpatch::index::query $pad_layer {*}$pad] {
                if {[lindex $record 7] ne $net || ![gridpatch::index::conducts $record]} {
                    set clear 0
                }
            }
        }
        if {[llength [gridpatch::index::query $cut {*}[gridpatch::geometry::grow [dict get $shapes $cut] $cut_space]]]} {
            set clear 0
        }
        if {!$clear} {
            continue
        }

        # Trace ends: the strap beyond the via, and the wire beyond the strap on its longer side
        set from {}
        foreach step [list [expr {2 * $pad_length + $layer_space}] [expr {-2 * $pad_length - $layer_space}]] {
            set point [upright [list $across [expr {$along + $step}]]]
            set records [gridpatch::index::query $layer {*}$point {*}$point c]
            if {[gridpatch::geometry::inside [concat $point $point] $strap] && [llength $records]
                    && [llength [lsearch -all -inline -exact -not -index 7 $records VDD]] == 0} {
                set from $point
                break
            }
        }
        lassign [upright $wire] a b c d
        lassign [upright $strap] sa sb sc sd
        set beyond [expr {$c - $sc >= $sa - $a ? ($sc + $c) / 2 : ($a + $sa) / 2}]
        set point [upright [list $beyond $along]]
        set records [gridpatch::index::query $lower {*}$point {*}$point c]
        set to {}
        if {[llength $records] && [llength [lsearch -all -inline -exact -not -index 7 $records $victim]] == 0} {
            set to $point
        }
        if {$from eq {} || $to eq {}} {
            continue
        }
        set chosen [list $placed $wire $victim $from $to]
        break
    }
    if {$chosen eq {}} {
        error "plant: none of [llength $sites] crossings has room for a via that touches one signal wire alone"
    }
    lassign $chosen placed wire victim from to
    puts "plant: site found after $tried crossings"

    # Drawing
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $via {*}[lrange $placed 0 1] STRIPE
    write_db $::env(PLANT_OUT)

    # Record
    set shapes [lrange $placed 2 end]
    set record [open $::env(PLANT_RECORD) w]
    puts $record "# item layer xlo ylo xhi yhi (um), or item layer x y"
    foreach {item name} [list below $lower cut $cut above $layer] {
        puts $record "via_signal_$item $name [um_text [dict get $shapes $name]]"
    }
    puts $record "victim $victim"
    puts $record "wire $lower [um_text $wire]"
    puts $record "from $layer [um_text $from]"
    puts $record "to $lower [um_text $to]"
    close $record
    puts "plant: VDD via $via_name at [um_text [dict get $shapes $cut]] um onto $victim on $lower"
    exit 0
}

# Supply straps of the lower layer, long and as wide as the via's landing
set straps {}
foreach id [gridpatch::index::ids] {
    lassign [gridpatch::index::get $id] - record_layer xlo ylo xhi yhi kind owner
    if {$record_layer ne $lower || $kind ne "supply" || $owner ni {VDD VSS}} {
        continue
    }
    set length [expr {$vertical ? $xhi - $xlo : $yhi - $ylo}]
    set width [expr {$vertical ? $yhi - $ylo : $xhi - $xlo}]
    if {$length >= $minimum_length && $width > $strap_width / 2} {
        lappend straps [list $owner $xlo $ylo $xhi $yhi]
    }
}
puts "plant: [llength $straps] supply straps on $lower"

# Sites: a VSS strap, the nearest VDD strap within the gap, and a track over both, nearest the die centre first
#
# The ASAP7 stock grid pairs each VSS strap with a VDD strap 0.4 um away, which would give a stub rather than a
# strap, so there the strap runs to the next pair and crosses the two straps between without a via.
lassign [gridpatch::index::die] die_xlo die_ylo die_xhi die_yhi
set centre_x [expr {($die_xlo + $die_xhi) / 2}]
set centre_y [expr {($die_ylo + $die_yhi) / 2}]
set track_patterns [gridpatch::tech::tracks $layer]
set gap [expr {[info exists ::env(PLANT_GAP)] ? $::env(PLANT_GAP) : "2.0 12.0"}]
set minimum_gap [gridpatch::tech::um2dbu [lindex $gap 0]]
set maximum_gap [gridpatch::tech::um2dbu [lindex $gap 1]]
set sites {}
foreach vss $straps {
    lassign $vss owner sxlo sylo sxhi syhi
    if {$owner ne "VSS"} {
        continue
    }
    set vss_mid [expr {$vertical ? ($sylo + $syhi) / 2 : ($sxlo + $sxhi) / 2}]
    set partner {}
    set partner_gap 0
    foreach vdd $straps {
        lassign $vdd owner txlo tylo txhi tyhi
        if {$owner ne "VDD"} {
            continue
        }
        set vdd_mid [expr {$vertical ? ($tylo + $tyhi) / 2 : ($txlo + $txhi) / 2}]
        set gap [expr {abs($vdd_mid - $vss_mid)}]
        set overlap [expr {$vertical ? min($sxhi, $txhi) - max($sxlo, $txlo) : min($syhi, $tyhi) - max($sylo, $tylo)}]
        if {$overlap >= $minimum_length && $gap >= $minimum_gap && $gap <= $maximum_gap && ($partner eq {} || $gap < $partner_gap)} {
            set partner $vdd
            set partner_gap $gap
        }
    }
    if {$partner eq {}} {
        continue
    }
    lassign $partner - txlo tylo txhi tyhi
    set vdd_mid [expr {$vertical ? ($tylo + $tyhi) / 2 : ($txlo + $txhi) / 2}]
    set low [expr {$vertical ? max($sxlo, $txlo) : max($sylo, $tylo)}]
    set high [expr {$vertical ? min($sxhi, $txhi) : min($syhi, $tyhi)}]
    foreach pattern $track_patterns {
        lassign $pattern origin count step
        set first [expr {max(0, ($low + $strap_width - $origin + $step - 1) / $step)}]
        set last [expr {min($count - 1, ($high - $strap_width - $origin) / $step)}]
        for {set index $first} {$index <= $last} {incr index} {
            set track [expr {$origin + $index * $step}]
            set distance [expr {$vertical ? abs($track - $centre_x) + abs($vss_mid - $centre_y) : abs($track - $centre_y) + abs($vss_mid - $centre_x)}]
            lappend sites [list $distance $track $vdd_mid $vss_mid $partner $vss]
        }
    }
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
puts "plant: [llength $sites] tracks over a VSS strap and its VDD neighbour"

set strap_space [gridpatch::tech::max_spacing $layer]
set lower_space [gridpatch::tech::max_spacing $lower]
set chosen {}
set tried 0
foreach site $sites {
    lassign $site - track vdd_mid vss_mid vdd vss
    incr tried
    set along_lo [expr {min($vdd_mid, $vss_mid) - $enclosure_along / 2}]
    set along_hi [expr {max($vdd_mid, $vss_mid) + $enclosure_along / 2}]
    set half [expr {$strap_width / 2}]
    set strap [strap_box $vertical [expr {$track - $half}] [expr {$track - $half + $strap_width}] $along_lo $along_hi]

    # Nothing at all on the strap layer within its widest spacing
    if {[llength [gridpatch::index::query $layer {*}[gridpatch::geometry::grow $strap $strap_space]]]} {
        continue
    }
    set vias {}
    set clear 1
    foreach {net mid strap_record} [list VDD $vdd_mid $vdd VSS $vss_mid $vss] {
        set placed [expr {$vertical ? [placed_via $track $mid] : [placed_via $mid $track]}]
        set shapes [lrange $placed 2 end]
        set landing [dict get $shapes $lower]
        if {![gridpatch::geometry::inside $landing [lrange $strap_record 1 4]]} {
            set clear 0
            break
        }

        # The landing sees its own strap (or the rail's pin on it) only, and no other cut is near
        foreach record [gridpatch::index::query $lower {*}[gridpatch::geometry::grow $landing $lower_space]] {
            lassign $record - - - - - - kind owner
            if {$owner ne $net || $kind ni {supply pin}} {
                set clear 0
            }
        }
        if {[llength [gridpatch::index::query $cut {*}[gridpatch::geometry::grow [dict get $shapes $cut] $cut_space]]]} {
            set clear 0
        }
        lappend vias $net $placed
    }
    if {!$clear} {
        continue
    }
    set verdict [gridpatch::rules::strap VDD $layer $strap]
    if {[lindex $verdict 0] ne "legal"} {
        continue
    }
    set chosen [list $strap $vias $vdd $vss]
    break
}
if {$chosen eq {}} {
    error "plant: none of [llength $sites] tracks has room for the strap and its vias"
}
lassign $chosen strap vias vdd vss
puts "plant: site found after $tried tracks"

# Drawing
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
foreach {net placed} $vias {
    odb::dbSBox_create $swire $via {*}[lrange $placed 0 1] STRIPE
}
write_db $::env(PLANT_OUT)

# Record
set record [open $::env(PLANT_RECORD) w]
puts $record "# item layer xlo ylo xhi yhi (um), or item layer x y"
puts $record "strap $layer [um_text $strap]"
set vdd_shapes [lrange [dict get $vias VDD] 2 end]
set vss_shapes [lrange [dict get $vias VSS] 2 end]
foreach net {vdd vss} {
    foreach {item name} [list below $lower cut $cut above $layer] {
        puts $record "via_${net}_$item $name [um_text [dict get [set ${net}_shapes] $name]]"
    }
}

# Trace ends on the two lower straps, off the strap's track towards the middle of each
set offset [expr {$strap_width * 2 + $strap_space}]
foreach {item net strap_record} [list from VDD $vdd to VSS $vss] {
    lassign [lrange $strap_record 1 4] a b c d
    set middle [expr {$vertical ? ($a + $c) / 2 : ($b + $d) / 2}]
    set along [expr {$track < $middle ? $track + $offset : $track - $offset}]
    set across [expr {$vertical ? ($b + $d) / 2 : ($a + $c) / 2}]
    puts $record "$item $lower [um_text [expr {$vertical ? [list $along $across] : [list $across $along]}]]"
}
close $record
puts "plant: VDD strap on $layer at [um_text $strap] um, via onto VSS at [um_text [dict get $vss_shapes $cut]] um"
