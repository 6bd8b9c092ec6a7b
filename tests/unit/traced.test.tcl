# Paths traced for a failed round, and the nets they point at

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start ""

proc finding {kind corner subject before after} {
    gridpatch::judge::finding $kind $corner $subject $before $after "$corner: $kind at $subject"
}

# A judged layout from its endpoints {PIN {SETUP HOLD}} at each corner, with
# the figures that follow from them
proc judged {args} {
    set result [dict create]
    foreach {corner endpoints} $args {
        set setup_worst ""
        set hold_worst ""
        set tns 0.0
        dict for {pin pair} $endpoints {
            lassign $pair setup hold
            if {$setup_worst eq "" || $setup < $setup_worst} { set setup_worst $setup }
            if {$hold_worst eq "" || $hold < $hold_worst} { set hold_worst $hold }
            set tns [expr {$tns + min($setup, 0.0)}]
        }
        dict set result $corner [dict create endpoints $endpoints figures \
            [dict create setup_worst_ps $setup_worst setup_tns_ps $tns hold_worst_ps $hold_worst]]
    }
    return $result
}

proc figure {result corner key} {
    dict get $result $corner figures $key
}

proc traced {start now findings} {
    lsort [gridpatch::repair::worsened $start $now $findings]
}

# Endpoints
#
# At slow, a/D sets the worst setup slack and e/D the worst hold slack.
# g/D is the only endpoint that gains in the rounds below. The fast corner
# has slack to spare everywhere.

set slow_start {
    a/D {-12.0 30.0} b/D {-8.0 25.0} c/D {-5.0 4.0} d/D {-2.0 40.0}
    e/D {6.0 2.0} f/D {15.0 9.0} g/D {-3.0 50.0}
}
set fast_start {
    a/D {90.0 12.0} b/D {95.0 11.0} c/D {99.0 10.0} d/D {120.0 14.0}
    e/D {130.0 7.0} f/D {140.0 8.0} g/D {150.0 20.0}
}
set start [judged slow $slow_start fast $fast_start]

proc round {slow_changes {fast_changes {}}} {
    set slow [dict merge $::slow_start $slow_changes]
    set fast [dict merge $::fast_start $fast_changes]
    judged slow $slow fast $fast
}

# Worst slack
#
# b/D becomes the new worst setup endpoint while a/D, the old one, holds.
# c/D and d/D lose slack too, and the fast corner loses on every endpoint.

test worst_setup_traces_the_new_and_the_old_worst {
    set now [round {b/D {-12.5 25.0} c/D {-5.4 4.0} d/D {-2.3 40.0}} {a/D {89.0 12.0} e/D {129.0 7.0}}]
    traced $start $now [list [finding setup_worst slow b/D -12.0 -12.5]]
} {{slow a/D setup} {slow b/D setup}}

test worst_setup_unchanged_endpoint_traced_once {
    set now [round {a/D {-12.2 30.0} b/D {-8.5 25.0} c/D {-5.4 4.0}}]
    traced $start $now [list [finding setup_worst slow a/D -12.0 -12.2]]
} {{slow a/D setup}}

test worst_setup_at_fast_traces_fast_only {
    set now [round {b/D {-12.5 25.0}} {c/D {80.0 10.0} a/D {89.5 12.0}}]
    traced $start $now [list [finding setup_worst fast c/D 90.0 80.0]]
} {{fast a/D setup} {fast c/D setup}}

test worst_hold_traces_the_new_and_the_old_worst {
    set now [round {c/D {-5.0 1.5} f/D {15.0 3.0}}]
    traced $start $now [list [finding hold_worst slow c/D 2.0 1.5]]
} {{slow c/D hold} {slow e/D hold}}

test worst_hold_keeps_to_the_worst_endpoint {
    set now [round {e/D {6.0 1.8} f/D {15.0 3.0} c/D {-5.0 3.5}}]
    traced $start $now [list [finding hold_worst slow e/D 2.0 1.8]]
} {{slow e/D hold}}

# TNS
#
# The start's slow TNS is -30.0 ps. a/D loses 0.6 ps, b/D 0.3, c/D 0.15 and
# d/D 0.05, while g/D gains 0.1, so TNS falls by exactly 1.0 ps. a/D and b/D
# cover 0.9 of it and c/D completes it. e/D loses 0.01 ps of positive slack.

set tns_round [round {a/D {-12.6 30.0} b/D {-8.3 25.0} c/D {-5.15 4.0} d/D {-2.05 40.0} e/D {5.99 2.0} g/D {-2.9 50.0}}]

test tns_premise_falls_by_one_picosecond {
    list [figure $start slow setup_tns_ps] [format %.3f [figure $tns_round slow setup_tns_ps]]
} {-30.0 -31.000}

