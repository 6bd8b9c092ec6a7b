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
as printed, and the planted faults. Each item prints PASS or FAIL and the last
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

Full-size runs are outside CI. The `hdrparse-` and `pktbuf-v2-` targets do
for the IHP block and the four-queue block what the `pktbuf-` ones below do.
The stages run again only when the content of their inputs changes.

| Command | Makes |
|---|---|
| `make pktbuf-start`, `make pktbuf-baseline`, `make pktbuf-rerun`, `make pktbuf-tool` | The frozen start from RTL, the owner's script on it, the unedited rerun, the tool's result |
| `make pktbuf-judged` | Every stage, built and judged, then the block's verdict |
| `make pktbuf-whole-job` | A replay of the change list on a fresh start, a hand-drawn short planted for the connectivity report, and the hot-spot counts |
| `make pktbuf-verdict` | The verdict alone, on what is already judged (`stages/verdict.mk`) |
| `make -k release` | Every result of all three blocks from committed files, with the whole jobs and the judge of each replayed layout, DRC where the tool drew, the four-queue start's sign-off with every check and the refusal of the first netlist's list on it |

`make pktbuf-judged`, `make pktbuf-v2-judged` and `make hdrparse-judged` end
with the verdict. Every stage is judged with the checks that bear on a bar: power, ir, routing, lvs, the timing group, drc, placement and equiv, and
on hdrparse antenna and frozen too. The verdict needs a status for each of
them on the start, the owner's script, the rerun and the tool's result, and
then judges the bars with `tests/compare.tcl`, on hdrparse with the current
density bar as well. A failure is allowed only when its row in
`stages/known_misses.tsv` names the block and the item and its pattern
matches, as in CI, so an unlisted failure, a check that could not run and a
listed item that passes all fail the target. A stage judged earlier with fewer
checks must be judged again. The results are written to
`build/BLOCK/verdict/`.

## Status

Release 2.0 is commit `e062142`, at which the release checkout, a clean clone
on a newly set-up machine, made the tool stages of all three full-size blocks.
It had built their starts from RTL on the same inputs and judged every stage
with `--record` (`make -k release`, `runs/release.md`). At `10e4fcd` the
tool's undo and time guard changed, and the changed tool wrote the release's
three change lists byte for byte, so the figures below stand for it too
(*Release 2.0, undo and time guard*). Release 1.0 is `506ca1b`. Earlier runs,
and why release 2.0 took three tool runs, are in `runs/history.md`.

| Block | Verdict (`make B-judged`) | Worst drop cut, VDD / VSS | Bars not met |
|---|---|---|---|
| pktbuf (ASAP7) | PASS, 4 listed misses (`slack`) | -26.2% / -26.5% | None |
| pktbuf_v2 (ASAP7) | PASS, 4 listed misses (`slack`) | -22.1% / -25.4% | None |
| hdrparse (IHP SG13G2) | PASS, 7 listed misses | -17.1% / -20.1% | The 20% cut on VDD |
| macarray (IHP SG13G2), first run (`e31df63`) | PASS, 10 listed misses | -14.5% / -19.5% | All four drop bars |
| Small pktbuf (CI) | CI passes, misses listed | -0.5% / -1.5% | Both drop bars, CI's VDD cut floor |

Each full-size block has a table of the same form. The start, owner's script
and rerun are the release checkout's, equal to the frozen ones
(`runs/release.md`, *Release 2.0, first tool run*), and gridpatch is release
2.0's third tool run (*Release 2.0, third tool run*) unless a cell names
another. Figures are sign-off's, TNS the block judge's at 0.001 ps, and the
replayed layout gave the same. A drop must be at most 80% of the start and the
owner's figure. The rerun moved no timing figure, so timing must be no worse
than the start.

The local run of `.ci/run` at `10e4fcd` with an empty HOME, partly beside a
pktbuf_v2 tool run, took 17 min 41 s and gave 719 passed and 9 failed, every
failure listed, and caught every planted fault.

