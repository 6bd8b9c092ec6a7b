# Origins of the tool's shapes against the change-list lines, through commits and undos

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start asap7_rails

set kit [harness::kit_file asap7]
set array {1 2 24 288 58 288}

# Straps on M6 across the M5 stripes, with a V5 via at each crossing of
# their own net (legal on asap7_rails)
set rects {
    vdd_low  {1020 2880 17340 3168}
    vss_mid  {1020 3776 17340 4064}
    vdd_high {1020 5184 17340 5472}
}
set crossings {VDD {2028 7404 12780} VSS {4716 10092 15468}}

# Shapes this file has committed and not taken back, id -> shape, in
# commit order
set committed {}

proc settings {} {
    dict create {*}[dict get [harness::kit_values asap7] settings]
}

proc commit_strap {net name} {
    set rect [dict get $::rects $name]
    set id [gridpatch::edit::strap $net M6 $rect]
    dict set ::committed $id [list strap $net M6 $rect]
    return $id
}

# The Nth crossing of NET under strap NAME
proc commit_via {net name crossing} {
    lassign [dict get $::rects $name] - ylo - yhi
    set centre [lindex [dict get $::crossings $net] $crossing]
    set rect [list [expr {$centre - 41}] $ylo [expr {$centre + 41}] $yhi]
    set id [gridpatch::edit::via $net V5 $rect $::array]
    dict set ::committed $id [list via $net V5 $rect $::array]
    return $id
}

proc take_back {id} {
    gridpatch::edit::undo $id
    dict unset ::committed $id
}

proc write_list {name} {
    set path [harness::scratch $name.tcl]
    gridpatch::changes::write $path [settings]
    return $path
}

# Keys
#
# A strap is known by net, layer and rectangle. A via is known by net, cut
# layer, twice the centre of its cut array, and its rows, columns and cut
# size, because the database keeps a via as its origin and parameters, not
# as the cut rectangle of the list.

proc strap_key {net layer rect} {
    list strap $net $layer {*}$rect
}

proc via_key {net cut rect array} {
    lassign $rect xlo ylo xhi yhi
    lassign $array rows columns width height
    list via $net $cut [expr {$xlo + $xhi}] [expr {$ylo + $yhi}] $rows $columns $width $height
}

proc committed_key {shape} {
    lassign $shape kind net layer rect array
    if {$kind eq "strap"} { return [strap_key $net $layer $rect] }
    via_key $net $layer $rect $array
}

# Command lines of a list: {key -> line numbers, commands in file order, faults}
proc list_lines {path} {
    set keys {}
    set order {}
    set faults {}
    set number 0
    foreach text [split [harness::read_text $path] \n] {
        incr number
        if {![regexp {^gridpatch::(strap|via)\s} $text -> command]} continue
        set key ""
        if {[string is list $text] && [llength $text] % 2 == 1} {
            set options [lrange $text 1 end]
            if {$command eq "strap" && [dict exists $options -net] && [dict exists $options -layer]
                && [dict exists $options -rect] && [llength [dict get $options -rect]] == 4} {
                set key [strap_key [dict get $options -net] [dict get $options -layer] [dict get $options -rect]]
            } elseif {$command eq "via" && [dict exists $options -net] && [dict exists $options -cut]
                && [dict exists $options -rect] && [dict exists $options -array]
                && [llength [dict get $options -rect]] == 4 && [llength [dict get $options -array]] == 6} {
                set key [via_key [dict get $options -net] [dict get $options -cut] \
                    [dict get $options -rect] [dict get $options -array]]
            }
        }
        if {$key eq ""} {
            lappend faults [list unparsed $number]
            continue
        }
        dict lappend keys $key $number
        lappend order $number
    }
    list $keys $order $faults
}

