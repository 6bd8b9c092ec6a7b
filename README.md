# gridpatch

gridpatch reinforces the power grid of a detail-routed block. It runs inside
OpenROAD, adds power straps and vias in free tracks where the static IR drop is
worst, judges every shape against its neighbours before it commits it, and
writes a replayable change list, a record of the hot spots it left alone and a
connectivity report of both rails with a short tracer.

    bin/gridpatch run -db start.odb -views views.tcl -kit kits/asap7.tcl \
        -drop_map "VDD ir/VDD.voltage.csv VSS ir/VSS.voltage.csv" \
        -power power/instances.tsv -sources feeds.toml -reference 2_floorplan.odb \
        -target "VDD 5.77 VSS 5.85" -out run/

| Document | Contents |
|---|---|
| `doc/specification.rst` | The tool, its method and rules, the bars and how each is measured, the derived sizes |
| `doc/formats.rst` | Commands, kit file, shape records, change list, reports |
| `doc/user_guide.rst` | Running the tool on a routed block and reading its outputs |
| `doc/design_review.rst` | Failing cases found in the plan, their fixes and what covers them |
| `doc/pktbuf.rst` | The first test block, a shared-memory packet buffer on ASAP7 |

## Repository

| Path | Contents |
|---|---|
| `tcl/gridpatch/` | The package (`package require gridpatch`) |
| `bin/gridpatch` | Shell wrapper around OpenROAD |
| `kits/` | Kit files for ASAP7 and IHP SG13G2 |
| `blocks/pktbuf/` | RTL, bench, flow settings, owner's strap script and freeze manifest of the test block |
| `signoff/` | Sign-off configurations of each block and stage, feed points |
| `stages/` | Judging of a stage (signoff, worst standard-cell drop, TNS) and the tool stage |
| `tests/` | Unit suite, its case builders, planted faults, CI driver |
| `runs/` | Figures and a short record of each run that decided something |

## Testing

The test command is `make test` (`.ci/run` installs the Debian packages it
needs and calls it). It runs the freeze check of pktbuf, the unit suite, the
small pktbuf (`pktbuf_small`) from RTL through the stock flow, the owner's
script, the tool and signoff, and the planted faults. Each item prints PASS or
FAIL and the last line is `N passed, N failed`. The command fails when a
failure is not listed in `tests/known_failures.tsv`, which gives each listed
one its reason.

The unit suite and its planted faults run beside the small block's flow, and a
unit fault stops its suite at the first test that it breaks. The SDC fault runs
beside the small block's judges, and the tool gets 5 minutes on the block
(`CI_TOOL_MINUTES`). Full-size runs are outside CI:
`make pktbuf-start` builds the frozen start, `make pktbuf-baseline` the owner's
script on it, `make pktbuf-rerun` the unedited rerun, `make pktbuf-tool` the
tool's result and `make pktbuf-judged` builds and judges every stage. The flow
stages and the tool stage run again only when the content of their inputs changes.

## Status

The first release is not met. On the full-size pktbuf the tool runs end to
end with no short or open and timing unchanged, but it cuts the worst drop by
0.1% on VDD and not at all on VSS, where the bar asks for 20% and the owner's
script takes 16.8% and 6.8%. Its first run kept three straps in 28 minutes; the
two later runs made more batches (VSS down 10.3% before the final checks), but
the final timing repair took every strap out again, and the latest ran 33
minutes against the limit of 30. The start is frozen and signed off, with its
baseline and an unedited rerun. Figures below name the commit and the run they
came from.

### Full-size pktbuf

