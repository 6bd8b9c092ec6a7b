# Releases: full-size targets from a clean checkout

## Round rules of 5c16957 taken back

### The rules on hdrparse and macarray

The tool of `5c16957`, whose two round rules were made on pktbuf's start of the reset mends
(`runs/pktbuf/reference_flip.md`), had run only on pktbuf and pktbuf_v2. While the checkout went from `942a6b7` to
`730972e`, whose commits change no input of a layout or of the tool, it was run on macarray's
layouts of the reset mends, whose tool stage ran again because its content stamp changed with the tool, and on
hdrparse, whose start was laid out again from RTL into a build folder that held no start: 15 min 47 s, into a
database byte for byte the frozen start (sha256 `b5f5aef2...`), whose start, owner's and rerun judges gave the
frozen figures to the last digit. Both results were judged, and had their whole jobs and replayed layouts judged;
macarray's had DRC on the whole die (1 h 35 min 26 s, no new marker) and the owner's ECO (`runs/eco.md`).

| Tool of `5c16957` | Shapes (straps, pads, vias) | Worst VDD / VSS drop (mV) | Verdict |
|---|---|---|---|
| hdrparse | 699 (13, 75, 611) | 1.623 (-16.6%) / 1.542 (-19.4%): the VSS cut missed | FAIL on the unlisted VSS cut |
| macarray | 679 (1, 92, 586) | 3.627 (-11.2%) / 2.615 (-8.4%) | PASS, the four drop bars listed |

Release 3.0's tool (`3f60445`) met hdrparse's VSS cut with 1.528 mV. To find which change cost it, the tool was
run twice more on the same start with the stage's own inputs (views, drop maps, power, feed points, reference and
targets), each from a work tree of its own:

| Tool on hdrparse | Shapes (straps, pads, vias) | Own solve, VDD / VSS (mV) | Batches kept, by round |
|---|---|---|---|
| `3f60445` | 761 (9, 82, 670), the count and figures of release 3.0's list (`runs/track_usage.md`) | 1.609 / 1.527 | rounds 1 to 3 and 6 to 8 |
| `5c16957` without its protection change | 759 (8, 82, 669) | 1.610 / 1.531 | rounds 1 to 3, 6 to 8 and 12 |
| `5c16957`, the stage | 699 (13, 75, 611) | 1.623 / 1.542 | rounds 1 to 3, 7, 9 and 10, VSS of 11 |

All three lost rounds 4 and 5 to a 0.02 ps fall of slow setup at `flow_write`, and their last rounds to falls of
0.001 to 0.011 ps (slow hold at an SRAM input, slow or fast setup). The stage lost round 6 as well and kept
different batches from then on. Each rule costs part of the 0.015 mV: the halving rule alone ends 0.004 mV above
the tool of `3f60445` on VSS, and both rules 0.015 mV. The tool of `3f60445`, run the same way on the starts of the
kept-words change, wrote pktbuf_v2's list byte for byte and reached pktbuf's worst drops by its own solve with one
batch fewer (`runs/pktbuf/reference_flip.md`, *Taken back*). The rules therefore gained nothing on the layouts
that stand and cost one bar, and `b1ce977` took them back: the rounds are again those of `3f60445`.

### The tool of b1ce977

At `b1ce977` the tool stages of pktbuf, hdrparse and macarray ran again on their stamps, with their judges,
verdicts, whole jobs, judges of the replayed layouts and DRC where the tool drew, and macarray's owner's ECO on the
new result, one block beside the other at load averages of 10 to 26. Each list is byte for byte the one that the
same code wrote from its work tree (pktbuf `cc3a4003...`, hdrparse `b47873b6...`). pktbuf_v2's stage was not run
again: the same code wrote its list byte for byte (`bd0476a7...`), so its results of *Layouts of the kept-words
change* stand.

