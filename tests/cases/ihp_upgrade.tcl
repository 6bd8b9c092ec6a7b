# IHP SG13G2 block whose drop runs through single TopVia2 cuts, for the crossing scan (geometry in DBU)

source [file join [file dirname [info script]] .. lib case.tcl]

set platform [case::platform ihp-sg13g2]
set out [case::output_dir]
set name ihp_upgrade

foreach lef [case::kit_lefs ihp-sg13g2] { read_lef $lef }
set liberty [dict create \
    slow [list [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]] \
    fast [list [file join $platform lib sg13g2_stdcell_fast_1p32V_m40C.lib]]]
foreach file [dict get $liberty slow] { read_liberty $file }

# Netlist
#
# One flop loops through two inverters, so the clock has a timed sink. The
# inverters that draw the supply current have no signal pins connected.

set verilog "module $name (clk);
  input clk;
  wire q, mid, d, high;
  sg13g2_dfrbpq_1 flop (.CLK(clk), .D(d), .RESET_B(high), .Q(q));
  sg13g2_inv_1 first (.A(q), .Y(mid));
  sg13g2_inv_1 second (.A(mid), .Y(d));
  sg13g2_tiehi tie (.L_HI(high));
endmodule
"
set stream [open [file join $out $name.v] w]
puts -nonewline $stream $verilog
close $stream
read_verilog [file join $out $name.v]
link_design $name

set width 250000
set height 60480
initialize_floorplan -die_area [list 0 0 [expr {$width / 1000.0}] [expr {$height / 1000.0}]] \
    -core_area [list 4.8 3.78 [expr {$width / 1000.0 - 4.64}] 56.7] -site CoreSite
source [file join $platform make_tracks.tcl]
case::adopt ihp-sg13g2
[case::net clk] setSigType CLOCK

# Layout
#
# Fourteen rows from y 3.78 um. VDD straps on TopMetal1 cross a VDD strap on
# TopMetal2 with one TopVia2 cut each: A beside the hot cells, B over the
# clock's row, C with its cut off the array grid, E between one and two
# reserve windows (75.6 um) from the worst cell and D beyond two. VSS has
# the same straps 6 um to the right of each VDD one.

set row_y0 3780
set row_height 3780
set rows 14
set core_left 4800
set core_right [expr {$width - 4640}]
set low_y 13230
set vss_y 28350
set high_y 43470
set crossings [dict create \
    A [list VDD 30000 $low_y 0 0] \
    B [list VDD 52000 $high_y 0 0] \
    C [list VDD 66000 $low_y 150 -100] \
    E [list VDD 140000 $low_y 0 0] \
    D [list VDD 236000 $low_y 0 0] \
    A_VSS [list VSS 36000 $vss_y 0 0] \
    B_VSS [list VSS 58000 $vss_y 0 0] \
    C_VSS [list VSS 72000 $vss_y 0 0] \
    E_VSS [list VSS 146000 $vss_y 0 0] \
    D_VSS [list VSS 242000 $vss_y 0 0]]

# Metal1 followpins, VSS on the even boundaries
for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {$row_y0 + $row * $row_height}]
    set rail [expr {$row % 2 ? "VDD" : "VSS"}]
    case::stripe $rail Metal1 $core_left [expr {$y - 220}] $core_right [expr {$y + 220}] FOLLOWPIN
}

