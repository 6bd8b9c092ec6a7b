# pktbuf baseline: the owner's strap script

The baseline is the start database with the block owner's straps added by
`blocks/pktbuf/owner/straps.tcl` (driver `run.tcl`, target `make pktbuf-baseline`
and `make pktbuf-mini-baseline`). On M6 and M7 it places straps midway between
the existing straps of each rail, so the pitch of both layers is halved, in every
free span that keeps the technology LEF's spacing to every shape on the layer. Each
strap gets a via at every crossing with a same-net strap on M5, M6 or M7, and a
via stack down to the M2 followpins wherever every pad in between fits. A strap
that reaches fewer than two same-net shapes is dropped, and the rest are trimmed
to their outermost vias.

## Mini block

The reduced block (`pktbuf_mini`, core clock 880 ps) was patched from
`build/pktbuf_mini/start/pktbuf_mini.odb` and judged with
`signoff run signoff/pktbuf_mini.toml -D stage=baseline --only routing,lvs,drc,ir,timing`.
The start was judged by the same command with `-D stage=start --only ir,timing`.

| Item | Count |
|---|---|
| Straps (M6 and M7) | 29 (1 more dropped as a dead end), 1553.6 um in all |
| Via stacks to the followpins | 612 |
| Vias in all | 2964 (V2 612, V3 612, V4 612, V5 855, V6 273) |
| Pads (M3 to M6) | 1922 |
| Run time of the script | 18.3 s |

Most refused stack sites fail on M3 or V2, where the stack's three V2 cuts and
its 90 nm pad meet the signal routing of the lower layers:

    owner straps: 613 via stacks; refused by layer: M3 655 M4 39 M5 95 M6 34 V2 718 V3 19 V6 53 rail 6 strap 5

Routing, LVS, DRC, drop and timing pass. The router's checker finds no marker,
LVS traces every pin to its net, and the deck (36 of 49 windows) finds no rule
beyond those that stock blocks break:

    PASS  lvs          7 of 7 items passed, 63 s
    PASS  routing      4 of 4 items passed, 232 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  drc          3 of 3 items passed, 1246 s
            note: 20986 markers lie in 15 rules that stock blocks break too, and are not judged

Because sign-off samples windows, the whole deck was also run on the full die of
the start's and the baseline's metal layers (M2 to M7 and their cuts). Both have
the same markers in every rule but four, `V2.M3.AUX.2`, `V4.M5.AUX.2`,
`V5.M6.AUX.2` and `V6.M7.AUX.2`, which the stock grid's own vias break too
(V6.M7.AUX.2 went from 396 to 2580 markers).

Static drop from sign-off's `ir` check. Sign-off takes the worst of all loads, and
on the mini that is an SRAM. The worst standard cell is given as well, from the
same voltage files, because the drop bar on ASAP7 counts standard cells only.

| Rail | Start, all loads | Baseline, all loads | Start, standard cells | Baseline, standard cells |
|---|---|---|---|---|
| VDD | 12.09 mV (1.727%) | 8.18 mV (1.169%), -32.3% | 8.90 mV (1.272%) | 7.32 mV (1.046%), -17.8% |
| VSS | 12.73 mV (1.819%) | 8.55 mV (1.222%), -32.8% | 9.39 mV (1.341%) | 7.67 mV (1.095%), -18.3% |

Timing from `blocks/pktbuf/flow/timing.tcl` on sign-off's parasitics (sign-off's
own setup slack went from 32.4 to 31.9 ps, hold from 11.07 to 11.12 ps):

| Corner | Setup WNS start / baseline (ps) | Setup TNS start / baseline (ps) | Hold WNS start / baseline (ps) |
|---|---|---|---|
| slow | 32.4 / 31.9 | 0 / 0 | 25.7 / 25.7 |
| fast | 438.4 / 438.4 | 0 / 0 | 11.1 / 11.1 |

At the earlier 900 ps mini the same script gave -36% on both rails over all loads
and -18% and -20% over standard cells.

## Full block at a 900 ps core clock

The first routed full block (core clock 900 ps, kept in `build/pktbuf/run900/`)
went through the same steps. The start's figures are from its sign-off run in
`build/signoff/pktbuf-start`, the baseline's from
`signoff run signoff/pktbuf.toml -D stage=baseline --only routing,lvs,drc,ir,timing`.