Since release 2.0 the tool has changed twice, and release 3.0 has not been
run. At `eb45f74` the track reserve is counted as the specification states it
(tracks free at the start, the tool's shapes with their own spacing, every
gcell-long window that holds the strap), after the measurement in
`runs/track_usage.md` found release 2.0's straps taking more than three
quarters of a window's free tracks in 85 windows on pktbuf and 58 on
pktbuf_v2. Trial runs of that tool on the release checkout's starts, not yet
judged by sign-off, left 0 and 1 such windows and reached 12.726 / 13.192 mV
(pktbuf), 13.973 / 12.360 mV (pktbuf_v2) and 1.609 / 1.527 mV (hdrparse) by
the tool's own solve. At `3f60445` a round's solve, judge and annotation
overlap and the final checks run side by side (`runs/speed.md`), which took
pktbuf_v2 from 1,474 s to 1,036 to 1,213 s with the old reserve and the same
change list. The third IHP block, macarray, was frozen at `e31df63` and the
tool's first run on it used the tool of that commit (below). The local run of
`.ci/run` at `e31df63` with an empty HOME, beside four sign-off runs of
macarray, took 25 min 7 s and gave 736 passed and 15 failed, every failure
listed, with every planted fault caught. At `2e38f48`, with the faster tool
of `3f60445`, beside a full-die DRC and a timing ECO route, it took 21 min
44 s with the same result.

### pktbuf (ASAP7)

Four ports, three queues a port, 12 SRAMs, core clock 880 ps, 57,366 cells
after routing without taps and fill, 63% of the core with taps and SRAMs.
The start was built from the settings of `7269e47`, frozen in `184436b`
(`blocks/pktbuf/MANIFEST.sha256`, checked in CI) and signed off with every
check at `f244ea1` (`runs/pktbuf/full.md`). The drop counts standard cells
only, here and on pktbuf_v2.

| Figure | Start | Owner's script | Unedited rerun | gridpatch (`e062142`) | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 17.293 (2.470%) | 14.392 (-16.8%) | 17.293 | 12.763 (-26.2%) | At most 13.834 and 14.392: met |
| Worst VSS drop (mV) | 17.946 (2.564%) | 16.734 (-6.8%) | 17.946 | 13.193 (-26.5%) | At most 14.357 and 16.734: met |
| Slow setup WNS / TNS (ps) | -84.176 / -11,329.011 | -84.929 / -11,999.100 | -84.176 / -11,329.011 | -84.126 / -11,298.698 | No worse: met, better |
| Hold WNS, slow / fast (ps) | 27.406 / 19.651 | 27.031 / 19.634 | 27.406 / 19.651 | 27.406 / 19.651 | No worse: met, equal |
| Fast setup WNS (ps) | 352.362 | 352.043 | 352.362 | 352.390 | No worse: met, better |
| Shorts, opens (routing, LVS) | pass | pass | pass | pass | None: met |
| DRC, placement, equiv | pass | pass | pass | pass, and no new deck marker in the 11 windows of its shapes | No new marker: met |
| Tool time and memory | | 94 s | | 11 min 3 s, 14,124 MB with its children (the tool 659.5 s) | 30 min, 16 GB: met |
| Whole job | | | | Replay identical, second replay refused, planted short traced in 228 s | Trace in 10 min: met |

The tool stopped after two rounds at both targets, with 32 straps, 20 pads and
175 vias (21 V6 cuts onto landing straps).

### pktbuf_v2 (ASAP7)

pktbuf after the netlist drop that gives every port a fourth queue, in
pktbuf's own floorplan. Its first start missed the window (-98.432 ps, 11.2%
of 880 ps), so the period was brought back once to 910 ps
(`runs/pktbuf/v2.md`). It was frozen at `61232bf`
(`blocks/pktbuf_v2/MANIFEST.sha256`, checked in CI) and signed off with every
check (25 pass, `slack` and `frozen` open) before the tool first ran on it.

| Figure | Start | Owner's script | Unedited rerun | gridpatch (`e062142`) | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 17.544 (2.506%) | 15.962 (-9.0%) | 17.544 | 13.671 (-22.1%) | At most 14.035 and 15.962: met |
| Worst VSS drop (mV) | 15.837 (2.262%) | 14.333 (-9.5%) | 15.837 | 11.816 (-25.4%) | At most 12.670 and 14.333: met |
| Slow setup WNS / TNS (ps) | -71.559 / -12,491.408 | -71.778 / -12,994.804 | -71.559 / -12,491.408 | -71.559 / -12,473.815 | No worse: met, TNS better |
| Hold WNS, slow / fast (ps) | 26.914 / 19.396 | 26.751 / 19.407 | 26.914 / 19.396 | 26.914 / 19.396 | No worse: met, equal |
| Fast setup WNS (ps) | 308.073 | 307.719 | 308.073 | 308.076 | No worse: met, better |
| Shorts, opens (routing, LVS) | pass | pass | pass | pass | None: met |
| DRC, placement, equiv | pass | pass | pass | pass, and no new deck marker in the 13 windows of its shapes | No new marker: met |
| Tool time and memory | | | | 24 min 54 s beside another block and CI, 12,166 MB with its children (the tool 1,491.8 s) | 30 min, 16 GB: met |
| Whole job | | | | Replay of 1,171 shapes identical, second replay and the first netlist's list refused, planted short traced in 249 s | Trace in 10 min: met |