# Stack from a followpin to TopMetal1, as the stock grid's Metal1 to TopMetal1 connection
proc stack {net x y} {
    case::via $net Via1 [expr {$x - 710}] [expr {$y - 95}] 1 4 190 190 410 410 {50 10 5 50}
    case::stripe $net Metal2 [expr {$x - 760}] [expr {$y - 400}] [expr {$x + 760}] [expr {$y + 400}]
    case::via $net Via2 [expr {$x - 710}] [expr {$y - 300}] 2 4 190 190 410 410 {5 50 50 5}
    case::stripe $net Metal3 [expr {$x - 810}] [expr {$y - 360}] [expr {$x + 810}] [expr {$y + 360}]
    case::via $net Via3 [expr {$x - 710}] [expr {$y - 300}] 2 4 190 190 410 410 {50 5 5 50}
    case::stripe $net Metal4 [expr {$x - 760}] [expr {$y - 400}] [expr {$x + 760}] [expr {$y + 400}]
    case::via $net Via4 [expr {$x - 710}] [expr {$y - 300}] 2 4 190 190 410 410 {5 50 50 5}
    case::stripe $net Metal5 [expr {$x - 810}] [expr {$y - 360}] [expr {$x + 810}] [expr {$y + 360}]
    case::via $net TopVia1 [expr {$x - 630}] [expr {$y - 210}] 1 2 420 420 840 840 {100 100 420 420}
}

# TopMetal2 straps across the die and TopMetal1 straps over every row, with
# their stacks; 2.2 um wide, as the stock grid draws them
set strap_right [expr {$width - 4000}]
case::stripe VDD TopMetal2 4000 [expr {$low_y - 1100}] $strap_right [expr {$low_y + 1100}]
case::stripe VDD TopMetal2 4000 [expr {$high_y - 1100}] $strap_right [expr {$high_y + 1100}]
case::stripe VSS TopMetal2 4000 [expr {$vss_y - 1100}] $strap_right [expr {$vss_y + 1100}]
dict for {label crossing} $crossings {
    lassign $crossing net x y dx dy
    case::stripe $net TopMetal1 [expr {$x - 1100}] 2000 [expr {$x + 1100}] 58500
    for {set row 0} {$row <= $rows} {incr row} {
        if {($row % 2 ? "VDD" : "VSS") eq $net} { stack $net $x [expr {$row_y0 + $row * $row_height}] }
    }
    # One TopVia2 cut at the crossing, enclosed as the via rule asks (0.5 um
    # of TopMetal1, 0.55 um of TopMetal2); C's is moved off the centre
    case::via $net TopVia2 [expr {$x + $dx - 450}] [expr {$y + $dy - 450}] 1 1 900 900 1960 1960 {500 500 550 550}
}

# Placement
#
# Hot cells fill x 20 to 42 um on every row. A few quiet cells stand near B,
# C and D. The flop sits on row 10 right of C's VSS strap, with its clock
# pin 0.21 um below the centre line of B's TopMetal2 strap.

proc place {master inst x row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    case::inst $master $inst $x [expr {$::row_y0 + $row * $::row_height}] $orient
}

set hot {}
set quiet {}
for {set row 0} {$row < $rows} {incr row} {
    for {set x 20160} {$x <= 40800} {incr x 1920} {
        place sg13g2_inv_1 hot_${row}_[llength $hot] $x $row
        lappend hot hot_${row}_[llength $hot]
    }
    if {$row in {9 10}} continue
    foreach x {47520 61440 230720} {
        place sg13g2_inv_1 quiet_${row}_[llength $quiet] $x $row
        lappend quiet quiet_${row}_[llength $quiet]
    }
}
set flop_x 78240
foreach {inst x row} [list flop $flop_x 10 second [expr {$flop_x - 960}] 9 tie [expr {$flop_x + 1920}] 9 \
    first [expr {$flop_x + 12000}] 9] {
    set cell [[ord::get_db_block] findInst $inst]
    $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $cell setLocation $x [expr {$row_y0 + $row * $row_height}]
    $cell setPlacementStatus PLACED
}
case::supplies VDD VSS

