# gridpatch

gridpatch reinforces the power grid of a detail-routed block. It runs inside
OpenROAD, adds power straps and vias in free tracks where the static IR drop is
worst, judges every shape against its neighbours before it commits it, and
writes a replayable change list, a record of the hot spots it left alone and a
connectivity report of both rails with a short tracer.

    bin/gridpatch run -db start.odb -views views.tcl -kit kits/asap7.tcl \
        -drop_map "VDD ir/VDD.voltage.csv VSS ir/VSS.voltage.csv" \
        -power power/instances.tsv -sources feeds.toml -reference 2_floorplan.odb \
        -target "VDD 14.392 VSS 16.734" -out run/

| Document | Contents |
|---|---|
| `doc/specification.rst` | The tool, its method and rules, the bars and how each is measured, the derived sizes |
| `doc/formats.rst` | Commands, kit file, shape records, change list, reports |
| `doc/user_guide.rst` | Running the tool on a routed block and reading its outputs |
| `doc/design_review.rst` | Failing cases found in the plan, their fixes and what covers them |
| `doc/pktbuf.rst` | The first test block, a shared-memory packet buffer on ASAP7 |
| `doc/hdrparse.rst` | The second test block, a packet header parser on IHP SG13G2 |
| `doc/macarray.rst` | The third test block, an int8 systolic matrix engine on IHP SG13G2 |

## Repository

| Path | Contents |
|---|---|
| `tcl/gridpatch/` | The package (`package require gridpatch`) |
| `bin/gridpatch` | Shell wrapper around OpenROAD |
| `kits/` | Kit files for ASAP7 and IHP SG13G2 |
| `blocks/pktbuf/`, `blocks/pktbuf_v2/`, `blocks/hdrparse/`, `blocks/macarray/` | RTL, bench, flow settings, owner's strap script and freeze manifest of each test block (`pktbuf_v2` is pktbuf after the four-queue netlist drop, made from pktbuf's files) |
| `signoff/` | Sign-off configurations of each block and stage, feed points |
| `stages/` | Judging of a stage (signoff, worst drop, TNS, current density), the tool stage, and the whole-job targets (replay, planted short, hot-spot counts) |
| `tests/` | Unit suite, its case builders, planted faults, CI driver |
| `runs/` | Figures and a short record of each run that decided something; `runs/signoff.csv` is written by `signoff run --record` |

## Testing

The test command is `make test` (`.ci/run` installs the Debian packages it
needs, `git` among them, and calls it). It runs the freeze checks of both
blocks (and a planted change, removal and addition that the check must
catch), the current density judge, the tests of the CI's own verdict and
comparison scripts, the refusals of hdrparse's timing judge, the unit suite, the small pktbuf (`pktbuf_small`) from RTL
through the stock flow, the owner's script, the tool and signoff (with `drc`),
the timing judge against sign-off on the small start, the user guide's example
as printed, the ECO comparison's bars on hand-written folders
(`tests/eco_compare_test.sh`), and the planted faults. Each item prints PASS or FAIL and the last
line is `N passed, N failed`.

The command fails when a failure is not listed in `tests/known_failures.tsv`,
when a listed item passes, does not run, or fails without matching its row's
pattern (the third column), and when a bar or a sign-off check that was asked
for could not be judged (`tests/compare.tcl` and `tests/check_report.sh`).
The small block's drop bars are listed misses, so unlisted bars hold its drop
and every timing figure no worse than the start's at 0.001 ps, and
`tests/cut_floor.sh` fails the run when its cut on either rail falls below the
one first recorded in `tests/small_cut_floor.tsv` (1.2% and 0.9%).

The unit suite and its planted faults run beside the small block's flow, and
the SDC fault beside its judges. The tool's wall-clock guard is 10 minutes in
CI (`CI_TOOL_MINUTES`).

The bounds of pktbuf's crossings on stop and bring-up are checked outside CI
by `tests/cases/pktbuf_link/run.sh` (`runs/pktbuf/reset_tests.md`).

Full-size runs are outside CI. The `hdrparse-` and `pktbuf-v2-` targets do
for the IHP block and the four-queue block what the `pktbuf-` ones below do.
The stages run again only when the content of their inputs changes.

| Command | Makes |
|---|---|
| `make pktbuf-start`, `make pktbuf-baseline`, `make pktbuf-rerun`, `make pktbuf-tool` | The frozen start from RTL, the owner's script on it, the unedited rerun, the tool's result |
| `make pktbuf-judged` | Every stage, built and judged, then the block's verdict |
| `make pktbuf-whole-job` | A replay of the change list on a fresh start, a hand-drawn short planted for the connectivity report, and the hot-spot counts |
| `make pktbuf-verdict` | The verdict alone, on what is already judged (`stages/verdict.mk`) |
| `make pktbuf-v2-eco`, `make macarray-eco` | The owner's timing ECO (`stages/eco.tcl`) on the start and on the tool's result, both judged, a second run on the start, and the comparison with its bars (`stages/eco_compare.tcl`, written to `build/BLOCK/eco/`) |
| `make -k release` | Every result of all four blocks from committed files, with the whole jobs and the judge of each replayed layout, DRC where the tool drew, both ECO comparisons, the sign-off of the pktbuf, four-queue and macarray starts with every check, and the refusal of the first netlist's list on the four-queue start |