The tool kept 10 of 14 batches in 6 rounds, with 78 straps, 317 pads and 776
vias (29 V6 cuts onto landing straps). The first run (`3b48dec`) and the
second (`0082009`) had cut VSS by only 1.0% and 8.1%, which led to review
rows M1 to M7 (`runs/release.md`).

### hdrparse (IHP SG13G2)

One clock at 7.8 ns, two 256 x 64 SRAMs, 20,563 cells from synthesis. The
start (trial 5 of `runs/hdrparse/trials.md`) was frozen in `06a8bd6` and
passes 26 signoff checks, `slack` and `frozen` open. The drop counts every
supply pin, SRAMs included (`stages/drop.tcl` with `DROP_MACROS=1`). Timing is from the block judge as corrected at `144dfc4`,
which equals sign-off (`runs/judge.md`).

| Figure | Start | Owner's script | Unedited rerun | gridpatch (`e062142`) | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 1.946 (0.162%) | 1.697 (-12.8%) | 1.946 | 1.613 (-17.1%) | At most 1.557: not met, a listed miss. At most 1.697: met |
| Worst VSS drop (mV) | 1.912 (0.159%) | 1.724 (-9.8%) | 1.912 | 1.527 (-20.1%) | At most 1.530 and 1.724: met |
| Slow setup WNS / TNS (ps) | -609.240 / -3,029.641 | -612.112 / -3,046.539 | -609.240 / -3,029.641 | -609.240 / -3,029.641 | No worse: met, equal |
| Hold WNS, slow / fast (ps) | 53.657 / 10.504 | 54.232 / 10.692 | 53.657 / 10.504 | 53.657 / 10.504 | No worse: met, equal |
| Fast setup WNS (ps) | 3,558.432 | 3,557.803 | 3,558.432 | 3,558.433 | No worse: met, better |
| Current density violations | 0 | 0 | 0 | 0 | No more: met |
| Shorts, opens (routing, LVS) | pass | pass | pass | pass | None: met |
| DRC, placement, equiv, antenna, frozen | pass (`frozen` open) | pass | pass, `frozen` refused (the start's own database) | pass, and no new marker from the kit's full rule set on the whole die | No new marker: met |
| Tool time and memory | | 20 s | | 17 min 8 s, 5,607 MB with its children (the tool 1,026.1 s) | 30 min, 16 GB: met |
| Whole job | | | | Replay identical, second replay refused, planted shorts traced in 79 s (rails) and 68 s (rail and signal) | Trace in 10 min: met |

The third run wrote the second run's change list byte for byte (`d128b90f...`,
5 straps, 82 pads and 652 vias), since IHP lists no spanning cut. It kept 12
of 25 batches in 12 rounds, 6 of which failed.

### macarray (IHP SG13G2)

A 6 by 6 int8 systolic matrix engine with two 1024 x 16 SRAMs in the middle of
the core, one clock at 7.55 ns, 31,772 cells from synthesis, frozen at
`e31df63` and signed off with every check before the tool first ran on it
(`runs/macarray/start.md`). The drop counts every supply pin, SRAMs included.
The tool's column is its first run on the block, with the tool of the freeze
commit, recorded as it came and judged by sign-off like every other stage.
`make macarray-judged` gives verdict PASS with 10 listed misses, the four drop
bars among them.

| Figure | Start | Owner's script | Unedited rerun | gridpatch, first run (`e31df63`) | Bar |
|---|---|---|---|---|---|
| Worst VDD drop (mV) | 3.808 (0.317%) | 3.251 (-14.6%) | 3.808 | 3.256 (-14.5%) | At most 3.046 and 3.251: missed |
| Worst VSS drop (mV) | 2.875 (0.240%) | 2.202 (-23.4%) | 2.875 | 2.315 (-19.5%) | At most 2.300 and 2.202: missed |
| Slow setup WNS / TNS (ps) | -482.413 / -12,745.835 | -482.732 / -12,753.443 | -482.413 / -12,745.835 | -482.413 / -12,745.530 | No worse: met, TNS better |
| Hold WNS, slow / fast (ps) | 82.934 / 31.443 | 82.751 / 31.366 | 82.934 / 31.443 | 82.934 / 31.443 | No worse: met, equal |
| Current density violations | 0 | 0 | 0 | 0 | No more: met |
| Checks | 25 of 26 on every check, `structure` passing on its own run, `slack` and `frozen` open | 16 pass, `slack` open | 15 pass, `frozen` refused | 16 pass with DRC, routing, LVS, equiv and frozen, `slack` open, and no new marker from the kit's full rule set on the whole die | No short, open or new marker: met |
| Tool time and memory | | 54 s | | 21 min 50 s, 3.7 GB in the tool's process | 30 min, 16 GB: met |
| Whole job | | | | Replay identical, second replay refused, planted shorts traced in 145 s (rails) and 131 s (rail and signal) | Trace in 10 min: met |

