# ASAP7 database with clock nets with and without a non-default rule (geometry in DBU)

source [file join [file dirname [info script]] .. lib case.tcl]

case::begin asap7 clock_ndr 20000 16000

# Stock grid in the lower left corner, clear of the wires below
case::rows asap7sc7p5t 1080 1080 8 120
set m5 {{VDD 1968 2088} {VSS 4656 4776}}
set m6 {{VDD 1856 2144}}
case::asap7_grid 1080 1080 8 4320 $m5 $m6

set cells [case::asap7_row_of 1 1296 1080 {DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R} flop]
case::supplies VDD VSS

# Clock with a rule that names M4 only, at 0.1 um spacing. Its M6 wire
# keeps the ordinary rules.
set rule [odb::dbTechNonDefaultRule_create $case::block clock_wide_space]
set m4_rule [odb::dbTechLayerRule_create $rule [case::layer M4]]
$m4_rule setWidth 24
$m4_rule setSpacing 100
case::net clk_ndr CLOCK
[case::net clk_ndr] setNonDefaultRule $rule
case::connect flop_0 CLK clk_ndr
case::route clk_ndr M4 {8000 7212 16000 7212}
case::route clk_ndr M6 {8000 9616 16000 9616}

# Clock without a rule
case::net clk_plain CLOCK
case::connect flop_1 CLK clk_plain
case::route clk_plain M4 {8000 8652 16000 8652}

# Net marked dont_touch
case::net keep
[case::net keep] setDoNotTouch 1
case::route keep M4 {8000 10092 16000 10092}

# Ordinary signal, the reference for plain spacing
case::net sig
case::route sig M4 {8000 11532 16000 11532}

case::write clock_ndr