`make pktbuf-judged`, `make pktbuf-v2-judged`, `make hdrparse-judged` and
`make macarray-judged` end with the verdict. Every stage is judged with the
checks that bear on a bar: power, ir, routing, lvs, the timing group, drc,
placement and equiv, and on the IHP blocks antenna and frozen too. The verdict needs a status for each of
them on the start, the owner's script, the rerun and the tool's result, and
then judges the bars with `tests/compare.tcl`, on the IHP blocks with the
current density bar as well. A failure is allowed only when its row in
`stages/known_misses.tsv` names the block and the item and its pattern
matches, as in CI, so an unlisted failure, a check that could not run and a
listed item that passes all fail the target. A stage judged earlier with fewer
checks must be judged again. The results are written to
`build/BLOCK/verdict/`.

## Status

The RTL change of `5b4118f` and `1c8d04b` keeps the words of every port FIFO
across a reset of one domain, with first and cut marks in the words, asserts
each domain's reset on its own clock edges through registered copies of the
core reset, and carries a register access out across a core reset
(`runs/pktbuf/kept_words.md`, review rows X1 to X9). It changed the netlists
of pktbuf, pktbuf_v2 and the small pktbuf, and pktbuf's core period went from
880 to 900 ps. Each was frozen again as a new block version and laid out by
the stock flow from its frozen settings (`runs/release.md`, *Layouts of the
kept-words change*). macarray and hdrparse did not change.

The tool is that of `b1ce977`, whose rounds are those of `3f60445` again.
Two round rules added at `5c16957` for pktbuf's start of the reset mends were
taken back: on the layouts that stand they gained nothing on pktbuf and
pktbuf_v2, and they cost hdrparse its VSS cut (19.4% against the 20% that
release 3.0 met), as runs of both tools on the same starts showed
(`runs/release.md`, *Round rules of 5c16957 taken back*). pktbuf, hdrparse
and macarray were judged again with the tool of `b1ce977`; hdrparse's start
was laid out again from RTL into the frozen database byte for byte. On
pktbuf_v2 the same code wrote the judged list byte for byte, so its results
stand. No ECO or metal patch was ever applied to a start, so no such script
was retired with the old layouts.

With it the tool meets every bar on pktbuf (verdict PASS, cuts of 26.5% and
23.3%) and on pktbuf_v2 (cuts of 27.8% and 22.9%), with whole job met and
the replayed layout judged equal to the result on both. hdrparse meets every
bar but its 20% VDD cut (-17.3% / -20.1%, release 3.0's figures to the last
digit), and macarray still misses its four drop bars (*Known issues*).
pktbuf's start is inside its setup window again.

Release 3.0 is commit `c4331b3`. Its tool is that of `3f60445` (the track
reserve of `eb45f74` and the faster rounds of `3f60445`). The release run (`runs/release.md`, *Release 3.0*) began from a clean
clone of `f127d31` with an empty build folder, which built the four starts
from RTL and was fast-forwarded to `c3aeb2f`, `f20deac`, `c4331b3`, `d9c52af`
and `8e8a5bf` while it ran. None of those commits touches a start's input,
the tool or a kit file. Sign-off judged every start, owner's script, rerun,
tool result and replayed layout, and each start gave its frozen figures. The
run lost steps to a fault of the session that ran it and to memory with four
blocks side by side, and those steps were made again on the same checkout. A last
`make -k release` over it at `8e8a5bf` (*Final pass*) ended with every
block's verdict. The table gives each block's result now and the run that
made it; the layouts of the kept-words change were made at `cc8f523` and the
reset mends' at `6c4f5d5`, and the tool's results at `b1ce977`.

| Block | Verdict (`make B-judged`) | Worst drop cut, VDD / VSS | Bars not met | Run |
|---|---|---|---|---|
| pktbuf (ASAP7) | PASS, 4 listed misses (`slack`, by design) | -26.5% / -23.3% | None | Layouts of the kept-words change, the tool of `b1ce977`; release 3.0 gave -26.4% / -26.5% on an earlier version |
| pktbuf_v2 (ASAP7) | PASS, 4 listed misses (`slack`, by design) | -27.8% / -22.9% | None | Layouts of the kept-words change, the list that the tool of `b1ce977` writes; release 3.0 gave -20.2% / -21.8% on an earlier version |
| hdrparse (IHP SG13G2) | PASS, 7 listed misses | -17.3% / -20.1% | The 20% cut on VDD | Start laid out again from RTL, the tool of `b1ce977`; release 3.0 gave the same |
| macarray (IHP SG13G2) | PASS, 10 listed misses | -10.7% / -7.0% | All four drop bars | Layouts of the reset mends, the tool of `b1ce977`; release 3.0 gave -14.5% / -19.5% on the earlier version |
| Small pktbuf (CI) | CI passes, misses listed | -0.8% / -4.6% | Both drop bars, CI's VDD cut floor | Local CI at `da26071`, `1d6b7dc` and `b1ce977` |