# Special wires of the rails that carry the tool's property: {key -> values, faults}
proc tool_wires {{block ""}} {
    if {$block eq ""} { set block [ord::get_db_block] }
    set wires {}
    set faults {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            set property [odb::dbStringProperty_find $wire gridpatch]
            if {$property eq "NULL"} continue
            set boxes [$wire getWires]
            if {[llength $boxes] != 1} {
                lappend faults [list boxes $name [llength $boxes]]
                continue
            }
            set box [lindex $boxes 0]
            if {![$box isVia]} {
                set key [strap_key $name [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            } elseif {[$box getBlockVia] ne "NULL" && [[$box getBlockVia] hasParams]} {
                set params [[$box getBlockVia] getViaParams]
                lassign [$box getViaXY] x y
                set key [list via $name [[$params getCutLayer] getName] [expr {2 * $x}] [expr {2 * $y}] \
                    [$params getNumCutRows] [$params getNumCutCols] [$params getXCutSize] [$params getYCutSize]]
            } else {
                lappend faults [list via_without_params $name]
                continue
            }
            dict lappend wires $key [$property getValue]
        }
    }
    list $wires $faults
}

# Every live shape against the list at PATH: {live count, faults}. Each
# shape needs exactly one command line, and its index records and its
# database wire must all read list:LINE of that line. A shape whose command
# is missing is a fault, never a skip.
proc origin_faults {path} {
    set live [gridpatch::edit::live]
    set faults {}
    if {$live ne [dict keys $::committed]} {
        lappend faults [list live $live committed [dict keys $::committed]]
    }
    lassign [list_lines $path] lines order list_faults
    lappend faults {*}$list_faults
    if {[llength $order] != [llength $live]} {
        lappend faults [list count [llength $order] commands [llength $live] live]
    }
    lassign [tool_wires] wires wire_faults
    lappend faults {*}$wire_faults
    set wire_count 0
    dict for {key values} $wires { incr wire_count [llength $values] }
    if {$wire_count != [llength $live]} {
        lappend faults [list wires $wire_count live [llength $live]]
    }

    set previous 0
    foreach id $live {
        if {![dict exists $::committed $id]} {
            lappend faults [list unknown $id]
            continue
        }
        set key [committed_key [dict get $::committed $id]]
        set found {}
        if {[dict exists $lines $key]} { set found [dict get $lines $key] }
        set expected ""
        if {[llength $found] == 0} {
            lappend faults [list missing $id]
        } elseif {[llength $found] > 1} {
            lappend faults [list repeated $id $found]
        } else {
            set line [lindex $found 0]
            set expected list:$line
            if {$line <= $previous} { lappend faults [list order $id $line] }
            set previous $line
        }

        set records [gridpatch::edit::records $id]
        if {![llength $records]} { lappend faults [list no_record $id] }
        foreach record $records {
            set origin [lindex [gridpatch::index::get $record] 8]
            if {$origin ne $expected} { lappend faults [list index $id $record $origin $expected] }
        }

        set values {}
        if {[dict exists $wires $key]} { set values [dict get $wires $key] }
        if {[llength $values] != 1} {
            lappend faults [list property $id $values $expected]
        } elseif {[lindex $values 0] ne $expected} {
            lappend faults [list property $id [lindex $values 0] $expected]
        }
    }
    list [llength $live] $faults
}

proc check_list {name} {
    origin_faults [set ::lists($name) [write_list $name]]
}

# Fault kinds found, and the shapes with an index and with a property fault
proc fault_summary {faults} {
    set kinds {}
    set index {}
    set property {}
    foreach fault $faults {
        lappend kinds [lindex $fault 0]
        switch -- [lindex $fault 0] {
            index { lappend index [lindex $fault 1] }
            property { lappend property [lindex $fault 1] }
        }
    }
    list [lsort -unique $kinds] [lsort -integer -unique $index] [lsort -integer -unique $property]
}

proc ids {args} {
    lsort -integer [lmap name $args { set ::id($name) }]
}

# Setup

test setup_loads_kit_and_index {
    gridpatch::kit::load $kit
    gridpatch::tech::build
    gridpatch::index::build
    set ::start [gridpatch::changes::fingerprint]
    set ::start_snapshot [harness::snapshot]
    list [dict get $gridpatch::kit::current name] [gridpatch::edit::live] [llength [lindex [tool_wires] 0]]
} {asap7 {} 0}

# Middle undo from a clean start, so that its result rests on no earlier undo

test origins_match_lines_after_middle_undo_alone {
    set ::alone [list [commit_strap VDD vdd_low] [commit_via VDD vdd_low 0] [commit_via VDD vdd_low 1] \
        [commit_strap VSS vss_mid] [commit_via VSS vss_mid 0]]
    set ::lists(alone_before) [write_list alone_before]
    take_back [lindex $::alone 2]
    check_list alone_after
} {4 {}}

test list_before_middle_undo_alone_mismatches_the_shapes_after_it {
    lassign [fault_summary [lindex [origin_faults $::lists(alone_before)] 1]] kinds index property
    set after [lsort -integer [lrange $::alone 3 4]]
    list $kinds [expr {$index eq $after}] [expr {$property eq $after}]
} {{count index property} 1 1}

test undo_all_after_middle_undo_alone {
    gridpatch::edit::undo_all
    set ::committed {}
    list [gridpatch::edit::live] [lindex [tool_wires] 0] [expr {[gridpatch::changes::fingerprint] eq $::start}]
} {{} {} 1}

# First commits: a lone VDD strap, then a VDD strap with two vias and a
# VSS strap with one

test six_commits_are_live_in_order {
    set ::id(I) [commit_strap VDD vdd_high]
    set ::id(A) [commit_strap VDD vdd_low]
    set ::id(B) [commit_via VDD vdd_low 0]
    set ::id(C) [commit_via VDD vdd_low 1]
    set ::id(E) [commit_strap VSS vss_mid]
    set ::id(F) [commit_via VSS vss_mid 0]
    list [llength [gridpatch::edit::live]] [expr {[gridpatch::edit::live] eq [dict keys $::committed]}]
} {6 1}

test origins_match_lines_after_commits {
    check_list commits
} {6 {}}

# Undo of the last shape

test origins_match_lines_after_last_undo {
    take_back $::id(F)
    check_list last_undo
} {5 {}}

test list_before_last_undo_reports_the_extra_command {
    fault_summary [lindex [origin_faults $::lists(commits)] 1]
} {count {} {}}

# Undo of the first shape

test origins_match_lines_after_first_undo {
    take_back $::id(I)
    check_list first_undo
} {4 {}}

test list_before_first_undo_mismatches_every_shape {
    lassign [fault_summary [lindex [origin_faults $::lists(last_undo)] 1]] kinds index property
    list $kinds [expr {$index eq [ids A B C E]}] [expr {$property eq [ids A B C E]}]
} {{count index property} 1 1}

# Undo of a middle shape

test origins_match_lines_after_new_commits {
    set ::id(G) [commit_via VSS vss_mid 1]
    set ::id(D) [commit_via VDD vdd_low 2]
    set ::id(H) [commit_via VSS vss_mid 2]
    check_list new_commits
} {7 {}}

test origins_match_lines_after_middle_undo {
    take_back $::id(C)
    check_list middle_undo
} {6 {}}

test list_before_middle_undo_mismatches_the_shapes_after_it {
    lassign [fault_summary [lindex [origin_faults $::lists(new_commits)] 1]] kinds index property
    list $kinds [expr {$index eq [ids E G D H]}] [expr {$property eq [ids E G D H]}]
} {{count index property} 1 1}

# Commits and undos mixed

test origins_match_lines_after_two_more_commits {
    set ::id(I) [commit_strap VDD vdd_high]
    set ::id(J) [commit_via VDD vdd_high 0]
    check_list two_commits
} {8 {}}

test origins_match_lines_after_another_middle_undo {
    take_back $::id(G)
    check_list another_middle_undo
} {7 {}}

test origins_match_lines_after_commit_following_undo {
    set ::id(K) [commit_via VDD vdd_high 1]
    check_list commit_following_undo
} {8 {}}

test origins_match_lines_after_two_undos_together {
    take_back $::id(D)
    take_back $::id(B)
    check_list two_undos
} {6 {}}

test origins_match_lines_after_undo_and_recommit {
    take_back $::id(K)
    set ::id(F) [commit_via VSS vss_mid 0]
    set ::id(L) [commit_via VDD vdd_high 2]
    take_back $::id(H)
    check_list recommit
} {6 {}}

test live_shapes_after_the_mix {
    expr {[gridpatch::edit::live] eq [list $::id(A) $::id(E) $::id(I) $::id(J) $::id(F) $::id(L)]}
} 1

# Lists edited from the last good one, so that every fault that origin_faults
# knows is seen once

proc good_lines {} {
    split [harness::read_text $::lists(recommit)] \n
}

proc edited_list {name lines} {
    harness::write_text [harness::scratch $name.tcl] [join $lines \n]
}

proc line_of_shape {name} {
    lassign [list_lines $::lists(recommit)] lines
    dict get $lines [committed_key [dict get $::committed $::id($name)]]
}

proc faults_of_kind {faults kind} {
    lmap fault $faults { if {[lindex $fault 0] eq $kind} { lindex $fault 1 } else continue }
}

# A shape whose command line is gone is a fault, and so is every shape
# whose line moved up because of it
test missing_command_is_a_fault {
    set gone [expr {[line_of_shape J] - 1}]
    set faults [lindex [origin_faults [edited_list missing [lreplace [good_lines] $gone $gone]]] 1]
    lassign [fault_summary $faults] kinds index property
    list $kinds [expr {[faults_of_kind $faults missing] eq $::id(J)}] \
        [expr {$index eq [ids J F L]}] [expr {$property eq [ids J F L]}]
} {{count index missing property} 1 1 1}

test swapped_commands_are_out_of_order {
    set first [expr {[line_of_shape A] - 1}]
    set second [expr {[line_of_shape E] - 1}]
    set lines [good_lines]
    set upper [lindex $lines $first]
    lset lines $first [lindex $lines $second]
    lset lines $second $upper
    set faults [lindex [origin_faults [edited_list swapped $lines]] 1]
    lassign [fault_summary $faults] kinds index property
    list $kinds [expr {[faults_of_kind $faults order] eq $::id(E)}] \
        [expr {$index eq [ids A E]}] [expr {$property eq [ids A E]}]
} {{index order property} 1 1 1}

test repeated_and_unparsed_commands_are_faults {
    set line [line_of_shape L]
    set lines [linsert [good_lines] $line [lindex [good_lines] $line-1] "gridpatch::strap -net VDD -layer"]
    set faults [lindex [origin_faults [edited_list repeated $lines]] 1]
    lassign [fault_summary $faults] kinds index property
    list $kinds [expr {[lsearch -inline -index 0 $faults repeated] eq [list repeated $::id(L) [list $line [incr line]]]}] \
        [expr {[lsearch -inline -index 0 $faults unparsed] eq [list unparsed [incr line]]}] \
        [expr {$index eq $::id(L)}] [expr {$property eq $::id(L)}]
} {{count index property repeated unparsed} 1 1 1 1}

# A tool wire that no live shape explains, added here and removed again
test stray_tool_wire_is_a_fault {
    set wire [odb::dbSWire_create [[ord::get_db_block] findNet VSS] ROUTED]
    try {
        odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] 1020 3776 2000 4064 STRIPE
        odb::dbStringProperty_create $wire gridpatch list:99
        set faults [lindex [origin_faults $::lists(recommit)] 1]
    } finally {
        odb::dbSWire_destroy $wire
    }
    list $faults [lindex [origin_faults $::lists(recommit)] 1]
} [list {{wires 7 live 6}} {}]

# The patched database keeps the renumbered lines in the property alone
test patched_database_property_names_list_lines {
    set patched [harness::scratch patched.odb]
    write_db $patched
    lassign [tool_wires [harness::open_block $patched]] wires wire_faults
    lassign [list_lines $::lists(recommit)] lines
    set faults {}
    dict for {key numbers} $lines {
        set expected [lmap number $numbers { string cat list: $number }]
        set values {}
        if {[dict exists $wires $key]} { set values [dict get $wires $key] }
        if {$values ne $expected} { lappend faults [list $key $values $expected] }
    }
    list [dict size $lines] [dict size $wires] $wire_faults $faults
} {6 6 {} {}}

# Undo of everything

test undo_all_restores_the_start {
    gridpatch::edit::undo_all
    set ::committed {}
    list [gridpatch::edit::live] [lindex [tool_wires] 0] [expr {[harness::snapshot] eq $::start_snapshot}] \
        [expr {[gridpatch::changes::fingerprint] eq $::start}]
} {{} {} 1 1}

test list_after_undo_all_has_no_shapes {
    check_list undo_all
} {0 {}}

harness::finish