| Step | pktbuf | hdrparse | macarray |
|---|---|---|---|
| Tool (`make B-judged` runs it) | 22 min 7 s, 7.1 GB | 15 min 29 s, 2.6 GB | 13 min 25 s, 3.8 GB |
| Change list | 308 shapes (50 straps, 36 pads, 222 vias) | 761 (9, 82, 670) | 504 (0, 56, 448), the count of the reset mends' run |
| Verdict | PASS, 73 passed, 4 listed misses (`slack`) | PASS, 80 passed, 7 listed misses | PASS, 77 passed, 10 listed misses |
| Whole job (`make B-whole-job`) | 11 min 23 s: replay identical (226.3 s), second replay refused, planted short traced in 270.2 s | 5 min 42 s: replay identical (76.5 s), second refused, shorts traced in 90.7 s and 82.1 s | 8 min 40 s: replay identical (110.8 s), second refused, shorts traced in 147.0 s and 130.9 s |
| Judge of the replayed layout | 18 min 45 s: every figure equal to the tool's result's, 14 checks pass, `slack` open | 13 min 23 s: every figure equal to the tool's result's, 16 checks pass, `slack` open | 32 min 41 s, its make's wall time beside three other blocks' runs: every figure equal to the tool's result's, 16 checks pass, `slack` open |
| DRC where the tool drew (`make B-drc`) | 17 min 4 s: 15 of 56 windows of 20 um near the tool's shapes, no new marker; 16, 44 and 156 more V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 markers, reported apart | 1 h 18 min 27 s: the kit's full rule set on the whole die (2,472 s on the start, 2,231 s on the result; 327 windows of 20 um hold the tool's shapes), no new marker | 1 h 45 min 16 s: the kit's full rule set on the whole die (3,265 s on the start, 3,048 s on the result; 157 windows of 20 um hold the tool's shapes), no new marker |

| Figure | pktbuf | hdrparse | macarray |
|---|---|---|---|
| Worst VDD drop (mV) | 12.931 (-26.5%): met | 1.609 (-17.3%): 20% cut missed (listed), owner's met | 3.648 (-10.7%): missed (listed) |
| Worst VSS drop (mV) | 12.822 (-23.3%): met | 1.527 (-20.1%): met | 2.657 (-7.0%): missed (listed) |
| Slow setup WNS / TNS (ps) | -78.046 / -20,829.253 | -609.240 / -3,029.641 | -411.585 / -12,335.373 |
| Hold WNS, slow / fast (ps) | 42.715 / 19.296 | 53.657 / 10.504 | 148.723 / 61.730 |
| Fast setup WNS (ps) | 309.993 | 3,558.433 | 3,726.787 |

Every timing figure is no worse than the start's (pktbuf's start: -78.062 / -20,829.974, 42.713 / 19.296, 309.986).
hdrparse's and macarray's drops and timing are those of release 3.0 and of the reset mends' run to the last
digit. On pktbuf the drops equal the figures of the tool of `5c16957`, whose seven more shapes lay at a hot spot
that was not the rail's worst.

## Layouts of the kept-words change

The RTL change of `5b4118f` and `1c8d04b` (FIFO words kept across a reset of one domain, resets asserted on
clock edges with registered copies of the core reset, register accesses carried out across a core reset,
`runs/pktbuf/kept_words.md`) changes the netlists of pktbuf, pktbuf_v2 and the small pktbuf, so each was laid
out again by the stock flow from its frozen settings, in the build folder of the layouts of the reset mends,
and frozen as a new block version. pktbuf's core period went from 880 to 900 ps. A first run at 930 ps was
stopped after the tree, where the flow's repair had reached -40.5 ps, under the window's 5%, and runs before it
were stopped twice for RTL changes of the same commit. macarray and hdrparse did not change. The tool is that of
`4f1a0ea` (`runs/pktbuf/reference_flip.md`). Its two round rules were taken back later; pktbuf's result with the tool
as it now stands is in *Round rules of 5c16957 taken back*, and pktbuf_v2's list is the same with either tool.

### Commands and times

| Step | pktbuf | pktbuf_v2 |
|---|---|---|
| Start from RTL (`make B-start`) | 1 h 51 min 30 s (11 cores) | 2 h 29 min, with its detailed route held until pktbuf's had ended (the route 36 min 22 s, 20.4 GB) |
| Judge of the start | 12 min 48 s | 13 min 2 s |
| Owner's script, then its judge | 1 min 38 s, then 13 min 36 s | 1 min 23 s, then 12 min 21 s |
| Judge of the rerun | 10 min 40 s | about 15 min, beside two other judges |
| Tool (`make B-tool`) | 24 min 57 s (7.1 GB) | 20 min 46 s (7.6 GB) |
| Judge of the tool's result | 8 min | about 12 min |
| Verdict | PASS, 73 passed, 4 listed misses (`slack` on every stage), 17 of 17 bars judged | PASS, 73 passed, 4 listed misses (`slack` on every stage), 17 of 17 bars judged, after the start's and owner's judges were run again by hand without the stale pending row (`signoff run` with the stage's checks, about 14 and 12 min) |
| Sign-off of the start with every check | 11 min 44 s: 23 pass, `mutants` 25 of 30, `slack` and `frozen` open, `design` failed on 18 bench runs (twelve allowed); after the six slow-core runs moved to the extra bench (`cc8f523`), `--only design,bench` passed both | 16 min 1 s at `cc8f523`: 25 pass (mutants 90% by the design's own bench, electrical), `slack` and `frozen` open |
| Whole job (`make B-whole-job`) | 12 min 43 s: replay identical (315 shapes, 250.8 s), second replay refused, planted short checked and traced in 306.1 s | 13 min 48 s: replay identical (1,372 shapes, 274.2 s), second replay refused, planted short checked and traced in 318.4 s |
| Judge of the replayed layout (`make build/B/judged/replay.done`) | 16 min 49 s, with the replay made again first (identical, 315 shapes, 253.0 s): every figure equal to the tool's result's, 14 checks pass, `slack` open | 12 min 26 s: every figure equal to the tool's result's, 14 checks pass, `slack` open |
| DRC where the tool drew (`make B-drc`) | 16 min 19 s: 15 of 56 windows of 20 um lie within 2 um of a tool shape, no new marker; 16 more V2.M3.AUX.2, 44 more V4.M5.AUX.2 and 156 more V5.M6.AUX.2 markers, reported apart | 18 min 17 s: 16 of 56 windows, no new marker; 141 more V2.M3.AUX.2, 352 more V4.M5.AUX.2 and 377 more V5.M6.AUX.2 markers, reported apart |
| pktbuf's list on the four-queue start (`make pktbuf-v2-old-list`) | | 1 min 2 s: refused for its die ("written for another design (its die differs)"), so the target, which expects the instances' reason, fails (listed) |

The first tool run on pktbuf ended its rounds in 1,601 s with 315 shapes, but a make of the tool's judge was
started while the stage still streamed its GDS, saw no GDS, removed the tool's folder and ran the tool again. The
second run wrote 315 shapes again (51 straps, 36 pads, 228 vias) with the same batches kept and removed, and is
the one judged. A watchdog that stops a judge when less than 3 GB of memory is left stopped the owner's judge of
pktbuf_v2 and the every-check sign-off of pktbuf's start at 05:41, beside the tool, a CI run and each other; both
were started again alone.

### pktbuf

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 17.584 (2.512%) | 14.984 (-14.8%) | 17.584 | 12.931 (-26.5%) | At most 14.067 and 14.984: met |
| Worst VSS drop (mV) | 16.712 (2.387%) | 14.743 (-11.8%) | 16.712 | 12.822 (-23.3%) | At most 13.370 and 14.743: met |
| Slow setup WNS / TNS (ps) | -78.062 / -20,829.974 | -78.525 / -21,023.167 | -78.062 / -20,829.974 | -78.046 / -20,829.228 | No worse: met, better |
| Hold WNS, slow / fast (ps) | 42.713 / 19.296 | 41.933 / 19.372 | 42.713 / 19.296 | 42.719 / 19.296 | No worse: met |
| Fast setup WNS (ps) | 309.986 | 309.614 | 309.986 | 309.993 | No worse: met |

The start has 57,684 cells, 63.0% utilization and 63.4 mW, and its slow setup WNS is 8.7% of the 900 ps
period, inside the window. The worst path now runs from a copy of the core reset (`control_rst_n`) through the
crossing's up condition to a queue depth, 768 of 9,673 endpoints miss and -20.8 ns in all. Slow recovery passes
with 265 ps to spare from the copies to the free map's resets, where the start of the reset mends missed it by
75 ps from one synchronizer. The tool's own solve gave 12.930 and 12.820 mV, within 0.002 mV of sign-off's.

The tool kept its first two rounds and one batch of round 5. Rounds 3, 4 and 6 each lowered the slow corner's
worst hold slack from 42.713 to 42.540 ps at `g_port[1].tx.tx_abort`, a path to a port, and the naming named
no strap or one on `clk_line`'s tree. The batches came back at their size once and were halved after, as the
changed rounds do, but the fall was the same at every size, which fits a reference register that flips under
the sum of the loads rather than under one strap. Since both cuts were met by the second round, the extra
rounds cost time only.

### pktbuf_v2

| Figure | Start | Owner's script | gridpatch | Bar |
|---|---|---|---|---|
| Worst VDD drop (mV) | 17.617 (2.517%) | 16.202 (-8.0%) | 12.715 (-27.8%) | At most 14.094 and 16.202: met |
| Worst VSS drop (mV) | 15.397 (2.200%) | 12.954 (-15.9%) | 11.869 (-22.9%) | At most 12.318 and 12.954: met |
| Slow setup WNS / TNS (ps) | -85.325 / -36,986.169 | -85.624 / -37,721.346 | -85.325 / -36,960.703 | No worse: met |
| Hold WNS, slow / fast (ps) | 36.629 / 18.920 | 35.882 / 18.917 | 36.629 / 18.929 | No worse: met |
| Fast setup WNS (ps) | 321.130 | 320.642 | 321.144 | No worse: met |

The four-queue start has 62,546 cells, 66.4% utilization and 64.3 mW, in the die of pktbuf's first layout, and
its slow setup WNS is 9.4% of its 910 ps period. Its worst path runs from the core side's link state to a queue
depth. The 48 slow-corner slew pins of the version before it are gone: the tool's judge, which ran after the
pending row of that miss was removed, passes `electrical`, while the judges of the start and the owner's script,
which ran before, failed it only for the stale row. The tool kept 1,372 shapes (103 straps, 330 pads, 939 vias),
where on the version before it every round lowered the slow setup TNS behind the core side's link state and it
kept none.

The whole job replayed the list on a fresh copy of the start, which gave the tool stage's layout record for
record; a second replay on the result stopped at the fingerprint and wrote nothing; and a hand-drawn M7 strap with
vias down onto a VDD and a VSS strap of M6 was found as the one short, its chain and trace naming the via on VSS
a hand edit. The hot-spot record
holds 33 hot spots: 7 patched (2 VDD, 5 VSS, one of them at the round limit), 18 left at target and 8 not counted.
The replayed layout was judged as the tool's result, and every figure equals that result's.

### Small pktbuf

Local CI at `da26071` (`.ci/run`, empty HOME, 744 passed and 15 failed, all listed, 30 min 38 s beside the
full-size runs) laid the small block out from RTL and judged it: the start drops 7.688 and 7.465 mV, the owner's
script 6.244 and 6.268 mV, and the tool reached 7.623 and 7.125 mV (-0.8% and -4.6%). The run before it, at
`1c8d04b`, failed only on the VDD cut's floor (0.8% against 1.2%, now listed) and on the VSS floor's listed
miss, which now passes.

Signed off with every check by `signoff run signoff/pktbuf_small.toml -D stage=start --record --out
build/signoff/pktbuf_small-every` (3 min 33 s), after `signoff/pktbuf_small.toml` gained an `[[allow]]` entry for
`rx_dest` (one port, so the destination is never read) and `signoff/pending` a row for the start's `frozen`:

    SIGNOFF OPEN pktbuf_small-start (not signed off): 26 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, goals, faults, record

The entry changed a frozen file, so this is a new version of the small block with the same layout. Its start
figures, read from that run's voltage files by `stages/drop.tcl`, are those recorded above: 7.688 mV VDD (1.098%,
at `clkbuf_4_3_0_clk_line`) and 7.465 mV VSS (1.066%, at `clkbuf_leaf_3_clk_core_regs`).

## Layouts of the reset mends

The RTL mends of `6c4f5d5` (the last reserve, the link state of each crossing, the held registers without reset
in pktbuf, the bank address and data without reset in macarray) change the netlists of pktbuf, pktbuf_v2,
the small pktbuf and macarray, so each was laid out again by the stock flow from its frozen settings, on a
machine whose build folder was empty, and frozen as a new block version. hdrparse's RTL was not changed and
was not laid out again. The tool is that of `3f60445`, as in release 3.0.

### Commands and times

| Step | pktbuf | pktbuf_v2 | macarray |
|---|---|---|---|
| Start from RTL (`make B-start`) | 2 h 18 min 42 s (9 cores) | 1 h 40 min to a detailed route killed for memory beside pktbuf's judges, then the detailed route and the rest by hand (32 min on 10 cores) | 24 min 21 s (5 cores) |
| Judges of start and owner's script, then the rerun | 16 min 12 s (`-j2`), then 10 min 2 s | 22 min 29 s (`-j2`), then about 10 min; the owner's script's `routing` lost a router tile to memory and was judged again by hand (8 min 51 s) | 26 min 44 s (`-j3`, ten checks each) |
| Sign-off of the start with every check | 14 min 54 s: 24 pass, `mutants` 25 of 30, `slack` and `frozen` open | 24 pass (crossings, gatesim and mutants among them), `electrical` failing, `slack` and `frozen` open | 17 min 20 s: 26 pass, `slack` and `frozen` open |
| Tool (`make B-tool`) | 18 min 46 s (7.1 GB) | 25 min 1 s (the tool 24 min 50 s, 7.6 GB) | 15 min 23 s (the tool 915 s, 3.8 GB) |
| Judge of the tool's result | 8 min 56 s; the replayed layout's gave the same figures (14 pass, `slack` open) | about 10 min: the start's figures, 13 pass, `slack` and `electrical` open | 19 min 26 s with the replay's |
| Whole job | replay identical (1,955 shapes), second replay refused, short traced in 363.2 s | 9 min 15 s, failed: the replay of the empty list is identical, but a second replay was accepted. The first netlist's list was refused for its die (pktbuf's new start is 150.013 by 138.332 um, pktbuf_v2 keeps 149.644 by 137.992 um), and the target, which expects the instances' reason, failed | 8 min 3 s: replay identical (504 shapes), second replay refused, shorts traced in 131.1 s (rails) and 112.1 s (signal) |
| DRC where the tool drew | 29 min 6 s: 56 windows of 20 um, no new marker; 292 more V2.M3.AUX.2 and 292 more V5.M6.AUX.2 markers, reported apart | 53 s: nothing drawn, no new marker | 1 h 31 min 9 s, the kit's full rule set on the whole die (157 of 2,704 windows hold the tool's shapes): no new marker |
| Verdict | PASS, 71 passed, 6 listed misses (`slack`, both 20% cuts), 17 of 17 bars judged | PASS, 65 passed, 12 listed misses (`slack`, `electrical`, the four drop bars), 17 of 17 bars judged; a first verdict failed on the owner's script's lost router tile | PASS, 77 passed, 10 listed misses (`slack`, `frozen`, the four drop bars), 19 of 19 bars judged |

