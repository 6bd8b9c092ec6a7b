# hdrparse: frozen start, feed points, owner's script, rerun and tool

The start is trial 5 of `trials.md`, built again by `make hdrparse-start` (8 cores, about 11 minutes) after the
bench was fixed in `badd6a5`. The bench change touched no RTL, so the routed start is the same as trial 5's and
gave the same timing to the last digit. The block was frozen in `06a8bd6` (`blocks/hdrparse/MANIFEST.sha256`,
checked in CI). Every stage was judged by `make build/hdrparse/judged/STAGE.done`, which runs signoff's power, ir,
routing, lvs and timing checks, then `stages/drop.tcl` over every supply pin with the SRAMs counted,
`stages/em.tcl` for current density, and `blocks/hdrparse/flow/timing.tcl` for TNS.

## Start

Signoff with every check and `--record` (figures in `runs/signoff.csv`):

    SIGNOFF OPEN hdrparse-start (not signed off): 26 passed; open: frozen, slack; not applicable: lock, rebuilt, levels, goals, faults, record
    OPEN  slack        20 of 21 items passed, 63 s
    PASS  drc          3 of 3 items passed, 636 s

| Figure | Value |
|---|---|
| Cells from synthesis | 20,563; cell area 361,871 um² in a 783,755 um² core |
| Slow setup WNS / TNS | -0.609 ns (-7.8% of 7.8 ns), 6 of 2,930 endpoints, -3.030 ns |
| Hold WNS, fast / slow | +0.011 / +0.054 ns |
| Power at the workload | 36.7 mW (34,413 bench cycles) |
| Worst VDD drop | 1.946 mV (0.162%) at `clkbuf_6_45__f_clk_regs` (759.6, 325.6 um) |
| Worst VSS drop | 1.912 mV (0.159%) at `clkbuf_5_9_0_clk_regs` (141.4, 510.7 um) |
| Current density | 0 violations; worst 0.269 (VDD) and 0.317 (VSS) of the Metal1 limit |
| Bench, coverage, mutants | 11 of 11 runs; 100% of lines and branches; 30 of 30 and 19 of 20 mutants |

`slack` and `frozen` are open as `signoff/pending` lists them. `drc` runs the kit's main rules. Its extra rules
(a release run) and the density rules, which need metal fill, were not run.

The drop is half of the 4 mV estimated in the specification. The workload draws 36.7 mW against the estimate of
about 47 mW at 6.4 ns, and the worst cells are clock buffers, as on pktbuf.

## Feed points

The specification keeps the 302.4 um array unless the start passes 4% there. We ran signoff's `ir` with each array
of `blocks/hdrparse/flow/feeds.tcl` (`FEEDS_EVERY` 2, 4 and 6) on the start and read the worst drop with
`stages/drop.tcl`:

| Feed pitch | VDD worst drop | VSS worst drop |
|---|---|---|
| 151.2 um | 1.786 mV | 1.797 mV |
| 302.4 um (kept) | 1.946 mV | 1.912 mV |
| 453.6 um | 2.161 mV | 2.146 mV |

Halving the pitch takes only 8% off, so most of the drop lies in the followpins and the via stacks under the
TopMetal1 straps, not in the upper straps.

## Owner's script

`blocks/hdrparse/owner/straps.tcl` halves the pitch of the TopMetal1 and TopMetal2 straps (75.6 to 37.8 um), puts
TopVia2 at each crossing of a rail's straps and a Via1 to TopVia1 stack onto each Metal1 followpin of the new
TopMetal1 straps where it is legal. It ran in 20 s:

    straps 48 straps_TopMetal1 24 straps_TopMetal2 24 strap_um 43687.7 vias 3780 stacks 500 stacks_refused 1332

| Figure | Start | Owner's script | Unedited rerun |
|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.946 mV |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.912 mV |
| Slow setup WNS / TNS | -0.609 / -3.030 ns | -0.612 / -3.047 ns | -0.609 / -3.030 ns |
| Hold WNS, fast | +0.0105 ns | +0.0107 ns | +0.0105 ns |
| Current density violations | 0 | 0 | 0 |
| Routing, LVS | pass | pass | pass |
| DRC, placement, antenna, electrical, frozen | pass (frozen open) | pass | not run |

The owner's script loses 2.9 ps of WNS and 17 ps of TNS. The unedited rerun gives every figure of the start, so the
noise allowed by the timing bar is zero here too.

## gridpatch, run 1

