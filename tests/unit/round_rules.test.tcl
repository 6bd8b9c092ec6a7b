# Halving a batch that fails twice at its size, and the registers nearest the mean on a port path

source [file join [file dirname [info script]] .. lib harness.tcl]
source [harness::repo tests lib method.tcl]
source [harness::repo tests lib rounds.tcl]
harness::start ""

# Two whole runs on the method case, started first since each takes minutes.
# The judge's verdict and naming follow a script of round outcomes, so each
# run meets the case that it is there for. A failed round names the first
# strap of the round, which is the VDD batch's on this case, so the VSS batch of
# the same round is one whose straps were not named. Every round takes the
# hot spots of the first, so that a batch kept in one round is tried again
# in the next.

set run_seconds 600
set stubs {
    set ::round_script @SCRIPT@
    set ::scripted_failure 0

    rename gridpatch::job::judge_copy gridpatch::job::judged_copy
    proc gridpatch::job::judge_copy {odb spefs tag {judging ""}} {
        set answer [judged_copy $odb $spefs $tag $judging]
        set ::scripted_failure 0
        if {[regexp {^round(\d+)$} $tag - round] && [dict exists $::round_script $round]} {
            if {[dict get $::round_script $round] eq "fail"} {
                lset answer 1 [list [gridpatch::judge::finding setup_worst slow scripted/D 1.000 0.990 \
                    "slow: setup_worst_ps fell from 1.000 to 0.990 ps (scripted)"]]
                set ::scripted_failure 1
            } else {
                lset answer 1 {}
            }
            log "scripted: round $round set to [dict get $::round_script $round]"
        }
        return $answer
    }

    rename gridpatch::job::named gridpatch::job::judged_names
    proc gridpatch::job::named {units result findings spefs} {
        if {!$::scripted_failure} {
            return [judged_names $units $result $findings $spefs]
        }
        set layer [lindex [dict get [lindex $units 0] records] 0 1]
        set reason [dict create net scripted delta 0.0100 layer $layer nets scripted why "named by the script"]
        list [dict create 0 $reason] {} {} {}
    }

    rename gridpatch::job::spot_batch gridpatch::job::sized_spot_batch
    proc gridpatch::job::spot_batch {run rail_state index} {
        variable spots
        set spot [lindex $spots $index]
        set size [gridpatch::hotspots::field $spot size [dict get $run settings batch_size]]
        log "scripted: hot spot [spot_text $spot] of [gridpatch::hotspots::field $spot net] tried at size $size"
        sized_spot_batch $run $rail_state $index
    }

    rename gridpatch::job::pick_spots gridpatch::job::picked_spots
    proc gridpatch::job::pick_spots {rail_state settings single} {
        if {![info exists ::first_picked]} {
            set ::first_picked [picked_spots $rail_state $settings $single]
            return $::first_picked
        }
        lmap index $::first_picked {
            if {[gridpatch::hotspots::field [lindex $gridpatch::job::spots $index] status] ni {open patched}} continue
            set index
        }
    }
}

proc scripted_run {name script} {
    set out [harness::scratch $name]
    rounds::launch $name [method::options $out -settings {max_batches 6}] $::run_seconds \
        [string map [list @SCRIPT@ [list $script]] $::stubs]
    return $out
}

set twice [scripted_run twice {1 fail 2 fail 3 pass}]
set reset [scripted_run reset {1 fail 2 pass 3 fail}]

# A block with a port on each side of a clock tree
#
# clk drives ck_root, which drives four branch buffers. Every register has
# its own leaf buffer under a branch: rref (the reference), rp and rq under
# ck_m0, r1 to r4 under ck_m1, r5 to r8 under ck_m2 and r9 to r11 under
# ck_m3. The input din reaches rp/D through one inverter, and rq/QN reaches
# the output dout through another. Every other register feeds its own D.

set registers {rref rp rq r1 r2 r3 r4 r5 r6 r7 r8 r9 r10 r11}
set branches {rref m0 rp m0 rq m0 r1 m1 r2 m1 r3 m1 r4 m1 r5 m2 r6 m2 r7 m2 r8 m2 r9 m3 r10 m3 r11 m3}