Two heavy steps at once cost a rebuild: the first judges of pktbuf, started while pktbuf_v2's detailed route ran,
took the machine to 294 MB free, and the kernel killed the route (18.2 GB). Its global route was kept, and the
detailed route and the steps after it were run through the flow's own targets by hand. The judge of macarray's
replayed layout gave the tool's figures (16 pass, `slack` open). The local CI at `35e5f9e` (`.ci/run`, empty HOME),
beside pktbuf_v2's judges and whole job, gave 737 passed and 15 failed, all listed, in 21 min 7 s; its first run at
`6257eba` failed only `cut_floor_test`, which still read the VDD floor's row after that row gave way to the VSS
floor's.

A first start of the every-check sign-off through make ran beside the tool's make on the same block and stopped at
once on a stamp race (`finish.sha.new` gone); the same `signoff run` was then started by hand.

### pktbuf

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 16.070 (2.296%) | 14.643 (-8.9%) | 16.070 | 14.031 (-12.7%) | At most 12.856 and 14.643: the cut missed, the owner's met |
| Worst VSS drop (mV) | 14.693 (2.099%) | 13.348 (-9.2%) | 14.693 | 12.570 (-14.4%) | At most 11.754 and 13.348: the cut missed, the owner's met |
| Slow setup WNS / TNS (ps) | -124.623 / -96,666.199 | -124.874 / -97,834.509 | -124.623 / -96,666.199 | -124.623 / -96,640.250 | No worse: met, TNS better |
| Hold WNS, slow / fast (ps) | 45.240 / 16.645 | 45.051 / 16.616 | 45.240 / 16.645 | 45.240 / 16.645 | No worse: met, equal |
| Fast setup WNS (ps) | 327.905 | 327.704 | 327.905 | 327.910 | No worse: met |
| Checks | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass (routing, LVS, DRC, placement, equiv among them), `slack` open | No short or open: met |
| Tool time and memory | | | | 18 min 37 s, 7.1 GB | 30 min, 16 GB: met |

The start has 57,949 cells, 62.7% utilization and 64.6 mW. Its slow setup WNS is 14.2% of the 880 ps period,
outside the 5% to 10% window that the start must meet, and it also misses slow recovery by 75.27 ps from the core
reset synchronizer's output to the counters' reset pins; the earlier version was at 9.6% and met recovery. The
worst path runs from an ingress cell count to a queue depth through the bank arbiter (1,866 endpoints miss, -96.7
ns in all, against 825 and -11.3 ns before). The window is listed as missed; a new run would bring the period
back, as pktbuf_v2's was, or shorten that path, and neither was run here.

The tool kept 10 batches in its first two rounds (60 straps, 686 pads and 1,209 vias) and lost every batch of
rounds 3 to 6: each lowered the slow corner's worst hold slack from 45.240 to 45.220 ps at
`g_port[2].in_fifo.store[6][30]`, which the hold bar refuses, at the hot spots beside `clkbuf_leaf_1_clk_core`,
the worst cell of both rails as on the earlier version. Both 20% cuts are therefore missed (12.7% and 14.4%),
listed in `stages/known_misses.tsv`, and both owner's bars are met. No change was tried on this version.

### pktbuf_v2

| Figure | Start | Owner's script | gridpatch | Bar |
|---|---|---|---|---|
| Worst VDD drop (mV) | 17.874 (2.553%) | 16.009 (-10.4%) | 17.874 (0.0%, no change kept) | At most 14.299 and 16.009: missed |
| Worst VSS drop (mV) | 16.358 (2.337%) | 13.873 (-15.2%) | 16.358 (0.0%) | At most 13.086 and 13.873: missed |
| Slow setup WNS / TNS (ps) | -68.259 / -28,551.032 | -68.521 / -29,333.574 | the start's | No worse: met, equal |
| Hold WNS, slow / fast (ps) | 31.565 / 19.336 | 31.378 / 19.308 | the start's | No worse: met, equal |
| Tool time and memory | | | 24 min 50 s, 7.6 GB | 30 min, 16 GB: met |

The start has 62,977 cells, 66.5% utilization and 64.4 mW, and its slow WNS is 7.5% of the 910 ps period, inside
the window. Signed off with every check it passes 24, with `slack` and `frozen` open and `electrical` failing: 48
pins over the 0.32 ns slew limit at the slow corner (worst 0.3435 ns) and one at the fast corner, which the stock
flow's repair left. The worst setup path starts at the core side's link state (`line_link.side_b.phase[1]`), whose
decode is the crossing's up condition for every core-side port.

The tool ran its six rounds of six batches each and kept none: every round lowered the slow corner's setup TNS by
5 to 15 ps at endpoints behind that path (`buffer.core.rx_oversize[92]` the worst), which the TNS bar refuses. The
result is the start, all four drop bars are missed and listed, and no change was tried on this version. The
earlier version met every bar (-20.2% and -21.8%). A likely cause, not tested here, is that the up condition is
one decode of the link state that fans out to every core-side port, so any strap near its tree moves many
endpoints at once; registering a copy of it for each port would take it off those paths.

### macarray

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 4.083 (0.340%) | 2.930 (-28.2%) | 4.083 | 3.648 (-10.7%) | At most 3.266 and 2.930: missed |
| Worst VSS drop (mV) | 2.856 (0.238%) | 2.500 (-12.5%) | 2.856 | 2.657 (-7.0%) | At most 2.284 and 2.500: missed |
| Slow setup WNS / TNS (ps) | -411.585 / -12,335.391 | -410.892 / -12,318.796 | -411.585 / -12,335.391 | -411.585 / -12,335.373 | No worse: met, TNS better |
| Hold WNS, slow / fast (ps) | 148.719 / 61.730 | 149.674 / 62.544 | 148.719 / 61.730 | 148.723 / 61.730 | No worse: met |

The start has 32,153 logic cells (41,273 from synthesis with buffers), 71.2% utilization and 67.6 mW, and its slow
WNS is 5.5% of the 7.55 ns period. The tool kept 7 of 27 batches, 56 pads and 448 vias and no strap, and stopped
well short of both rails' bars. The four drop bars were already listed misses after three general changes on the
earlier block version, so they stay listed with these figures (`stages/known_misses.tsv`).

## Release 3.0

The repository was cloned from `f127d31` into a new folder with `build/` linked to an empty one, and each block's
steps were run there by a script, one block beside the other. The checkout was fast-forwarded to `c3aeb2f` while
the starts were built, to `f20deac` before the first judge and to `c4331b3` before the tool ran on pktbuf and
pktbuf_v2. Those commits add the ECO stage, its comparison and its test, and change documents. None touches a
start's input, the tool or a kit file, so no stage made before them was made again. The tool is that of `3f60445`
on every block.

Every run was stopped at 03:47 by a fault of the session that ran them, 1 h 45 min in. The starts of hdrparse and
macarray were finished by then (51 min 22 s and 51 min 35 s from RTL), and pktbuf and pktbuf_v2 were in their
clock tree step. The same targets were started again at 03:48, and the flow went on from its last finished
step (placement), so each of the two lost one clock tree step.

The machine has 15 cores and 47 GB, and four blocks side by side took it to load averages of 50 to 90 and to the
end of its memory several times. The kernel then killed two routing tiles of sign-off's router check, in the
judges of pktbuf's start and owner's script, whose `routing` check therefore failed to run, and later the detailed
route of pktbuf_v2's ECO on its start. To keep the detailed routes alive, the sign-off of pktbuf_v2's start with
every check, the judge of hdrparse's replayed layout and two local CI runs were stopped. pktbuf's two judges were
run again once memory was free (the owner's script's lost a tile again and was run a third time), and hdrparse's
replayed layout was judged at the end.

The steps that were still missing were made later on the same checkout, fast-forwarded to `d9c52af` (records
only), in two lanes so that at most one detailed route ran at a time: pktbuf_v2's whole job, judges, ECO and DRC
in one, the full-die DRC of hdrparse and macarray side by side in the other. Load averages stayed between 4 and
18, and no process was lost to memory. A last `make -k release` then ran over the whole checkout (*Final pass*
below).

### Commands and times

Wall times on the shared machine. `B` is the block's target prefix.