`make hdrparse-tool` at `67a0401`, before the freeze commit but on the same frozen files, with the owner's
figures passed in as targets. The tool's own targets were 75% of the start (1.460 and 1.434 mV), which the bar's
20% cut and the owner's figures both lie above. It ran in 5 min 43 s with 2.5 GB and wrote no shape:

    gridpatch: start solve of VDD and VSS in 48.5 s
    gridpatch: VDD: worst counted drop 1.946 mV at _19361_, drop map 1.946 mV at _19361_, 0.00% apart
    gridpatch: hot spot 14.400,216.000 of VDD at 1.946 mV: 218 candidates, 0 committed
    gridpatch: wrote 0 shapes (0 straps, 0 pads, 0 vias) to changes.tcl, patched.odb and patched.def

Every hot spot was left. The hot-spot record gives the clock rule for the five worst and no free track for the
next seven, with details such as `clknet_leaf_189_clk_regs (clock net) would take 0.1255 fF` and
`_15041_ (slack 4.0 ps) would keep no free track beside it`. OpenRCX couples a TopMetal1 strap to every Metal3 and
Metal5 wire that it crosses (0.006 to 0.17 fF a crossing in the tool's calibration) and to Metal2 and Metal4 wires
below it (0.004 to 0.007 fF/um), so nearly every strap over the logic crosses a clock wire. Signoff judged the
result with the start's figures throughout (0 violations of current density, routing and LVS pass).

The drop maps are flat. With the worst cell at 1.946 mV, 2,582 tiles of VDD lie above the tool's hot-spot
threshold of 1.387 mV, so the worst hot spot covers most of the core.

A trial run from a scratch copy of the tool at `67a0401` with the clock-load refusal switched off (not committed,
3 min 19 s) kept nothing either. The next rule bound at every hot spot: a net within the 10 ps timing margin may
take no load and keeps a free track beside it, and the flow's repair left many nets there
(`_15041_ (slack 4.0 ps) would keep no free track beside it`, `net6440 would lose 2.620 ps of 4.5 ps slack`).
The specification sets IHP's margin at 10 ps until this block's extraction confirms a figure, which has not been
done, since no batch has been committed on the block.

## Where the drop lies

Signoff's own `ir` scripts for the start (`build/signoff/hdrparse-start/ir/NET.tcl`) were run again from copies
with one cut layer's resistance changed, and the worst drop read with `stages/drop.tcl`:

| Change to the start's solve | VDD worst drop | VSS worst drop |
|---|---|---|
| none | 1.946 mV | 1.912 mV |
| TopVia2 2.2 to 0.55 ohm (a 2 x 2 array at every crossing) | 1.616 mV (-17.0%) | 1.541 mV (-19.4%) |
| TopVia2 2.2 to 0.244 ohm (3 x 3) | 1.546 mV (-20.6%) | 1.471 mV (-23.1%) |
| Via1 to Via4 20 to 10 ohm and TopVia1 4 to 2 ohm | 1.582 mV (-18.7%) | 1.555 mV (-18.7%) |

The single TopVia2 cut at each crossing of the TopMetal1 and TopMetal2 straps carries a fifth of the worst drop,
and the stacks under the TopMetal1 straps as much again. More cuts at those crossings need pads on the top two
layers only, where no signal runs, so the tool gained a crossing scan for them.

## gridpatch, run 2: crossing upgrades

`make hdrparse-tool` at `bc033fa`, the first commit with the crossing scan (`upgrade_cuts` TopVia2, arrays of up
to nine cuts, a long array along the TopMetal1 strap first), and with the views carrying signoff's capacitance
scale (`fd45d45`). The tool's extraction of the start now reads signoff's slow WNS of -609.240 ps exactly. It ran
in 7 min 0 s with 3.7 GB and stopped at 420 s of its 30 minutes, because every hot spot above its target had run
out of candidates:

    gridpatch: batch 10 on VDD kept: hot spot 1.538 -> 1.447 mV, rail worst 1.716 mV (0 straps, 24 vias)
    gridpatch: wrote 378 shapes (0 straps, 42 pads, 336 vias) to changes.tcl, patched.odb and patched.def

All 42 upgrades are 9 x 1 arrays along the TopMetal1 strap (eight new cuts and a TopMetal2 pad over the strap).
Eleven batches were kept, none removed, and every round's extraction timed exactly as the start. No strap passed:
the worst hot spot's strap candidates were turned down for the clock rule (399), no free track (219), dead ends
(210), the reserve (162) and the slack rule (11).

Signoff judged the result (`make build/hdrparse/judged/tool.done` with power, ir, routing, lvs, timing, drc,
placement, frozen, antenna and electrical): 15 checks pass and `slack` is open as on the start.

| Figure | Start | Owner's script | gridpatch, run 2 |
|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.716 mV (-11.8%) |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.676 mV (-12.3%) |
| Slow setup WNS / TNS | -0.609 / -3.030 ns | -0.612 / -3.047 ns | -0.609 / -3.030 ns |
| Hold WNS, fast | +0.0105 ns | +0.0107 ns | +0.0105 ns |
| Current density violations | 0 | 0 | 0 |
| Routing, LVS, DRC | pass | pass | pass |

Both rails miss the 20% bar, and VDD misses the owner's figure by 0.019 mV. After the run, signoff's `ir` scripts
of the result were run again with one layer's resistance cut to a hundredth:

| Layer at a hundredth | VDD worst drop | VSS worst drop |
|---|---|---|
| none | 1.716 mV | 1.676 mV |
| Via1 to Via4 | 1.108 mV | 0.994 mV |
| Metal1 | 1.301 mV | 1.262 mV |
| TopVia2 | 1.479 mV | 1.411 mV |
| TopMetal2 | 1.527 mV | 1.479 mV |
| TopMetal1 | 1.596 mV | 1.577 mV |
| TopVia1 | 1.626 mV | 1.584 mV |

What is left lies mostly in the stacks from the followpins to TopMetal1 and in the followpins themselves. More
of them means straps with stacks through Metal2 to Metal5, among the signal and clock routes, which the clock and
slack rules turn down at every hot spot.

## gridpatch, run 3: two windows

A trial from a scratch copy with the crossing scan reaching two reserve windows kept 20 of 30 batches for -17.2%
and -20.9% by the tool's own solve. Ten batches were removed for the fast corner's worst setup slack, +3,558 ps,
falling by 0.008 ps, which no judged figure shows. Both points went into the tool: the two-window reach
(`f06d13e`) and a verdict that holds only the corner with sign-off's slack to its positive worst slack and the
others to the margin (`9f62550`). Run 3 was made at `c52df32` (8 min 47 s, 3.8 GB, 15 batches, none removed,
1,003 shapes: 115 pads and 888 vias). Signoff, with the same checks as run 2: 15 pass and `slack` is open.

| Figure | Start | Owner's script | gridpatch, run 3 |
|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.610 mV (-17.3%) |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.512 mV (-20.9%) |
| Slow setup WNS / TNS | -0.60924 / -3.030 ns | -0.61211 / -3.047 ns | -0.60924 / -3.030 ns |
| Hold WNS, fast | +0.010504 ns | +0.010692 ns | +0.010503 ns |
| Current density violations | 0 | 0 | 0 |
| Routing, LVS, DRC, placement, frozen | pass | pass | pass |

Run 3 beats the owner's script on both rails and meets the 20% cut on VSS. Its hold WNS is 1 fs below the start's
in signoff's last digit. The tool had allowed 0.001 ps on each figure, and its own extraction read 10.504 and
10.503 ps. The figures are now compared at signoff's 0.001 ps with no allowance (`38cae1b`).

## gridpatch, run 4: no allowance on the figures

With figures compared at 0.001 ps and no allowance, a first trial lost every batch to the slow corner's worst hold
slack (+53.657 ps, not sign-off's hold figure) falling by 0.001 ps, so hold took the same corner rule as setup
(`56f0d96`). Run 4 was made at `56f0d96`: 18 min 38 s, 7.1 GB, 40 batches of which 14 were removed by their
round's extraction (the fast corner's hold, sign-off's figure, 10.504 -> 10.503 ps), 1,023 shapes (119 TopMetal2 pads and
904 single-cut TopVia2 vias):

    gridpatch: wrote 1023 shapes (0 straps, 119 pads, 904 vias) to changes.tcl, patched.odb and patched.def
    gridpatch: done in 1117.3 s

Signoff with the same checks as runs 2 and 3: 15 pass and `slack` is open as on the start.

| Figure | Start | Owner's script | gridpatch, run 4 |
|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.610 mV (-17.3%) |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.504 mV (-21.3%) |
| Slow setup WNS / TNS | -0.60924 / -3.030 ns | -0.61211 / -3.047 ns | -0.60924 / -3.030 ns |
| Hold WNS, fast | +0.010504 ns | +0.010692 ns | +0.010504 ns |
| Current density violations | 0 | 0 | 0 (worst 0.260 and 0.289 of the Metal1 limit) |
| Routing, LVS, DRC, placement, frozen | pass | pass | pass |

Run 4 beats the owner's script on both rails with every timing figure equal to the start's. VSS meets the 20% cut;
VDD misses it (1.610 against 1.557 mV). The worst VDD hot spot ran out of crossings within two windows at
1.621 mV, and its strap candidates were turned down as in run 2.

## Judges again at 0.001 ps and with the grouped current density check

`blocks/hdrparse/flow/timing.tcl` gave ns to three places (1 ps), which could hide up to 0.5 ps. At `f244ea1` it
gives ps to three places, and it was run again on the sign-off folders of the start, owner's script, rerun and
tool run 4. Run 4's fast-corner worst setup slack is 0.008 ps below the start's, which the 1 ps print hid; every
other figure equals the start's.

| Figure | Start | Owner's script | Unedited rerun | gridpatch, run 4 |
|---|---|---|---|---|
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -612.112 / -3,046.539 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Slow hold WNS | 53.657 ps | 54.232 ps | 53.657 ps | 53.657 ps |
| Fast setup WNS | 3,558.455 ps | 3,557.832 ps | 3,558.455 ps | 3,558.447 ps |
| Fast hold WNS | 10.504 ps | 10.692 ps | 10.504 ps | 10.504 ps |

The current density judge `stages/em.tcl` groups the cuts of one layer pair that lie within half the solver's node
pitch (review row R30) since `fe7c76b`. It was run again on the same four stages: 0 violations on each, worst ratio
0.269 / 0.317 (start and rerun), 0.299 / 0.291 (owner's script) and 0.260 / 0.289 (run 4) of the Metal1 limit on
VDD / VSS.

## gridpatch with the timing judge, runs 5 and 6

Each round is now timed by the timing judge, and the verdict holds every corner's worst setup and hold slack at
0.001 ps. Run 4 above would not pass it: its fast corner's worst setup slack is 0.008 ps below the start's (by the
block judge) although every other figure is equal.

Run 5 (`8bc1e63`) kept nothing. A failed round named straps of one batch only, the other batch stayed unchecked,
and the final check found the slow corner's WNS 0.042 ps worse (-609.282 against -609.240 ps, at
`flow_write$_DFF_PN0_/D`), named no strap and took out all 86 straps. From `cef0a7e` a failed round takes out every
batch, bars the named straps and tries the rest again, so the design always stands on rounds that passed.

Run 6 (`cef0a7e`, `make hdrparse-tool`, judged with power, ir, routing, lvs, timing, drc, placement, frozen,
antenna and electrical, recorded): 20 rounds were timed, 12 failed, mostly for the slow corner's WNS at
`flow_write$_DFF_PN0_/D` or the fast corner's positive worst setup slack falling by 0.008 to 0.04 ps, and the run
stopped at its 30-minute limit (1,617 s). It kept 1 strap, 59 pads and 460 vias, nearly all crossing upgrades.

| Figure | Start | Owner's script | gridpatch, run 4 (`56f0d96`) | gridpatch, run 6 (`cef0a7e`) |
|---|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV (-12.8%) | 1.610 mV (-17.3%) | 1.618 mV (-16.9%) |
| Worst VSS drop | 1.912 mV | 1.724 mV (-9.8%) | 1.504 mV (-21.3%) | 1.571 mV (-17.8%) |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -612.112 / -3,046.539 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS (block judge) | 3,558.455 ps | 3,557.832 ps | 3,558.447 ps | 3,558.456 ps |
| Fast setup WNS (sign-off) | 3,558.432 ps | | | 3,558.433 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 54.232 / 10.692 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 | 0 | 0 |
| Routing, LVS, DRC, placement, frozen, antenna, electrical | pass | pass | pass | pass |

Run 6 beats the owner's script on both rails with no timing figure worse than the start's at any corner, and
misses the 20% cut on both (the bar is 1.557 and 1.530 mV). Under the every-corner rule the rounds that would have
taken VSS past 20%, as in run 4, lower a positive worst slack somewhere by a few thousandths of a ps.

## Release 1.0

The start, owner's script, rerun and tool were made again from a clean checkout of `506ca1b` with an empty build
folder, and judged (`runs/release.md`). The start, owner's script and rerun give the frozen figures. The tool cut
the worst drop by 17.0% on VDD (1.615 mV) and 18.8% on VSS (1.553 mV) with no timing figure worse than the start's.

## The block judge reads the database

From `144dfc4`, `blocks/hdrparse/flow/timing.tcl` reads sign-off's `layout/final.odb` in OpenROAD instead of the
netlist in sta, so that the SDC leaves the SRAMs' clock pins out of the mean clock arrival, as sign-off does
(`runs/judge.md`). It was run again on the sign-off folders of the release run's start, owner's script, rerun and
tool result, and of run 6. Only the fast setup figures moved: 3,558.432 ps (start, rerun), 3,557.803 ps (owner's
script), 3,558.433 ps (run 6 and the release run), each equal to sign-off's. The tables above keep the figures of
the judge that made them; run 4's sign-off folder was not kept.

## Ceiling: the free tracks without timing rules (diagnostic)

To see whether the tool's candidate forms can reach the bar on this block at all, it was run on the start with
every timing rule off (`-no_timing`) and the bar's figures as targets (1.557 and 1.530 mV), from the release
checkout (the tool's sources of `506ca1b`). This is a diagnostic, not a result: the tool did not look at timing.
It kept 33 of 53 batches (20 removed for no gain), wrote 3,516 shapes (150 straps, 415 pads, 2,951 vias: straps on
Metal2 to TopMetal2, most on Metal5 and the top metals, and 2,254 TopVia2 vias) and stopped in 868 s with both
targets met, 2.2 GB in its own process. Signoff judged the result (`make build/hdrparse/judged/ceiling1.done` with
power, ir, routing, lvs, timing, drc, placement, frozen, antenna and electrical, recorded): 15 checks pass and
`slack` is open as on the start. Timing by the block judge of `144dfc4`, equal to sign-off's worst figures:

| Figure | Start | Ceiling | gridpatch, release 1.0 |
|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.480 mV (-23.9%) | 1.615 mV (-17.0%) |
| Worst VSS drop | 1.912 mV | 1.487 mV (-22.2%) | 1.553 mV (-18.8%) |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -611.150 / -3,038.042 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS | 3,558.432 ps | 3,557.935 ps | 3,558.433 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 58.757 / 12.186 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 (worst 0.268 / 0.288 of the Metal1 limit) | 0 |

The free tracks reach the 20% cut on both rails, but the straps that do it cost setup: slow WNS 1.910 ps and TNS
8.401 ps worse, fast setup 0.497 ps less (hold improves). Unlike pktbuf, where the ceiling's straps improved WNS
and TNS, here the timing rule, not the free tracks, sets the limit. Which nets the ceiling's straps loaded was not
traced.

## gridpatch, run 7: bounded by work

Run 7 is the third attempt at the 20% cut, after the crossing upgrades (run 4) and the every-corner judge (run 6).
It was made from a worktree of `0374622`, whose run is bounded by the kit's counts (twelve rounds on IHP), takes
every hot spot of a rail that its solve can judge apart, protects the paths near each corner's worst slacks and
names the straps of a failed round from the paths that set each failing figure. It ran beside two sign-off judges,
pktbuf's tool run (run 13 of `runs/pktbuf/full.md`) and a block's routing, at a load average of 23.4 on 15 cores, and
was judged by signoff with power, ir, routing, lvs, timing, drc, placement, equiv, antenna and frozen, recorded with
`--record`, and by the current density judge.

| Figure | Start | Owner's script | Release 1.0 | Run 7 (`0374622`) |
|---|---|---|---|---|
| Worst VDD drop | 1.946 mV | 1.697 mV | 1.615 mV (-17.0%) | 1.613 mV (-17.1%) |
| Worst VSS drop | 1.912 mV | 1.724 mV | 1.553 mV (-18.8%) | 1.556 mV (-18.6%) |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -612.112 / -3,046.539 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS | 3,558.432 ps | 3,557.803 ps | 3,558.433 ps | 3,558.433 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 54.232 / 10.692 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 | 0 | 0 |
| Signoff checks | | | 15 pass, slack open | 16 pass (equiv included), slack open |
| Shapes | | 48 straps, 3,780 vias | 2 straps, 504 vias, 64 pads | 7 straps, 603 vias, 75 pads |
| Run time, memory | | | 28 min 18 s, 10.9 GB own process | 19 min 31 s, 2.6 GB own process, 5.5 GB over all processes |

Seven of the twelve rounds failed, and the run stopped at its round count. The first failure was a side input's slew
on the path into `flow_enable`, which the naming found and barred; the last six followed a flip of the port budget's
reference at the fast corner, which neither the screen nor the naming could put on a strap (`runs/hdrparse/trace.md`).
Both rails miss the cut again (bar 1.557 and 1.530 mV) and beat the owner's script. This is the third attempt, so the
tool is not tuned further on this block; the README's known issues give the best figures and what limits them. The
tool's own process stayed at 2.6 GB over its rounds, against 10.9 GB in the release run, since a round's parasitics
are now read into the corner's own set. The change list's hash is `fc8346da...`, its supply hash `e72c8265...`.

The same commit on an idle machine (load average 2.6, at most 4.7), right after pktbuf's run 14, wrote the same
change list byte for byte (`fc8346da...`), the same hot-spot record and the same judged figure and verdict in every
round, in 16 min 34 s with 5.6 GB at most over all its processes.