Four ports, three queues a port, 12 SRAMs, core clock 880 ps, 57,366 cells
after routing (taps and fill left out), 63% of the core with taps and SRAMs.
The start was built from the settings of `7269e47` and frozen in `184436b`
(`blocks/pktbuf/MANIFEST.sha256`, checked in CI). The gridpatch column is the
tool's first run, at `184436b`; runs at `f44af6c` and `1ab952e` kept no metal
and are described in `runs/pktbuf/full.md`.
Each figure is from signoff's run of that stage (`make
build/pktbuf/judged/STAGE.done`), with TNS from `blocks/pktbuf/flow/timing.tcl`
on signoff's SPEF. The record is `runs/pktbuf/full.md`, the placement picture
`runs/pktbuf/start.png`.

| Figure | Start | Owner's script | Unedited rerun | gridpatch |
|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV (2.470%) | 14.392 mV (-16.8%) | 17.293 mV | 17.272 mV (-0.1%) |
| Worst VSS drop, standard cells | 17.946 mV (2.564%) | 16.734 mV (-6.8%) | 17.946 mV | 17.947 mV (0.0%) |
| Slow setup WNS | -84.176 ps (-9.6%) | -84.929 ps | -84.176 ps | -84.176 ps |
| Slow setup TNS | -11,329.0 ps | -11,999.1 ps | -11,329.0 ps | -11,329.0 ps |
| Hold WNS (fast) | +19.651 ps | +19.634 ps | +19.651 ps | +19.651 ps |
| Routing and LVS | pass | pass | pass | pass |
| DRC (42 of 210 windows) | pass | pass | not run | pass |
| Shapes added | | 131 straps, 7,288 vias | none | 3 straps, 25 vias, 12 pads |
| Run time | flow about 2 h 15 min | 94 s | | 28 min 22 s, 8.3 GB |

### Reduced pktbuf (CI)

Two ports, two SRAMs, core clock 880 ps, 7,549 cells from synthesis and
10,083 counted standard-cell pins, same kit and settings as the full block.
CI gives the tool 10 minutes there; the 30-minute run was made by hand with
`make pktbuf-mini-tool TOOL_MINUTES=30` at `e4667e5` and judged the same way.
The CI column is from the local run of `.ci/run` at `d832705` (folders
`build/pktbuf_mini/judged` and `build/signoff/pktbuf_mini-*` of that clone).
In the later local run at `05b579e` the 10-minute run kept no metal: the
router's checker took 250 s, the first extraction then found the slow
corner's worst setup slack 0.035 ps lower, and since another extraction would
have passed the limit, the repair took out all 64 straps.

| Figure | Start | Owner's script | gridpatch, 10 min (CI) | gridpatch, 30 min |
|---|---|---|---|---|
| Worst VDD drop, standard cells | 8.902 mV (1.272%) | 7.324 mV (-17.7%) | 8.487 mV (-4.7%) | 7.844 mV (-11.9%) |
| Worst VSS drop, standard cells | 9.386 mV (1.341%) | 7.666 mV (-18.3%) | 8.924 mV (-4.9%) | 7.902 mV (-15.8%) |
| Slow setup WNS / TNS | +32.4 ps / 0 | +31.9 ps / 0 | +32.4 ps / 0 | +32.4 ps / 0 |
| Hold WNS, slow / fast | +26.1 / +11.1 ps | +26.1 / +11.1 ps | +26.3 / +11.1 ps | +26.9 / +11.3 ps |
| Shapes added | | 29 straps, 2,964 vias | 19 straps, 115 vias, 38 pads | 120 straps, 1,023 vias, 438 pads |
| Tool run | | 18 s | 625 s | 1,916 s, 1.9 GB |

Both local CI runs gave 192 passed, 7 failed, every failure listed in
`tests/known_failures.tsv`, and caught all four planted faults.

### Bars

| Bar | Full block | Reduced block |
|---|---|---|
| Drop at most 80% of the start on both rails | Not met: VDD -0.1%, VSS 0.0% | Not met: -11.9% and -15.8% in 30 minutes, -4.7% and -4.9% in CI's 10 at `d832705`, none at `05b579e` |
| Drop no worse than the owner's script | Not met: 17.272 against 14.392 mV, 17.947 against 16.734 mV | Not met: 7.844 against 7.324 mV, 7.902 against 7.666 mV |
| No short or open (signoff routing and LVS) | Met | Met: signoff routing and LVS pass |
| Timing no worse than the start beyond the rerun's noise (zero) | Met: WNS, TNS and hold equal the start's | Met: WNS and TNS equal the start's, hold better |
| Placement, DRC and equivalence | Met | not run in CI |
| Tool run within 30 minutes and 16 GB | Met at `184436b` (28 min 22 s, 8.3 GB); not met at `1ab952e` (33 min 13 s, 9.8 GB) | 32 minutes for a 30-minute limit: the final steps ran past it |

## Known issues

| Item | Reason |
|---|---|
| Drop bar missed on the full block | Both rails' worst cells surround the clock leaf buffer `clkbuf_leaf_1_clk_core` in the channel between two SRAM columns. The tool never loads a clock net and never lets a failing endpoint lose slack, and every strap near the buffer does one or the other. The one strap that cut VSS by 10.3% was taken out because the extraction timed TNS 0.275 ps worse. Of the 30 minutes, 430 s were left for batches at 112 s a solve, and 9 hot spots were left at the time limit (`runs/pktbuf/full.md`). With one analysis a solve (68 s) the later runs made six to eight batches, and the final repair then took out every strap: the capacitance estimate does not name the straps behind the last 0.07 ps of TNS, so they are found only by removing everything near the worsened paths. |
| Run time over the limit on the full block | At `1ab952e` the final repair stops once another extraction would pass 30 minutes, but the end connectivity check (211 s) and the rails' solves after it are not counted, and the run took 33 min 13 s. |
| Drop bar missed on the reduced block | Over half of the worst drop is taken along the M7 landing straps between the rows of feed points (`runs/pktbuf/attribution.md`). Straps that double them cut the worst drop by 12 to 16% in 30 minutes, and the hot spots spread over most of the block, so most batches after the first few gain under 1%. Batches near the feed rows are also refused when they lift a pin that met the target above what is left of the hot spot. |
| Unit test `feed_scan_offers_no_strap_beyond_a_window` | The test holds feed-scan straps within one reserve window of the hot spot across the track, where the specification bounds the feed layer's tracks by the nearest landing strap and puts the one-window limit along the track. Listed in `tests/known_failures.tsv`. |
| Two V6 rule tests | Their premise, a square V6 cut on a 0.288 um M7 strap, is illegal under the deck's V6.M7.AUX.2, which the rules enforce (`unit:v6_cut_*`). |
| Time-limited results | The batch phase stops at a wall-clock limit, so a run on a loaded machine makes fewer batches and can end with a different result. CI gives the reduced block 10 minutes instead of 30. The final steps are budgeted from the start's solve and extraction times and overran the limit by 2 minutes on the reduced block. |
| Electromigration widening | A batch over a current limit is removed; widening the strap or adding cuts first is not built. ASAP7 has no current limits, so pktbuf is not touched. |
| Deck markers on V2 to V5 | Tool via stacks add markers under the platform deck's V2.M3.AUX.2, V3.M4.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, which the stock grid's own vias and the owner's script also break and which signoff does not judge. |
| Block size | The full block has 57,366 cells after routing against the planned 45,000, and the reduced one 7,549 from synthesis against a few thousand. |
| Attribution on six layers | The layer shares of the full start's drop were taken for M1, M2, M5, M6, M7 and V6 only (`runs/pktbuf/attribution.md`). |
| Signoff checks not run on the frozen start | `bench`, `coverage` and `mutants` were run on pktbuf's RTL and bench before the period was settled and not again; `gatesim` was not run. `antenna`, `levels`, `goals`, `lock` and `rebuilt` have nothing to judge here (N/A), and `frozen` is open on the start, which is its own reference (`signoff/pending`). |
| DRC sampling | Signoff's `drc` runs the deck on 42 of the full block's 210 windows; the whole-die run was made on the reduced block only. |
| CI time | The local run of `.ci/run` at `05b579e` took 38 minutes on an idle machine against the aim of 20 (43 at `d832705` on a shared one). The reduced block's flow takes 21 to 25 minutes (12 in detailed routing), its tool 10 and its three judges about 10; the unit suite and the planted faults run beside it. |
| Final checks on a short limit | The batch phase budgets the router's checker as one extraction, but on the reduced block it took 250 s against 22 s, so with CI's 10 minutes the repair's time guard took every strap out. |
| IHP SG13G2 block | Not started. |
