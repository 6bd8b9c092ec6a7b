# Full-size results over the releases

The README gives release 2.0's figures for each block. This record keeps the comparisons that led there: each
block's figures beside those of every earlier tool run, the bars as release 2.0 first judged them, the history
that the specification and user guide no longer tell, and the full entry of every known issue that the README
lists in short. The runs themselves are recorded in `runs/release.md` and in each block's records under `runs/`.

## How release 2.0 was reached

Release 2.0 is commit `e062142`, at which the release checkout made the tool stages of all three blocks. The commits after it change the allowed misses, tests and documents, and at `10e4fcd` the tool's undo and time guard, after which the tool wrote the release's three change lists byte for byte (`runs/release.md`, *undo and time guard*). On a newly set-up machine, a clean checkout with an empty build folder built and
judged all three full-size blocks: pktbuf, pktbuf after the four-queue netlist drop (`pktbuf_v2`) and hdrparse,
each start from RTL, the owner's script, the unedited rerun, the tool, every judge with `--record`, the whole job,
DRC where the tool drew and the block's verdict (`runs/release.md`, `make -k release`). The tool's first run on
pktbuf_v2 (at `3b48dec`) missed both VSS bars, so the tool was changed (review rows M1 to M5) and its stages were
made again on all three blocks from the same starts, owner's scripts and reruns (second run, `0082009`). That run
still missed both VSS bars. Solving its result node by node showed that no strap had ever been joined to a landing
strap by a via, so the tool was changed again (rows M6 and M7) and every tool stage was made a third time
(`runs/release.md`). Release 1.0 is `506ca1b`.

- **pktbuf** meets every bar. The tool cut the worst drop by 26.2% on VDD and 26.5% on VSS, beating the owner's
  script, with slow WNS, TNS and fast setup better than the start's and hold equal, 14 sign-off checks passing
  and the whole job passing, in 11 min 3 s and 14,124 MB over all its processes. It stopped after two rounds with
  both rails at their targets.
- **pktbuf_v2** meets every bar. It was frozen and signed off with every check before the tool first ran on it.
  The third run cut VDD by 22.1% and VSS by 25.4% (11.816 mV against the bar's 12.670 mV and the owner's
  14.333 mV), where the first and second runs cut VSS by 1.0% and 8.1%. Timing is equal or better at every
  corner, 14 checks pass, the whole job passes, and the first netlist's change list is refused on the new start
  with the design untouched. The tool took 24 min 54 s beside another block and CI, and 12,166 MB at most over all
  its processes.
- **hdrparse** meets the 20% cut on VSS (-20.1%) and still misses it on VDD (-17.1%), as in every release. It
  beats the owner's script on both rails with timing and current density as at the start, 16 checks passing and
  the whole job passing. The third run wrote the second run's change list byte for byte.

From `0374622` a run is bounded by counts of the kit file (rounds, and candidates a hot spot), the wall clock is
only a guard whose breach fails the run, a round takes every hot spot of a rail that its solve can judge apart,
the paths near each corner's worst slacks are protected on the side that a load can hurt, a failed round names
straps from the paths that set each failing figure, side inputs included, and the estimate screens out straps
that would move a port budget's reference (specification, *Protected paths*, *Port budgets*, *Work bound*;
review rows P1 to P6). Release 1.0's time-bounded result depended on the machine's load (run 12 kept one round
and cut 6.8% and 1.7% beside other runs, `runs/pktbuf/full.md`). The tool process stays flat over its rounds
since a round's parasitics are read into the corner's own set (`9de31fd`).

CI runs the whole chain on a small one-port pktbuf, where CI fails below a cut of 1.2% on VDD and 0.9% on VSS.
At `e062142` the tool cuts it by 0.5% and 1.5%, so the VDD floor is missed and listed (known issues); at
`0082009` it cut 1.3% and 1.6%. The project's CI failed at `a6fdee4` on the three time-budget unit tests, which
`10e4fcd` mends (known issues). The local run of `.ci/run` at `10e4fcd` with an empty HOME, partly beside a
pktbuf_v2 tool run, took 17 min 41 s and gave 719 passed and 9 failed, every failure listed in
`tests/known_failures.tsv` and matching its pattern, and caught every planted fault. Figures below name the commit and the run they came from.

## pktbuf

