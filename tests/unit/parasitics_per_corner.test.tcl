# Parasitics sets of the tool's own session over its rounds

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start ""

# Session
#
# A child loads asap7_method's two corners from hand-written SPEF files and
# re-annotates three rounds as the tool does between rounds: every corner's
# file of the round, then a charge on top. Each corner's file has its own
# totals, and each round leaves out one net, its witness. A corner that
# still reads the set it read before the round keeps the witness's earlier
# parasitics. A set made in the round lacks them, whatever its name.
#
# A variant other than normal wraps read_spef after the load: unnamed drops
# -name (a second -corner read makes a new set under the corner's name and
# never frees the old one), cornerless drops -name and -corner, and renamed
# names the set after the file.

set session_script {
    namespace eval ::observe {
        variable asked {}
    }
    set folder [harness::scratch $variant]
    file delete -force $folder
    file mkdir $folder

    set block [ord::get_db_block]
    set drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                dict set drivers [$net getName] [list I [[$term getInst] getName] [[$term getMTerm] getName]]
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { dict set drivers [$net getName] [list P [$term getName] ""] }
        }
    }
    set net_names [lsort [dict keys $drivers]]
    set witnesses {1 a0_n2 2 b0_n2 3 c0_n2}
    set charged b1_n1
    set charge_ff 0.5

    # Totals in fF, different for every net, corner and round (round 0 is the load)
    proc ::observe::total {name corner round} {
        set index [lsearch -exact $::net_names $name]
        set scale [expr {1.0 - 0.2 * [lsearch -exact $::corners $corner]}]
        format %.4f [expr {(0.5 + 0.01 * $index) * $scale * (1.0 + 0.1 * $round)}]
    }

    proc ::observe::spef {path corner round skip} {
        set block [ord::get_db_block]
        set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"Thu Jan  1 00:00:00 1970\"\n"
        append text "*VENDOR \"gridpatch tests\"\n*PROGRAM \"hand\"\n*VERSION \"1.0\"\n"
        append text "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
        append text "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n"
        foreach term [$block getBTerms] {
            if {[[$term getNet] getSigType] in {POWER GROUND}} continue
            append text "[$term getName] [expr {[$term getIoType] eq "INPUT" ? "I" : "O"}]\n"
        }
        append text \n
        foreach name $::net_names {
            if {$name eq $skip} continue
            lassign [dict get $::drivers $name] kind owner pin
            set driver [expr {$kind eq "P" ? $owner : "$owner:$pin"}]
            set total [total $name $corner $round]
            set half [expr {$total / 2.0}]
            append text "*D_NET $name $total\n*CONN\n"
            append text [expr {$kind eq "P" ? "*P $driver I\n" : "*I $driver O\n"}]
            set loads {}
            foreach term [[$block findNet $name] getITerms] {
                if {[$term getIoType] eq "INPUT"} { lappend loads [[$term getInst] getName]:[[$term getMTerm] getName] }
            }
            foreach load $loads { append text "*I $load I\n" }
            append text "*CAP\n1 $name:1 $half\n2 $name:2 $half\n*RES\n1 $driver $name:1 10.0\n2 $name:1 $name:2 10.0\n"
            set number 2
            foreach load $loads { append text "[incr number] $name:2 $load 5.0\n" }
            append text "*END\n\n"
        }
        harness::write_text $path $text
    }

    proc ::observe::driver_pin {name} {
        lassign [dict get $::drivers $name] kind owner pin
        sta::find_pin [expr {$kind eq "P" ? $owner : "$owner/$pin"}]
    }

    # Every name a set can have here: the default set's, each corner's with
    # and without a min or max suffix, and every name and file that
    # read_spef was given. A name that OpenSTA does not hold is refused
    # with STA-1560.
    proc ::observe::named {} {
        set names {default default_min default_max}
        foreach corner $::corners { lappend names $corner ${corner}_min ${corner}_max }
        foreach name $::observe::asked { if {$name ne ""} { lappend names $name } }
        set held {}
        foreach name [lsort -unique $names] {
            sta::redirect_string_begin
            set code [catch { report_parasitic_annotation -name $name } message]
            sta::redirect_string_end
            if {!$code} {
                lappend held $name
            } elseif {![string match *1560* $message]} {
                error "report_parasitic_annotation -name $name: $message"
            }
        }
        return $held
    }

    # Faults of one corner after a round, and whether it lost the witness
    proc ::observe::corner {corner round} {
        set scene [sta::find_scene $corner]
        set witness [expr {$round ? [dict get $::witnesses $round] : ""}]
        set faults {}
        set lost 0
        foreach name $::net_names {
            set pin [driver_pin $name]
            if {![sta::parasitics_annotated $pin $scene]} {
                if {$name eq $witness} {
                    set lost 1
                    lappend faults "round $round $corner: witness $name lost its parasitics"
                } else {
                    lappend faults "round $round $corner: $name has no parasitics"
                }
                continue
            }
            # The charged net carries the charge on top of its file's total
            if {$name eq $::charged && $round} continue
            set expected [total $name $corner [expr {$name eq $witness ? $round - 1 : $round}]]
            set got [expr {[[sta::find_net $name] wire_capacitance $scene max] * 1e15}]
            if {abs($got - $expected) > 0.001} {
                lappend faults "round $round $corner: $name [format %.4f $got] fF, file $expected fF"
            }
        }
        list $lost $faults
    }

    proc ::observe::stage {round taken} {
        set faults {}
        foreach corner $::corners {
            lassign [corner $corner $round] lost found
            incr taken $lost
            lappend faults {*}$found
        }
        dict create round $round named [named] taken $taken faults $faults
    }

    # Views of the case with the load's files
    set views [harness::read_text [harness::case_file asap7_method views]]
    set corners [dict keys [dict get $views corners]]
    foreach corner $corners {
        dict set views corners $corner spef [::observe::spef [file join $folder ${corner}_0.spef] $corner 0 ""]
    }
    set views_file [harness::write_text [file join $folder views.tcl] $views]

    # Every read records the name and file it was given
    rename ::sta::read_spef_cmd ::observe::read_spef_cmd
    proc ::sta::read_spef_cmd {name file args} {
        lappend ::observe::asked $name [file rootname [file tail $file]]
        uplevel 1 [list ::observe::read_spef_cmd $name $file {*}$args]
    }

    gridpatch::timing::load $views_file
    set stages [list [::observe::stage 0 0]]

    if {$variant ne "normal"} {
        rename ::read_spef ::observe::read_spef
        proc ::read_spef {args} {
            set file [lindex $args end]
            set options {}
            foreach {key value} [lrange $args 0 end-1] {
                if {$key eq "-name" || ($key eq "-corner" && $::variant eq "cornerless")} continue
                lappend options $key $value
            }
            if {$::variant eq "renamed"} { lappend options -name [file rootname [file tail $file]] }
            uplevel 1 [list ::observe::read_spef {*}$options $file]
        }
    }

    # Rounds
    for {set round 1} {$round <= 3} {incr round} {
        set spefs {}
        foreach corner $corners {
            dict set spefs $corner [::observe::spef [file join $folder ${corner}_$round.spef] $corner $round \
                [dict get $witnesses $round]]
        }
        gridpatch::timing::annotate $spefs
        gridpatch::timing::charge [dict create $charged $charge_ff]
        lappend stages [::observe::stage $round [dict get [lindex $stages end] taken]]
    }
    dict create corners $corners stages $stages
}