Each full-size block has a table of the same form. Figures are sign-off's, TNS
the block judge's at 0.001 ps. A drop must be at most 80% of the start and the
owner's figure. The rerun moved no timing figure, so timing must be no worse
than the start. Release 2.0's results and earlier runs are in `runs/release.md`
and `runs/history.md`.

The owner's timing ECO after the tool (user guide, *Before and after a timing
ECO*) was run on the start and the tool's result of pktbuf_v2's version of
the kept-words change (the list that the tool of `b1ce977` writes) and of
macarray's layouts of the reset mends with the tool of `b1ce977` (`runs/eco.md`,
*Layouts of the kept-words change, and macarray with the tool of 5c16957*,
and *macarray with the tool of b1ce977*). Every bar passed on both.

| Figure | pktbuf_v2 | macarray | Bar |
|---|---|---|---|
| Cells changed, and alike on both layouts | 1,252 (468 resized, 780 pin swaps, 4 added), all alike | 938 (603 resized, 335 pin swaps), all alike | At least a few hundred: met |
| ECO nets routed, router violations | 3,663 of 3,663 on both, 0 | 2,137 of 2,137 on both, 0 | Every net, clean where the start is: met |
| sign-off shorts, opens, rules, DRC, antennas | 0 (the kit has no antenna rules) | 0 | Clean where the start is: met |
| Supply shapes changed, tool shapes kept | 0, 1,372 of 1,372 | 0, 504 of 504 | Exactly as they were: met |
| Slow setup WNS gain, start / tool's result | -2.079 / -2.079 ps (TNS 6.053 / 6.043 ns) | -1.618 / -1.618 ps (TNS 61 ps on both) | Traced where less: no detour near the straps |
| Worst drop after the ECO, start / tool's result (VDD, VSS) | 17.616, 15.396 / 12.715, 11.869 mV | 4.088, 2.842 / 3.652, 2.643 mV | |
| Repeat on one database | byte for byte | byte for byte | |

The router laid every ECO net alike on both layouts of each block, to the
same wire length and vias, so nothing detoured round the tool's straps. On
both blocks the ECO loses slow WNS as sign-off judges it after its route,
alike on the start and the tool's result (*Known issues*).

The project's CI passed at `d9c52af` in 819 s. The local run of `.ci/run`
with an empty HOME at `b1ce977`, beside three full-size tool stages and
their judges, gave 737 passed and 15 failed, every failure listed, in 27 min
8 s (seven fewer tests than at `1d6b7dc`, where it gave 744 and 15: the unit
tests of the two round rules went with them); the commits after it change
records, documents and the reasons of listed misses only.

### pktbuf (ASAP7)

Four ports, three queues a port, 12 SRAMs, core clock 900 ps. The version of
the kept-words change has 57,684 cells and 63.0% utilization and was frozen
at `cc8f523`. Its start was judged by sign-off (14 checks pass, `slack`
open) before the tool ran on it, and signed off with every check beside it:
23 pass (crossings, gatesim, coverage and rtl among them), `slack` and
`frozen` open, `mutants` at 25 of 30 (the bar 85%, listed), and `design`
failed on 18 bench runs where it allows twelve, which passes once the six
slow-core runs moved to sign-off's extra bench at `cc8f523` (`runs/release.md`, *Layouts of the kept-words change*).
The drop counts standard cells only, here and on pktbuf_v2.

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 17.584 (2.512%) | 14.984 (-14.8%) | 17.584 | 12.931 (-26.5%) | At most 14.067 and 14.984: met |
| Worst VSS drop (mV) | 16.712 (2.387%) | 14.743 (-11.8%) | 16.712 | 12.822 (-23.3%) | At most 13.370 and 14.743: met |
| Slow setup WNS / TNS (ps) | -78.062 / -20,829.974 | -78.525 / -21,023.167 | -78.062 / -20,829.974 | -78.046 / -20,829.253 | No worse: met, better |
| Hold WNS, slow / fast (ps) | 42.713 / 19.296 | 41.933 / 19.372 | 42.713 / 19.296 | 42.715 / 19.296 | No worse: met |
| Fast setup WNS (ps) | 309.986 | 309.614 | 309.986 | 309.993 | No worse: met, better |
| Checks | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass (routing, LVS, DRC, placement, equiv among them), `slack` open | No short or open: met |
| Tool time and memory | | | | 22 min 7 s, 7.1 GB, on a loaded machine | 30 min, 16 GB: met |
| Whole job | | | | Replay identical (308 shapes), second replay refused, planted short traced in 270.2 s; the replayed layout judged with every figure equal to the tool's result's | Trace in 10 min: met |
| DRC where the tool drew | | | | No new marker in the 15 windows of 20 um near its shapes; 16, 44 and 156 more markers of V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, reported apart | No new marker: met |