| Step | pktbuf | pktbuf_v2 | hdrparse | macarray |
|---|---|---|---|---|
| Start from RTL (`make B-start`) | 1 h 45 min to the fault, then 1 h 54 min 33 s from placement (5 cores) | 1 h 45 min to the fault, then 2 h 2 min 52 s from placement (6 cores) | 51 min 22 s (2 cores) | 51 min 35 s (3 cores) |
| Judges of start, owner's script and rerun | 32 min 44 s; the start's and owner's script's `routing` lost a tile to memory | 34 min 21 s; the sign-off with every check was stopped | 43 min 36 s | 1 h 2 min 57 s, with the sign-off of every check |
| Tool (`make B-tool`) | 9 min 2 s (the tool 528.4 s, 6.9 GB) | failed at 1,996 s (wall-clock guard in the final timing check), then 18 min 7 s (the tool 1,072.8 s, 7.5 GB) | 14 min 15 s (the tool 846.7 s, 2.6 GB) | failed at 30 min 12 s (guard in round 7), then 17 min 51 s (the tool 1,060.7 s, 3.8 GB) |
| Judge of the tool's result | 13 min 49 s | 10 min 55 s | 14 min 25 s | 23 min 58 s |
| Whole job (`make B-whole-job`) | 9 min 5 s | 14 min 14 s, beside the start's sign-off with every check and the first netlist's list refusal | 5 min 15 s | 43 min 34 s beside the ECO on the tool's result |
| Judge of the replayed layout | 10 min 37 s | 39 min 6 s beside the ECO on the start: 14 pass, the tool's drop | 12 min 17 s, at the end: 16 pass, the tool's drop | 17 min 13 s beside the ECO comparison and repeat: 16 pass, the tool's drop |
| ECO (`make B-eco`) | | first try on the start killed for memory in its detailed route (16 GB), 35 minutes in. Made again: repair 5 min 31 s, 5 min 4 s and 5 min 5 s (2.8 GB), route 25 min 41 s, 24 min 43 s and 24 min 54 s (18.5 to 18.7 GB) on the start, the tool's result and the start again; comparison and repeat passed | | 36 min 47 s and 37 min 2 s for the two runs on the start beside the tool, 20 min 58 s on the tool's result; comparison and repeat passed |
| DRC where the tool drew (`make B-drc`) | 8 min 33 s, no new marker | about 11 min beside the ECO on the tool's result: 14 windows of 20 um, no new marker | 1 h 7 min 34 s, the kit's full rule set on the whole die (327 windows hold the tool's shapes), no new marker | 1 h 33 min 25 s beside hdrparse's (274 windows), no new marker |
| Verdict | First FAIL on `routing` of the start and owner's script, which could not run, every bar passing; after the judges ran again (the owner's script's twice, the last 7 min 4 s) PASS with 4 listed misses (`slack`), 73 passed and 17 of 17 bars judged | PASS, 73 passed, 4 listed misses (`slack`), 17 of 17 bars judged | PASS, 80 passed, 7 listed misses (`slack`, `frozen`, the VDD cut) | PASS, 77 passed, 10 listed misses (`slack`, `frozen`, the four drop bars) |

### Figures

| Figure | pktbuf | pktbuf_v2 | hdrparse | macarray |
|---|---|---|---|---|
| Start, owner's script, rerun: VDD / VSS (mV) | 17.293 / 17.946, 14.392 / 16.734, 17.293 / 17.946 | 17.544 / 15.837, 15.962 / 14.333, 17.544 / 15.837 | 1.946 / 1.912, 1.697 / 1.724, 1.946 / 1.912 | 3.808 / 2.875, 3.251 / 2.202, 3.808 / 2.875 |
| The tool's result: VDD / VSS (mV) | 12.726 / 13.196 (-26.4% / -26.5%) | 13.994 / 12.378 (-20.2% / -21.8%) | 1.609 / 1.527 (-17.3% / -20.1%) | 3.256 / 2.315 (-14.5% / -19.5%) |
| Slow setup WNS / TNS (ps) of the tool's result | -84.129 / -11,300.673 (start -84.176 / -11,329.011) | -71.559 / -12,472.831 (start -71.559 / -12,491.408) | -609.240 / -3,029.641 (equal) | -482.413 / -12,745.530 (start -482.413 / -12,745.835) |
| Hold WNS slow / fast (ps) | 27.406 / 19.651 (equal) | 26.914 / 19.396 (equal) | 53.657 / 10.504 (equal) | 82.934 / 31.443 (equal) |
| Change list | 32 straps, 20 pads, 166 vias | 89 straps, 317 pads, 819 vias | 9 straps, 82 pads, 670 vias | 12 straps, 91 pads, 607 vias |
| Same list as | the reserve's trial (`track_usage.md`) | the reserve's trial | the reserve's trial | the first run (`e31df63`) |
| Whole job | replay identical, second refused, short traced in 197.5 s | replay identical (1,225 shapes), second refused, the first netlist's list refused with the start unchanged, short traced in 294.6 s | replay identical, second refused, shorts traced in 85.5 s and 77.4 s | replay identical, second refused, shorts traced in 113.5 s and 100.7 s |

Every start, owner's script and rerun gave its frozen figures to the last digit. The tool's result on pktbuf,
pktbuf_v2 and hdrparse is byte for byte the list that the trial of the new reserve wrote before the speed-up of `3f60445`, and
on macarray the first run's list, so the speed-up changed no list. The replayed layouts of pktbuf, hdrparse and
macarray judged as their tool results did. The tool's result passed 14 checks on pktbuf
and pktbuf_v2 and 16 on hdrparse and macarray, `slack` open as on the start. On pktbuf_v2 VDD meets its 20% cut
by 0.041 mV (13.994 against 14.035 mV).

### What the run shows

Both tool runs that failed did so at the wall-clock guard and took their metal back, as the specification asks.
On macarray the first try spent its 30 minutes in 7 of its 12 rounds at load averages of 50 to 90, and the second
try, at about 15, finished in 17 min 44 s with the first run's list. On pktbuf_v2 the rounds took 1,430 s, and the
final checks were budgeted at 1,756 s, since the router's checker ran in one process for want of memory: it
took 566 s, and the guard stopped the final timing check at 1,996 s. The second try, at load averages of 17 to
26 beside macarray's ECO comparison and judges of pktbuf and hdrparse, took 1,072.8 s and wrote the list of the
reserve's trial run byte for byte (89 straps, 317 pads, 819 vias). The tool's time on pktbuf_v2 beside other blocks
therefore still depends on the load and on free memory (README, known issues).

Both ECO comparisons are in `eco.md`. On pktbuf_v2 the ECO changed 901 cells on the start and 900 on the tool's
result, 899 of them alike, routed every ECO net with no violation, changed no supply shape and kept the tool's
1,225 shapes, and a second run on the start gave the same database byte for byte. The sign-off of pktbuf_v2's
start with every check gave 25 passes with `slack` and `frozen` open, as at the freeze. The kit's full rule set
found on the whole die of hdrparse and macarray only the start's own `metal1_pin_Offgrid` markers (2,048 and
512), equal on both layouts. On pktbuf_v2 the deck ran on the 14 windows that hold the tool's shapes, and the
markers reported apart under V2.M3.AUX.2 to V5.M6.AUX.2 rose by 157, 0, 416 and 296.

### Final pass

`make -k release` was then run once over the whole checkout at `8e8a5bf`. It ended with exit status 0 after
32 min 51 s and all four verdicts PASS:

    pktbuf: verdict PASS       73 passed, 4 failed (listed)
    pktbuf_v2: verdict PASS    73 passed, 4 failed (listed)
    hdrparse: verdict PASS     80 passed, 7 failed (listed)
    macarray: verdict PASS     77 passed, 10 failed (listed)

Every start, judge, ECO and full-die DRC was up to date, and the verdicts were written again since
`stages/known_misses.tsv` had changed. pktbuf's tool result was not. The first netlist's list refusal reads
pktbuf's change list, and the tool stage follows the dates of the start's and owner's judges, which had been
judged again after memory took their router tiles. So the lane that made the refusal ran pktbuf's tool again
first (439.2 s), which wrote the release's list byte for byte (`443334b2...`, the reserve's trial list), and the
final pass judged that result (14 pass, 12.726 / 13.196 mV as before), replayed its list (identical layout),
judged the replayed layout and ran the deck on the 11 windows that hold the list's shapes (no new marker). The
tool stage cannot follow content instead without changing `stages/stages.mk`, which is frozen with the blocks
(README, known issues).

## Release 2.0, undo and time guard

The project's CI failed at `a6fdee4` on the three time-budget unit tests. The budget run on the method case asked
its wall-clock guard only between rounds, and each undo renumbered every live shape, so its first hot spot
(360 candidates, 24,786 undos) took about 60 s and a loaded runner could not stop the run within the limit and a
minute. From `10e4fcd` an undo renumbers only the shapes after it, and the guard is asked before each hot spot.
The first hot spot then took 20 s, and the run stopped at its guard after 122 s.

The changed tool was run by hand on the three full-size starts of the release checkout, with the release
commands, and wrote the release's change lists and hot-spot records byte for byte:

| Block | Change list | Tool time at `e062142` | Tool time at `10e4fcd` |
|---|---|---|---|
| pktbuf | `b6a91896...` | 659 s | 690 s |
| pktbuf_v2 | `daab2c09...` | 1,491 s | 1,474 s |
| hdrparse | `d128b90f...` | 1,026 s | 954 s |

The full-size hot spots commit few shapes a candidate, so their time hardly changed, and the differences follow
the machine's load (pktbuf and pktbuf_v2 ran side by side with the unit suite). The judges, whole job and DRC
were not run again, since the lists are the release's. The local run of `.ci/run` at `10e4fcd` with an empty
HOME took 17 min 41 s and gave 719 passed and 9 failed, every failure listed.

## Release 2.0, third tool run