set build_script {
    source [harness::repo tests lib case.tcl]
    set out [harness::scratch port_tree]
    file mkdir $out
    set platform [case::platform asap7]
    set name port_tree
    foreach lef [case::kit_lefs asap7] { read_lef $lef }
    set liberty {}
    foreach {corner suffix} {slow SS fast FF} {
        dict set liberty $corner [list \
            [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz] \
            [file join $platform lib NLDM asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib]]
    }
    foreach file [dict get $liberty slow] { read_liberty $file }

    # Netlist
    set flop DFFHQNx1_ASAP7_75t_R
    set verilog "module $name (clk, din, dout);\n  input clk, din;\n  output dout;\n"
    append verilog "  wire ck_root, d_in;\n"
    append verilog "  BUFx4_ASAP7_75t_R ck_root_buf (.A(clk), .Y(ck_root));\n"
    foreach branch {m0 m1 m2 m3} {
        append verilog "  wire ck_$branch;\n"
        append verilog "  BUFx2_ASAP7_75t_R ck_${branch}_buf (.A(ck_root), .Y(ck_$branch));\n"
    }
    foreach {register branch} $BRANCHES {
        append verilog "  wire ck_$register, q_$register;\n"
        append verilog "  BUFx2_ASAP7_75t_R ck_${register}_buf (.A(ck_$branch), .Y(ck_$register));\n"
        if {$register eq "rp"} {
            append verilog "  $flop rp (.CLK(ck_rp), .D(d_in), .QN(q_rp));\n"
        } else {
            append verilog "  $flop $register (.CLK(ck_$register), .D(q_$register), .QN(q_$register));\n"
        }
    }
    append verilog "  INVx1_ASAP7_75t_R in_inv (.A(din), .Y(d_in));\n"
    append verilog "  INVx1_ASAP7_75t_R out_inv (.A(q_rq), .Y(dout));\n"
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
    foreach branch {m0 m1 m2 m3} row {12 24 36 48} {
        place ck_${branch}_buf $row 60
    }
    set slot 0
    foreach {register branch} $BRANCHES {
        set row [expr {8 + 5 * ($slot / 2)}]
        set site [expr {$slot % 2 ? 220 : 100}]
        place ck_${register}_buf $row [expr {$site - 12}]
        place $register $row $site
        incr slot
    }
    place in_inv 51 5
    place out_inv 14 300
    case::supplies VDD VSS
    case::asap7_followpins 1080 1080 65 17820

    foreach {port layer box} {
        clk M4 {0 9976 240 10000}
        din M4 {0 14976 240 15000}
        dout M4 {19760 4976 20000 5000}
    } {
        set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm $port]]
        odb::dbBox_create $pin [case::layer $layer] {*}$box
        $pin setPlacementStatus FIRM
    }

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
    harness::write_text $sdc [join {
        "create_clock -name core -period 400 \[get_ports clk\]"
        "set_input_delay 20 -clock core \[get_ports din\]"
        "set_output_delay 20 -clock core \[get_ports dout\]"
    } \n]\n
    set views [file join $out $name.views]
    harness::write_text $views [list corners [list \
        slow [list liberty [dict get $liberty slow] spef $spef] \
        fast [list liberty [dict get $liberty fast] spef $spef]] sdc $sdc]
    write_db [file join $out $name.odb]
    list [file join $out $name.odb] $views
}

# The run times the design before it protects any path, and so does the
# setup here. In a session not yet timed, the clock paths of registers that
# no traced path reaches come back empty.
set tree_ready [expr {![catch {
    lassign [harness::child "" [string map [list \$BRANCHES [list $branches]] $build_script]] database views
    read_db $database
    gridpatch::timing::load $views
    gridpatch::kit::load [harness::kit_file asap7]
    gridpatch::tech::build
    gridpatch::index::build
    gridpatch::timing::snapshot
} tree_error]}]
if {!$tree_ready} {
    puts "setup: port_tree: $tree_error"
}

# The start's judge, by hand
#
# Each register's offset from the clock's mean arrival at slow, in ps. The
# offsets add up to zero, so the mean that the judge gives is also the mean
# of the arrivals. rref is the reference. r1 to r8 are the eight nearest
# after it, r9 to r11 lie further out, and rp and rq furthest.

set offsets {
    rref 0.0004 r1 0.006 r2 -0.010 r3 0.020 r4 -0.030 r5 0.040 r6 -0.050 r7 0.060 r8 -0.070
    r9 0.200 r10 -0.300 r11 0.500 rp -2.000 rq 1.6336
}

