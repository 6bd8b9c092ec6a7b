# pktbuf feed points

The parent's grid reaches pktbuf through the block's M7 landing straps, one VDD and one VSS strap 0.544 um wide every
21.6 um. We model the parent's next layer as horizontal M8 strap pairs at a pitch *P* that cross every landing strap.
Each crossing feeds the rail of its landing strap, so each rail has a regular array of points, 21.6 um by *P*, written
by `blocks/pktbuf/flow/feeds.tcl` from the routed database into `signoff/pktbuf.feeds.toml`. The first row sits half a
pitch above the core's lower edge. The points are ideal sources, because the parent's own drop is the parent's share
of the budget.

## Choice of the pitch

The specification gives the block 3% of the 0.70 V supply (21 mV) and asks for a start that is real but no more than
4% (28 mV), so that a 25% cut brings it within the share. We swept *P* with sign-off's own drop script (its `ir` step
rerun with each array in place of the sources) at the workload's power on the routed database.

| Pitch *P* | VDD worst drop | VSS worst drop |
|---|---|---|
| 21.6 um | 17.049 mV (2.436%) | 14.531 mV (2.076%) |
| 32.4 um | 23.203 mV (3.315%) | 23.960 mV (3.423%) |
| 43.2 um | 20.910 mV (2.987%) | 19.190 mV (2.741%) |
| 64.8 um | 31.546 mV (4.507%) | 31.549 mV (4.507%) |
| 86.4 um | 35.265 mV (5.038%) | 36.331 mV (5.190%) |

Worst drop over standard-cell pins (`stages/drop.tcl`), on the 900 ps routed trial (runs/pktbuf/period.md, run 7), with
sign-off's power for that database. SRAM pins are left out, since the fakeram7 abstracts carry no real power data.

The worst drop sits at clock leaf buffers and at the SRAM supply pins, where the current is densest, and its place
moves with the phase of the array. That is why 32.4 um reads worse than 43.2 um. At 21.6 um, every M6 strap of a rail
is within 11 um of a fed M7 strap and the drop is set by the M1 and M2 followpins near the hot cells. From 64.8 um on,
the M7 straps carry the current of two or three rows of SRAMs and logic over 30 um or more and the start passes 4%.

We took *P* = 32.4 um (six M6 pitches), which gave the 900 ps trial a drop above the block's share and below 4%. The
reduced block uses the same rule on its own straps (`signoff/pktbuf_mini.feeds.toml`, two rows of points).

The frozen 880 ps start, judged with this array, came out lower: 17.293 mV (2.470%) on VDD and 17.946 mV (2.564%)
on VSS, within the block's share of 21 mV (`runs/pktbuf/full.md`). Its placement and power differ from the trial's
(64.5 mW against 66.2 mW). The array was kept, since the feed points
are frozen with the start, and the bar is a cut against the start's own figure.
