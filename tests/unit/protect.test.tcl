# Protected paths and the port budgets' reference registers

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib method.tcl]
harness::start ""

# A small routed block with a clock tree
#
# clk drives ck_root through a root buffer, and three leaf buffers drive
# ck_a (ra0, ra1), ck_b (rb0, rb1, rb2) and ck_c (rc0, rc1). The setup path
# runs from ra0 through four inverters to a NAND2, whose other input is en
# from rb2, and on through eight more inverters to rb0/D: data nets s0 to
# s13, s4 into the NAND2 and s13 into rb0/D. The hold path runs from rb1
# through h0, h1 and h2 into rc0/D. No unit case has a multi-input cell or a
# clock tree, so this one is built here, in a child.

set build_script {
    source [harness::repo tests lib case.tcl]
    set out [harness::scratch guarded]
    file mkdir $out
    set platform [case::platform asap7]
    set name guarded
    foreach lef [case::kit_lefs asap7] { read_lef $lef }
    set liberty {}
    foreach {corner suffix} {slow SS fast FF} {
        dict set liberty $corner [list \
            [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz] \
            [file join $platform lib NLDM asap7sc7p5t_SIMPLE_RVT_${suffix}_nldm_211120.lib.gz] \
            [file join $platform lib NLDM asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib]]
    }
    foreach file [dict get $liberty slow] { read_liberty $file }

    # Netlist
    set inverter INVx1_ASAP7_75t_R
    set flop DFFHQNx1_ASAP7_75t_R
    set verilog "module $name (clk);\n  input clk;\n"
    append verilog "  wire ck_root, ck_a, ck_b, ck_c, en, fa, g, h0, h1, h2, qb0, qc0;\n"
    for {set stage 0} {$stage <= 13} {incr stage} { append verilog "  wire s$stage;\n" }
    append verilog "  BUFx4_ASAP7_75t_R ck_root_buf (.A(clk), .Y(ck_root));\n"
    foreach leaf {a b c} {
        append verilog "  BUFx2_ASAP7_75t_R ck_${leaf}_buf (.A(ck_root), .Y(ck_$leaf));\n"
    }
    append verilog "  $flop ra0 (.CLK(ck_a), .D(fa), .QN(s0));\n"
    append verilog "  $flop ra1 (.CLK(ck_a), .D(fa), .QN(fa));\n"
    for {set stage 0} {$stage < 13} {incr stage} {
        if {$stage == 4} {
            append verilog "  NAND2xp5_ASAP7_75t_R s_nand (.A(s4), .B(en), .Y(s5));\n"
        } else {
            append verilog "  $inverter s_inv$stage (.A(s$stage), .Y(s[expr {$stage + 1}]));\n"
        }
    }
    append verilog "  $flop rb0 (.CLK(ck_b), .D(s13), .QN(qb0));\n"
    append verilog "  $flop rb2 (.CLK(ck_b), .D(en), .QN(en));\n"
    append verilog "  $flop rb1 (.CLK(ck_b), .D(g), .QN(h0));\n"
    append verilog "  $inverter h_inv0 (.A(h0), .Y(h1));\n"
    append verilog "  $inverter h_inv1 (.A(h1), .Y(h2));\n"
    append verilog "  $flop rc0 (.CLK(ck_c), .D(h2), .QN(qc0));\n"
    append verilog "  $flop rc1 (.CLK(ck_c), .D(g), .QN(g));\n"
    append verilog "endmodule\n"
    harness::write_text [file join $out $name.v] $verilog
    read_verilog [file join $out $name.v]
    link_design $name
    initialize_floorplan -die_area {0 0 20 20} -core_area {1.08 1.08 18.9 18.9} -site asap7sc7p5t
    source [file join $platform openRoad make_tracks.tcl]
    case::adopt asap7

    # Placement, {row site} from the core's lower left corner
    proc place {inst row site} {
        set cell [[ord::get_db_block] findInst $inst]
        $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $cell setLocation [expr {1080 + 54 * $site}] [expr {1080 + 270 * $row}]
        $cell setPlacementStatus PLACED
    }
    place ck_root_buf 30 10
    place ck_a_buf 14 30
    place ck_b_buf 30 60
    place ck_c_buf 50 30
    place ra0 14 50
    place ra1 16 50
    for {set stage 0} {$stage < 13} {incr stage} {
        set cell [expr {$stage == 4 ? "s_nand" : "s_inv$stage"}]
        place $cell [expr {14 + ($stage % 2)}] [expr {70 + 16 * $stage}]
    }
    place rb0 14 290
    place rb2 10 110
    place rb1 50 150
    place h_inv0 50 200
    place h_inv1 50 230
    place rc0 50 270
    place rc1 52 150
    case::supplies VDD VSS
    case::asap7_followpins 1080 1080 65 17820

    set clock [[ord::get_db_block] findBTerm clk]
    set pin [odb::dbBPin_create $clock]
    odb::dbBox_create $pin [case::layer M4] 0 9976 240 10000
    $pin setPlacementStatus FIRM

    # Routing and extraction
    set_routing_layers -signal M2-M7 -clock M2-M7
    global_route
    detailed_route -verbose 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] > 1 && [$net getWire] eq "NULL"} {
            error "net [$net getName] was not routed"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    set spef [file join $out $name.spef]
    write_spef $spef

    set sdc [file join $out $name.sdc]
    harness::write_text $sdc "create_clock -name core -period 400 \[get_ports clk\]\n"
    set views [file join $out $name.views]
    harness::write_text $views [list corners [list \
        slow [list liberty [dict get $liberty slow] spef $spef] \
        fast [list liberty [dict get $liberty fast] spef $spef]] sdc $sdc]
    write_db [file join $out $name.odb]
    list [file join $out $name.odb] $views
}