test tns_traces_the_largest_losses_until_they_cover_the_fall {
    traced $start $tns_round [list [finding setup_tns slow a/D -30.0 -31.0]]
} {{slow a/D setup} {slow b/D setup} {slow c/D setup}}

# a/D alone loses 1.2 ps where TNS falls by 1.0, so nothing else is traced.
test tns_one_loss_covering_the_fall_traces_no_more {
    set now [round {a/D {-13.2 30.0} b/D {-8.1 25.0} g/D {-2.7 50.0}}]
    traced $start $now [list [finding setup_tns slow a/D -30.0 -31.0]]
} {{slow a/D setup}}

# A leaf strap always costs some hold path a little, far above the worst
# hold figure. Only TNS failed here, so that path is not traced.
test tns_finding_leaves_a_small_hold_loss_untraced {
    set now $tns_round
    dict set now slow endpoints f/D {15.0 8.99}
    dict set now fast endpoints d/D {120.0 13.998}
    traced $start $now [list [finding setup_tns slow a/D -30.0 -31.0]]
} {{slow a/D setup} {slow b/D setup} {slow c/D setup}}

# Endpoints below the margin

test endpoint_setup_traces_its_pin {
    set now [round {d/D {-2.0 40.0} f/D {2.0 9.0}}]
    traced $start $now [list [finding endpoint_setup slow f/D 15.0 2.0]]
} {{slow f/D setup}}

test endpoint_hold_traces_its_pin {
    set now [round {} {f/D {140.0 2.5}}]
    traced $start $now [list [finding endpoint_hold fast f/D 8.0 2.5]]
} {{fast f/D hold}}

test several_findings_trace_their_own_paths_only {
    set now [round {b/D {-12.5 25.0} c/D {-5.4 4.0}} {f/D {140.0 2.5} a/D {89.0 11.0}}]
    traced $start $now [list [finding setup_worst slow b/D -12.0 -12.5] [finding endpoint_hold fast f/D 8.0 2.5]]
} {{fast f/D hold} {slow a/D setup} {slow b/D setup}}

# Nets that a traced path points at
#
# rx/D is captured on ck_capture and launched on ck_launch through the data
# nets d1, d2 and d3. A NAND2 on the path takes its other input from en, so
# en sets the merged slew after it. d3 is the last data net. Straps 0 to 4
# lie beside d1, d3, en, ck_launch and a net off the path.

proc path_facts {check} {
    set path [dict create data {d1 d2 d3} side {en} last d3 \
        launch tx/CLK launch_nets {ck_launch} capture rx/CLK capture_nets {ck_capture}]
    dict create paths [dict create slow [dict create rx/D [dict create $check $path]]] pins {}
}
set setup_facts [path_facts setup]
set hold_facts [path_facts hold]
set straps {{d1 M3} {d3 M2} {en M4} {ck_launch M4} {stray M3}}
set no_moves {references {} arrivals {}}

proc named {findings facts grown} {
    lsort -integer [dict keys [gridpatch::repair::name_straps $findings $::no_moves $facts $grown $::straps]]
}

set setup_loss [list [finding setup_worst slow rx/D -12.0 -12.02]]
set hold_loss [list [finding hold_worst slow rx/D 2.0 1.98]]

test setup_loss_names_a_side_input_grown_by_0.001 {
    named $setup_loss $setup_facts {en 0.001}
} 2

test setup_loss_names_a_data_net_grown_by_0.001 {
    named $setup_loss $setup_facts {d1 0.001}
} 0

test setup_loss_names_data_and_side_input_alike {
    named $setup_loss $setup_facts {d1 0.3 d3 0.2 en 0.3 stray 2.0}
} {0 1 2}

test setup_loss_names_nothing_for_a_grown_net_off_the_path {
    named $setup_loss $setup_facts {stray 2.0}
} {}

# Load on a data net delays the data, which helps hold. Only the last data
# net counts, since the hold constraint rises with its slew.

test hold_loss_names_the_last_data_net_only {
    named $hold_loss $hold_facts {d1 0.5 d3 0.5 en 0.5}
} 1

test hold_loss_names_the_last_data_net_grown_by_0.001 {
    named $hold_loss $hold_facts {d3 0.001}
} 1

test hold_loss_names_nothing_for_earlier_data_nets {
    named $hold_loss $hold_facts {d1 0.5 d2 0.5}
} {}

test hold_loss_names_nothing_for_a_side_input {
    named $hold_loss $hold_facts {en 0.5}
} {}

test endpoint_hold_names_the_last_data_net_only {
    set facts [dict replace $hold_facts pins {rx/D {net d3 clock 0}}]
    named [list [finding endpoint_hold slow rx/D 2.0 1.98]] $facts {d1 0.5 d3 0.5}
} 1

harness::finish