The second run left pktbuf_v2's VSS at 14.560 mV, short of the cut's 12.670 mV and the owner's 14.333 mV. We
solved that result again with every node of the VSS grid kept (`stages/pg_solve.cpp` on the netlist that
`write_pg_spice` writes, with each instance's current on its pin node by `stages/pg_sinks.py`), which gave
sign-off's 14.560 mV at the worst cell, and followed the steepest current from that cell to the feed point
(`stages/pg_trace.py`):

```
Node_M6_134992_116073   6.060 mV -> Node_M6_135632_116073   4.966 mV   1.295 mA  0.8444 ohm
Node_M6_135632_116073   4.966 mV -> Node_M7_135632_116073   1.488 mV   2.545 mA  1.3667 ohm
Node_M7_135632_116073   1.488 mV -> Node_M7_135632_115560   0.000 mV   3.934 mA  0.3781 ohm
```

Half the drop lay in the last two micrometres: the stock V6 array where the M6 grid strap above the point meets
the landing strap, and the landing strap itself. The row strap that the second run drew through the point had
nine connections and none to the landing strap. Its V6 there fitted first as 0.160, 0.288 and 0.032 um cuts,
which break the rule that a V6 spans the M7 wire above it, and a stack is tried three times, so the 0.544 um cut
was never tried. No change list of any block held a V6 onto a landing strap. The same solve with that via added
(0.6 ohm) read 12.48 mV. Arrays as wide as the wire above now come first (review row M6). A trial with that fix alone
joined VSS straps to the landing strap below the point but none at it, and VSS stopped at 13.492 mV in the
tool's solve. VDD's row straps had taken the track through the VSS point from 136.16 um on, and the feed scan's
two-window rule refused the 5.9 um span left from the hot spot to just past the point. A row-scan span now has
to run past its point, not be two windows long (row M7). The solve of that trial's result with such a strap
read 12.14 mV.

| Tool | VDD | VSS | Note |
|---|---|---|---|
| Second run (`0082009`) | 12.940 mV | 14.538 mV | the tool's own solve |
| M6 only | 13.762 mV | 13.492 mV | trial, the tool's own solve |
| M6 and M7 (`e062142`) | 13.653 mV | 11.815 mV | trial, the tool's own solve; the release run wrote its list byte for byte |

The release checkout was fast-forwarded to `e062142`, and the tool, its judge, the whole job, the judge of the
replayed layout, DRC where the tool drew and the verdict were made again on the three blocks, pktbuf_v2 and
hdrparse side by side from 11:50 and pktbuf after pktbuf_v2's tool, with CI beside them from 11:51 to 12:10 and from 12:29 to 12:50.
`a6fdee4` later took pktbuf_v2's VSS drop bars out of the allowed misses before the verdicts ran. A repeat of
pktbuf's tool at a load average of 2 to 7, beside hdrparse's DRC, wrote the release run's list byte for byte in
9 min 7 s and 14,122 MB.

### Results

| Step | pktbuf | pktbuf_v2 | hdrparse |
|---|---|---|---|
| Tool (`make B-tool`) | 11 min 14 s (the tool 659.5 s) | 25 min 5 s (the tool 1,491.8 s) | 17 min 15 s (the tool 1,026.1 s) |
| Judge of the tool's result | 8 min 24 s | 8 min 26 s | 12 min 39 s |
| Whole job (`make B-whole-job`) | 13 min 14 s | 10 min 37 s | 5 min 5 s |
| Judge of the replayed layout | 7 min 2 s | 10 min 48 s | 13 min 14 s |
| DRC where the tool drew (`make B-drc`) | 9 min 9 s: 11 windows, no new marker | 17 min 37 s: 13 windows, no new marker | 1 h 4 min 38 s: the kit's full rule set on the whole die, no new marker |
| Verdict (`make B-judged`) | PASS (4 listed misses, `slack` of each stage) | PASS (4 listed misses, `slack` of each stage) | PASS (7 listed misses, the VDD cut among them) |

Every figure below is sign-off's on the judged stage, and the replayed layout gave the same figures on every block.

| Figure | pktbuf | pktbuf_v2 | hdrparse |
|---|---|---|---|
| Worst VDD drop: start, owner's script | 17.293, 14.392 mV | 17.544, 15.962 mV | 1.946, 1.697 mV |
| Worst VDD drop: second run, third run | 12.544 (-27.5%), 12.763 mV (-26.2%) | 12.949 (-26.2%), 13.671 mV (-22.1%) | 1.613, 1.613 mV (-17.1%) |
| Worst VSS drop: start, owner's script | 17.946, 16.734 mV | 15.837, 14.333 mV | 1.912, 1.724 mV |
| Worst VSS drop: second run, third run | 13.243 (-26.2%), 13.193 mV (-26.5%) | 14.560 (-8.1%), 11.816 mV (-25.4%) | 1.527, 1.527 mV (-20.1%) |
| Slow setup WNS / TNS: start | -84.176 / -11,329.011 ps | -71.559 / -12,491.408 ps | -609.240 / -3,029.641 ps |
| Slow setup WNS / TNS: third run | -84.126 / -11,298.698 ps | -71.559 / -12,473.815 ps | -609.240 / -3,029.641 ps |
| Hold WNS slow / fast: start and third run | 27.406 / 19.651 ps, equal | 26.914 / 19.396 ps, equal | 53.657 / 10.504 ps, equal |
| Fast setup WNS: start, third run | 352.362, 352.390 ps | 308.073, 308.076 ps | 3,558.432, 3,558.433 ps |
| Sign-off checks of the tool's result | 14 pass, `slack` open | 14 pass, `slack` open | 16 pass, `slack` open |
| Shapes added | 32 straps, 20 pads, 175 vias | 78 straps, 317 pads, 776 vias | the second run's list |
| V6 cuts onto landing straps | 21 | 29 | none (IHP lists no spanning cut) |
| Batches kept, rounds | 4 of 4, 2 rounds | 10 of 14, 6 rounds | 12 of 25, 12 rounds (6 failed) |
| Memory over all the tool's processes | 14,124 MB | 12,166 MB | 5,607 MB |
| Change list (sha256) | `b6a91896...` | `daab2c09...` | `d128b90f...`, as in the second run |

On pktbuf_v2 the worst VSS cell moved from the channel's clock leaf buffer at 130.19, 112.32 um to another
at 136.35, 98.28 um. VDD fell less than in the second run. Its row straps took the M6 tracks at the row of
feed points in rounds 1 and 2, and its four later batches at the worst VDD cells each raised their hot spot (from
13.653 to between 13.769 and 13.921 mV in the tool's solve) and were removed. On pktbuf the result is within 0.22 mV of the second run on both rails.

CI at `e062142` (`.ci/run`, empty HOME, beside the release steps) took 18 min 54 s and gave 693 passed and 9
failed. Eight failures are listed. The ninth is the small block's VDD cut floor: the tool cut its worst VDD drop
by 0.5% against the 1.2% floor (VSS 1.5%, floor 0.9%), where `0082009` kept 1.3%. Its first round now keeps a
VDD batch at the clock-buffer hot spot that gains 0.009 mV, since its M6 strap has a via onto a landing strap,
and rounds 4 to 6 each lose both batches because slow setup at `tx_data[31]` falls by 0.02 to 0.07 ps. The floor
is kept and the miss is listed (`tests/known_failures.tsv`).

## Release 2.0, second tool run

The tool's first run on pktbuf_v2 missed both VSS bars, so the tool was changed (review rows M1 to M5) and run
again on all three blocks. The release checkout was fast-forwarded from `3b48dec` to `3c8db20` and every tool
stage was made on the three blocks. CI at that commit then failed on the small pktbuf, whose VDD cut fell from
1.3% to 0.3%, below its floor of 1.2%. The cause was the part of M2 that left out every connection over an
uncounted SRAM hotter than the hot spot: on the small block the straps that reach over an SRAM feed the worst
cells beside it. That part was withdrawn at `0082009`, the checkout was fast-forwarded to it, and every tool stage
was made again on the three blocks. The figures below are from `0082009` unless they name `3c8db20`.

The starts, the owner's scripts, the unedited reruns and their judges have the same inputs as before and were not
made again. The tool, its judge, the whole job, the judge of the replayed layout, DRC where the tool drew and the
verdict were made again on each block, pktbuf_v2 and hdrparse side by side from 05:08 and pktbuf from 05:33, with
CI beside them from 05:14 to 05:36, so every step shared the machine.

### The change

At the worst VSS cells of pktbuf_v2, in the channel between the two right SRAM columns, the first run's feed scan
ran M6 straps from the last VSS landing strap to the die's edge, across the right SRAM column, whose supply pins
stand at 16.4 mV, above the hot spot's 15.8 mV. The score read the empty tiles over the SRAM as 0 mV, the coolest
point of the rail, so those straps ranked first, and the batches that held them raised the hot spot. The change:

- Off the feed layer, a landing strap within one window of the worst point is passed over, and a side with no
  landing strap ends one window past the hot spot, not at the die's edge (M1).
- A point over a macro reads the macro's drop, and a strap ends at its last connection (M2). At `3c8db20` no
  connection was made over an uncounted macro hotter than the hot spot either; `0082009` withdrew that.
- A batch that raised its own hot spot leaves the rail before the rail's other batches are judged (M3).
- The router's checker cuts its boxes into pieces when one process a design would pass the memory limit (M4).
- A row scan on the layer below the feed layer puts straps at a row of feed points, so that their vias land on
  the point (M5).

Each step was tried on pktbuf_v2 with a copy of the tool outside the repository, on the frozen start and with the
block's own inputs, before it was committed. These trials ran beside each other and beside the release steps.

| Tool | VDD | VSS | Kept batches | Note |
|---|---|---|---|---|
| First run (`3b48dec`, release 2.0) | 13.060 mV | 15.675 mV | 10 of 20 | judged by sign-off |
| M1 to M3 (`7653809`) | 13.435 mV | 14.851 mV | 13 of 17 | the tool's own solve; the feed layer also passed over rows within a window |
| The same, the score reading tiles only | 13.297 mV | 14.851 mV | 13 of 17 | the tool's own solve; not adopted |
| M1 to M5 (`ebb689a`) | 12.931 mV | 14.532 mV | 17 of 17 | the tool's own solve; the release run at `3c8db20` wrote its change list byte for byte |
| The same, row straps kept off the other rail's feed points | | 14.810 mV after four rounds | | stopped; the adopted tool stood at 14.601 mV after four rounds, so not adopted |
| M1 to M5, M2's exclusion withdrawn (`0082009`) | 12.940 mV | 14.538 mV | 16 of 17 | the tool's own solve in the release run |

The first trial lost VDD's M7 straps past the row above the hot spot, since it passed over that row too, and its
VDD batch at the worst cells gained 0.91 mV where the first run's gained 1.18 mV. On the feed layer the span
therefore still runs past the nearest row. In the last trial VSS got the row tracks next to its own feed point,
which VDD's row straps had taken, and still fell more slowly, so the row tracks are not what holds VSS.

### Commands and times

| Step | pktbuf | pktbuf_v2 | hdrparse |
|---|---|---|---|
| Tool (`make B-tool`) | 12 min 27 s (the tool 730.5 s) | 25 min 14 s (the tool 1,501.5 s) | 18 min 46 s (the tool 1,117.9 s) |
| Judge of the tool's result | 9 min 43 s | 8 min 49 s | 11 min 47 s |
| Whole job (`make B-whole-job`) | 9 min 39 s | 11 min 35 s | 6 min 19 s |
| Judge of the replayed layout | 9 min 50 s | 7 min 49 s | 13 min 59 s |
| DRC where the tool drew (`make B-drc`) | 12 min 59 s: 11 windows, no new marker | 22 min 58 s: 17 windows, no new marker | 1 h 16 min 5 s: the kit's full rule set on the whole die, no new marker |
| Verdict (`make B-judged`) | PASS (4 listed misses, `slack` of each stage) | PASS (6 listed misses, both VSS drop bars among them) | PASS (7 listed misses, the VDD cut among them) |

At `3c8db20` the same steps took 11 min 11 s, 21 min 19 s and 13 min 55 s for the tool on pktbuf, pktbuf_v2 and
hdrparse, beside one or two other blocks and no CI.

### Results

Every figure is sign-off's on the judged stage, and the replayed layout gave the same figures on every block.

| Figure | pktbuf | pktbuf_v2 | hdrparse |
|---|---|---|---|
| Worst VDD drop: start, owner's script | 17.293, 14.392 mV | 17.544, 15.962 mV | 1.946, 1.697 mV |
| Worst VDD drop: first run, `3c8db20`, `0082009` | 12.461 (-27.9%), 12.544, 12.544 mV (-27.5%) | 13.060 (-25.6%), 12.940, 12.949 mV (-26.2%) | 1.613, 1.613, 1.613 mV (-17.1%) |
| Worst VSS drop: start, owner's script | 17.946, 16.734 mV | 15.837, 14.333 mV | 1.912, 1.724 mV |
| Worst VSS drop: first run, `3c8db20`, `0082009` | 13.221 (-26.3%), 13.243, 13.243 mV (-26.2%) | 15.675 (-1.0%), 14.549, 14.560 mV (-8.1%) | 1.556 (-18.6%), 1.527, 1.527 mV (-20.1%) |
| Slow setup WNS / TNS: start | -84.176 / -11,329.011 ps | -71.559 / -12,491.408 ps | -609.240 / -3,029.641 ps |
| Slow setup WNS / TNS: `0082009` | -84.090 / -11,293.825 ps | -71.559 / -12,475.304 ps | -609.240 / -3,029.641 ps |
| Hold WNS slow / fast: start and `0082009` | 27.406 / 19.651 ps, equal | 26.914 / 19.396 ps, equal | 53.657 / 10.504 ps, equal |
| Fast setup WNS: start, `0082009` | 352.362, 352.390 ps | 308.073, 308.080 ps | 3,558.432, 3,558.433 ps |
| Sign-off checks of the tool's result | 14 pass, `slack` open | 14 pass, `slack` open | 16 pass, `slack` open |
| Shapes added | 37 straps, 26 pads, 190 vias | 121 straps, 363 pads, 963 vias | 5 straps, 82 pads, 652 vias |
| Batches kept, rounds | 5 of 5, 2 rounds | 16 of 17, 6 rounds | 12 of 25, 12 rounds (6 failed) |
| Memory over all the tool's processes | 15,246 MB | 12,109 MB | 5,658 MB |
| Change list (sha256) | `0ef0e96e...` (`3c8db20`: `e1eb08cf...`) | `26d6b39d...` (`3c8db20`: `f90181b2...`) | `d128b90f...`, the same at both commits |

pktbuf stopped after two rounds with both rails at their targets, so it made less metal than the first run for
about the same drop. Its peak memory came in the router's check around the edits (4,317 MB a process at most,
4,555 MB planned), which the plan allowed for both designs side by side within the 16,000 MB limit beside the
tool's own process. On pktbuf_v2 the checker cut its box in two (4,989 MB a process, 5,804 MB planned), and the
run peaked at 12,109 MB where the first run took 16,108 MB.

On pktbuf_v2 VDD meets both bars again and VSS misses both, now by less: 14.560 mV against 12.670 mV for the cut
and 14.333 mV for the owner's script. The six rounds ran out with the worst VSS hot spot (18 tiles at 129.39 to
136.80 by 111.72 to 112.86 um, 3.8 um below a VSS feed point) at `round_limit`. Its last kept batch gained 0.063
mV, and the one after it was the only batch of the run that raised its hot spot (14.538 to 14.545 mV), alone on
its rail in that round. Its record turns down 1,691 candidates for want of a free track, 307 as dead ends, 125 as
protected and 82 for no gain. Withdrawing M2's exclusion changed pktbuf_v2's result by 0.011 mV on VSS and 0.009
mV on VDD. On hdrparse the VSS cut is now met, and VDD still misses it by the margin of the earlier releases.

