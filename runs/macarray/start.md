# macarray: frozen start, owner's script, rerun and the tool's first run

The start (`start.png`: cells in grey, Metal5 macro grid in blue, TopMetal1 and TopMetal2 straps in green and red)
is trial 7 of `trials.md`, built by `make macarray-start` (12 cores, 16 minutes) from the files frozen
in `e31df63` (`blocks/macarray/MANIFEST.sha256`, checked in CI). The tool had not run on the block before. Every
stage was judged by `make build/macarray/judged/STAGE.done` with the checks that bear on a bar (power, ir,
routing, lvs, the timing group, drc, placement, equiv, antenna and frozen) and `--record`, then the worst drop
over every supply pin with the SRAMs counted (`stages/drop.tcl`), current density (`stages/em.tcl`) and TNS
(`blocks/macarray/flow/timing.tcl`).

## Start

Sign-off with every check and `--record` (`make build/macarray/judged/start.signoff.done`):

    SIGNOFF FAIL macarray-start (not signed off): 25 passed; failed: structure; open: frozen, slack
    FAIL  structure    4 of 6 items passed, 35 s
            fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": out_data[48], ...
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": in_data[48], ...
    PASS  drc          3 of 3 items passed, 2116 s

That run read the configuration of the commit before the freeze. The 16 top bits of `in_data` and `out_data`
carry nothing in a 6 by 6 array, as the block's definition says, and `e31df63` lists them under `[[allow]]`.
`signoff run signoff/macarray.toml -D stage=start --only structure` then passed (7 of 7 items). The other 24
checks passed, among them bench, coverage (100% of lines and branches), mutants (30 of 30, and 19 of 20 in
control logic), gatesim (12 of 12), equiv, rtl, electrical, routing, lvs, ir and drc.

| Figure | Value |
|---|---|
| Cells from synthesis | 31,772 without ABC buffers (40,680 with them), two macros included |
| Placed cells, area | 39,578 cells, 552,592 um² of cells and 159,347 um² of macros in a 1,002,021 um² core (71.1%) |
| Slow setup WNS / TNS | -0.482 ns (6.4% of 7.55 ns), 32 of 3,536 endpoints, all `bank_data`, -12.746 ns |
| Hold WNS, slow / fast | +0.083 / +0.031 ns |
| Power at the workload | 67.4 mW (7,265 bench cycles) |
| Worst VDD drop | 3.808 mV (0.317%) at `fifo[8][36]` (840.6, 415.9 um) |
| Worst VSS drop | 2.875 mV (0.240%) at `clkbuf_leaf_443_clk_regs` (596.9, 33.6 um) |
| Current density | 0 violations; worst 0.332 (VDD) and 0.449 (VSS) of the Metal1 limit |

`slack` is open for the setup window as `signoff/pending` lists it, and `frozen` because the start is its own
reference. The feed points (`signoff/macarray.feeds.toml`, 52 on VDD and 56 on VSS) were written from trial 4's
start and written again from this one byte for byte, since the grid does not move with the netlist.

## Owner's script and rerun

`blocks/macarray/owner/run.tcl` runs hdrparse's owner script unchanged. It halved the pitch of the TopMetal1 and
TopMetal2 straps and put stacks onto the followpins where they were legal, in 54 s:

    straps 54 straps_TopMetal1 27 straps_TopMetal2 27 strap_um 55411.0 vias 7204 stacks 1147 stacks_refused 1509