test guarded_case_builds {
    lassign [harness::child "" $build_script] database views
    read_db $database
    gridpatch::timing::load $views
    set kit_values [gridpatch::kit::load [harness::kit_file asap7]]
    gridpatch::tech::build
    gridpatch::index::build
    gridpatch::timing::calibrate $kit_values [harness::scratch calibration]
    lsort [array names gridpatch::index::clock_nets]
} {ck_a ck_b ck_c ck_root clk}

# The start's judge, by hand
#
# rb0/D sets the worst setup slack and rc0/D the worst hold slack at slow.
# Every other endpoint lies far outside the 2.0 ps band.

proc endpoints {args} {
    set slacks {ra0/D {200 200} ra1/D {200 200} rb0/D {-20 50} rb1/D {200 200} rb2/D {200 200} rc0/D {100 5} rc1/D {200 200}}
    dict create slow [dict create endpoints [dict merge $slacks $args] references {}]
}

proc protected {start {count 200}} {
    lsort [dict keys [gridpatch::protect::collect 2.0 $count $start]]
}

set data_nets {s0 s1 s2 s3 s4 s5 s6 s7 s8 s9 s10 s11 s12 s13}
set protected_nets {}

test collect_runs {
    set protected_nets [protected [endpoints]]
    expr {[llength $protected_nets] > 0}
} 1

proc absent {nets} {
    lmap net $nets { if {$net in $::protected_nets} continue; set net }
}

proc present {nets} {
    lmap net $nets { if {$net ni $::protected_nets} continue; set net }
}

# Setup

test setup_protects_every_data_net {
    absent $data_nets
} {}

test setup_protects_the_side_input_of_the_nand {
    absent en
} {}

test setup_protects_the_launch_clock_beyond_the_common_point {
    list [absent ck_a] [present {ck_root clk}]
} {{} {}}

test setup_leaves_the_capture_clock {
    present ck_b
} {}

# Hold

test hold_protects_the_capture_clock_beyond_the_common_point {
    absent ck_c
} {}

test hold_protects_the_last_data_net {
    absent h2
} {}

test hold_leaves_the_earlier_data_nets {
    present {h0 h1}
} {}

# Band and count
#
# rc1/D has one data net, g, fed back from its own output.

test path_within_the_band_is_protected {
    expr {"g" in [protected [endpoints rc1/D {-18.5 200}]]}
} 1

test path_outside_the_band_is_not {
    expr {"g" in [protected [endpoints rc1/D {-17.5 200}]]}
} 0

test count_keeps_to_the_worst_paths {
    expr {"g" in [protected [endpoints rc1/D {-18.5 200}] 1]}
} 0

# Candidates beside the paths
#
# Each candidate is an M4 strap record over 0.2 um of the longest M2 wire of
# a net, as wide as the wire, so that it overlaps that wire and nothing
# else that the premise does not show.

proc strap_over {net} {
    set best {}
    foreach line [harness::signal_shapes] {
        lassign $line owner layer xlo ylo xhi yhi
        if {$owner ne $net || $layer ne "M2"} continue
        if {$best eq {} || $xhi - $xlo > [lindex $best 2] - [lindex $best 0]} {
            set best [list $xlo $ylo $xhi $yhi]
        }
    }
    if {$best eq {}} { error "no M2 wire of $net" }
    lassign $best xlo ylo xhi yhi
    set middle [expr {($xlo + $xhi) / 2}]
    list [list 900001 M4 [expr {$middle - 100}] $ylo [expr {$middle + 100}] $yhi tool VDD list:1]
}

set candidate_nets {s7 en ck_a ck_b h1 h2 ck_c}