| Item | Count |
|---|---|
| Straps (M6 and M7) | 128 (14 more dropped as dead ends), 6286.6 um in all |
| Crossing vias (V5, V6) | 1736 placed |
| Via stacks to the followpins | 1537 |
| Vias in all | 8086 (V2 1537, V3 1537, V4 1537, V5 2498, V6 977) |
| Pads (M3 to M6) | 4824 |
| Run time of the script | 114 s (2 min 17 s with the stream to GDS) |

M6 carries signal routing here, so the free spans of the new M6 straps add up to
about two thirds of the stock M6 length. Routing, LVS and DRC pass (no router
marker, no open or short on 57262 signal nets, no judged deck rule on 42 of 210
windows, 25301 stock markers against the start's 21870).

| Rail | Start | Baseline | Change |
|---|---|---|---|
| VDD | 20.0 mV (2.856%) at `clkbuf_leaf_1_clk_core` | 17.6 mV (2.509%), same cell | -12.2% |
| VSS | 19.5 mV (2.780%) at `g_bank[5].ram` | 16.5 mV (2.364%) at a flop | -15.0% |
| VSS, standard cells | 18.5 mV (2.647%) | 16.5 mV (2.364%) | -10.7% |

The worst cells sit in the 12 um channel between the SRAM columns at x = 127 and
139 um. The new M7 straps nearest to it (x = 125.9 and 124.8 um) run over an SRAM,
where no stack can go down. The gain is also smaller than on the mini because the
feed points stand 43.2 um apart along the M7 straps, and the new M7 straps between
them have none of their own.

| Figure | Start | Baseline |
|---|---|---|
| Setup WNS, slow, sign-off | -40.6 ps (359 endpoints, 3.14 ns in all) | -41.1 ps (383 endpoints, 3.41 ns in all) |
| Hold WNS, sign-off | 18.1 ps | 17.8 ps |
| Slow corner, `timing.tcl` (setup WNS, TNS, hold WNS) | -80.6, -53109, 32.4 ps | -81.1, -54830, 32.2 ps |
| Fast corner, `timing.tcl` | 259.1, 0, 18.1 ps | 258.5, 0, 17.8 ps |

Both fail sign-off's `slack` (the start misses setup by design) and `electrical`
(29 pins over the slew limit at the slow corner, the same in both). Note that
`timing.tcl` reads a slow-corner setup WNS twice as bad as sign-off's own
`slack` check on the same parasitics.

## Development on the ORFS gcd database

The script was brought up on ORFS's gcd (M1, M2, M5 and M6 grid, no M7) and on a
copy of gcd built with the pktbuf grid, whose M7 carries the 0.544 um landing
straps. Both were judged with `drt::check_drc` on the whole die, `check_power_grid`
on both rails and the flow's KLayout deck. Each patched database had exactly the
start's router markers (5 on gcd, none on the copy) and no new deck rule other
than the four via rules above. A copy of the script with every spacing set to zero
gave 9 router markers against 5 (shorts, metal spacing, corner spacing and
end-of-line keep-out), so the checker does see a bad strap.

Two faults were found and fixed on the way.

- On gcd, M7 has no straps, and the first version put the new M7 pairs at M5's
  positions. The centres of M5's VDD and VSS straps stand 0.192 um apart, so the
  0.288 um M7 straps of a pair overlapped and every VSS track was refused. A layer without
  straps now keeps the first rail's positions and sets the other rail beside it
  at the gap of the layer below (0.096 um on M6).
- The first V6 vias were bars across the M7 strap, 4 cuts to a crossing. The
  stock grid uses square cuts at the deck's pitch, and sign-off's resistance is
  per cut (8.2 ohm on V6) whatever the cut's size. The script now draws the stock
  array, which fits 8 cuts where an M6 strap crosses a 0.544 um M7 strap.

## What was not checked

The figures of the full block above are from the 900 ps trial. The frozen
880 ps start and its baseline are recorded in `runs/pktbuf/full.md`.
The `drc` check samples 42 of the full block's 210 windows, and the whole-die run
of the deck was made on the mini only.