| Figure | Start | Owner's script | Unedited rerun |
|---|---|---|---|
| Worst VDD drop | 3.808 mV | 3.251 mV (-14.6%) | 3.808 mV |
| Worst VSS drop | 2.875 mV | 2.202 mV (-23.4%) | 2.875 mV |
| Slow setup WNS / TNS | -482.413 / -12,745.835 ps | -482.732 / -12,753.443 ps | -482.413 / -12,745.835 ps |
| Hold WNS, slow / fast | 82.934 / 31.443 ps | 82.751 / 31.366 ps | 82.934 / 31.443 ps |
| Current density violations | 0 | 0 | 0 |
| Checks | 15 pass, `frozen` and `slack` open | 16 pass, `slack` open | 15 pass, `slack` open, `frozen` refused (the start's own database) |

The rerun gives every figure of the start, so the timing bar is plain "no worse". The tool's bars are therefore
VDD at most 3.046 mV (80% of the start) and VSS at most 2.202 mV (the owner's figure, which is below 80% of the
start's 2.300 mV).

## gridpatch, first run

`make macarray-tool` with the tool of the freeze commit `e31df63` (the reserve of `eb45f74`), the owner's
figures passed in as targets, 30-minute guard. It is the first run of the tool on this block, and the tool had
not been changed for it. It ran in 21 min 50 s (1,307.5 s in the tool) with 3.7 GB in the tool's process, kept
batches in 12 rounds and stopped at the round limit:

    gridpatch: VDD: target 2.856 mV, hot spots from 2.713 mV
    gridpatch: VSS: target 2.156 mV, hot spots from 2.048 mV
    gridpatch: wrote 710 shapes (12 straps, 91 pads, 607 vias) to changes.tcl, patched.odb and patched.def

| Figure (the tool's own solve) | Start | gridpatch | Bar |
|---|---|---|---|
| Worst VDD drop | 3.808 mV | 3.256 mV (-14.5%) | at most 3.046 mV: missed |
| Worst VSS drop | 2.875 mV | 2.315 mV (-19.5%) | at most 2.202 mV: missed |

Both rails miss. Nearly all of the gain came from crossing upgrades: the first batch at the worst VDD hot spot
(835.2, 410.4 um, just right of the right macro's halo) upgraded eight TopVia2 arrays on the TopMetal1 columns at
x 900.76 and 976.36 um, the second of which carries a column of feed points, and took that hot spot from 3.808 to
3.266 mV. Every later batch there was taken back: one for 0.002 ps of fast setup on `saturated[31]`, and three as
`no_gain`, where the straps raised the hot spot by 0.002 to 0.007 mV. The hot-spot record ends it with
`no_track`, so no strap candidate was left there. The worst VSS hot spots lie along the core's bottom edge
(367.2, 21.6 um), where the round limit stopped them, and above the macros' top halo (331.2, 727.2 um), where the
candidate limit did, with up to 99 candidates a batch near protected paths. The record thus points to the
TopVia2 crossings and the rows cut short beside the macros as the limit, rather than the free tracks of the
strap layers. A fix has not been tried: under the rules for this block it must be general and be judged again
on all four blocks.

### Whole job

`make macarray-whole-job` on the first run's list: the replay on a fresh copy of the start gave the tool's
layout (710 shapes, the same supply hash, the GDS equal but for dates, 154.9 s), the second replay was refused
("written for another design (its supply differs)", 50.3 s), and both planted shorts were found and traced:

    rails.rpt VDD: 209617 shapes, 1 components, 1 shorts, 0 opens
    trace: 5 shapes from VDD to VSS, net changes 1 times
    plant check: the short, its chain and the trace name the planted via as a hand edit
    check and trace: 144.8 s of 600 s

The rail-signal short (VDD to `_28119_` on Metal5) was traced in 131.4 s of 600 s. Of the 20 hot spots, 7 were patched (3
with no reason to stop, 2 at the round limit, 1 at the candidate limit, 1 with no track left) and 13 left (11
at target, 2 at the round limit).

### Sign-off judge

`make build/macarray/judged/tool.done` (the stage's checks with `--record`), then `make macarray-verdict`:

    SIGNOFF PARTIAL macarray-tool (not signed off): 16 passed; open: slack
    PASS  drc          3 of 3 items passed, 934 s
    FAIL drop_cut_VDD (3.256 mV against 3.808 mV at the start, 14.5% less)
    FAIL drop_vs_owner_VDD (3.256 mV against 3.251 mV after the owner's script)
    FAIL drop_cut_VSS (2.315 mV against 2.875 mV at the start, 19.5% less)
    FAIL drop_vs_owner_VSS (2.315 mV against 2.202 mV after the owner's script)
    19 of 19 bars judged
    macarray: verdict PASS

Sign-off's drop equals the tool's own solve to the microvolt on both rails. Slow WNS and both hold figures equal
the start's, slow TNS is 0.3 ps better (-12,745.530 ps), current density has no violation (worst 0.311 and 0.396
of the limit), and routing, LVS, DRC, equiv, antenna, placement and frozen pass. The verdict passes only because
`stages/known_misses.tsv` lists the four drop bars with their cause, as well as each stage's setup miss and the
start's and rerun's `frozen`. `make macarray-drc` then ran the kit's full rule set (862 rules) on the whole die of the start and of the
tool's result, 3,116 s and 2,970 s, and compared the markers in the 274 windows of 20 um that hold the tool's
710 shapes:

    rule	start	result	new
    metal1_pin_Offgrid	512	512	0
    PASS: no new marker

The one rule with markers, `metal1_pin_Offgrid`, is the start's own (512 markers on both layouts).

## Two changes tried on the misses

The hot-spot record and the log of the first run were read again, with the voltage of every supply pin of the
result. Three causes stand out.

- At the worst VDD hot spot the straps were hardly tried. A batch puts crossing upgrades first, and a batch that
  gains nothing is halved, so after round 2 every batch there held only the spot's remaining TopVia2 upgrades
  (8, 4, 2, 1, 1 ...). Those upgrades raised the hot spot, since each added conductance drew current from the
  TopMetal2 path that also feeds it. The log's "next batch N straps" counts upgrades as straps.
- The worst VDD pins sit on a Metal1 rail from the right macro's halo edge (x 835.2 um) to the first stack at
  x 900.76 um. They all read 3.256 mV from x 834 to 858 um, against 1.96 mV at x 864 um. The TopMetal1 straps
  that would put a stack onto that stretch are taken out by the port-budget screen
  (`reference: strap TopMetal1 at 856.460 taken out (0.1720 ps of the move)`). The owner's script does not reach
  it either (its worst VDD pin is at 854, 415.3 um).
- On VSS the stock via stacks hold the drop. A stack from TopMetal1 down to Metal1 is about 18 ohm, against about
  0.7 ohm for 75.6 um of TopMetal1 strap. The bottom-edge hot spot is a plateau of 2.29 to 2.30 mV from x 512 to
  624 um, and a single strap does not move its worst pin
  (`batch 29 on VSS at 367.200,21.600 removed: no_gain (hot spot 2.300 -> 2.299 mV); next batch 1 straps`). The
  owner's script doubles the grid and adds 1,147 stacks, so the current is shared, and it reads 1.79 to 1.88 mV
  along the same row. No candidate of the tool adds cuts to a stack or stacks beside one.

Two general changes to the batch order were run on the frozen start with the `macarray-tool` command (tool's own
solve, not judged by sign-off, neither kept):

| Run | VDD | VSS | Time | Shapes | Stop |
|---|---|---|---|---|---|
| First run (`e31df63`) | 3.256 mV (-14.5%) | 2.315 mV (-19.5%) | 1,308.1 s | 710 | round limit |
| Upgrades behind straps at a hot spot once an upgrade batch gains nothing | 3.258 mV (-14.4%) | 2.569 mV (-10.6%) | 998.6 s | 564 | round limit |
| A batch that gains nothing is barred whole, the next one full size | 3.241 mV (-14.9%) | 2.343 mV (-18.5%) | 986.8 s | 800 | round limit |
| Bar | 3.046 mV | 2.202 mV | | | |

Neither reaches a cut bar. The second beats the owner's VDD by 0.010 mV but loses 0.028 mV of VSS, so it was not
kept. In both, round 5 failed on slow TNS (0.022 ps at `bank_data[25]`) after round 4's VDD feed straps over the
right macro, and a failed round that names no strap halves every batch of the round. Both changes passed the unit
tests of rounds, upgrades, work bound and method, except for the ten rows already in `tests/known_failures.tsv`.
The record points at the stacks as what is missing: VSS needs stacks spread over the hot area, and the VDD
stretch is held by the port-budget screen rather than by the candidates.

## A third change: stacks beside the stock ones

Before building a new kind we solved the first run's rails again with one group of layers at a hundredth of its
resistance, and read how much of the worst pin's drop went away. The groups overlap, so the shares do not add up.

| Group at 1/100 of its resistance | VDD, start (3.808 mV) | VSS, start (2.875 mV) | VDD, first run (3.256 mV) | VSS, first run (2.315 mV) |
|---|---|---|---|---|
| Stacks, Via1 to TopVia1 | 22.1% | 59.0% | 29.9% | 82.2% |
| Via1 to Via4 only | 19.1% | 50.0% | 26.1% | 72.8% |
| Metal1 | 58.4% | 42.6% | 63.1% | 36.8% |
| Metal2 to Metal5 | 0.0% | 0.1% | 0.0% | 0.4% |
| TopMetal1, TopVia2 and TopMetal2 | 23.8% | 35.2% | 11.1% | 15.1% |

A stock stack has five cuts a level on Via1 to Via4 (about 4 ohm a level) and two TopVia1 cuts (2 ohm), 18 ohm in
all. On VSS the stacks hold the drop, as the record said: the stack over the worst cell (`_45969_`, at 711.76,
729.54 um) carries 110 uA, about 2 mV of the cell's 2.315 mV. On VDD the record needed a correction. The worst
pin's drop lies mostly in the Metal1 rail (63%), which runs 65 um from the halo edge at x 835.2 um to its only
stack at x 900.76 um, and less in the stack (30%).

The third change added a candidate kind for that: a copy of a stock stack beside it on the same rail (a twin),
from the rail up to the strap above, with pads on Metal2 to Metal5 and TopMetal1, every shape judged by the
tool's rules, the track reserve and the critical-neighbour check, and written to the change list as ordinary pads
and vias. Twins were taken from stock stacks within one reserve window of the hot spot's worst point, ranked by
the solved current of the stack times its resistance, and put ahead of crossing upgrades in a batch. A kit
setting named the straps above (TopMetal1 on IHP, none on ASAP7, where V2 to V4 carry about 1% each of the worst
drop). On the first run's result, 14 VSS twins around `_45969_` took it from 2.315 to 1.811 mV by the tool's
solve, and the worst VSS pin moved to the bottom-edge plateau at 2.300 mV. 12 VDD twins took VDD only from 3.256
to 3.097 mV.

On the frozen start with `macarray-tool` (tool's own solve, not judged by sign-off):

| Run | VDD | VSS | Time | Shapes | Stop |
|---|---|---|---|---|---|
| First run (`e31df63`) | 3.256 mV (-14.5%) | 2.315 mV (-19.5%) | 1,308.1 s | 710 | round limit |
| Twins from the stack's own tile (stopped after round 1) | 3.269 mV | 2.569 mV | 240 s | | stopped |
| Twins from the rail near the spot | 3.270 mV (-14.1%) | 2.387 mV (-17.0%) | 977.7 s, 3.77 GB | 724 | round limit, 9 of 12 rounds failed |
| Twins shared between spots, none on a clock net's load | 3.265 mV (-14.3%) | 2.560 mV (-11.0%) | 906.1 s, 3.73 GB | 604 | round limit, 1 round failed |
| Bar | 3.046 mV | 2.202 mV | | | |

The first version took twins only where the stack's own tile was hot, and none reached the worst VDD stretch. The
second cut local spots sharply (one from 2.869 to 2.059 mV, another from 2.903 to 1.667 mV), but rounds 4 to 12
failed the judge by 0.001 to 0.002 ps (fast setup at `saturated[31]`, slow WNS at `bank_data[25]`), since the
twins' pads loaded clock wires, which moved the port budgets' reference register, and the same twins were named
again from other spots. The third passed its rounds, but the two twins at the worst VDD stretch no longer found a legal place, and
the VSS batches at 597.6, 115.2 um raised their own hot spot. Timing was never worse than the start. The unit
suite passed but for the rows already listed (685 passed, 10 failed), although in the upgrade case twins then
took the whole batch. None of the three runs reaches a bar and each is worse than the first run on a rail, so the
change was not kept.

This was the third change tried on the block, so the four drop bars stay missed and listed with the first run's
figures. The shares above suggest what a fourth would need: on VDD, metal on the Metal1 rail itself or a stack
nearer the halo edge, which the port-budget screen refuses; on VSS, twins over the whole bottom-edge plateau at
once, which the batch and timing screens split up.
