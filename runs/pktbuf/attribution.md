# Where pktbuf's worst drop comes from

We solved each rail as the tool solves it (`stages/attribution.tcl`), then again with one layer's resistance cut to
a hundredth, one layer at a time. The fall of the worst standard-cell drop is that layer's share. The shares overlap,
since a layer made nearly ideal also draws current away from the others, so they need not add up to 100%.

## Reduced block

The 880 ps start (`build/pktbuf_mini/start`), with sign-off's power and voltage files of its judged start and the
committed feed points, every routing and cut layer:

| Layer | VDD worst (mV) | VDD share | VSS worst (mV) | VSS share |
|---|---|---|---|---|
| none | 8.902 | | 9.386 | |
| M1 | 7.843 | 11.9% | 8.002 | 14.7% |
| V1 | 8.223 | 7.6% | 8.365 | 10.9% |
| M2 | 7.855 | 11.8% | 8.018 | 14.6% |
| V2 to V4 | 8.76 to 8.81 | 1.0 to 1.6% | 9.25 to 9.29 | 1.0 to 1.5% |
| M3, M4 | 8.83 to 8.90 | under 1% | 9.30 to 9.39 | under 1% |
| M5 | 7.488 | 15.9% | 7.937 | 15.4% |
| V5 | 8.853 | 0.6% | 9.341 | 0.5% |
| M6 | 8.104 | 9.0% | 8.412 | 10.4% |
| V6 | 8.122 | 8.8% | 8.577 | 8.6% |
| M7 | 3.974 | 55.4% | 3.918 | 58.3% |

The worst cells (`clkbuf_leaf_34_clk_core_regs` and `clkbuf_leaf_42_clk_core_regs`) sit beside the landing straps
at x = 49 to 50 um, halfway between the two rows of feed points at y = 18.36 and 50.76 um. Over half their drop is
taken along the 0.544 um M7 landing straps over those 16 um, which a strap across the hot spot cannot relieve.

## Full block

The first run was made on the 900 ps trial (`runs/pktbuf/period.md`, run 7), with the power of its sign-off run and
the voltage files of the 32.4 um feed sweep, on five layers only:

| Layer | VDD worst (mV) | VDD share | VSS worst (mV) | VSS share |
|---|---|---|---|---|
| none | 18.114 | | 15.637 | |
| M7 | 12.133 | 33.0% | 9.786 | 37.4% |
| M6 | 13.539 | 25.3% | 11.149 | 28.7% |
| M2 | 12.409 | 31.5% | 12.464 | 20.3% |
| M5 | 16.512 | 8.8% | 14.358 | 8.2% |
| V6 | 16.603 | 8.3% | 14.063 | 10.1% |

The frozen 880 ps start, with its own sign-off files, on six layers:

| Layer | VDD worst (mV) | VDD share | VSS worst (mV) | VSS share |
|---|---|---|---|---|
| none | 17.293 | | 17.946 | |
| M7 | 11.175 | 35.4% | 11.962 | 33.3% |
| M6 | 12.666 | 26.8% | 13.402 | 25.3% |
| M2 | 12.710 | 26.5% | 12.691 | 29.3% |
| M1 | 12.817 | 25.9% | 12.743 | 29.0% |
| M5 | 15.677 | 9.3% | 16.626 | 7.4% |
| V6 | 15.749 | 8.9% | 16.339 | 9.0% |

On the full block the worst VDD cell is a clock leaf buffer (`clkbuf_leaf_1_clk_core`) in the channel between two
SRAM columns. Its drop divides more evenly: M7 and M6 carry the current from the landing straps to the channel, and
the followpins (M1 and M2) carry the buffer's own current along its row. At the frozen start the cell lies 3 um
below a row of feed points, and the landing strap still takes a third of its drop, because the whole current of
that feed point runs through the strap's first micrometres.

Two scans of candidates follow from this (`doc/specification.rst`, *Method*): straps that double the landing
straps between rows of feed points, and straps that run from the hot spot to the nearest landing straps, ahead of
the short straps across the hot spot that feed the followpins.

## Cut layers on the full block

To see whether more cuts at the grid's own crossings would pay on ASAP7, as they do on hdrparse
(`runs/hdrparse/start.md`), signoff's `ir` scripts of the full start (`build/signoff/pktbuf-start/ir`) were run
from copies with one cut layer's resistance divided by four, and the worst standard-cell drop read with
`stages/drop.tcl`:

| Cut layer at a quarter | VDD worst (mV) | Change | VSS worst (mV) | Change |
|---|---|---|---|---|
| V1 | 15.671 | -9.4% | 17.791 | -0.9% |
| V2 | 16.715 | -3.3% | 17.344 | -3.4% |
| V3 | 16.426 | -5.0% | 17.043 | -5.0% |
| V4 | 16.683 | -3.5% | 17.317 | -3.5% |
| V5 | 17.183 | -0.6% | 17.834 | -0.6% |
| V6 | 16.145 | -6.6% | 16.751 | -6.7% |
| V7 | 17.293 | 0.0% | 17.946 | 0.0% |

No cut layer carries more than a tenth of the drop, and the cuts from V1 to V4 sit among the signal routes, so the
crossing scan is left off on ASAP7 (`upgrade_cuts` is empty in `kits/asap7.tcl`).