Verdict (`make pktbuf-verdict`): PASS, 73 passed, 4 listed misses (`slack` on
every stage, the start's window by design), 17 of 17 bars judged. The start's
slow setup WNS is 8.7% of the period, inside its 5% to 10% window, and slow
recovery now passes (265 ps of slack from the core reset's copies). The tool
kept its first two rounds (50 straps, 36 pads and 222 vias) and lost rounds
3 to 6 to a 0.17 ps fall of the slow corner's worst hold slack at
`g_port[1].tx.tx_abort`, a port path; both cuts were met by then. The tool
of `5c16957` kept one batch of round 5 as well (seven shapes at a hot spot
that was not the rail's worst) and gave the same worst drops.

### pktbuf_v2 (ASAP7)

pktbuf after the netlist drop that gives every port a fourth queue, in
pktbuf's own floorplan, core clock 910 ps (`runs/pktbuf/v2.md`). The version
of the kept-words change has 62,546 cells and 66.4% utilization and was
frozen at `cc8f523`. Its start misses slow setup by 9.4% of the period,
inside the window, and passes `electrical` now, so the slew miss of the
version before it is gone. Signed off with every check it passes 25
(crossings, gatesim, coverage, mutants at 90% and electrical among them),
with `slack` and `frozen` open (`runs/release.md`, *Layouts of the
kept-words change*). Verdict (`stages/verdict.sh`, as `make
pktbuf-v2-verdict` runs it): PASS, 73 passed, 4 listed misses (`slack` on
every stage), 17 of 17 bars judged. The judged list is that of the tool of
`5c16957`, and the tool of `b1ce977` writes it byte for byte.

| Figure | Start | Owner's script | gridpatch | Bar |
|---|---|---|---|---|
| Worst VDD drop (mV) | 17.617 (2.517%) | 16.202 (-8.0%) | 12.715 (-27.8%) | At most 14.094 and 16.202: met |
| Worst VSS drop (mV) | 15.397 (2.200%) | 12.954 (-15.9%) | 11.869 (-22.9%) | At most 12.318 and 12.954: met |
| Slow setup WNS / TNS (ps) | -85.325 / -36,986.169 | -85.624 / -37,721.346 | -85.325 / -36,960.703 | No worse: met, TNS better |
| Hold WNS, slow / fast (ps) | 36.629 / 18.920 | 35.882 / 18.917 | 36.629 / 18.929 | No worse: met |
| Fast setup WNS (ps) | 321.130 | 320.642 | 321.144 | No worse: met |
| Checks | 14 pass, `slack` open | 14 pass, `slack` open | 14 pass (routing, LVS, DRC, placement, equiv, electrical among them), `slack` open | No short or open: met |
| Tool time and memory | | | 20 min 46 s, 7.6 GB, on a loaded machine | 30 min, 16 GB: met |
| Whole job | | | Replay identical (1,372 shapes), second replay refused, planted short traced in 318.4 s; the replayed layout judged with every figure equal to the tool's result's | Trace in 10 min: met |
| DRC where the tool drew | | | No new marker in the 16 windows of 20 um near its shapes; 141, 352 and 377 more markers of V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, reported apart | No new marker: met |

The first judges of the start and the owner's script failed `electrical`
only because the pending row of the earlier slew miss still stood ("nothing
fails under the pending row"), and were run again once it was removed. The
tool kept 1,372 shapes (103 straps, 330 pads, 939 vias).

### hdrparse (IHP SG13G2)

One clock at 7.8 ns, two 256 x 64 SRAMs, 20,563 cells from synthesis. The
start (trial 5 of `runs/hdrparse/trials.md`) was frozen in `06a8bd6` and
passes 26 signoff checks, `slack` and `frozen` open. The drop counts every
supply pin, SRAMs included (`stages/drop.tcl` with `DROP_MACROS=1`). The
start was laid out again from RTL (15 min 47 s), into the frozen database
byte for byte, and its start, owner's script and rerun gave the frozen
figures to the last digit (`runs/release.md`, *Round rules of 5c16957 taken
back*).

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 1.946 (0.162%) | 1.697 (-12.8%) | 1.946 | 1.609 (-17.3%) | At most 1.557: not met, a listed miss. At most 1.697: met |
| Worst VSS drop (mV) | 1.912 (0.159%) | 1.724 (-9.8%) | 1.912 | 1.527 (-20.1%) | At most 1.530 and 1.724: met |
| Slow setup WNS / TNS (ps) | -609.240 / -3,029.641 | -612.112 / -3,046.539 | -609.240 / -3,029.641 | -609.240 / -3,029.641 | No worse: met, equal |
| Hold WNS, slow / fast (ps) | 53.657 / 10.504 | 54.232 / 10.692 | 53.657 / 10.504 | 53.657 / 10.504 | No worse: met, equal |
| Fast setup WNS (ps) | 3,558.432 | 3,557.803 | 3,558.432 | 3,558.433 | No worse: met, better |
| Current density violations | 0 | 0 | 0 | 0 | No more: met |
| Checks | 15 pass, `slack` and `frozen` open | 16 pass, `slack` open | 15 pass, `frozen` refused (the start's own database) | 16 pass (routing, LVS, DRC, placement, equiv, antenna, frozen among them), `slack` open | No short, open or new marker: met |
| Tool time and memory | | | | 15 min 29 s, 2.6 GB (the tool 927.4 s) | 30 min, 16 GB: met |
| Whole job | | | | Replay identical (761 shapes), second replay refused, planted shorts traced in 90.7 s (rails) and 82.1 s (rail and signal); the replayed layout judged with every figure equal to the tool's result's | Trace in 10 min: met |
| DRC | | | | The kit's full rule set on the whole die, 1 h 18 min 27 s: no new marker (327 windows of 20 um hold the tool's shapes; the start's 2,048 `metal1_pin_Offgrid` markers stand on both) | No new marker: met |

The list has 9 straps, 82 pads and 670 vias, the count and figures of
release 3.0's. The tool of `5c16957` reached 1.623 / 1.542 mV here and
missed the VSS cut, which is why its round rules were taken back.

### macarray (IHP SG13G2)

A 6 by 6 int8 systolic matrix engine with two 1024 x 16 SRAMs in the middle of
the core, one clock at 7.55 ns. The version of the reset mends has 32,153
logic cells, 71.2% utilization, and was frozen at `6c4f5d5` and signed off
with every check (26 pass, `slack` and `frozen` open) before the tool ran on
it (`runs/release.md`, *Layouts of the reset mends*). The drop counts every
supply pin, SRAMs included.

| Figure | Start | Owner's script | Unedited rerun | gridpatch | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 4.083 (0.340%) | 2.930 (-28.2%) | 4.083 | 3.648 (-10.7%) | At most 3.266 and 2.930: missed |
| Worst VSS drop (mV) | 2.856 (0.238%) | 2.500 (-12.5%) | 2.856 | 2.657 (-7.0%) | At most 2.284 and 2.500: missed |
| Slow setup WNS / TNS (ps) | -411.585 / -12,335.391 | -410.892 / -12,318.796 | -411.585 / -12,335.391 | -411.585 / -12,335.373 | No worse: met, TNS better |
| Hold WNS, slow / fast (ps) | 148.719 / 61.730 | 149.674 / 62.544 | 148.719 / 61.730 | 148.723 / 61.730 | No worse: met |
| Current density violations | 0 | 0 | 0 | 0 | No more: met |
| Checks | 26 of 28 on every check, `slack` and `frozen` open | 16 pass, `slack` open | 15 pass, `frozen` refused | 16 pass with DRC, routing, LVS, equiv and frozen, `slack` open | No short or open: met |
| Tool time and memory | | | | 13 min 25 s, 3.8 GB | 30 min, 16 GB: met |
| Whole job | | | | Replay identical (504 shapes), second replay refused, planted shorts traced in 147.0 s (rails) and 130.9 s (rail and signal); the replayed layout judged with every figure equal to the tool's result's | Trace in 10 min: met |
| DRC | | | | The kit's full rule set on the whole die, 1 h 45 min 16 s beside other runs: no new marker (157 windows of 20 um hold the tool's shapes) | No new marker: met |

The tool kept 7 of its 27 batches (56 pads and 448 vias, no strap), the
figures of the reset mends' run to the last digit, and misses all four drop
bars: the worst hot spot of each rail ends at its candidate limit, with most
candidates turned down for no free track, no gain or a dead end. The tool of
`5c16957` reached 3.627 / 2.615 mV here. On the earlier version the tool
reached 3.256 / 2.315 mV (-14.5% and -19.5%) against 3.808 / 2.875 mV, and
three general changes tried there (two batch orders and stacks beside the
stock ones) met no bar (`runs/macarray/start.md`), so the misses stand with
the new figures. The owner's timing ECO passed every bar on this result (table above).

### Small pktbuf (CI)

One port, two SRAMs, with the full block's SDC, settings and owner's script
(`runs/pktbuf/small.md`). On the version of the kept-words change, in local
CI at `da26071` (744 passed, 15 failed, all listed, 30 min 38 s beside the
full-size runs), the start drops 7.688 and 7.465 mV and the owner's script
6.244 and 6.268 mV, and the tool reached 7.623 and 7.125 mV (-0.8% and
-4.6%). Both drop bars are listed misses. The VSS cut is over its 0.9% floor
of `tests/small_cut_floor.tsv`, and the VDD cut is under its 1.2% floor, a
listed miss whose pattern admits only cuts from the 0.8% of now up to the
floor, so any further fall fails CI. Placement, equivalence and the whole job
are not run in CI. Signed off by hand with every check and `--record` (3 min
33 s), the small start passes 26, with `frozen` open on its pending row (the
start is its own reference). Its one port leaves `rx_dest` unread, which
`signoff/pktbuf_small.toml` now allows with that reason; the entry changed a
frozen file, so the start was judged again by that run and gave its figures
of 7.688 and 7.465 mV unchanged. Earlier figures of this block, and of the reduced two-port
`pktbuf_mini`, are in `runs/history.md`.

## Known issues

The full entries are in `runs/history.md`, *Known issues in detail*, and the
files named below are in `runs/`.

| Issue | Figure and cause | Record |
|---|---|---|
| pktbuf's mutants | On the start of the kept-words change the bench caught 25 of 30 mutants (83%, the bar 85%), as on the version before it. Two sit on the power-up path (a power-up synchronizer stage stuck at 1, the core reset's copies never reset), which the bench's zero start cannot show, and a bit each of a queue depth, a cut counter and the free map escaped the runs. | `signoff/pending` |
| First netlist's list refused for its die | pktbuf sizes its core from its cells, so its start of the kept-words change has a die of 149.460 by 137.823 um (150.013 by 138.332 um on the version before it), while pktbuf_v2 keeps the 149.644 by 137.992 um die of pktbuf's first layout. The list of pktbuf's tool is refused on the four-queue start for its die, on the versions of the reset mends and of the kept-words change (1 min 2 s), which the replay checks first, and `make pktbuf-v2-old-list`, which expects the instances' reason, fails. | `release.md` |
| Losses around a core reset | A packet whose first word a receive port took before the first core edge after `rst_core_n` falls, and which the core had begun, is lost with the reset; one whose last word the core had also taken but not yet linked is lost without an `RX_CUT` count. Both are stated in pktbuf's specification. Oversize packets across a core reset are not in any bench run. | `pktbuf/kept_words.md` |
| Minimum reset width | Each reset must be held for nine cycles of the slowest clock (18 ns at the SDC's periods), so that every port of the other domains has stopped before it ends. A shorter one may end before they stop, and a pin low for under two cycles of its own clock may not be seen. | Specification of pktbuf, *Resets of one domain* |
| hdrparse's SRAM inputs take the reset | The address and data registers of both SRAMs are cleared with their enables, so a reset in a write's window can move it. The flow table is cleared after every release and a counter row is written when its flow is learned again, so no moved word is read. hdrparse was not changed, and its specification states every flip-flop takes the reset. | `macarray/reset_tear.md` |
| Reset tears shown only with added delays | The torn register write and the moved bank write show in zero-delay simulation only on copies of the earlier RTL with delays added by hand; the new RTL was run with the same kind of delay, not with extracted delays. | `pktbuf/reset_tests.md`, `macarray/reset_tear.md` |
| Memory measured on few runs | Sampled on few runs, last in release 3.0, where the largest process of the tool's run peaked at 6.9 GB (pktbuf), 7.5 GB (pktbuf_v2), 2.6 GB (hdrparse) and 3.8 GB (macarray). The tool's process stays flat because a round's parasitics go into the corner's own set by name (`9de31fd`), which `tests/unit/parasitics_per_corner.test.tcl` checks over three rounds. | `release.md` |
| VDD drop bar missed on hdrparse | Every attempt missed the 20% cut (1.557 mV), best 1.609 mV (-17.3%, release 3.0 and the tool of `b1ce977`; 1.610 mV in run 4, `56f0d96`), so the tool is not tuned further here. The free tracks alone reach -23.9% at 1.910 ps of slow WNS, so the timing bar sets the limit. | `hdrparse/start.md` |
| Small block's drop bars missed | On the version of the kept-words change the tool cuts 0.8% and 4.6% (`da26071`), under the 1.2% VDD floor, which is listed; the VSS floor is met. On an earlier version the worst cells were `clk_line` buffers on port paths near the worst slacks, where protection refused every candidate; this version's cause was not traced. The method case's `metal_was_added` and three tests that need a passed round fail likewise and are listed. | `release.md` |
| Estimate screen blind to clock gains | It charges no clock net, so it misses the setup that load on a capture clock gives back, and each strap set that fails costs a judged round (about 90 s on pktbuf). | `pktbuf/full.md` |
| Tests of removed procedures and former rules | Ported to the current tool. The three tests of a round that names no strap read a run whose naming names nothing, and none asserts that a named round keeps its other batches. | |
| Naming from paths | The share of a port budget's move cannot separate two registers almost equally far from the mean (hdrparse run 7), and a strap beside a protected wire on another layer can fail a round before the naming bars it. | `hdrparse/trace.md` |
| Same change list on an idle and a loaded machine | Met at `0374622` (pktbuf, hdrparse), `0082009` and `e062142` (pktbuf, pktbuf_v2). In release 3.0 all four blocks wrote the lists of earlier runs at other loads byte for byte (the reserve's trials, macarray's first run). | `pktbuf/full.md`, `release.md` |
| pktbuf_v2's tool time | In release 3.0 the first try, beside three other blocks and short of memory, ran the router's checker in one process and passed the 30-minute guard at 1,996 s. The second, beside one block's ECO and judges, took 18 min 7 s (1,072.8 s in the tool), so 20 minutes holds only while memory lets the checker split. | `speed.md`, `release.md` |
| Release 3.0 made in pieces | `make -k release` did not run in one go from the empty build folder, since a session fault and then memory with four blocks side by side stopped steps. They were made again on the same checkout two blocks at a time, and a last `make -k release` over it ended with all four verdicts PASS. | `release.md` |
| Tool stage follows its judges' dates | The tool stage runs again when the start's or owner's judge is newer than its result, so judging pktbuf's start again reran its tool in release 3.0 (the same list byte for byte). A content stamp would change `stages/stages.mk`, `stages/hdrparse.mk` and `stages/macarray.mk`, which are frozen with the blocks (the CI's manifest checks failed on it), so it was not kept. | `release.md` |
| One reserve window over on pktbuf_v2 | The measurement steps its windows by the database's gcell (0.57 um) from the gcell grid, the tool by the kit's 0.54 um from the strap's end, so one measured window keeps 16 of 71 free tracks against 17.75. Vias are not judged against the reserve at all. | `track_usage.md` |
| Upgrade tests listed | Six tests of the `ihp_upgrade` case fail from `eb45f74`: the reserve refuses 9 of 276 candidates there, the batch that replaces them loads the clock net, the round is taken back and the case's two batches end the run with no upgrade kept. | `tests/known_failures.tsv` |
| Router's checker in more pieces | From `3f60445` the checker of the final checks splits its boxes over up to four processes and reports 52 to 53 markers on pktbuf_v2 where two pieces reported 59, at the start and after the edits alike. Which markers the piece edges hide was not traced. | `speed.md` |
| macarray misses both drop bars | On the version of the reset mends sign-off reads 3.648 and 2.657 mV (-10.7% and -7.0%) against 3.266 / 2.930 and 2.284 / 2.500 mV. The worst hot spot of each rail ends at its candidate limit, its candidates turned down mostly for no free track, no gain or a dead end; the round rules of `5c16957`, since taken back, reached 3.627 and 2.615 mV. On the earlier version the stock via stacks held the VSS drop and the worst VDD pin sat on a Metal1 rail whose straps the port-budget screen refuses, and the three general changes allowed reached at best 3.241 and 2.343 mV there. | `release.md`, `macarray/start.md` |
| macarray's utilization | The core was sized for 12% of growth over synthesis, and the tree, repair and the delay cells at the SRAM inputs added 25%, so the start is at 71.1% against the 65% planned. | `macarray/start.md` |
| ECO loses slow setup WNS | The repair cannot buffer on the routed blocks (RSZ-0074, review row E1), so it sizes and swaps pins. On the layouts of the kept-words change and macarray's of the reset mends, sign-off reads the slow WNS 2.079 ps (pktbuf_v2) and 1.618 ps (macarray) worse after the ECO's route, alike on the start and the tool's result, while TNS gains 6.05 ns and 61 ps; pktbuf_v2's repair expected a gain of 5.3 ps; after the route its worst path starts at the link state's `phase[0]` instead of `phase[1]`, into the same queue depth (`core.depth[116]`). Release 3.0's runs on the earlier versions gained 0.7 / 0.4 and 2.3 ps. The runs show that the ECO routes round the tool's metal, not that a buffering ECO would, and the loss was not traced further. | `eco.md` |
| ECO route's own supply check untested | `stages/eco.tcl` fails when a supply shape differs after the route, and no test plants such a change there. The comparison's `supply_untouched` bar, which reads the same shape lists, is tested on a planted change (`tests/eco_compare_test.sh`). | |
| macarray's ECO margin | The flow's margins change no cell on macarray, so its ECO runs with a setup margin of 2.5 ns (a third of the period) and a hold margin of 50 ps to change about 830 cells (review row E2). | `eco.md` |
| macarray's tool past its guard under load | The release run's first try on macarray passed the 30-minute guard in round 7 (30 min 12 s) at load averages of 50 to 90 and took its metal back. The second try, at about 15, took 17 min 44 s and wrote the first run's list byte for byte. | `release.md` |
| CI time under load | The project's CI passed at `d9c52af` in 819 s, and a local run at `7fda6f3` on an idle machine took 18 min 20 s. Local runs beside full-size blocks took longer than the 20 minutes aimed at: 25 min 7 s at `e31df63` beside four sign-off runs, and 31 min 58 s and 30 min 38 s at `1c8d04b` and `da26071` beside two detailed routes, tools and judges. | |
| Wall-clock unit test under load | `unit:budget_run_ends_within_limit_and_a_minute` took 186 s at `a6fdee4`, as the guard was asked only between rounds and every undo renumbered every shape. From `10e4fcd` the run stops after 122 s, but the test still reads the wall clock. | `release.md` |
| Four-queue start rebuilt in parts | Its detailed route was killed for memory (18.4 GB) in the release run and run again by hand, and the start equals the build at `b053dcd`. | `release.md` |
| Parting clock nets left to the naming | The clock net where launch and capture part is not protected, since that kept every gaining candidate off pktbuf's worst VSS cell (-11.8%). | Specification, *Protected paths* |
| IHP port window | The IHP kit holds a block with macros to sign-off's 3% or 500 ps. A block without macros would need 2% or 300 ps. | |
| pktbuf block judge reads the netlist | In the netlist the SDC cannot tell SRAMs from registers, but pktbuf's SDC takes the mean only for `clk_line` and `clk_reg`, which clock no SRAM, so the judge equals sign-off. | `judge.md` |
| Candidate forms on ASAP7 | The 0.544 um M7 landing strap cannot be widened, nor a stock V6 crossing upgraded, and both rails compete for the M6 tracks at a feed row, so pktbuf_v2's VDD stopped at -22.1% (-26.2% in the second run) on the earlier version. | `release.md` |
| Reduced block far from its bars | Last run before the bound by work (`82bd386`, -4.2% and -6.0%). | |
| Timing margin on IHP unconfirmed | `timing_margin_ps` is 10 ps until hdrparse's extraction confirms one. | Specification, *Timing margin* |
| Electromigration widening | A batch over a current limit is removed, since widening or adding cuts is not built. | Review row R21 |
| Estimate under dense signal wiring | Wires up to four layers away are charged unless a supply shape lies between, but full signal tracks above a wire shield it in OpenRCX too, so the estimate overcharges there. | `rcx_reach.md` |
| Deck markers on V2 to V5 | Tool stacks add markers under V2.M3.AUX.2 to V5.M6.AUX.2, which the stock grid breaks too and signoff does not judge. The tool on the version of the kept-words change adds 16, 44 and 156 of V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 on pktbuf, on the version of the reset mends it added 292 each of V2.M3.AUX.2 and V5.M6.AUX.2, release 3.0 added 6, 0, 12 and 100 there, and release 2.0 added 157, 0, 314 and 271 on pktbuf_v2, reported apart. | `drc_windows.md` |
| Block size | The full block of the kept-words change has 57,684 placed cells against the planned 45,000 (57,949 on the version of the reset mends). | `pktbuf/full.md` |
| Attribution on six layers | The full start's layer shares were taken for M1, M2, M5, M6, M7 and V6 only. | `pktbuf/attribution.md` |
| DRC sampling | Signoff's `drc` samples 42 of pktbuf's 210 windows, so the deck runs wherever the tool drew. The whole die was stopped a third of the way after 16 minutes. | `drc_windows.md` |
| Small block without the drr run | The drr run needs two ports, so only the workload run serves CI. | `pktbuf/small.md` |
| Shared bench changed after the freeze | The small and four-queue configurations went into the shared bench, whose preprocessed text for the frozen blocks is byte for byte unchanged. | `pktbuf/small.md` |
| Solver tolerance of the upgrade case | The `ihp_upgrade` case's map and the solver differ by up to 5.6% on VSS, so its tests run at 8%, not 2%. The cause was not found. | |
| Crossing upgrades only on stock vias | Only stock vias that join two stock straps are upgraded, never a tool via or a ring crossing (R28). | Specification, *Method* |
| Equivalent planted fault | Row 6 of `tests/faults/table.tsv` is equivalent (its constant is only read through `dict keys`), so it stays listed and row 8 was drawn. | |
| `frozen` refused on the hdrparse rerun | The rerun's database is the start's, so `frozen` ends in an error and the rerun's signoff verdict is FAIL. | `release.md` |
| hdrparse checks not run | The density rules, which need metal fill, and the antenna rules, off by default, were not run. | `drc_windows.md` |
| hdrparse counter stage | A counted packet holds the counter stage for 6 cycles, 7 with a counter-table access, against the specification's 6 of 8. The rate holds. | |
| hdrparse bench on Verilator 5.046 | The bench drives the ports from module code, since Verilator 5.046 did not settle the design after class methods wrote its inputs. Its build was checked for dropped assignments by hand only. | |
