# macarray flow trials

The first runs of the macarray RTL through the stock IHP SG13G2 flow (`make macarray-start`, settings in
`blocks/macarray/flow`), before the block was frozen. Each was judged at the clock tree by the flow's own slack
lines (`timing_summary.tcl`, placement parasitics), and the routed one by sign-off's `slack` check. Times are
wall clock on 8 to 10 cores of a shared machine.

| Trial | RTL | Period | Change from the one before | Slow setup WNS |
|---|---|---|---|---|
| 1 | first version | 7.0 ns | | -2.739 ns at the tree |
| 2 | SRAM read data registered | 7.3 ns | period | -0.416 ns at the tree |
| 3 | as trial 2 | 7.2 ns | period | -0.840 ns at the tree |
| 4 | as trial 2 | 7.33 ns | period, routed | -0.709 ns at the tree, -0.808 ns (11.0%) at sign-off |
| 5 | as trial 2 | 7.55 ns | hold margin 0.4 ns | detailed placement failed after the tree (DPL-0036) |
| 6 | as trial 2 | 7.55 ns | hold margin 0.15 ns, a delay cell on each SRAM input net | -0.388 ns at the tree, -0.467 ns (6.2%) at sign-off |
| 7 | as trial 2 | 7.55 ns | a delay cell at each SRAM input pin, beside the macro | see `start.md` |

## Trial 1: the SRAM's clock-to-output

Synthesis of the 6 by 6 array gave 32,438 cells without ABC buffers. After the tree the only failing
endpoints were the 288 shadow-weight flops, at -2.739 ns:

    ^ u_bank0/A_DOUT[10] (RM_IHPSG13_1P_1024x16_c2_bm_bist)   7.531   9.390
    ^ _69203_/Y (sg13g2_o21ai_1)                              1.088  10.528
      ... bank select, word decode and buffering ...
    ^ shadow[74]$_DFFE_PN0P_/D                                       11.353   slack -2.739

The 1024 x 16 macro takes 7.53 ns from clock to `A_DOUT` at the slow corner with the 5% derate, far more
than the 5.46 ns of hdrparse's 256 x 64 macro, and every other path had more than 3 ns to spare. We put a
register straight after the macros (`bank_data`), so that the read path is the macro alone and nothing that
repair can shorten, and the period then sets the WNS.

## Trials 2 to 4: the period

With nothing but the macro on the path, its WNS is the period less about 7.7 to 8.1 ns, depending on how the
tree places the macro's clock pin against the `bank_data` flops. That skew came out between +0.1 ns and
-0.22 ns from one synthesis to the next, so the period must allow for both:

| Trial | Period | WNS | Path length (period less WNS) |
|---|---|---|---|
| 2 | 7.3 ns | -0.416 ns at the tree | 7.716 ns |
| 3 | 7.2 ns | -0.840 ns at the tree | 8.040 ns |
| 4 | 7.33 ns | -0.709 ns at the tree, -0.808 ns at sign-off | 8.039 ns, 8.138 ns |

Trial 4 was routed (31 minutes to GDS) and missed the window at sign-off by 1% of the period. It also missed
hold at the SRAM inputs, which the flow had read as met:

    fail setup/func/slow_1p08V_125C: -0.80817 ns, u_bank1/A_DOUT[15] to bank_data[31]$_DFF_PN0_/D; 32 of 3536 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.10605 ns, bank_din[13]$_DFFE_PN0P_/Q to u_bank0/A_DIN[13]; 2 of 3536 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.043399 ns, bank_din[13]$_DFFE_PN0P_/Q to u_bank0/A_DIN[13]; 5 of 3536 endpoints miss

A path of 7.9 to 8.15 ns at sign-off lies 5% to 10% over a period from 7.5 to 7.6 ns, so the period is 7.55 ns.

## Trials 5 to 7: hold at the SRAM inputs

The macros need about 0.85 ns of hold at the slow corner, and the flow's parasitics read these short paths up
to 0.25 ns longer than sign-off's extraction. A hold margin of 0.4 ns for the whole block put 430 hold buffers
in after the tree, with 3,196 endpoints below the margin, and detailed placement then failed on 334 cells
(DPL-0036). Trial 6 keeps the 0.15 ns margin and puts one `sg13g2_dlygate4sd1_1` on each of the 39 nets that
drive an SRAM input (`post_cts.tcl`), which costs those paths nothing that matters for setup.

Trial 6 met the setup window at sign-off (-0.4665 ns, 6.2% of 7.55 ns) and was judged on every stage, but
its delay cells, one for the pins of both banks on a net, were placed near their drivers and drove the long
wire to the middle of the core. Sign-off's `electrical` failed on every stage, and hold still missed at the
fast corner, where the cell gave only 0.14 ns:

    fail slew/func/slow_1p08V_125C: 12 pins over; worst u_bank1/A_ADDR[2] 0.9056 ns (at most 0.5952)
    fail hold/func/fast_1p32V_m40C: -0.028941 ns, bank_addr[1]$_DFFE_PN0P_/Q to u_bank0/A_ADDR[1]; 3 of 3536 endpoints miss

Trial 7 gives each of the 58 SRAM input pins its own `sg13g2_dlygate4sd3_1` (0.29 ns at the fast corner and
0.66 ns at the slow one into 23 fF), put 45 um below the pin, just outside the rows' cut, so that it drives
one pin over a short wire.