The first run misses both drop bars. Its gain came almost all from TopVia2
crossing upgrades, and later strap batches at the worst VDD hot spot, beside
the right macro's halo, gave no gain (`runs/macarray/start.md`, *first run*).

### Small pktbuf (CI)

One port, two SRAMs, 4,234 cells from synthesis, with the full block's SDC,
settings and owner's script, frozen in `fcc0809` (`runs/pktbuf/small.md`).
The start drops 7.668 and 7.725 mV, the owner's script 6.226 and 6.282 mV
(-18.8% and -18.7%). In local CI at `a6fdee4` the tool reached 7.632 and
7.606 mV (-0.5% and -1.5%) within 5 minutes of its 10-minute guard, with
setup and slow hold better, fast hold equal and DRC passing. Both drop bars
and the 1.2% VDD floor of `tests/small_cut_floor.tsv` are listed misses, and
the 0.9% VSS floor is met. Each rail's floor is a CI item of its own, and the
listed VDD item (`small_cut_floor_VDD`) admits only cuts from the 0.5% of now
up to the floor, so any further fall fails CI. Placement, equivalence and the whole job are not
run in CI. Earlier figures of this block, and of the reduced two-port
`pktbuf_mini`, are in `runs/history.md`.

## Known issues

The full entries are in `runs/history.md`, *Known issues in detail*, and the
files named below are in `runs/`.