test candidates_premise_each_lies_beside_its_net_alone {
    gridpatch::protect::collect 2.0 200 [endpoints]
    lmap net $candidate_nets {
        lsort [lmap near [dict keys [gridpatch::repair::neighbours [strap_over $net] 0 0]] {
            if {$near in {VDD VSS}} continue
            set near
        }]
    }
} {s7 en ck_a ck_b h1 h2 ck_c}

proc refused {net} {
    lindex [gridpatch::protect::hit [strap_over $net] 0] 0
}

test candidate_beside_a_setup_data_net_is_refused {
    refused s7
} s7

test candidate_beside_the_side_input_is_refused {
    refused en
} en

test candidate_beside_the_launch_clock_is_refused {
    refused ck_a
} ck_a

test candidate_beside_the_setup_capture_clock_is_offered {
    refused ck_b
} {}

test candidate_beside_a_hold_data_net_is_offered {
    refused h1
} {}

test candidate_beside_the_last_hold_data_net_is_refused {
    refused h2
} h2

test candidate_beside_the_hold_capture_clock_is_refused {
    refused ck_c
} ck_c

# The same check on nets filled in by hand

test hand_protected_net_refuses_its_candidate {
    set gridpatch::protect::nets {h1 {by hand}}
    gridpatch::protect::hit [strap_over h1] 0
} {h1 {by hand}}

test nothing_protected_refuses_nothing {
    set gridpatch::protect::nets {}
    gridpatch::protect::hit [strap_over s7] 0
} {}

# Traced paths in the session
#
# A round that fails on rb0/D's setup traces its path with the NAND2's other
# input, so a strap beside en is named though en is not on the path.

set traced_facts {}

test traced_setup_path_holds_the_side_input {
    set traced_facts [gridpatch::repair::facts {{slow rb0/D setup} {slow rc0/D hold}} {} {} {}]
    set path [dict get $traced_facts paths slow rb0/D setup]
    list [expr {"en" in [dict get $path side]}] [dict get $path last] [lsort -dictionary [dict get $path data]]
} [list 1 s13 $data_nets]

test traced_hold_path_ends_in_h2 {
    dict get $traced_facts paths slow rc0/D hold last
} h2

test side_input_grown_by_0.001_names_its_strap {
    set neighbours [list [gridpatch::repair::neighbours [strap_over en] 0] [gridpatch::repair::neighbours [strap_over h1] 0]]
    set findings [list [gridpatch::judge::finding setup_worst slow rb0/D -20.0 -20.02 "slow: setup_worst at rb0/D"]]
    dict keys [gridpatch::repair::name_straps $findings {references {} arrivals {}} $traced_facts {en 0.001 h1 0.5} $neighbours]
} 0

# Port budgets
#
# The clock core has seven registers, their mean arrival 50 ps at slow, and
# rb0/CLK is its reference, 0.005 ps above the mean, with ra0/CLK 0.007 ps
# below it. A delay s on ck_b moves rb0, rb1 and rb2 by s and the mean by
# 3s/7, so rb0 ends 0.005 + 4s/7 from the mean and ra0 0.007 + 3s/7. Every
# delay above 0.014 ps makes ra0 the nearest. A delay on ck_root moves every
# register and the mean alike.

set reference_start {
    slow {
        endpoints {}
        references {core rb0/CLK}
        windows {core {period 400 mean 50.0 pin ra1/CLK off 1.5}}
        arrivals {core {
            ra0/CLK {49.993 49.993} ra1/CLK {48.5 48.5} rb0/CLK {50.005 50.005} rb1/CLK {52.0 52.0}
            rb2/CLK {51.0 51.0} rc0/CLK {49.0 49.0} rc1/CLK {49.502 49.502}
        }}
    }
}
set references {}

test references_read_from_the_start {
    set references [gridpatch::protect::references $reference_start]
    list [dict get $references slow core reference] [dict get $references slow core mean]
} {rb0/CLK 50.0}

proc flips {args} {
    lindex [gridpatch::protect::predict $::references $args] 0
}

test leaf_load_on_the_reference_moves_it_past_the_flip_point {
    flips {ck_b 1.0}
} {{slow core rb0/CLK ra0/CLK}}

test root_load_moves_every_register_alike {
    flips {ck_root 1.0}
} {}

test data_net_load_moves_no_register {
    flips {s7 5.0}
} {}

# 0.0001 fF gives a delay far under 0.014 ps for any buffer's drive
test leaf_load_short_of_the_flip_point_flips_nothing {
    flips {ck_b 0.0001}
} {}

# Two straps on ck_b that each delay it by 0.0105 ps stay short of the
# flip point alone and pass it together, so they share one budget.
test leaf_straps_share_the_distance_to_the_flip_point {
    set resistance [dict get [gridpatch::timing::net ck_b] resistance]
    set load [expr {0.0105 / $resistance}]
    list [flips [list ck_b $load]] [flips [list ck_b $load] [list ck_b $load]]
} {{} {{slow core rb0/CLK ra0/CLK}}}