# Routing of the data nets on Metal2 and Metal3. The clock's port is
# removed and its pin taken off the net for the while, because the router
# adds wiring to a net with a port and fails on a port without a net.
odb::dbBTerm_destroy [[ord::get_db_block] findBTerm clk]
[case::iterm flop CLK] disconnect
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route
detailed_route -verbose 0
# The router's checker treats a port above the top routing layer as a net to route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The clock by hand: its port on Metal5 at the left edge, a straight Metal5
# run under A's and B's straps, and a stack down to the flop's CLK pin
set clock_y [expr {$row_y0 + 10 * $row_height + 1680}]
set clock_x [expr {$flop_x + 6720}]
set clock [odb::dbBTerm_create [case::net clk] clk]
$clock setIoType INPUT
set pin [odb::dbBPin_create $clock]
odb::dbBox_create $pin [case::layer Metal5] 0 [expr {$clock_y - 100}] 400 [expr {$clock_y + 100}]
$pin setPlacementStatus FIRM
case::connect flop CLK clk
set wire [odb::dbWire_create [case::net clk]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [case::layer Metal1] ROUTED
$encoder addPoint $clock_x $clock_y
$encoder addITerm [case::iterm flop CLK]
foreach via {Via1_XX Via2_XX Via3_XX Via4_XX} {
    $encoder addTechVia [[ord::get_db_tech] findVia $via]
}
$encoder addPoint 200 $clock_y
$encoder addBTerm $clock
$encoder end

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        error "net [$net getName] was not routed"
    }
}

# The clock's stack must not meet the routed data nets
set clock_box [list [expr {$clock_x - 400}] [expr {$clock_y - 400}] [expr {$clock_x + 400}] [expr {$clock_y + 400}]]
lassign $clock_box xlo ylo xhi yhi
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] eq "clk" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape xMax] > $xlo && [$shape xMin] < $xhi && [$shape yMax] > $ylo && [$shape yMin] < $yhi} {
                error "net [$net getName] runs through the clock's stack at [$shape xMin] [$shape yMin]"
            }
        }
    }
}

# Extraction and a clock period that leaves the loop 50 ps of setup slack
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $out $name.spef]
write_spef $spef
read_spef $spef
# The Liberty's time unit is the nanosecond, the timer answers in seconds.
create_clock -name core -period 10 [get_ports clk]
set slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set period [format %.3f [expr {10 - $slack + 0.05}]]
set sdc [file join $out $name.sdc]
set stream [open $sdc w]
puts $stream "create_clock -name core -period $period \[get_ports clk\]"
close $stream
puts "clock period $period ns"

set stream [open [file join $out $name.views] w]
puts $stream [list corners [list \
    slow [list liberty [dict get $liberty slow] spef $spef] \
    fast [list liberty [dict get $liberty fast] spef $spef]] sdc $sdc]
close $stream

# Feed points at both ends of every TopMetal2 strap
set sources [dict create VDD {} VSS {}]
foreach {net y} [list VDD $low_y VDD $high_y VSS $vss_y] {
    foreach x [list 6.0 [expr {$width / 1000.0 - 6.0}]] { dict lappend sources $net [list TopMetal2 $x [expr {$y / 1000.0}]] }
}
case::write_sources $name $sources

# Power at 1.2 V: 20 uW a hot cell, 2 uW a quiet one, 5 uW each in the flop loop
set power [file join $out $name.power.tsv]
set stream [open $power w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]] {
    set total [expr {[string match hot_* $inst] ? 2.0e-5 : ([string match quiet_* $inst] ? 2.0e-6 : 5.0e-6)}]
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    puts $stream [join [list $inst $master [expr {0.6 * $total}] [expr {0.3 * $total}] [expr {0.1 * $total}] $total] \t]
}
close $stream

# Layout facts that the tests read: crossings, the clock's run and the die
set stream [open [file join $out $name.layout] w]
puts $stream [list crossings $crossings clock [list 0 [expr {$clock_y - 100}] $clock_x [expr {$clock_y + 100}]] \
    die [list 0 0 $width $height]]
close $stream

set database [case::write $name]

source [file join [file dirname [info script]] .. lib drop_map.tcl]
drop_map::run $database ihp-sg13g2 $power $sources 1.2 [file join $out $name]
