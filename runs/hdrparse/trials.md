# hdrparse flow trials

The first trials of the hdrparse RTL through the stock IHP SG13G2 flow (`make hdrparse-start`, settings in
`blocks/hdrparse/flow`). Each was judged at the clock tree and at global route by the flow's own slack lines, and the
routed one by sign-off. Times are wall clock on 8 cores of a shared machine. Trials 3 and 4 were built in their own
folders with a run-time copy of the SDC whose period was changed. Trial 5 is the committed flow at 7.8 ns.

| Trial | RTL | Period | Changes from the one before |
|---|---|---|---|
| 1 | first version | 6.4 ns | |
| 2 | second version (hashes `ded11b5a`, `0fe7e96d`, `0332bbbc`) | 6.4 ns | rebuffer chains removed, Metal2 adjustment 0.6 |
| 3 | as trial 2 | 7.1 ns | none |
| 4 | as trial 2 | 7.8 ns | Metal2 0.5 and Metal3 0.45, hold margin 0.15 ns, load margin 40% |

## Trial 1: chains of rebuffers, and a reroute that overflowed

Synthesis gave 20,518 cells with the two SRAMs (295,163 um² of standard cells). After the tree the repair stalled
on the flow-table read at -1.719 ns, and it had strung rebuffer cells in chains of up to 40 on the statistics
counters behind `out_ready`. On placement parasitics the worst of those paths read -2.57 ns:

    ^ out_ready (in)                          3.768
    ^ rebuffer10410/X (sg13g2_buf_1)          6.097
      ... 29 more sg13g2_buf_1 in series ...
    ^ rebuffer10371/X (sg13g2_buf_1)          9.960
    ^ stats[171]$_DFFE_PN0P_/D               10.109   slack -2.571

Removing every chain of three or more took that database from -2.57 to -1.72 ns and its TNS from -151 to -101 ns,
so `rebuffer_chains.tcl` now does so after the repair at the tree and again at global route.

The repair at global route ran 463 s and ended at -1.935 ns. The reroute after it then stopped the stage with
GRT-0116, one gcell over by one track (`capacity:17 usage:18`, at 425, 252 um). We lowered the Metal2 adjustment
from 0.65 to 0.6. Trial 3 overflowed again at 0.6, so trial 4 has 0.5 on Metal2 and 0.45 on Metal3.

## Trial 2: routed at 6.4 ns

The second RTL had no rebuffer chains after the tree, and TNS fell from -110 to -17 ns. The block routed with no
router violation and no antenna violation. Sign-off's slack check (fresh extraction, slow corner) read:

    fail setup/func/slow_1p08V_125C: -1.9573 ns, u_flow_ram/A_DOUT[20] to lookup_table_full$_DFFE_PN0P_/D; 65 of 2930 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.071934 ns, flow_din[0]$_DFFE_PN0P_/Q to u_flow_ram/A_DIN[0]; 7 of 2930 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.035651 ns, flow_din[4]$_DFFE_PN0P_/Q to u_flow_ram/A_DIN[4]; 11 of 2930 endpoints miss

The worst path is the one that the specification names, but it is 8.36 ns long against the 6.89 ns budgeted. The
macro takes 5.48 ns, and the tag comparison and decision take 2.49 ns through 13 gates, most of them single-size
cells (`sg13g2_a22oi_1`, `nand4_1`, `nor4_1`) that the kit offers in one strength only, so repair can only buffer
around them. Setup WNS is -30.6% of the period, far outside the window of -5 to -10%.

The hold misses are at the SRAM inputs, which need about 1 ns of hold at the slow corner. The flow had left them
0.03 ns of margin, and sign-off's extraction took up to 0.10 ns of it. Two read-data nets of the flow table also
came out of routing at 100.6 fF and 78.6 fF against the 64 fF limit.

| Figure | Trial 1 | Trial 2 |
|---|---|---|
| Cells after synthesis (SRAMs included) | 20,518 | 20,565 |
| Standard-cell area after synthesis | 295,163 um² | 302,613 um² |
| Slow setup WNS / TNS after the tree | -1.719 / -109.7 ns | -1.750 / -17.3 ns |
| Slow setup WNS / TNS at global route | -1.935 ns (end of repair) | -1.903 / -20.0 ns |
| Hold WNS at global route, slow / fast | | +0.041 / +0.074 ns |
| Cells after routing (no fill) | | 22,449 |
| Standard-cell area after routing | | 341,278 um² |
| Utilization (cells and SRAMs over the core) | | 67.3% |
| Sign-off slow setup WNS / TNS | | -1.957 / -21.66 ns |
| Sign-off hold WNS, slow / typical / fast | | -0.072 / -0.041 / -0.036 ns |

Stage times of trial 2: synthesis 47 s, floorplan 8 s, placement 2 min 35 s, tree 1 min 5 s, global route
3 min 19 s, detailed route 15 min 1 s, finishing 1 min 5 s, about 25 minutes in all.

## Period

The specification moves the period, not the logic, when the start lands outside the window. The routed path of
8.36 ns at 6.4 ns puts a WNS of -7.5% at 8.36 / 1.075 = 7.8 ns. Trial 3 at 7.1 ns read -1.147 ns after the tree
(-16%), a path of 8.25 ns, and its global route overflowed as trial 1's had. Trial 4 took 7.8 ns.

## Trial 5: the start at 7.8 ns

Trial 4 was stopped before it routed. Trial 5 is the committed flow with the SDC, `design.json` and sign-off limits
at 7.8 ns (`make hdrparse-start`, 10 min 33 s on 8 cores of an otherwise idle machine). At global route the flow read
-0.546 / -2.73 ns slow setup and +0.150 ns fast hold. Detailed routing ended with 0 violations. Sign-off
(`signoff run signoff/hdrparse.toml`, 7 min 57 s):

    FAIL  slack        20 of 21 items passed, 42 s
            fail setup/func/slow_1p08V_125C: -0.60924 ns (at least 0), u_flow_ram/A_DOUT[51] to flow_write$_DFF_PN0_/D; 6 of 2930 endpoints miss, by 3.03 ns in all
    figures: synth_cells=20563 ... cell_area_um2=3.6187e+05 wire_length_um=1.0215e+06 period_ns=7.8 setup_slack_ns=-0.60924 hold_slack_ns=0.010504

Setup WNS is -7.8% of the period, inside the window, and hold passes by 0.011 ns. Routing, LVS, DRC, placement,
macros, grid, antenna, equiv, electrical, clocks, sdc, exceptions and crossings pass. `structure` failed on five
descriptor bits that are 0 by the format (bit 0 of each offset, bits 5 and 6 of `l3_offset`); they are now listed
under `[[allow]]`, and `structure` was not run again. `bench` fails every run from the first frame, and with it
`coverage`, `mutants`, `gatesim`, `power` and `ir`, which need the workload run. The start is therefore not frozen.
The placement picture is `start.png` (cells grey, Metal5 blue, TopMetal1 green, TopMetal2 red).