# The same offsets with r6 to r8 swapped with r9 to r11, so r9 to r11 are
# among the eight nearest and r6 to r8 are not
set swapped [dict merge $offsets {r6 0.200 r7 -0.300 r8 0.500 r9 -0.050 r10 0.060 r11 -0.070}]

proc start_of {offsets args} {
    set endpoints {dout {200 200}}
    foreach register $::registers {
        dict set endpoints $register/D {200 200}
    }
    # rref/D sets the worst hold slack on a path of its own branch
    set endpoints [dict merge $endpoints {rref/D {200 5}} $args]
    set arrivals {}
    set total 0.0
    dict for {register offset} $offsets {
        set time [expr {50.0 + $offset}]
        dict set arrivals $register/CLK [list $time $time]
        set total [expr {$total + $time}]
    }
    set mean [format %.4f [expr {$total / [dict size $offsets]}]]
    dict create slow [dict create endpoints $endpoints references {core rref/CLK} \
        windows [dict create core [dict create period 400 mean $mean pin rp/CLK off 2.0]] \
        arrivals [dict create core $arrivals]]
}

# The nets that must be protected and are not, and those that must not be
# and are. A register's whole clock path takes its branch net and its leaf.
proc protection {start nearest farther} {
    if {!$::tree_ready} { error "no port_tree case: $::tree_error" }
    set nets [dict keys [gridpatch::protect::collect 2.0 200 $start]]
    set missing {}
    foreach register $nearest {
        foreach net [list ck_[dict get $::branches $register] ck_$register] {
            if {$net ni $nets && $net ni $missing} { lappend missing $net }
        }
    }
    set extra {}
    foreach net $farther {
        if {$net in $nets} { lappend extra $net }
    }
    list $missing $extra
}

# Protected port paths

test path_from_a_port_protects_the_eight_registers_nearest_the_mean {
    protection [start_of $offsets rp/D {-20 50}] {r1 r2 r3 r4 r5 r6 r7 r8} {ck_r9 ck_r10 ck_r11 ck_m3}
} {{} {}}

test path_to_a_port_protects_the_eight_registers_nearest_the_mean {
    protection [start_of $offsets dout {-20 50}] {r1 r2 r3 r4 r5 r6 r7 r8} {ck_r9 ck_r10 ck_r11 ck_m3}
} {{} {}}

test nearest_registers_follow_the_start_judge_arrivals {
    protection [start_of $swapped rp/D {-20 50}] {r1 r2 r3 r4 r5 r9 r10 r11} {ck_r6 ck_r7 ck_r8}
} {{} {}}

# r1/D feeds itself, so the worst setup path runs between registers only
test no_port_path_in_the_band_leaves_the_nearest_registers {
    protection [start_of $offsets r1/D {-20 200}] {} \
        {ck_m1 ck_m2 ck_m3 ck_r1 ck_r2 ck_r3 ck_r4 ck_r5 ck_r6 ck_r7 ck_r8 ck_r9 ck_r10 ck_r11}
} {{} {}}

# Batches as the log tells them
#
# Returns dict KEY {ATTEMPT ...}, the key being the rail and the hot spot's
# corner and an attempt a dict of round, size (the hot spot's batch size
# when it was tried), made (the straps committed less those that the
# estimate took out), check (passed or failed), outcome, reason, named (1
# when a strap of the batch was named) and next (the size of the hot spot's
# next batch).