set sessions [dict create]

proc session {variant} {
    global sessions session_script
    if {$variant ni {normal unnamed cornerless renamed}} {
        error "no re-annotation variant $variant"
    }
    if {![dict exists $sessions $variant]} {
        set code [catch { harness::child asap7_method "[list set variant $variant]\n$session_script" } result]
        dict set sessions $variant [list $code $result]
    }
    lassign [dict get $sessions $variant] code result
    if {$code} { error $result }
    return $result
}

# Checks
#
# The count of sets is the named sets plus, over the rounds, every corner
# that lost its round's witness, since that corner reads a set it did not
# read before. A set made under a name already held replaces the old one
# in OpenSTA's map without freeing it, so only the witness shows it.

proc held {stage} {
    expr {[llength [dict get $stage named]] + [dict get $stage taken]}
}

proc rises {observed} {
    set found {}
    set before ""
    foreach stage [dict get $observed stages] {
        if {$before ne "" && [held $stage] > [held $before]} {
            lappend found "round [dict get $stage round]: [held $before] to [held $stage] sets\
                (named [dict get $stage named], taken up [dict get $stage taken])"
        }
        set before $stage
    }
    return $found
}

proc unnamed_corners {observed} {
    set found {}
    foreach stage [dict get $observed stages] {
        foreach corner [dict get $observed corners] {
            if {$corner ni [dict get $stage named]} { lappend found "round [dict get $stage round] $corner" }
        }
    }
    return $found
}

proc faults {observed} {
    set found {}
    foreach stage [dict get $observed stages] { lappend found {*}[dict get $stage faults] }
    lrange $found 0 5
}

proc failing {observed} {
    set checks {}
    if {[llength [unnamed_corners $observed]]} { lappend checks names }
    if {[llength [rises $observed]]} { lappend checks sets }
    if {[llength [faults $observed]]} { lappend checks carried }
    return $checks
}

# The tool's own re-annotation
#
# GRIDPATCH_TEST_PARASITICS_VARIANT runs these on a variant instead, so
# that the runner shows how a faulty re-annotation fails them.

set own normal
if {[info exists ::env(GRIDPATCH_TEST_PARASITICS_VARIANT)] && $::env(GRIDPATCH_TEST_PARASITICS_VARIANT) ne ""} {
    set own $::env(GRIDPATCH_TEST_PARASITICS_VARIANT)
}

test session_times_two_corners_over_three_rounds {
    set observed [session $own]
    list [llength [dict get $observed corners]] [llength [dict get $observed stages]]
} {2 4}

test every_corner_reads_a_set_named_after_it {
    unnamed_corners [session $own]
} {}

test no_round_adds_a_set_of_parasitics {
    rises [session $own]
} {}

test every_corner_net_carries_its_own_parasitics_of_the_round {
    faults [session $own]
} {}

# Faulty re-annotations
#
# Each variant must fail the count of sets and the corners' parasitics above.

test re_annotation_without_the_corner_name_is_reported {
    failing [session unnamed]
} {sets carried}

test re_annotation_without_the_corner_is_reported {
    failing [session cornerless]
} {sets carried}

test re_annotation_under_another_name_is_reported {
    failing [session renamed]
} {sets carried}

harness::finish