| Issue | Figure and cause | Record |
|---|---|---|
| Memory measured on few runs | Sampled on few runs, last in release 2.0's third (14,124, 12,166 and 5,607 MB). The tool's process stays flat because a round's parasitics go into the corner's own set by name (`9de31fd`), which `tests/unit/parasitics_per_corner.test.tcl` now checks over three rounds. | `release.md` |
| VDD drop bar missed on hdrparse | Every attempt missed the 20% cut (1.557 mV), best 1.610 mV (-17.3%, run 4, `56f0d96`), so the tool is not tuned further here. The free tracks alone reach -23.9% at 1.910 ps of slow WNS, so the timing bar sets the limit. | `hdrparse/start.md` |
| Small block's drop bars missed | The worst cells are `clk_line` buffers on port paths near the worst slacks, where protection refuses every candidate, so the cut is 0.5% and 1.5% at `e062142`, under the 1.2% VDD floor. The method case's `metal_was_added` and three tests that need a passed round fail likewise and are listed. | `release.md` |
| Estimate screen blind to clock gains | It charges no clock net, so it misses the setup that load on a capture clock gives back, and each strap set that fails costs a judged round (about 90 s on pktbuf). | `pktbuf/full.md` |
| Tests of removed procedures and former rules | Ported to the current tool. The three tests of a round that names no strap read a run whose naming names nothing, and none asserts that a named round keeps its other batches. | |
| Naming from paths | The share of a port budget's move cannot separate two registers almost equally far from the mean (hdrparse run 7), and a strap beside a protected wire on another layer can fail a round before the naming bars it. | `hdrparse/trace.md` |
| Same change list on an idle and a loaded machine | Met at `0374622` (pktbuf, hdrparse), `0082009` and `e062142` (pktbuf, pktbuf_v2). hdrparse was not run again at `0082009`, nor pktbuf_v2 at low load at `e062142`. | `pktbuf/full.md`, `release.md` |
| pktbuf_v2's tool time | About 25 of the 30 minutes at release 2.0 (1,491.8 s). With the faster final checks and rounds of `3f60445` it took 1,036 to 1,213 s at load averages of 10 to 20, the same change list, but the trial of the new reserve (`eb45f74`, before that speed-up) took 1,884 s beside four sign-off runs, past the bar. The combined tool has not run on this block yet. | `speed.md`, `track_usage.md` |
| Tool changes not judged on the full blocks | The reserve of `eb45f74` changes the lists of pktbuf, pktbuf_v2 and hdrparse, and only trial runs have measured them, by the tool's own solve. pktbuf_v2's VDD ends 0.4% inside its bar there (13.973 mV against 14.035 mV), so sign-off may find it over. Release 3.0 (`make -k release` on all four blocks) has not been run. | `track_usage.md` |
| One reserve window over on pktbuf_v2 | The measurement steps its windows by the database's gcell (0.57 um) from the gcell grid, the tool by the kit's 0.54 um from the strap's end, so one measured window keeps 16 of 71 free tracks against 17.75. Vias are not judged against the reserve at all. | `track_usage.md` |
| Upgrade tests listed | Six tests of the `ihp_upgrade` case fail from `eb45f74`: the reserve refuses 9 of 276 candidates there, the batch that replaces them loads the clock net, the round is taken back and the case's two batches end the run with no upgrade kept. | `tests/known_failures.tsv` |
| Router's checker in more pieces | From `3f60445` the checker of the final checks splits its boxes over up to four processes and reports 52 to 53 markers on pktbuf_v2 where two pieces reported 59, at the start and after the edits alike. Which markers the piece edges hide was not traced. | `speed.md` |
| macarray's first run misses both drop bars | Sign-off reads 3.256 mV on VDD and 2.315 mV on VSS against bars of 3.046 and 2.202 mV, a 14.5% and 19.5% cut. The hot-spot record points to the TopVia2 crossings and the rows cut short beside the macros, where strap batches gave no gain and the worst VDD hot spot ran out of candidates. No fix has been tried. | `macarray/start.md` |
| macarray's utilization | The core was sized for 12% of growth over synthesis, and the tree, repair and the delay cells at the SRAM inputs added 25%, so the start is at 71.1% against the 65% planned. | `macarray/start.md` |
| Timing ECO after the tool not run | The owner's post-route timing repair on pktbuf_v2 and macarray, start and tool result, its comparison and its repeat run have not landed, so the track reserve is not yet shown to serve an ECO. | |
| CI time under load | The local CI took 25 min 7 s at `e31df63` beside four sign-off runs of a full block and 21 min 44 s at `2e38f48` beside a full-die DRC and an ECO route, over the 20 minutes aimed at; at `10e4fcd`, beside one tool run, it took 17 min 41 s. | |
| Wall-clock unit test under load | `unit:budget_run_ends_within_limit_and_a_minute` took 186 s at `a6fdee4`, as the guard was asked only between rounds and every undo renumbered every shape. From `10e4fcd` the run stops after 122 s, but the test still reads the wall clock. | `release.md` |
| Four-queue start rebuilt in parts | Its detailed route was killed for memory (18.4 GB) in the release run and run again by hand, and the start equals the build at `b053dcd`. | `release.md` |
| Parting clock nets left to the naming | The clock net where launch and capture part is not protected, since that kept every gaining candidate off pktbuf's worst VSS cell (-11.8%). | Specification, *Protected paths* |
| IHP port window | The IHP kit holds a block with macros to sign-off's 3% or 500 ps. A block without macros would need 2% or 300 ps. | |
| pktbuf block judge reads the netlist | In the netlist the SDC cannot tell SRAMs from registers, but pktbuf's SDC takes the mean only for `clk_line` and `clk_reg`, which clock no SRAM, so the judge equals sign-off. | `judge.md` |
| Candidate forms on ASAP7 | The 0.544 um M7 landing strap cannot be widened, nor a stock V6 crossing upgraded, and both rails compete for the M6 tracks at a feed row, so pktbuf_v2's VDD stops at -22.1% (-26.2% in the second run). | `release.md` |
| Reduced block far from its bars | Last run before the bound by work (`82bd386`, -4.2% and -6.0%). | |
| Timing margin on IHP unconfirmed | `timing_margin_ps` is 10 ps until hdrparse's extraction confirms one. | Specification, *Timing margin* |
| Electromigration widening | A batch over a current limit is removed, since widening or adding cuts is not built. | Review row R21 |
| Estimate under dense signal wiring | Wires up to four layers away are charged unless a supply shape lies between, but full signal tracks above a wire shield it in OpenRCX too, so the estimate overcharges there. | `rcx_reach.md` |
| Deck markers on V2 to V5 | Tool stacks add markers under V2.M3.AUX.2 to V5.M6.AUX.2, which the stock grid breaks too and signoff does not judge. The third run adds 6, 0, 12 and 96 on pktbuf and 157, 0, 314 and 271 on pktbuf_v2, reported apart. | `drc_windows.md` |
| Block size | The full block has 57,366 cells after routing against the planned 45,000. | `pktbuf/full.md` |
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