test leaf_strap_has_the_larger_share {
    lassign [gridpatch::protect::predict $references {{ck_b 1.0} {s7 5.0}}] found shares
    list [llength $found] [expr {[lindex $shares 0] > [lindex $shares 1]}] [lindex $shares 1]
} {1 1 0.0}

# Screen before judging
#
# Hot spot 0 holds a strap on ck_b and one beside s7, hot spot 1 one beside
# s7. The leaf strap goes with the reason port_reference, the others stay.

proc unit {key loads} {
    dict create key $key ids {} records [list [list 900100 M4 0 0 100 100 tool VDD list:1]] \
        loads $loads connections 2 depends {}
}

set screened {}

test screen_takes_out_the_leaf_strap {
    set gridpatch::job::judged [dict create start $reference_start]
    set gridpatch::job::spots [list \
        [gridpatch::hotspots::begin [gridpatch::hotspots::make VDD {} {0 0 540 540} 0.030 {}] open] \
        [gridpatch::hotspots::begin [gridpatch::hotspots::make VDD {} {40000 0 40540 540} 0.029 {}] open]]
    set batch [dict create 0 [list [unit {M4 96 1000 local} {ck_b 1.0}] [unit {M4 96 2000 local} {s7 0.5}]] \
        1 [list [unit {M4 96 3000 local} {s7 0.5}]]]
    dict for {index made} $batch {
        foreach item $made { gridpatch::timing::charge [dict get $item loads] }
    }
    set screened [gridpatch::job::reference_screen $batch]
    dict for {index made} $screened {
        foreach item $made { gridpatch::timing::uncharge [dict get $item loads] }
    }
    dict map {index made} $screened { lmap item $made { lindex [dict get $item key] 2 } }
} {0 2000 1 3000}

test screen_counts_port_reference_on_its_hot_spot {
    set spot [lindex $gridpatch::job::spots 0]
    list [dict get [gridpatch::hotspots::field $spot reasons] port_reference] \
        [dict get [gridpatch::hotspots::field $spot rejected] {M4 96 1000 local}]
} {1 port_reference}

test screen_leaves_a_root_strap {
    set batch [dict create 1 [list [unit {M4 96 4000 local} {ck_root 1.0}]]]
    gridpatch::timing::charge {ck_root 1.0}
    set kept [gridpatch::job::reference_screen $batch]
    gridpatch::timing::uncharge {ck_root 1.0}
    dict map {index made} $kept { lmap item $made { lindex [dict get $item key] 2 } }
} {1 4000}

# Whole runs on the method case
#
# The long path zigzags across region B, where the worst hot spots lie, and
# its endpoint long_dst/D sets the worst setup slack at both corners. Each
# run stops after its first batch, at the worst VDD hot spot. The record of
# that hot spot must count candidates turned down as protected, with the
# rounds judged by extraction or without.

proc protected_run {name settings} {
    set out [harness::scratch $name]
    harness::child asap7_method [string map [list @OPTIONS@ [list [method::options $out -settings $settings]]] {
        set code [catch { gridpatch::run {*}@OPTIONS@ } message]
        set worst {}
        foreach spot $gridpatch::job::spots {
            if {[dict get $spot net] ne "VDD"} continue
            if {$worst eq {} || [dict get $spot start] > [dict get $worst start]} { set worst $spot }
        }
        set reasons [expr {$worst eq {} ? {} : [dict get $worst reasons]}]
        list code $code message $message nets [lsort [dict keys $gridpatch::protect::nets]] reasons $reasons
    }]
}

proc protected_count {run} {
    set reasons [dict get $run reasons]
    expr {[dict exists $reasons protected] ? [dict get $reasons protected] : 0}
}

set long_nets {}
for {set stage 0} {$stage <= 14} {incr stage} { lappend long_nets long_n$stage }

set judged_run [protected_run judged {max_batches 1 checker_processes 1}]

proc outcome {run} {
    if {[dict get $run code] != 0} { return "code [dict get $run code]: [dict get $run message]" }
    return completed
}

test judged_run_completes {
    outcome $judged_run
} completed

test judged_run_protects_the_long_path {
    lmap net $long_nets { if {$net in [dict get $judged_run nets]} continue; set net }
} {}

test judged_run_counts_protected_candidates {
    expr {[protected_count $judged_run] > 0}
} 1

set unjudged_run [protected_run unjudged {max_batches 1 verify_rounds 0 checker_processes 1}]

test unjudged_run_completes {
    outcome $unjudged_run
} completed

test unjudged_run_protects_the_long_path {
    lmap net $long_nets { if {$net in [dict get $unjudged_run nets]} continue; set net }
} {}

test unjudged_run_counts_protected_candidates {
    expr {[protected_count $unjudged_run] > 0}
} 1

harness::finish