Four ports, three queues a port, 12 SRAMs, core clock 880 ps, 57,366 cells
after routing (taps and fill left out), 63% of the core with taps and SRAMs.
The start was built from the settings of `7269e47` and frozen in `184436b`
(`blocks/pktbuf/MANIFEST.sha256`, checked in CI, which also holds the judges).
Each figure is from signoff's run of that stage (`make
build/pktbuf/judged/STAGE.done`, recorded in `runs/signoff.csv`), with TNS from
`blocks/pktbuf/flow/timing.tcl` on signoff's SPEF at 0.001 ps. The start,
owner's script and rerun were judged again at `f244ea1`, and rebuilt from a
clean checkout at `506ca1b` (`runs/release.md`), with the same figures.
The record is `runs/pktbuf/full.md`, the placement picture
`runs/pktbuf/start.png`.

| Figure | Start | Owner's script | Unedited rerun | Ceiling, no timing rules (`e9a686c`) | gridpatch, release 1.0 (`506ca1b`) and run 9 (`3df4230`) | gridpatch, run 13 (`0374622`, loaded) and release 2.0's first run | gridpatch, release 2.0's second run (`0082009`) | gridpatch, release 2.0's third run (`e062142`) |
|---|---|---|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV (2.470%) | 14.392 mV (-16.8%) | 17.293 mV | 12.465 mV (-27.9%) | 12.454 mV (-28.0%) | 12.461 mV (-27.9%) | 12.544 mV (-27.5%) | 12.763 mV (-26.2%) |
| Worst VSS drop, standard cells | 17.946 mV (2.564%) | 16.734 mV (-6.8%) | 17.946 mV | 13.374 mV (-25.5%) | 13.313 mV (-25.8%) | 13.221 mV (-26.3%) | 13.243 mV (-26.2%) | 13.193 mV (-26.5%) |
| Slow setup WNS | -84.176 ps (-9.6%) | -84.929 ps | -84.176 ps | -84.077 ps | -84.057 ps | -84.090 ps | -84.090 ps | -84.126 ps |
| Slow setup TNS | -11,329.011 ps | -11,999.100 ps | -11,329.011 ps | -11,288.980 ps | -11,308.312 ps | -11,278.169 ps | -11,293.825 ps | -11,298.698 ps |
| Hold WNS, slow / fast | 27.406 / 19.651 ps | 27.031 / 19.634 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.043 ps | 352.362 ps | 352.411 ps | 352.426 ps | 352.396 ps | 352.390 ps | 352.390 ps |
| Routing, LVS | pass | pass | pass | pass | pass | pass | pass | pass |
| DRC (42 of 210 windows), placement, equiv | pass | pass (DRC) | not run | pass | pass | pass | pass | pass |
| Shapes added | | 131 straps, 7,288 vias | none | 56 straps, 311 vias, 54 pads | 48 straps, 262 vias, 42 pads | 64 straps, 332 vias, 56 pads | 37 straps, 190 vias, 26 pads | 32 straps, 175 vias, 20 pads |
| Run time | flow 59 min on 10 cores (release run) | 94 s | | 15 min 21 s | release 15 min 52 s, 9.2 GB in its own process, 14.3 GB with its children; run 9 15 min 47 s | run 13 24 min 4 s at a load average of 23, 7.0 GB own process, 12.1 GB with its children; release 2.0 18 min 12 s, 12.1 GB | 12 min 27 s (the tool 730.5 s) beside two other blocks and CI, 15,246 MB with its children | 11 min 14 s (the tool 659.5 s) beside another block and CI, 14,124 MB with its children |

The start was signed off with every check at `f244ea1`: 25 pass, among them
`bench`, `coverage`, `mutants`, `gatesim`, `drc` and `equiv`, and `slack` and
`frozen` are open as designed (`runs/pktbuf/full.md`). Runs 1 to 6 (`184436b` to
`4b904dd`) kept at most 5 straps (-0.9% VDD) under the former rules, run 7 was
stopped because its estimate screen refused every strap near the worst cells,
and run 8 failed when a stopped run still wrote into its folder.

`make pktbuf-whole-job` on the release run's result replayed its change list
on a fresh copy of the start in 172 s with identical supply shapes, and
signoff gave the replayed layout the tool's figures to the last digit. A
second replay was refused. A hand-drawn VDD strap with a via onto VSS on the
start was found by the connectivity report, and the traced chain names that
via as a hand edit (check and trace 189 s of the 600 s budget; 280 s on run
9's whole job beside other runs). The hot-spot record holds 4
patched, 17 `at_target` and 7 `not_counted` (SRAM pins only).

Release 2.0's third run (`e062142`) also stopped after two rounds at both targets, with 21 of its vias onto the
landing straps. Its whole job replayed the 227 shapes with identical supply and the tool's sign-off figures,
refused a second replay and traced the planted short in 228 s, and the deck found no new marker in the 11 windows
that hold its shapes.

Release 2.0's second run (`0082009`) stopped after two rounds with both rails at their targets, so it drew less
metal than the first run for about the same drop. Its whole job replayed the 253 shapes with identical supply,
refused a second replay and traced the planted short in 227 s, and the deck found no new marker in the 11 windows
that hold its shapes (`runs/release.md`).

Run 11 (`af31d8d`, with the router's checker held within the memory limit)
wrote the same 352 shapes, with the same supply hash, in 21 min 34 s beside a
CI run, and took 14.3 GB at most with all its child processes.

## Small pktbuf

One port, two SRAMs, 16 cells of 4 words, core clock 880 ps, 4,234 cells from
synthesis, the same SDC, flow settings and owner's script as the full block.
It was frozen in `fcc0809` with its start and owner's figures before the tool
ran on it (`runs/pktbuf/small.md`, placement picture `runs/pktbuf/small.png`).

| Figure | Start | Owner's script | gridpatch, 4 min (local CI at `635194e`) | gridpatch, bounded by work (`0374622`) | gridpatch, local CI at `6d4361b` |
|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 7.668 mV (1.095%) | 6.226 mV (-18.8%) | 7.668 mV (0.0%) | 7.570 mV (-1.3%) | 7.566 mV (-1.3%) |
| Worst VSS drop, standard cells | 7.725 mV (1.104%) | 6.282 mV (-18.7%) | 7.725 mV (0.0%) | 7.652 mV (-0.9%) | 7.599 mV (-1.6%) |
| Slow setup WNS / TNS | +151.958 ps / 0 | +151.1 ps / 0 | +151.958 ps / 0 | +151.962 ps / 0 | +151.962 ps / 0 |
| Hold WNS, slow / fast | +21.412 / +15.385 ps | +21.9 / +15.4 ps | +21.412 / +15.385 ps | +21.412 / +15.385 ps | +21.413 / +15.385 ps |
| Routing, LVS, DRC | pass | pass | pass | pass | pass |
| Shapes added | | 28 straps, 3,442 vias | none | 24 straps, 169 vias, 78 pads | 32 straps, 313 vias, 154 pads |

The small block's worst cells are clock buffers of `clk_line`, whose nets lie
on the port paths near each corner's worst slack, so protection refuses every
candidate at the worst hot spot of each rail; the straps kept elsewhere cut
about 1% (listed misses). The fourth column is the tool stage of `0374622`
judged by signoff outside CI, which set CI's cut floor. At `3c8db20`, which also
left out every connection over an SRAM hotter than the hot spot, CI failed:
the VDD cut fell to 0.3%, below the floor, because the straps that reach over
an SRAM feed the worst cells beside it. That rule was withdrawn at `0082009`.

## Reduced pktbuf

Two ports, two SRAMs, core clock 880 ps, 7,549 cells from synthesis and
10,083 counted standard-cell pins. Its start was built again from an empty
folder at `82bd386` (the drop and timing figures equal the frozen ones), and
the tool's result of `make build/pktbuf_mini/judged/tool.done` at the same
commit was judged by signoff (power, ir, routing, lvs, timing, drc). The
timing judge equals sign-off on this start at every corner (`runs/judge.md`).

| Figure | Start | Owner's script | gridpatch, 30 min (`e4667e5`, former rules) | gridpatch, 30 min (`82bd386`) |
|---|---|---|---|---|
| Worst VDD drop, standard cells | 8.902 mV (1.272%) | 7.324 mV (-17.7%) | 7.844 mV (-11.9%) | 8.524 mV (-4.2%) |
| Worst VSS drop, standard cells | 9.386 mV (1.341%) | 7.666 mV (-18.3%) | 7.902 mV (-15.8%) | 8.826 mV (-6.0%) |
| Slow setup WNS / TNS | +32.358 ps / 0 | +31.863 ps / 0 | +32.4 ps / 0 | +32.442 ps / 0 |
| Hold WNS, slow / fast | +26.080 / +11.074 ps | +26.105 / +11.124 ps | +26.9 / +11.3 ps | +26.080 / +11.219 ps |
| Routing, LVS, DRC | pass | pass | pass | pass |
| Shapes added | | 29 straps, 2,964 vias | 120 straps, 1,023 vias, 438 pads | 16 straps, 239 vias, 108 pads |
| Tool run | | 18 s | 1,916 s, 1.9 GB | 1,705 s, 8.4 GB (its own process) |

Of 46 rounds only the first passed. The others lowered the fast corner's
positive worst setup slack (+438 ps at the output `tx_data[60]`) by 0.004 to 0.014 ps, as on
the small block.

## pktbuf_v2

The netlist drop gives every transmit port a fourth queue (`QUEUES` 4) and goes into pktbuf's own floorplan with
the same die, pins, SRAM placement, stock grid, feed points and flow settings. Its first start missed the window
(-98.432 ps, 11.2% of 880 ps), so it was brought back once by the period, to 910 ps (`runs/pktbuf/v2.md`). It
was frozen at `61232bf` (`blocks/pktbuf_v2/MANIFEST.sha256`, checked in CI), and in the release run its start was
signed off with every check (25 pass, among them `bench`, `coverage`, `mutants` and `gatesim`, with `slack` and
`frozen` open), and its owner's script and rerun judged, before the tool first ran on it. Figures are from release
2.0 (`runs/release.md`). The bar's cut is 14.035 mV on VDD and 12.670 mV on VSS.

| Figure | Start | Owner's script | Unedited rerun | gridpatch, first run (`3b48dec`) | gridpatch, second run (`0082009`) | gridpatch, third run (`e062142`) |
|---|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.544 mV (2.506%) | 15.962 mV (-9.0%) | 17.544 mV | 13.060 mV (-25.6%) | 12.949 mV (-26.2%) | 13.671 mV (-22.1%) |
| Worst VSS drop, standard cells | 15.837 mV (2.262%) | 14.333 mV (-9.5%) | 15.837 mV | 15.675 mV (-1.0%) | 14.560 mV (-8.1%) | 11.816 mV (-25.4%) |
| Slow setup WNS / TNS | -71.559 / -12,491.408 ps | -71.778 / -12,994.804 ps | -71.559 / -12,491.408 ps | -71.559 / -12,471.346 ps | -71.559 / -12,475.304 ps | -71.559 / -12,473.815 ps |
| Hold WNS, slow / fast | 26.914 / 19.396 ps | 26.751 / 19.407 ps | 26.914 / 19.396 ps | 26.914 / 19.396 ps | 26.914 / 19.396 ps | 26.914 / 19.396 ps |
| Fast setup WNS | 308.073 ps | 307.719 ps | 308.073 ps | 308.080 ps | 308.080 ps | 308.076 ps |
| Signoff checks | 25 pass with every check; 14 with the verdict's | 14 pass | 14 pass | 14 pass | 14 pass | 14 pass |
| Shapes added | | | none | 64 straps, 219 pads, 555 vias | 121 straps, 363 pads, 963 vias | 78 straps, 317 pads, 776 vias |
| Run time | flow from RTL in the release run, see `runs/release.md` | | | 20 min 44 s (the tool 1,225.5 s), 7.6 GB own process, 16,108 MB with its children | 25 min 14 s (the tool 1,501.5 s) beside two other blocks and CI, 12,109 MB with its children | 24 min 54 s (the tool 1,491.8 s) beside another block and CI, 12,166 MB with its children |

In the first run the worst VSS cells, clock leaf buffers of `clk_core` in the channel between the right SRAM
columns, lay 0.7 um right of the last VSS landing strap. The feed scan ran M6 straps from there to the die's edge
across the right SRAM column, whose supply pins stand at 16.4 mV, and the score read the empty tiles over the SRAM
as the coolest point of the rail, so four of the six batches there raised the hot spot. The tool was changed
(review rows M1 to M5: landing straps under the hot spot passed over, macros read at their own drop, straps that
end at their last connection, a raised batch judged apart from the others, the router's checker cut
to fit the memory limit, and a row scan that lands straps on the feed points) and run again on all three blocks.
In the second run one batch of 17 raised its hot spot, by 0.007 mV, and VSS fell 8.1%, which still missed both
VSS bars. The worst VSS cells then lay 3.8 um below a feed point, and half their drop lay in the last two
micrometres before it, where the stock V6 array and the landing strap carry the current of the whole channel. The
row strap drawn through the point had no via onto the landing strap, because the first legal V6 array there came
seventh of the fits and a stack tries three, and VDD's row straps left VSS too short a span at the point for the
feed scan's length rule. With both fixed (review rows M6 and M7) the third run put 29 V6 cuts onto landing straps,
VSS fell 25.4% and VDD 22.1%, and every bar is met. Its whole job replayed the 1,171 shapes with identical supply
and the tool's sign-off figures, refused a second replay and the first netlist's list, and traced the planted
short in 249 s, and the deck found no new marker in the 13 windows that hold its shapes (`runs/release.md`).

## hdrparse

One clock at 7.8 ns, two 256 x 64 SRAMs, 20,563 cells from synthesis. The start
(trial 5 of `runs/hdrparse/trials.md`, built again by `make hdrparse-start`) was
frozen in `06a8bd6` and passes 26 signoff checks with `slack` and `frozen` open
(`signoff/pending`). The drop counts every supply pin, SRAMs included
(`stages/drop.tcl` with `DROP_MACROS=1`). Figures are from `make
build/hdrparse/judged/STAGE.done` (`runs/hdrparse/start.md`; the release
run's in `runs/release.md`), with timing from `blocks/hdrparse/flow/timing.tcl`
at 0.001 ps. The release run rebuilt the start, owner's script and rerun from
a clean checkout with the same figures. The fast setup row is from that judge
as corrected at `144dfc4`, which reads the database as sign-off does and
equals sign-off's worst setup and hold at both corners on every stage judged
again (the start, owner's script, rerun, run 6 and the release run). The
former judge gave 0.023 ps more on the start and 0.029 ps more on the owner's
script; run 4's sign-off folder was not kept, so its figure is the former
judge's. Every other row is unchanged.

| Figure | Start | Owner's script | Unedited rerun | gridpatch, run 4 (`56f0d96`) | gridpatch, run 6 (`cef0a7e`) | gridpatch, release 1.0 (`506ca1b`) | gridpatch, run 7 (`0374622`, loaded) and release 2.0's first run | gridpatch, release 2.0's second run (`0082009`) | gridpatch, release 2.0's third run (`e062142`) |
|---|---|---|---|---|---|---|---|---|---|
| Worst VDD drop | 1.946 mV (0.162%) | 1.697 mV (-12.8%) | 1.946 mV | 1.610 mV (-17.3%) | 1.618 mV (-16.9%) | 1.615 mV (-17.0%) | 1.613 mV (-17.1%) | 1.613 mV (-17.1%) | 1.613 mV (-17.1%) |
| Worst VSS drop | 1.912 mV (0.159%) | 1.724 mV (-9.8%) | 1.912 mV | 1.504 mV (-21.3%) | 1.571 mV (-17.8%) | 1.553 mV (-18.8%) | 1.556 mV (-18.6%) | 1.527 mV (-20.1%) | 1.527 mV (-20.1%) |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -612.112 / -3,046.539 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS | 3,558.432 ps | 3,557.803 ps | 3,558.432 ps | 3,558.447 ps (former judge) | 3,558.433 ps | 3,558.433 ps | 3,558.433 ps | 3,558.433 ps | 3,558.433 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 54.232 / 10.692 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Routing and LVS | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| DRC, placement, frozen, antenna, electrical | pass (frozen open) | pass | pass; frozen refused (the same database as the start) | pass | pass | pass | pass, equiv too (release 2.0: equiv on every stage) | pass, equiv too; the kit's full rule set on the whole die: no new marker | pass, equiv too; the kit's full rule set on the whole die: no new marker |
| Shapes added | | 48 straps, 3,780 vias (500 stacks) | none | 904 vias, 119 pads | 1 strap, 460 vias, 59 pads | 2 straps, 504 vias, 64 pads | 7 straps, 603 vias, 75 pads | 5 straps, 652 vias, 82 pads | the second run's list byte for byte |
| Run time | flow about 11 min (15 min on 5 cores, release run) | 20 s | | 18 min 38 s, 7.1 GB | 26 min 57 s, 7.3 GB | 28 min 18 s, 10.9 GB in its own process, 13.3 GB with its children | run 7 19 min 31 s, 2.6 GB own process, 5.5 GB with its children; release 2.0 15 min 22 s | 18 min 46 s (the tool 1,117.9 s) beside two other blocks and CI, 5,658 MB with its children | 17 min 16 s (the tool 1,026.1 s) beside another block and CI, 5,607 MB with its children |

The release run made 64 batches in its 30 minutes and timed 32 rounds with
the judge, of which 20 failed; it kept 21 batches, all TopVia2 cuts with
TopMetal2 pads where the top straps of a rail cross, and two straps. It ran
longer than run 6 and used more memory (10.9 GB in its own process against
7.3 GB): every round's re-annotation of the tool's session leaked a set of
parasitics, which `9de31fd` stopped. Run 7 is described in
`runs/hdrparse/start.md` and its failed rounds in `runs/hdrparse/trace.md`.

Release 2.0's third run wrote the second run's change list byte for byte (`d128b90f...`): on IHP no cut layer
is listed under `spanning_cuts`, and the looser row-scan span changed no kept batch.

Release 2.0's second run timed 12 rounds with the judge, of which 6 failed, and kept 12 of its 25 batches. It
wrote the same change list at `3c8db20` and `0082009`, and its VSS drop is the first on this block to meet the
cut under the every-corner verdict.

Run 6 timed 20 rounds with the judge and 12 failed, mostly for the slow
corner's WNS at `flow_write$_DFF_PN0_/D` or the fast corner's positive worst
setup slack falling by 0.008 to 0.04 ps, and it stopped at its 30-minute limit.
Run 5 (`8bc1e63`) kept nothing: a batch left standing after a failed round made
the final check fail, which led to the rule that a failed round takes out every
batch. The current density judge was run again on every stage after its cuts
were grouped (R30), with 0 violations each.

## Bars at release 2.0

Every figure is from release 2.0's third run (`e062142`, `runs/release.md`) unless the cell names another run.
Each full-size block's verdict (`make B-judged`) compares them with the bars and the allowed misses of
`stages/known_misses.tsv`.

| Bar | pktbuf | pktbuf_v2 | hdrparse | Small pktbuf (local CI at `a6fdee4`) |
|---|---|---|---|---|
| Drop at most 80% of the start on both rails | Met: 12.763 mV (-26.2%) and 13.193 mV (-26.5%) | Met: 13.671 mV (-22.1%) and 11.816 mV (-25.4%); the second run missed VSS (-8.1%) | VSS met: 1.527 mV (-20.1%); VDD not met: 1.613 mV (-17.1%, as in release 1.0 and run 7) | Not met: -0.5% and -1.5% |
| Drop no worse than the owner's script | Met: 12.763 against 14.392 mV, 13.193 against 16.734 mV | Met: 13.671 against 15.962 mV, 11.816 against 14.333 mV | Met: 1.613 against 1.697 mV, 1.527 against 1.724 mV | Not met: 7.632 against 6.226 mV, 7.606 against 6.282 mV |
| No short or open (signoff routing and LVS) | Met | Met | Met | Met |
| Timing no worse than the start beyond the rerun's noise (zero) | Met: WNS, TNS and fast setup better, hold equal | Met: WNS and hold equal, TNS and fast setup better | Met: every figure equal or better | Met: setup and slow hold better, fast hold equal |
| Electromigration no worse than the start | ASAP7 has no current limits | ASAP7 has no current limits | Met: 0 violations, as at the start | ASAP7 has no current limits |
| Placement, DRC and equivalence | Met (DRC on signoff's 42 of 210 windows, and the deck on the 11 windows that hold the tool's shapes: no new marker) | Met: placement, DRC and equiv pass; the deck on the 13 windows that hold the tool's shapes: no new marker | Met: placement, DRC, equiv, antenna and frozen pass; the kit's full rule set on the whole die: no new marker | DRC met; placement and equivalence not run in CI |
| Replay, second replay refused, planted short traced in 10 minutes | Met: identical shapes and signoff figures, refused, 228 s | Met: identical shapes and signoff figures, refused, 249 s; the first netlist's list refused with the start unchanged | Met: identical, refused, 79 s (rails) and 68 s (rail and signal) | Not run in CI |
| Same change list on an idle and a loaded machine | Met: a repeat at a load average of 2 to 7 (beside hdrparse's DRC) wrote the release run's list byte for byte in 9 min 7 s and 14,122 MB, as did a trial beside the pktbuf_v2 trial and the unit tests | Met: a trial beside the pktbuf trial and the unit tests (23 min 23 s) and the release run wrote the same list | Met for run 7's tool; the third run wrote the list of `3c8db20` and `0082009` again, each time beside other blocks | Not run |
| Tool run within 30 minutes and 16 GB | Met: 11 min 3 s, 14,124 MB with all its child processes | Met: 24 min 54 s, 12,166 MB with all its child processes (the first run took 16,108 MB) | Met: 17 min 8 s, 5,607 MB with all its child processes | Met: under 5 minutes of a 10-minute guard |

## Moved from the specification and user guide

The specification and user guide give the rules and their derivations. The history that they told is kept here.

Spanning cuts (specification, *Method*, step 5). Before the rule that tries first the arrays whose cuts are as
wide as the wire above, no strap was ever joined to a landing strap, not even at its feed point (review row M6).
That held until `e062142`, so every figure before it was made without that connection (`runs/release.md`,
*Release 2.0, third tool run*).

Protected paths (specification, *Protected paths*). Most failed rounds of the first hdrparse runs lost a few
hundredths of a ps on the path that set a corner's worst figure, and halving batches until the time ran out found
nothing else to blame (`runs/hdrparse/trace.md`).

Work bound (specification, *Work bound*). A result cut short by the clock depends on the machine's load: on a clean
checkout of the first release, the full pktbuf beside two sign-off judges made four batches in two rounds before
its time budget stopped it, against seven batches in four rounds on an idle machine, and missed the cut on VSS.
Run 12 of `runs/pktbuf/full.md` records the release 1.0 tool on a loaded machine (one round, -6.8% and -1.7%).

After a netlist drop (user guide). The guide's example of an old change list refused on the four-queue block's
start was introduced as release 1.0's list for pktbuf. The refusal recorded in release 2.0's first tool run is of
pktbuf's list of that run (`runs/release.md`, *Release 2.0, first tool run*, *pktbuf_v2*).

## Known issues in detail

Each entry is the full text that the README's known issues held before they were cut to a sentence or two.

### Memory measured on few runs

The sum over the tool and its child processes was sampled every 2 s on run 11 (`af31d8d`, 14.3 GB at most), on both tool runs of release 1.0 (14.3 GB on pktbuf, 13.3 GB on hdrparse), on run 12 (16.3 GB on pktbuf with the release 1.0 tool under load), on runs 13 and 7 (`0374622`: 12.1 and 5.5 GB), on release 2.0's first run of pktbuf and pktbuf_v2 (12.1 GB and 16,108 MB) on its second run of all three blocks (15.2 GB, 12,110 MB and 5,784 MB) and on its third (14,124 MB, 12,166 MB and 5,607 MB). The first pktbuf_v2 run passed the tool's own 16,000 MB plan in the router's check, which now cuts its boxes to fit (M4). The second pktbuf run peaked in the same check, whose plan allowed both designs side by side within the limit; it came 0.8 GB below it, so the plan's quarter margin on the probe's rate is what holds it there. The tool's own process stays flat over its rounds because OpenSTA keeps every set of parasitics that `read_spef -corner` makes, and from `9de31fd` a round is read into the corner's own set by name. That relies on OpenSTA naming a corner's parasitics after the corner, which nothing checks.

### VDD drop bar missed on hdrparse

The 20% cut on VDD (bar 1.557 mV) has been missed by every attempt, and the tool is not tuned further on this block: the crossing upgrades (run 4, `56f0d96`, -17.3%), the every-corner judge (release 1.0, `506ca1b`, -17.0%), the bound by work with protected paths (run 7, `0374622`, -17.1%) and release 2.0's second run (`0e3ac2a`, -17.1%), which now meets the VSS cut (1.527 mV, -20.1%). All beat the owner's script. In run 7 the worst VDD hot spot had 367 candidates refused near protected paths and its 48 judged candidates ran out, and six of its twelve rounds failed on a flip of the fast corner's port-budget reference (`stats[82]` to `u_hash.key_q[127]`) that the screen did not predict and the naming could not put on a strap (`runs/hdrparse/trace.md`). The ceiling with every timing rule off reached -23.9% and -22.2% at a cost of 1.910 ps of slow WNS, so the timing bar at 0.001 ps, not the free tracks, sets the limit.

### Small block's drop bars missed

The small block's worst cells are clock buffers of `clk_line`, whose nets lie on the port paths near each corner's worst slack, so protection refuses every candidate at the worst hot spot of each rail (366 of 366 on VDD at `0374622`). The straps kept elsewhere cut 1.3% and 0.9% there, 1.3% and 1.6% at `6d4361b` and `0082009`, and 0.5% and 1.5% at `e062142`, so from `e062142` the CI floor of 1.2% on VDD is missed (VSS floor 0.9% met) and `small_cut_floor` is listed. At `e062142` the first round keeps a VDD batch at the clock-buffer hot spot that gains 0.009 mV, since its M6 strap now has a via onto a landing strap, and rounds 4 to 6 each lose both batches because slow setup at `tx_data[31]` falls by 0.02 to 0.07 ps through a few thousandths of a femtofarad on the register clock's leaf net or a net of that path. The floor is kept. The method case `metal_was_added` keeps nothing within its two rounds (`max_batches 4`): each round loses 0.008 to 0.016 ps of setup to a strap beside the protected path's wires, which the naming bars; it and three tests that need a passed round are listed.

### Estimate screen blind to clock gains

The estimate charges no clock net, since it would give every sink the same delay, so it cannot see the setup that a strap's load on a capture clock gives back. It therefore screens only the margin of endpoints that met it, and the slack figures are left to the judge, which costs a full round (about 90 s on the full block) for each strap set that fails.

### Tests of removed procedures and former rules

The tests of removed procedures and reversed rules were ported to the current tool with the results the specification gives (naming, verdict, clock clearance, final repair, the time budget, hold naming, hot-spot reasons, the V6 cut pitch and the feed scan's window), each named in its commit. The three rounds tests of a failed round that names no strap now read a run of the method case whose naming is replaced by one that names nothing, since on the case itself every failed round names a strap beside the protected path's wires. There they pass, and each was seen to fail on a tool that retries a removed batch at full size, keeps the batches of such a round or bars every strap instead of bisecting. That a named round keeps the rest of its batches is not asserted by any test.

### Naming from paths

A round that names nothing is bisected by halving its batches, and the log prints the traced paths from both judges to 0.001 ps. The share of a port budget's move is estimated from the drivers' resistance and the added capacitance, which cannot separate two registers that lie almost equally far from the mean (hdrparse run 7). The reach of the naming is wider than that of protection (specification, *Protected paths*), so a strap beside a protected wire on another layer is offered and can fail a round before the naming bars it.

### Same change list on an idle and a loaded machine

Met at `0374622`: pktbuf and hdrparse each wrote the same change list, hot-spot record and round verdicts beside two sign-off judges (load average 23) and on an idle machine (2.6 to 2.8). The idle pktbuf run peaked at 17.3 GB over all processes, above the budget, because the router's check ran both designs side by side on a low memory plan; at `89d6d59`, which plans a quarter more, the idle run peaked at 12.1 GB and wrote the same list again (run 15). The changed tool of `0082009` was run again on pktbuf and pktbuf_v2 after the release run, side by side at a load average of 1 to 4 against 9 to 16 in the release run, and wrote the release run's lists byte for byte (pktbuf in 13 min 10 s and 14,591 MB, pktbuf_v2 in 24 min 52 s and 12,106 MB). hdrparse was not run again at `0082009`. At `e062142` the trials of pktbuf and pktbuf_v2, side by side with the unit tests, and the release run, beside another block and CI, wrote the same lists. A repeat of pktbuf at `e062142` at a load average of 2 to 7 wrote its list byte for byte again; pktbuf_v2 was not repeated at low load at `e062142`.

### pktbuf_v2's tool time

The tool takes about 25 minutes on pktbuf_v2 of the 30-minute bar (1,491.8 s in the third release run beside another block and CI, 1,399.8 s in its trial, 1,501.5 s in the second run), where the first run took 20 min 44 s: its six rounds take about 1,050 s, and the router's check around the edits, in two pieces checked in turn, about 230 s. A loaded machine could take it past the bar, where the run fails plainly.

### Wall-clock unit test under load

`unit:budget_run_ends_within_limit_and_a_minute` gives a whole run on the method case two minutes and allows three. At `a6fdee4` it took 186 s in one local CI run, and the project's CI failed all three budget tests. The run asked its guard only between rounds, and each undo renumbered every live shape, so the case's first hot spot took about 60 s. From `10e4fcd` an undo renumbers only the shapes after it and the guard is asked before each hot spot: the first hot spot takes 20 s, and the run stops at its guard after 122 s (136 s at a load average of 8), with pktbuf's and pktbuf_v2's change lists unchanged. The test still measures the wall clock, so a machine several times slower than this one could fail it.

### Four-queue start rebuilt in parts

In the release run the four-queue start's detailed route was killed for memory (18.4 GB, while two other blocks ran beside it) and was run again by hand from its global route result with the flow's own steps (`do-5_2_route do-5_3_fillcell do-5_route`), after which `make pktbuf-v2-start` finished the start. The start's figures equal those of the earlier build at `b053dcd` to the last digit. The first judges of the start and the rerun, and the first sign-off with every check, lost a routing tile or the whole run to memory in the same way The start's judge and its sign-off with every check were run again before the tool ran, and the rerun's judge, which lost a tile again in the second try, a third time beside the tool, with the same figures and routing passing.

### Parting clock nets left to the naming

The clock net where a path's launch and capture part is not protected, though a load on it moves the two ends by different amounts: protecting it kept every gaining candidate off pktbuf's worst VSS cell (VSS stopped at -11.8% in a development run). The crossing-scan unit case loses 0.001 ps this way before the naming bars the strap.

### IHP port window

The IHP kit gives sign-off's port-register window for a block with macros (3% or 500 ps), which hdrparse is. A block without macros is held to 2% or 300 ps by sign-off, so a kit file for it would need the tighter figure.

### pktbuf block judge reads the netlist

`blocks/pktbuf/flow/timing.tcl` times the netlist in sta, where the SDC helper cannot tell SRAMs from registers when it takes the register nearest the mean clock arrival. pktbuf's SDC takes that mean for `clk_line` and `clk_reg` only, which clock no SRAM, so the judge equals sign-off (`runs/judge.md`); hdrparse's judge had this fault and now reads the database (`144dfc4`).

### Candidate forms on ASAP7

Widening the landing strap is illegal on ASAP7 (the M7 width table ends at its 0.544 um, and M7 shapes must be rectangles). Until `e062142` no strap was joined to a landing strap at all (review row M6), so every figure before it was made without that connection. Both rails compete for the few M6 tracks at a row of feed points, whose landing straps lie 1.09 um apart: on pktbuf_v2 VDD's row straps take those tracks first and VDD stops at -22.1% where the second run reached -26.2%. Stock V6 crossings cannot be upgraded on ASAP7, since the tool only adds metal and a 0.544 um cut does not fit between the stock array's cuts.

### Reduced block far from its bars

The reduced block was last run before the bound by work (`82bd386`: one round kept, -4.2% and -6.0%; 45 of its 46 rounds lowered the fast corner's positive worst setup slack by 0.004 to 0.014 ps). It was not run again with the changed method; its tool process's growth to 8.4 GB over those rounds was the parasitics leak fixed in `9de31fd` (20 rounds: 4,593 MB before, 1,694 MB after, the same change list).

### Timing margin on IHP unconfirmed

The specification sets IHP's `timing_margin_ps` at 10 ps until this block's extraction confirms a figure.

### Electromigration widening

A batch over a current limit is removed; widening the strap or adding cuts first is not built. ASAP7 has no current limits, so pktbuf is not touched.

### Estimate under dense signal wiring

The estimate charges a wire up to four layers from a strap unless a supply shape lies between. Full signal tracks right above the wire shield it in OpenRCX too, which the estimate does not model, so it overcharges there (`runs/rcx_reach.md`). It now decides only the margin screen.

### Deck markers on V2 to V5

Tool via stacks add markers under the platform deck's V2.M3.AUX.2, V3.M4.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, which the stock grid's own vias and the owner's script also break and which signoff does not judge. On release 1.0's pktbuf result the tool's cuts add 228 such markers (V2.M3.AUX.2 1,117 to 1,135, V4.M5.AUX.2 3,844 to 3,880, V5.M6.AUX.2 1,193 to 1,367), every one on a cut of the change list; `stages/drc_windows.py` reports these four rules apart and does not judge them. Release 2.0's second run adds 10, 0, 20 and 132 of them on pktbuf and 175, 0, 414 and 402 on pktbuf_v2, and its third 6, 0, 12 and 96 on pktbuf and 157, 0, 314 and 271 on pktbuf_v2.

### Block size

The full block has 57,366 cells after routing against the planned 45,000. The reduced one has 7,549 from synthesis, and CI's small block 4,234 with one port.

### Attribution on six layers

The layer shares of the full start's drop were taken for M1, M2, M5, M6, M7 and V6 only (`runs/pktbuf/attribution.md`).

### DRC sampling

Signoff's `drc` runs the deck on 42 of the full pktbuf's 210 windows, which need not hold a tool shape. `stages/drc_windows.py` (`make pktbuf-drc`, `make pktbuf-v2-drc`, `make hdrparse-drc`) runs the kit's deck on the start and the tool's result wherever the tool drew and fails on any new marker (`runs/drc_windows.md`). In release 2.0's first run it passed on all three blocks (pktbuf on 13 windows of 20 um, pktbuf_v2 on 14, hdrparse on the whole die with the extra rules), in its second run on pktbuf's 11 windows and pktbuf_v2's 17, with no new marker on hdrparse's whole die, and in its third on pktbuf's 11 windows and pktbuf_v2's 13. The whole die of pktbuf was stopped after 16 minutes, a third of the way, in an earlier trial, so windows serve there.

### Small block without the drr run

The bench's drr run fills one queue from each receive port, so it needs two ports and is left out of `pktbuf_small`'s runs. Only the workload run serves CI, for power.

### Shared bench changed after the freeze

The small block's configuration went into the bench that `pktbuf` and `pktbuf_mini` share. Their preprocessed bench is unchanged, and their starts and the full block's owner's script and unedited rerun were judged again with the same figures (`runs/pktbuf/small.md`). The four-queue configuration (`V2`) went in later the same way: the preprocessed bench of pktbuf, pktbuf_mini and pktbuf_small is byte for byte unchanged, and pktbuf's manifest was written again for the file's new bytes, with `stream.sh`'s new line for pktbuf_v2.

### Solver tolerance of the upgrade case

The `ihp_upgrade` unit case's own drop map and the tool's solver differ by up to 5.6% on VSS, where the two agree to 0.00% on the real block, so the crossing-scan tests run at an 8% solver tolerance instead of the kit's 2%. The cause was not found.

### Crossing upgrades only on stock vias

The crossing scan upgrades stock vias that join two stock straps, within two reserve windows of the hot spot's worst point. A via that the tool added is never upgraded, nor a ring crossing (R28).

### Equivalent planted fault

Row 6 of `tests/faults/table.tsv` (a constant in `gridpatch::connect::check`) is equivalent, since the value is only read through `dict keys`; it stays listed and row 8 was drawn in its place.

### `frozen` refused on the hdrparse rerun

The unedited rerun's database is byte for byte the start's, so signoff's `frozen` check ends in an error ("frozen.start is the final layout itself") and the rerun's signoff verdict is FAIL. Every other check and figure of the rerun equals the start's. pktbuf's judges do not ask for `frozen`.

### hdrparse checks not run

The density rules, which need metal fill, and the antenna rules, which are off by default, were not run. The extra rules ran on the whole die of the start and the tool's result in release 2.0 with no new marker; signoff's `drc` on the judged stages runs the main rules. `equiv` passes on every stage of release 2.0.

### hdrparse counter stage

The bench measured a counted packet holding the counter stage for 6 cycles, 7 with a counter-table access, where the specification's rate section gives at most 6 of 8. The rate holds, and neither the RTL nor the sentence was changed.

### hdrparse bench on Verilator 5.046

The bench drives the ports from module code, because Verilator 5.046 did not settle the design after class methods wrote its inputs. A check of the bench's build for dropped assignments was run by hand, not in CI.