Where pktbuf_v2's remaining drop lies was measured on the tool's result at `3c8db20` with
`stages/attribution.tcl`, which solves each rail again with one layer's resistance cut to a hundredth (the tool's
own solve, 14.532 mV on VSS and 12.931 mV on VDD). A share is the fall of the worst drop, and the shares overlap.

| Layer cut | VSS worst | Share | VDD worst | Share |
|---|---|---|---|---|
| M7 | 8.778 mV | 39.6% | 6.175 mV | 52.2% |
| M6 | 10.426 mV | 28.3% | 9.807 mV | 24.2% |
| M2 | 11.084 mV | 23.7% | 10.346 mV | 20.0% |
| M1 | 11.141 mV | 23.3% | 10.463 mV | 19.1% |
| V6 | 12.349 mV | 15.0% | 11.311 mV | 12.5% |
| V1 | 12.586 mV | 13.4% | 10.933 mV | 15.5% |
| M5 | 13.402 mV | 7.8% | 10.938 mV | 15.4% |
| V2 to V5 | 13.750 to 14.368 mV | 1.1% to 5.4% | 12.475 to 12.768 mV | 1.3% to 3.5% |
| M3, M4 | 14.532, 14.606 mV | 0.0%, -0.5% | 12.931, 12.926 mV | 0.0%, 0.0% |

A diagnostic run of the `0082009` tool on pktbuf_v2 with `max_rounds 10`, outside the repository and beside no
other block, repeated the release run's first six rounds and then took the worst VSS drop in the tool's solve only
from 14.538 to 14.533 mV: three of its four further VSS batches gained nothing (14.538 to 14.545, 14.539 and
14.542 mV) and the last two gained 0.003 and 0.002 mV. The six-round bound is therefore not what holds VSS.

The largest share of what is left on VSS is the M7 landing strap between the feed point and the hot spot, which
cannot be widened on ASAP7 and has the VDD landing strap 1.09 um beside it, then the M6 straps into the channel.

## Release 2.0, first tool run

The repository was cloned from `ed12eb6` into a new folder on a newly set-up machine (15 cores, 48 GB), with
`build/` linked to an empty folder, and every stage below was made there from committed files: the three starts
from RTL through the stock flow, the owner's scripts, the unedited reruns, the tool, every judge with `--record`,
the whole job, DRC where the tool drew, and each block's verdict. The checkout was fast-forwarded while it ran, to `079a9b9`
before the first judge, to `3094c4a` for the old list's target and to `3b48dec` before the four-queue block's
verdict. The commits in between add the release and DRC targets, the four-queue block's manifest
and allowed misses, and test changes. None touches a start's input, the tool or a kit file, so no stage made
before them was made again (every stage reruns only on new input content). The three blocks ran side by side, so
each step shared the machine with the others.

### Commands and times

Each block's steps after its start were run in this order by one script (`make -k -j4` for the judges of the
start, owner's script and rerun, then one target at a time). The times are wall times on the shared machine.

| Step | pktbuf | pktbuf_v2 | hdrparse |
|---|---|---|---|
| Start from RTL | `make pktbuf-start PKTBUF_CORES=6`: 1 h 37 min 30 s | `make pktbuf-v2-start PKTBUF_V2_CORES=6`: 1 h 40 min 26 s until detailed route was killed, then 23 min 11 s for detailed route and fill on 10 cores and 2 min 32 s to finish | `make hdrparse-start HDRPARSE_CORES=3`: 26 min 49 s |
| Judges of start, owner's script and rerun (`build/B/judged/{start,baseline,rerun}.done`) | 18 min 0 s | 14 min 46 s with the sign-off of every check (`make pktbuf-v2-start-signoff`), after a first try of 23 min 35 s lost to memory; the rerun's judge again 7 min 25 s | 26 min 56 s |
| Tool (`make B-tool`) | 18 min 12 s (the tool 1,079.0 s) | 20 min 44 s (the tool 1,225.5 s) | 15 min 22 s (the tool 910.8 s) |
| Judge of the tool's result | 7 min 8 s | 7 min 19 s | 14 min 54 s |
| Whole job (`make B-whole-job`) | 11 min 1 s | 13 min 18 s, and under 2 minutes for the first netlist's list (`make pktbuf-v2-old-list`) | 5 min 7 s |
| Judge of the replayed layout | 10 min 7 s | 8 min 53 s | 14 min 20 s |
| DRC where the tool drew (`make B-drc`) | 11 min 5 s | 15 min 52 s | 1 h 10 min 12 s |
| Verdict (`make B-judged`) | PASS | PASS (6 listed misses, both VSS drop bars among them) | PASS (8 listed misses) |