proc batches {messages} {
    set result {}
    set sizes {}
    set made {}
    set last ""
    set check ""
    set round 0
    foreach message $messages {
        if {[regexp {^scripted: hot spot (\S+) of (\S+) tried at size (\d+)$} $message - where net size]} {
            dict set sizes "$net $where" $size
        } elseif {[regexp {^hot spot (\S+) of (\S+) at \S+ mV: \d+ candidates, (\d+) committed} $message - where net count]} {
            set last "$net $where"
            dict set made $last $count
        } elseif {[regexp {^timing: .* taken out} $message]} {
            if {$last eq ""} { error "a strap taken out before any hot spot: $message" }
            dict incr made $last -1
        } elseif {[regexp {^round extraction: } $message]} {
            set check passed
        } elseif {[regexp {^the round's extraction times worse than the start's} $message]} {
            set check failed
        } elseif {[regexp {^round (\d+): \d+ batches} $message - round]} {
        } elseif {[regexp {^batch \d+ on (\S+) at (\S+) (kept|removed)(.*)$} $message - net where outcome rest]} {
            set key "$net $where"
            if {![dict exists $made $key] || ![dict exists $sizes $key]} { error "a batch with no hot spot line: $message" }
            set attempt [dict create round $round size [dict get $sizes $key] made [dict get $made $key] \
                check $check outcome $outcome reason {} named 0 next {}]
            if {$outcome eq "removed"} {
                if {![regexp {^: (\S+) \((.*)\); next batch (\d+) straps$} $rest - reason detail next]} {
                    error "removed batch line not understood: $message"
                }
                dict set attempt reason $reason
                dict set attempt next $next
                dict set attempt named [regexp { \+[0-9.]+ fF on \S+} $detail]
            }
            dict lappend result $key $attempt
        }
    }
    return $result
}

proc run_batches {out name} {
    set run [rounds::collect $name $::run_seconds]
    if {[dict get $run code] != 0} {
        error "the $name run ended with code [dict get $run code]: [dict get $run message]"
    }
    batches [rounds::messages $out]
}

proc turned_down {attempt round} {
    expr {$attempt ne "" && [dict get $attempt round] == $round && [dict get $attempt check] eq "failed"
        && [dict get $attempt outcome] eq "removed" && [dict get $attempt reason] eq "timing_extracted"}
}

proc attempt_text {attempt} {
    format "round %d size %d made %d next %s" [dict get $attempt round] [dict get $attempt size] \
        [dict get $attempt made] [dict get $attempt next]
}

# Rounds 1 and 2 fail and round 3 passes. A batch whose straps came back at
# the same size after round 1 and that fails again in round 2 comes back
# at half its size, whether its own strap was named or only another batch's.
proc halved {named} {
    set found 0
    set faults {}
    dict for {key attempts} $::twice_batches {
        lassign $attempts first second third
        if {![turned_down $first 1] || ![turned_down $second 2]} continue
        if {[dict get $first named] != $named || [dict get $second named] != $named} continue
        incr found
        set size [dict get $second size]
        if {[dict get $first next] != [dict get $first size] || $size != [dict get $first size]} {
            lappend faults "$key did not come back at its size: [attempt_text $first], then [attempt_text $second]"
        }
        if {[dict get $second made] != $size || $size < 2} {
            lappend faults "$key shows no halving: [attempt_text $second]"
        }
        set wanted [expr {max(1, $size / 2)}]
        if {[dict get $second next] != $wanted} {
            lappend faults "$key is not halved to $wanted: [attempt_text $second]"
        }
        if {$third eq "" || [dict get $third round] != 3} {
            lappend faults "$key is not tried in round 3"
        } elseif {[dict get $third size] != $wanted || [dict get $third made] > $wanted} {
            lappend faults "$key is not tried at $wanted: [attempt_text $third]"
        }
    }
    list $found $faults
}

set twice_batches {}

test named_batch_failing_again_at_its_size_is_halved {
    set twice_batches [run_batches $twice twice]
    halved 1
} {1 {}}

test unnamed_batch_failing_again_at_its_size_is_halved {
    halved 0
} {1 {}}

# Round 1 fails, round 2 passes and round 3 fails. A batch that came back at
# its size after round 1 and was kept in round 2 comes back at its size after
# round 3 too, because the keep starts its count again.
test kept_batch_failing_once_more_keeps_its_size {
    set found 0
    set faults {}
    dict for {key attempts} [run_batches $reset reset] {
        lassign $attempts first second third
        if {![turned_down $first 1] || $second eq "" || [dict get $second round] != 2
            || [dict get $second outcome] ne "kept" || ![turned_down $third 3]} continue
        incr found
        if {[dict get $first next] != [dict get $first size]} {
            lappend faults "$key did not come back at its size in round 2: [attempt_text $first]"
        }
        if {[dict get $third size] < 2} {
            lappend faults "$key shows no halving: [attempt_text $third]"
        }
        if {[dict get $third next] != [dict get $third size]} {
            lappend faults "$key does not come back at its size: [attempt_text $third]"
        }
    }
    list [expr {$found > 0}] $faults
} {1 {}}

harness::finish