The four-queue start's detailed route was killed by the kernel for memory at 18.4 GB, 34 minutes in, while the
other two blocks' flows and judges ran beside it. It was run again from its global route result with the flow's
own steps (`do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc` with the target's settings), and then `make
pktbuf-v2-start` finished the start. The first judges of its start and rerun lost a routing tile each to memory
in the same way, and its first sign-off with every check was killed whole. The script had meanwhile started the tool on
the start, which was stopped after about eight minutes, before any result, and its folder removed. The start's judge and the sign-off were run again, and the tool
was started after them. The rerun's judge lost a routing tile again in that second try and was run a third time, beside the tool. Every figure of the start equals the
earlier build's at `b053dcd`. `runs/signoff.csv` holds the failed records too.

### pktbuf

Every figure of the rebuilt start, owner's script and rerun equals the frozen one. The tool wrote the change list
of runs 13 to 15 byte for byte (sha256 `2a2b8142...`, 452 shapes: 64 straps, 56 pads, 332 vias) in nine batches
over five rounds, all kept and none failed. It took 1,079.0 s and 12.1 GB at most over its process and all its
children (sampled every 2 s), 7.0 GB in its own process.

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Replay of its change list |
|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 14.392 mV (-16.8%) | 17.293 mV | 12.461 mV (-27.9%) | 12.461 mV |
| Worst VSS drop, standard cells | 17.946 mV | 16.734 mV (-6.8%) | 17.946 mV | 13.221 mV (-26.3%) | 13.221 mV |
| Slow setup WNS | -84.176 ps | -84.929 ps | -84.176 ps | -84.090 ps | -84.090 ps |
| Slow setup TNS | -11,329.011 ps | -11,999.100 ps | -11,329.011 ps | -11,278.169 ps | -11,278.169 ps |
| Hold WNS, slow / fast | 27.406 / 19.651 ps | 27.031 / 19.634 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.043 ps | 352.362 ps | 352.396 ps | 352.396 ps |
| Signoff checks | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open |

The 14 checks are equiv, placement, routing, power, ir, drc (42 of 210 windows), lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. `slack` is open on each, as the start misses setup by design.

Whole job (`build/pktbuf/replay/verdict.txt`, `build/pktbuf/planted/verdict.txt`):

    gridpatch: replayed 452 shapes
    tool_shapes: same / supply_shapes: same / supply_hash: same / die, tech, units, instances, signal: same
    second replay refused: gridpatch::replay: build/pktbuf/tool/run/changes.tcl was written for another design (its supply differs)
    replay check: the layouts are equal (68039040 bytes, 188 dated records differ)
    rails.rpt VDD: 185301 shapes, 1 components, 1 shorts, 0 opens
    Suspect: VDD supply (hand) at M6 74.635 67.329 75.029 67.617
    trace: 5 shapes from VDD to VSS, net changes 1 times
    plant check: the short, its chain and the trace name the planted via as a hand edit
    check and trace: 213.0 s of 600 s

The hot-spot record holds 5 patched (3 VDD, 2 VSS), 16 `at_target` and 7 `not_counted` (SRAM pins only). DRC
where the tool drew ran the flow's deck on the 13 windows of 20 um that hold the list's shapes: no new marker under
any judged rule (the four via rules reported apart rose by 25, 0, 102 and 208, as in the known issues).

### hdrparse

Every figure of the rebuilt start, owner's script and rerun equals the frozen one, and the tool wrote run 7's
change list byte for byte (sha256 `fc8346da...`, 685 shapes: 7 straps, 75 pads, 603 vias). It made 25 batches in
12 rounds, of which 7 failed, and kept 11 batches, in 910.8 s with 2.6 GB in its own process. Its memory over all
processes was not sampled in this run (run 7 of the same list: 5.5 GB).

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Replay of its change list |
|---|---|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.946 mV | 1.613 mV (-17.1%) | 1.613 mV |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.912 mV | 1.556 mV (-18.6%) | 1.556 mV |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -612.112 / -3,046.539 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS | 3,558.432 ps | 3,557.803 ps | 3,558.432 ps | 3,558.433 ps | 3,558.433 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 54.232 / 10.692 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 | 0 | 0 | 0 |
| Signoff checks | 15 pass; `slack`, `frozen` open | 16 pass, `slack` open | 15 pass, `slack` open, `frozen` error | 16 pass, `slack` open | 16 pass, `slack` open |

The 16 checks are equiv, frozen, placement, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions, so `equiv` now passes on every stage. The 20% cut (1.557 and
1.530 mV) is missed on both rails, as listed in the verdict's allowed misses.

Whole job: the replay gave the tool's 685 shapes with the same supply hash and an equal layout (201 dated
records differ), a second replay was refused, and both planted shorts were found and traced to the planted via,
the one between the rails in 74.9 s and the one between VDD and a Metal5 route of `_14995_` in 74.1 s of the
600 s budget. The hot-spot record holds 5 patched (3 VDD, 2 VSS), 9 `at_target` and 2 `round_limit`. The kit's
full rule set without density ran on the whole die of the start and the tool's result (2,074 s and 2,134 s, 862
rules) with no new marker; the one rule with markers, `metal1_pin_Offgrid`, has 2,048 on both.

### pktbuf_v2

The block was frozen at `61232bf` before this run. Its rebuilt start gives the figures of the earlier build at
`b053dcd`, and its sign-off with every check passes 25 checks (`bench` 17 of 17, `coverage`, `mutants`, `gatesim`
24 of 24, `sdc` at 910 ps, `drc`, `routing`, `lvs`, `equiv` and the rest), with `slack` and `frozen` open. This is
the tool's first run on the block, recorded as it came. It made 20 batches in six rounds, kept 10, and no round
failed, in 1,225.5 s, 7.6 GB in its own process and 16,108 MB at most over all its processes (in the router's
check around the edits, 8,912 MB in its process).

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Replay of its change list |
|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.544 mV | 15.962 mV (-9.0%) | 17.544 mV | 13.060 mV (-25.6%) | 13.060 mV |
| Worst VSS drop, standard cells | 15.837 mV | 14.333 mV (-9.5%) | 15.837 mV | 15.675 mV (-1.0%) | 15.675 mV |
| Slow setup WNS | -71.559 ps | -71.778 ps | -71.559 ps | -71.559 ps | -71.559 ps |
| Slow setup TNS | -12,491.408 ps | -12,994.804 ps | -12,491.408 ps | -12,471.346 ps | -12,471.346 ps |
| Hold WNS, slow / fast | 26.914 / 19.396 ps | 26.751 / 19.407 ps | 26.914 / 19.396 ps | 26.914 / 19.396 ps | 26.914 / 19.396 ps |
| Fast setup WNS | 308.073 ps | 307.719 ps | 308.073 ps | 308.080 ps | 308.080 ps |
| Signoff checks | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open |
| Shapes added | | | none | 64 straps, 219 pads, 555 vias | the same 838 |

The bar's 20% cut is 14.035 mV on VDD and 12.670 mV on VSS. VDD meets it and beats the owner's script, and VSS
misses both VSS bars. The worst VSS hot spot (182 tiles around `clkbuf_leaf_211_clk_core_regs`, beside the SRAM
column) turned down 1,573 candidates as `no_track`, 243 as `dead_end`, 40 for rules, 38 as protected and 4 as
`no_gain`. Four of its six committed batches raised the hot spot in the tool's solve, and two lowered it:

    batch 4 on VSS at 129.390,95.760 removed: no_gain (hot spot 15.837 -> 16.122 mV); next batch 4 straps
    batch 8 on VSS at 129.390,95.760 kept: hot spot 15.837 -> 15.679 mV, rail worst 15.837 -> 15.679 mV
    batch 11 on VSS at 129.390,95.760 removed: no_gain (hot spot 15.679 -> 16.278 mV); next batch 4 straps
    batch 15 on VSS at 129.390,95.760 removed: no_gain (hot spot 15.679 -> 16.368 mV); next batch 2 straps
    batch 17 on VSS at 129.390,95.760 removed: no_gain (hot spot 15.679 -> 16.139 mV); next batch 1 straps
    batch 20 on VSS at 129.390,95.760 kept: hot spot 15.679 -> 15.668 mV, rail worst 15.679 -> 15.668 mV

Each failed VSS batch also took the rail's other two batches of its round with it (`worst_rose`), and the six
rounds ran out with seven VSS hot spots left at `round_limit`.

To see what the removed batches held, the tool was run once more on the same inputs outside the repository with
`max_rounds 1` and a preamble that logs the straps of every removed batch, and stopped after its round. Its round
was the release run's first, batch for batch (batch 4 again took the hot spot from 15.837 to 16.122 mV). Batch 4
held six M5 straps in the channel between the two right SRAM columns (x 127.3 to 139.3 um), running up to the
feed at y = 120.96 um, and two M6 straps at y = 98 and 99 um from x = 130.2 um across the right SRAM column to the
die edge at 149.644 um:

    feed strap on M5 (136.416, 94.955, 136.632, 120.960), 16 connections
    feed strap on M5 (136.944, 89.051, 137.160, 120.960), 25 connections
    feed strap on M6 (130.232, 97.984, 149.644, 98.272), 3 connections
    feed strap on M6 (130.232, 99.072, 149.644, 99.360), 3 connections

The kept batch 8, which lowered the hot spot, holds four M5 straps of nearly the same places and no M6 strap. So
the rise most likely comes from the M6 straps that join the hot spot's grid across the SRAM column, whose supply
pins sit at 16.4 mV, above the hot spot. That was not confirmed by a solve without them. The hot-spot record holds 7 patched (6 VDD, 1 VSS), 10 `at_target`, 7 `round_limit` and 8
`not_counted` (SRAM pins only).

Whole job (`build/pktbuf_v2/replay/verdict.txt`, `build/pktbuf_v2/planted/verdict.txt`,
`build/pktbuf_v2/old_list/verdict.txt`):

    gridpatch: replayed 838 shapes
    tool_shapes: same / supply_shapes: same / supply_hash: same / die, tech, units, instances, signal: same
    second replay refused: gridpatch::replay: build/pktbuf_v2/tool/run/changes.tcl was written for another design (its supply differs)
    replay check: the layouts are equal (73852310 bytes, 188 dated records differ)
    rails.rpt VDD: 189898 shapes, 1 components, 1 shorts, 0 opens
    Suspect: VDD supply (hand) at M6 74.635 67.329 75.029 67.617
    trace: 5 shapes from VDD to VSS, net changes 1 times
    plant check: the short, its chain and the trace name the planted via as a hand edit
    check and trace: 331.8 s of 600 s
    old list refused: gridpatch::replay: build/pktbuf/tool/run/changes.tcl was written for another design (its instances differ)
    start unchanged: sha256 ad1371bfedd4b92e

The first netlist's list is pktbuf's list of this release, replayed with the same kit file, so the refusal comes
from the fingerprint of the instances alone. DRC where the tool drew ran the flow's deck on the 14 windows of 20 um that hold the list's shapes (650 s on
4 processes): no new marker under any judged rule, and the four via rules reported apart rose by 107, 0, 219 and
261.

### Not run here

- The starts of pktbuf and hdrparse were not signed off with every check again. Their `bench`, `coverage`,
  `mutants` and `gatesim` ran on the same frozen sources at `f244ea1` (`runs/pktbuf/full.md`) and when hdrparse
  was frozen (`runs/hdrparse/start.md`, 26 checks passed).
- The small and reduced pktbuf are not full-size targets. The small block runs in CI.
- The tool's memory over all processes was not sampled on hdrparse.

## Release 1.0

Release commit: `506ca1b`. The repository was cloned at that commit into a new folder, and its `build/` was
linked to an empty folder, so every stage below was made from committed files: both starts from RTL through the
stock flow, the owner's scripts, the unedited reruns, the tool, every judge, and on pktbuf the whole job. The two
blocks ran side by side on one machine (15 cores, 48 GB), with `SIGNOFF_RECORD` at its default (`--record`), so
`runs/signoff.csv` holds each stage's record from this run.

### Commands and times

pktbuf (ASAP7), `JUDGE_CHECKS=power,ir,routing,lvs,timing,drc,placement,equiv` on every judged stage:

| Step | Command | Wall time |
|---|---|---|
| Start | `make pktbuf-start PKTBUF_CORES=10` | 58 min 56 s |
| Judges of start, owner's script, rerun | `make -j3 build/pktbuf/judged/{start,baseline,rerun}.done` (builds the owner's script and the rerun first) | 14 min 38 s |
| Tool | `make pktbuf-tool` | 16 min 7 s (the tool 951.9 s) |
| Judge of the tool's result | `make build/pktbuf/judged/tool.done` | 7 min 34 s |
| Whole job | `make pktbuf-whole-job` (replay, second replay, planted short, hot-spot counts) | 8 min 43 s |
| Judge of the replayed layout | `make build/pktbuf/judged/replay.done` | 6 min 13 s |
| Every stage judged | `make pktbuf-judged` | nothing left to make |

hdrparse (IHP SG13G2), `HDRPARSE_JUDGE_CHECKS=power,ir,routing,lvs,timing,drc,placement,frozen,antenna,electrical`:

| Step | Command | Wall time |
|---|---|---|
| Start | `make hdrparse-start HDRPARSE_CORES=5` | 14 min 48 s |
| Judges of start, owner's script, rerun | `make -j3 build/hdrparse/judged/{start,baseline,rerun}.done` | 14 min 42 s |
| Tool | `make hdrparse-tool` | 28 min 25 s (the tool 1,697.7 s) |
| Judge of the tool's result | `make hdrparse-judged` | 10 min 52 s |

From the first command to the last judge: 1 h 52 min.

### pktbuf

Every figure of the rebuilt start, owner's script and rerun equals the frozen one at 0.001 ps and 0.001 mV. The
tool wrote the same 352 shapes as run 9 (`3df4230`), with the same supply hash (`ce603c23...`), in seven batches,
all kept, with four rounds timed by the judge and none failed.

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Replay of its change list |
|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 14.392 mV (-16.8%) | 17.293 mV | 12.454 mV (-28.0%) | 12.454 mV |
| Worst VSS drop, standard cells | 17.946 mV | 16.734 mV (-6.8%) | 17.946 mV | 13.313 mV (-25.8%) | 13.313 mV |
| Slow setup WNS | -84.176 ps | -84.929 ps | -84.176 ps | -84.057 ps | -84.057 ps |
| Slow setup TNS | -11,329.011 ps | -11,999.100 ps | -11,329.011 ps | -11,308.312 ps | -11,308.312 ps |
| Hold WNS, slow / fast | 27.406 / 19.651 ps | 27.031 / 19.634 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.043 ps | 352.362 ps | 352.426 ps | 352.426 ps |
| Signoff checks | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open |
| Shapes added | | 131 straps, 7,288 vias | none | 48 straps, 42 pads, 262 vias | the same 352 |

The checks that pass on every stage: equiv, placement, routing, power, ir, drc (42 of 210 windows), lvs,
corners, parasitics, clocks, electrical, sdc, constrained and exceptions. `slack` is open on each, as the start
misses setup by design (`signoff/pending`). The bar's 20% cut is 13.834 mV on VDD and 14.357 mV on VSS.

The tool took 951.9 s by its summary (solves 34.6 s on average, 59.0 s at most), 9.2 GB in its own process, and
14.3 GB at most over its process and all its children, sampled every 2 s.

Whole job (`build/pktbuf/replay/verdict.txt`, `build/pktbuf/planted/verdict.txt`):

    gridpatch: replayed 352 shapes
    tool_shapes: same / supply_shapes: same / supply_hash: same / die, tech, units, instances, signal: same
    second replay refused: gridpatch::replay: build/pktbuf/tool/run/changes.tcl was written for another design (its supply differs)
    replay check: the layouts are equal (68032028 bytes, 187 dated records differ)
    rails.rpt VDD: 185301 shapes, 1 components, 1 shorts, 0 opens
    rails.rpt VSS: 185294 shapes, 1 components, 1 shorts, 0 opens
    Suspect: VDD supply (hand) at M6 74.635 67.329 75.029 67.617
    trace: 5 shapes from VDD to VSS, net changes 1 times
    plant check: the short, its chain and the trace name the planted via as a hand edit
    check and trace: 189.4 s of 600 s

Replay 172.1 s, trailer check in a fresh process 43.7 s, second replay 42.9 s; planted short drawn in 47.5 s,
connectivity check 151.3 s, trace 38.1 s. The hot-spot record holds 4 patched (3 VDD, 1 VSS), 17 `at_target`
(8 VDD, 9 VSS) and 7 `not_counted` (SRAM pins only).

### hdrparse

Every figure of the rebuilt start, owner's script and rerun equals the frozen one. The tool is limited by time
here: it made 64 batches in its 30 minutes, timed 32 rounds with the judge, of which 20 failed, and kept 21
batches: 504 TopVia2 cuts with 64 TopMetal2 pads, where the top straps of a rail cross, and two TopMetal2 straps.

| Figure | Start | Owner's script | Unedited rerun | gridpatch |
|---|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.946 mV | 1.615 mV (-17.0%) |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.912 mV | 1.553 mV (-18.8%) |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -612.112 / -3,046.539 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS | 3,558.455 ps | 3,557.832 ps | 3,558.455 ps | 3,558.456 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 54.232 / 10.692 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 | 0 | 0 |
| Signoff checks | 14 pass; `slack`, `frozen` open | 15 pass, `slack` open | 14 pass, `slack` open, `frozen` error | 15 pass, `slack` open |
| Shapes added | | 48 straps, 3,780 vias | none | 2 straps, 64 pads, 504 vias |

The fast setup row is the judge of `506ca1b`. From `144dfc4` the judge reads the database as sign-off does, and
gives 3,558.432 (start and rerun), 3,557.803 (owner's script) and 3,558.433 ps (gridpatch), equal to sign-off's
(`runs/judge.md`); every other row is unchanged.

The checks that pass: placement, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical,
sdc, constrained and exceptions, and `frozen` on the owner's script and the tool's result. On the rerun, signoff
would not run `frozen` ("frozen.start is the final layout itself"): the rerun's database is byte for byte the
start's (sha256 `b5f5aef2...` for both), so there is nothing to compare, and the check ends in an error. The bar's
20% cut is 1.557 mV on VDD and 1.530 mV on VSS: missed on both rails, and the owner's figures are beaten on both.

The tool took 1,697.7 s, 10.9 GB in its own process and 13.3 GB at most over it and all its children. Its hot-spot
record holds 3 patched (2 VDD, 1 VSS), 9 `at_target` and 4 `limit` (the time limit ended the batches first).

### Not run here

- The ceiling run on pktbuf (a diagnostic with every timing rule off) was not repeated.
- The start's `bench`, `coverage`, `mutants` and `gatesim` were not run again here; they ran at `f244ea1` on the
  same frozen sources (`runs/pktbuf/full.md`).
- The small and reduced pktbuf are not full-size targets. The small block runs in CI, which passed on the runner at
  the landing of `506ca1b` (763 s).
