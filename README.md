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
| `doc/hdrparse.rst` | The second test block, a packet header parser on IHP SG13G2 |

## Repository

| Path | Contents |
|---|---|
| `tcl/gridpatch/` | The package (`package require gridpatch`) |
| `bin/gridpatch` | Shell wrapper around OpenROAD |
| `kits/` | Kit files for ASAP7 and IHP SG13G2 |
| `blocks/pktbuf/`, `blocks/hdrparse/` | RTL, bench, flow settings, owner's strap script and freeze manifest of each test block |
| `signoff/` | Sign-off configurations of each block and stage, feed points |
| `stages/` | Judging of a stage (signoff, worst standard-cell drop, TNS) and the tool stage |
| `tests/` | Unit suite, its case builders, planted faults, CI driver |
| `runs/` | Figures and a short record of each run that decided something; `runs/signoff.csv` is written by `signoff run --record` |

## Testing

The test command is `make test` (`.ci/run` installs the Debian packages it
needs and calls it). It runs the freeze checks of both blocks (and a planted
change, removal and addition that the check must catch), the current density
judge on typed-in cases, the unit suite, the
small pktbuf (`pktbuf_small`) from RTL through the stock flow, the owner's
script, the tool and signoff, and the planted faults. Each item prints PASS or
FAIL and the last line is `N passed, N failed`. The command fails when a
failure is not listed in `tests/known_failures.tsv`, which gives each listed
one its reason.

The unit suite and its planted faults run beside the small block's flow, and a
unit fault stops its suite at the first test that it breaks. The SDC fault runs
beside the small block's judges, and the tool gets 4 minutes on the block
(`CI_TOOL_MINUTES`). Full-size runs are outside CI:
`make pktbuf-start` builds the frozen start, `make pktbuf-baseline` the owner's
script on it, `make pktbuf-rerun` the unedited rerun, `make pktbuf-tool` the
tool's result and `make pktbuf-judged` builds and judges every stage. The
`hdrparse-` targets do the same for the IHP block. The flow
stages and the tool stage run again only when the content of their inputs changes.

## Status

The first release is not met. On the full-size pktbuf the tool runs end to
end within its 30 minutes with no short or open and timing unchanged, but it
keeps little metal: the latest run (run 5) cut the worst drop by 0.9% on VDD
and not at all on VSS, where the bar asks for 20% and the owner's script takes
16.8% and 6.8%. Every strap near the worst cells either loads a clock net,
which the tool never loads, or costs a failing endpoint a fraction of a
picosecond of TNS. Since run 5 each round of straps is extracted and timed as
it is made, so what the final timing check used to take out afterwards is now
turned down before it is committed. CI runs the
whole chain on a small one-port pktbuf within its 20 minutes (18 min 29 s on
the CI runner for `ff51f8c`, 11 min 3 s on this machine for `9dced71`). The starts are frozen and
signed off, with their baselines and an unedited rerun of the full block.

The IHP SG13G2 block, hdrparse, is frozen and signed off with its owner's
script and rerun (`06a8bd6`, `runs/hdrparse/start.md`). There the tool adds
cuts beside the single TopVia2 cut where the top two straps of a rail cross,
with pads on signal-free layers only. Its run 4 (`56f0d96`) cut the worst drop
by 17.3% on VDD and 21.3% on VSS with every timing figure, LVS, DRC and current
density as at the start. That beats the owner's script on both rails and meets
the 20% cut on VSS, but not on VDD. Figures below name the commit and the run
they came from.

### Full-size pktbuf

Four ports, three queues a port, 12 SRAMs, core clock 880 ps, 57,366 cells
after routing (taps and fill left out), 63% of the core with taps and SRAMs.
The start was built from the settings of `7269e47` and frozen in `184436b`
(`blocks/pktbuf/MANIFEST.sha256`, checked in CI). The manifest was written
again in `fcc0809` when the shared bench gained the small block's
configuration. The start, the owner's script and the rerun were judged again
after that change and gave the same figures (`runs/pktbuf/small.md`).
Each figure is from signoff's run of that stage (`make
build/pktbuf/judged/STAGE.done`), with TNS from `blocks/pktbuf/flow/timing.tcl`
on signoff's SPEF. The record is `runs/pktbuf/full.md`, the placement picture
`runs/pktbuf/start.png`.

| Figure | Start | Owner's script | Unedited rerun | gridpatch, run 4 (`870bc62`) | gridpatch, run 5 (`77004fe`) |
|---|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV (2.470%) | 14.392 mV (-16.8%) | 17.293 mV | 17.293 mV (0.0%) | 17.144 mV (-0.9%) |
| Worst VSS drop, standard cells | 17.946 mV (2.564%) | 16.734 mV (-6.8%) | 17.946 mV | 17.946 mV (0.0%) | 17.939 mV (0.0%) |
| Slow setup WNS | -84.176 ps (-9.6%) | -84.929 ps | -84.176 ps | -84.176 ps | -84.176 ps |
| Slow setup TNS | -11,329.0 ps | -11,999.1 ps | -11,329.0 ps | -11,329.0 ps | -11,329.0 ps |
| Hold WNS (fast) | +19.651 ps | +19.634 ps | +19.651 ps | +19.651 ps | +19.651 ps |
| Routing and LVS | pass | pass | pass | pass | pass |
| DRC (42 of 210 windows) | pass | pass | not run | pass | pass |
| Shapes added | | 131 straps, 7,288 vias | none | none | 5 straps, 24 vias, 7 pads |
| Run time | flow about 2 h 15 min | 94 s | | 27 min 28 s, 9.6 GB | 17 min 58 s, 8.0 GB |

Run 4 made the same batches as run 3 (VSS down 10.3% with one strap), and its
final repair then took every strap out, since the last 0.07 ps of TNS came
with no net that the extraction named. Run 5 extracted each round beside its
solve and charged couplings four layers deep at batch time. Both of its rounds
passed their extraction, so the final checks made no extraction of their own,
and it stopped at 966 s because every hot spot above the target had run out
of candidates. Run 1 (`184436b`) kept 3 straps for -0.1% on VDD.

### Small pktbuf (CI)

One port, two SRAMs, 16 cells of 4 words, core clock 880 ps, 4,234 cells from
synthesis, the same SDC, flow settings and owner's script as the full block.
It was frozen in `fcc0809` with its start and owner's figures before the tool
ran on it (`runs/pktbuf/small.md`, placement picture `runs/pktbuf/small.png`).
The gridpatch column is from the local run of `.ci/run` at `bc033fa` (4-minute
limit, folders `build/pktbuf_small/judged` and `build/signoff/pktbuf_small-*`
of that clone).

| Figure | Start | Owner's script | gridpatch, 4 min (CI) |
|---|---|---|---|
| Worst VDD drop, standard cells | 7.668 mV (1.095%) | 6.226 mV (-18.8%) | 7.583 mV (-1.1%) |
| Worst VSS drop, standard cells | 7.725 mV (1.104%) | 6.282 mV (-18.7%) | 7.651 mV (-1.0%) |
| Slow setup WNS / TNS | +152.0 ps / 0 | +151.1 ps / 0 | +152.0 ps / 0 |
| Hold WNS, slow / fast | +21.4 / +15.4 ps | +21.9 / +15.4 ps | +21.4 / +15.4 ps |
| Routing and LVS | pass | pass | pass |
| Shapes added | | 28 straps, 3,442 vias | 25 straps, 157 vias, 58 pads |
| Tool run | | 14 s | 171 s, 1.4 GB |

At the worst hot spots most candidates load a clock trunk up to four layers
down and are turned down by the clock rule. The local runs of `.ci/run` at
`9fe358c`, `bc033fa` and `9dced71` took 10 min 2 s, 10 min 34 s and 11 min 3 s
on this machine, with 255, 275 and 307 passed and 7 failed each, every failure
listed in `tests/known_failures.tsv`, and all four planted faults caught. The
first two gave the tool's figures above, and `9dced71`, whose timing verdict
allows no loss of 0.001 ps, gave 7.604 and 7.673 mV (-0.8% and -0.7%). Earlier runs on a slower machine took 20 to 22 minutes
(`870bc62` to `07368e4`), and the CI runner took 18 min 29 s for `ff51f8c`.

### Reduced pktbuf (development)

Two ports, two SRAMs, core clock 880 ps, 7,549 cells from synthesis and
10,083 counted standard-cell pins. The figures are from `make
pktbuf-mini-tool TOOL_MINUTES=30` at `e4667e5`, judged by signoff the same
way. At `4346fd0` a 10-minute run ended in 468 s with 10 straps kept, 8.591 and
9.291 mV by the tool's own solve (not judged by signoff).

| Figure | Start | Owner's script | gridpatch, 30 min |
|---|---|---|---|
| Worst VDD drop, standard cells | 8.902 mV (1.272%) | 7.324 mV (-17.7%) | 7.844 mV (-11.9%) |
| Worst VSS drop, standard cells | 9.386 mV (1.341%) | 7.666 mV (-18.3%) | 7.902 mV (-15.8%) |
| Slow setup WNS / TNS | +32.4 ps / 0 | +31.9 ps / 0 | +32.4 ps / 0 |
| Hold WNS, slow / fast | +26.1 / +11.1 ps | +26.1 / +11.1 ps | +26.9 / +11.3 ps |
| Shapes added | | 29 straps, 2,964 vias | 120 straps, 1,023 vias, 438 pads |
| Tool run | | 18 s | 1,916 s, 1.9 GB |

### hdrparse (IHP SG13G2)

One clock at 7.8 ns, two 256 x 64 SRAMs, 20,563 cells from synthesis. The start
(trial 5 of `runs/hdrparse/trials.md`, built again by `make hdrparse-start`) was
frozen in `06a8bd6` and passes 26 signoff checks with `slack` and `frozen` open
(`signoff/pending`). The drop counts every supply pin, SRAMs included
(`stages/drop.tcl` with `DROP_MACROS=1`). Figures are from `make
build/hdrparse/judged/STAGE.done` (`runs/hdrparse/start.md`): the start, owner's
script and rerun at `67a0401`, the tool's runs at the commits named.

| Figure | Start | Owner's script | Unedited rerun | gridpatch, run 2 (`bc033fa`) | gridpatch, run 4 (`56f0d96`) |
|---|---|---|---|---|---|
| Worst VDD drop | 1.946 mV (0.162%) | 1.697 mV (-12.8%) | 1.946 mV | 1.716 mV (-11.8%) | 1.610 mV (-17.3%) |
| Worst VSS drop | 1.912 mV (0.159%) | 1.724 mV (-9.8%) | 1.912 mV | 1.676 mV (-12.3%) | 1.504 mV (-21.3%) |
| Slow setup WNS / TNS | -0.60924 / -3.030 ns | -0.61211 / -3.047 ns | -0.60924 / -3.030 ns | -0.609 / -3.030 ns | -0.60924 / -3.030 ns |
| Hold WNS, fast | +0.010504 ns | +0.010692 ns | +0.010504 ns | +0.0105 ns | +0.010504 ns |
| Current density violations | 0 | 0 | 0 | 0 | 0 |
| Routing and LVS | pass | pass | pass | pass | pass |
| DRC, placement, frozen | pass (frozen open) | pass | not run | pass | pass |
| Shapes added | | 48 straps, 3,780 vias (500 stacks) | none | 336 vias, 42 pads | 904 vias, 119 pads |
| Run time | flow about 11 min | 20 s | | 7 min 0 s, 3.7 GB | 18 min 38 s, 7.1 GB |

Run 1 (`67a0401`, straps only) kept nothing. Run 2 upgraded crossings within
one reserve window of each hot spot and ran out of them. Run 3 (`c52df32`,
two windows) reached -17.3% and -20.9% but let the fast corner's hold fall by
1 fs under a 0.001 ps allowance, which run 4 no longer gives. No strap passed
in any run, and what is left of the drop lies mostly in the Via1 to Via4
stacks and the followpins.

### Bars

| Bar | Full pktbuf | Small pktbuf (CI) | hdrparse |
|---|---|---|---|
| Drop at most 80% of the start on both rails | Not met: run 5 VDD -0.9%, VSS 0.0% | Not met: -1.1% and -1.0% in 4 minutes | VSS met (run 4, -21.3%), VDD not met (-17.3%) |
| Drop no worse than the owner's script | Not met: 17.144 against 14.392 mV, 17.939 against 16.734 mV | Not met: 7.583 against 6.226 mV, 7.651 against 6.282 mV | Met: 1.610 against 1.697 mV, 1.504 against 1.724 mV |
| No short or open (signoff routing and LVS) | Met | Met | Met |
| Timing no worse than the start beyond the rerun's noise (zero) | Met: WNS, TNS and hold equal the start's | Met: WNS, TNS and hold equal the start's | Met: equal to the start's |
| Electromigration no worse than the start | ASAP7 has no current limits | ASAP7 has no current limits | Met: 0 violations, as at the start |
| Placement, DRC and equivalence | Met | not run in CI | Placement, DRC and frozen met; equivalence not run (the netlist is frozen and signoff's frozen check holds it) |
| Tool run within 30 minutes and 16 GB | Met: run 5 17 min 58 s, 8.0 GB (run 3 at `1ab952e` took 33 min 13 s) | Met: 171 s of a 4-minute limit | Met: run 4 18 min 38 s, 7.1 GB |

## Known issues

| Item | Reason |
|---|---|
| Drop bar missed on the full block | Both rails' worst cells surround the clock leaf buffer `clkbuf_leaf_1_clk_core` in the channel between two SRAM columns, among 825 failing endpoints. The tool never loads a clock net and never lets a failing endpoint lose slack, and the bar's noise is zero. Four attempts missed: straps across the hot spots (run 1, -0.1%), straps that double the landing straps between feed points (runs 2 to 4, VSS -10.3% in the batches, all taken out by the final repair for 0.07 to 0.3 ps of TNS), and, in run 5, couplings charged four layers deep with every round checked by its own extraction (-0.9% VDD, 0.0% VSS). In run 5 every candidate at the worst cells loads a clock net that OpenRCX couples up to four layers away, or costs TNS (`runs/pktbuf/full.md`). |
| Drop bar missed on the reduced and small blocks | On the reduced block over half of the worst drop is taken along the M7 landing straps between the rows of feed points (`runs/pktbuf/attribution.md`); straps that double them cut the worst drop by 12 to 16% in 30 minutes (`e4667e5`, before round checks). On the small block the worst cells sit at clock buffers, and OpenRCX couples almost every strap near them to a clock trunk up to four layers down (`runs/rcx_reach.md`), so the clock rule turns them down (364 of 368 candidates at the worst VDD hot spot in a 4-minute run). |
| Unit test `feed_scan_offers_no_strap_beyond_a_window` | The test holds feed-scan straps within one reserve window of the hot spot across the track, where the specification bounds the feed layer's tracks by the nearest landing strap and puts the one-window limit along the track. Listed in `tests/known_failures.tsv`. |
| Two V6 rule tests | Their premise, a square V6 cut on a 0.288 um M7 strap, is illegal under the deck's V6.M7.AUX.2, which the rules enforce (`unit:v6_cut_*`). |
| Time-limited results | The batch phase stops at a wall-clock limit, so a run on a loaded machine makes fewer batches and can end with a different result. CI gives the small block 4 minutes instead of 30. The final checks are budgeted from times measured in the same run, and the budget is only checked between batches, so a batch longer than every earlier one can carry the run past its limit. |
| Estimate under dense signal wiring | The batch-time estimate charges a wire up to four layers from a strap unless a supply shape lies between. Full signal tracks on the layer right above the wire shield it in OpenRCX too, which the estimate does not model, so it overcharges there and turns down straps that would pass (`runs/rcx_reach.md`). |
| Final repair's reach | The final repair names straps up to two layers from a net that grew (three from its third pass), while the estimate and OpenRCX reach four. With round checks the repair runs only after a round that was not an exact check. |
| Round checks untested in part | No unit case makes a failing round name a strap, so the barring of named straps is not covered by a test, nor is the final repair's fallback to the shapes of the last round that passed (`tests/unit/rounds.test.tcl`). A strap widened after a round's extraction would stand unchecked, but widening is not built. |
| Clock load refused | The worst cells of every block sit at clock buffers, where almost every strap loads a clock net up to four layers away. Letting clock nets take load judged by timing was tried on the full block (one VDD batch at the worst hot spot, -1.2%, TNS 0.024 ps better in a fresh timing) and not adopted: the tool's two-corner session picks other reference registers for the port budgets than sign-off, and incremental timing misses a generated clock's latency (`doc/design_review.rst`, R22 to R25). It needs each round timed in fresh sessions of one corner each. |
| Slew and capacitance not checked | The tool checks slack only, so a strap that loads a net at its slew or capacitance limit would be kept and fail sign-off's electrical check. Sign-off's `electrical` check passes on the full block's run 5. |
| Electromigration widening | A batch over a current limit is removed; widening the strap or adding cuts first is not built. ASAP7 has no current limits, so pktbuf is not touched. |
| Deck markers on V2 to V5 | Tool via stacks add markers under the platform deck's V2.M3.AUX.2, V3.M4.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, which the stock grid's own vias and the owner's script also break and which signoff does not judge. |
| Block size | The full block has 57,366 cells after routing against the planned 45,000. The reduced one has 7,549 from synthesis, and CI's small block 4,234 with one port. |
| Attribution on six layers | The layer shares of the full start's drop were taken for M1, M2, M5, M6, M7 and V6 only (`runs/pktbuf/attribution.md`). |
| Signoff checks not run on the frozen start | `bench`, `coverage` and `mutants` were run on pktbuf's RTL and bench before the period was settled and not again; `gatesim` was not run. `antenna`, `levels`, `goals`, `lock` and `rebuilt` have nothing to judge here (N/A), and `frozen` is open on the start, which is its own reference (`signoff/pending`). |
| DRC sampling | Signoff's `drc` runs the deck on 42 of the full block's 210 windows; the whole-die run was made on the reduced block only. |
| CI time on slower machines | The CI runner took 18 min 29 s for `ff51f8c`, and local runs on an earlier, slower machine 20 min 2 s to 21 min 47 s (`870bc62` to `23e6679`), against the aim of 20 minutes. On the present machine `.ci/run` takes about 10.5 minutes. The small block's flow is the longest part, with 5 minutes of detailed routing on the slower machine. |
| Small block without the drr run | The bench's drr run fills one queue from each receive port, so it needs two ports and is left out of `pktbuf_small`'s runs (`blocks/pktbuf/design_small.json`). Only the workload run serves CI, for power. |
| Shared bench changed after the freeze | The small block's configuration went into the bench that `pktbuf` and `pktbuf_mini` share. Their preprocessed bench is unchanged, and their starts and the full block's owner's script and unedited rerun were judged again with the same figures (`runs/pktbuf/small.md`). |
| Drop bar missed on hdrparse VDD | Run 4 (`56f0d96`) cut VDD by 17.3% (1.610 against the bar's 1.557 mV) and VSS by 21.3%. The worst VDD hot spot ran out of crossings within two windows at 1.621 mV. What is left lies in the Via1 to Via4 stacks and the followpins (`runs/hdrparse/start.md`), which only more straps with stacks through the signal layers can relieve, and every such strap crosses a clock wire that OpenRCX couples to it, or loads a net within the 10 ps timing margin that the flow's repair left many nets in. With the clock refusal switched off in a scratch copy (run 1's code) the margin rule bound at every hot spot instead. Attempts on this block: straps alone (run 1, nothing kept), crossing upgrades within one window (run 2, -11.8%) and within two (runs 3 and 4, -17.3%). |
| Timing margin on IHP unconfirmed | The specification sets IHP's `timing_margin_ps` at 10 ps until this block's extraction confirms a figure. The upgrades' pads lie over their own straps and load no net by the estimate, so the rounds gave no estimate error to measure. |
| Full pktbuf with the latest tool judged in part | Run 6 (`4b904dd`, `runs/pktbuf/full.md`) gave run 5's figures again (17.144 / 17.940 mV, timing equal to the start, routing and LVS pass), but DRC, placement and equivalence were not run on it. |
| Solver tolerance of the upgrade case | The `ihp_upgrade` unit case's own drop map and the tool's solver differ by up to 5.6% on VSS, where the two agree to 0.00% on the real block, so the crossing-scan tests run at an 8% solver tolerance instead of the kit's 2%. The cause was not found. |
| Hold figure at one corner only | The verdict holds the worst setup and hold slack strictly only at the corner where sign-off's figure lies, and other corners to the timing margin. Run 4 lowered no judged figure, but the slow corner's worst hold slack may fall by fractions of a picosecond (+53.657 ps at the start). |
| Crossing upgrades only on stock vias | The crossing scan upgrades stock vias that join two stock straps, within two reserve windows of the hot spot's worst point. A via that the tool added is never upgraded, nor a ring crossing, whose two-cut arrays leave no site on their grid (R28). |
| hdrparse checks not run | `drc` ran the kit's main rules only; the extra rules (a release run) and the density rules, which need metal fill, were not run. The tool's result was judged with power, ir, routing, lvs and timing only, since it has no shape. |
| hdrparse counter stage | The bench measured a counted packet holding the counter stage for 6 cycles, 7 with a counter-table access, where the specification's rate section gives at most 6 of 8. The rate holds, and neither the RTL nor the sentence was changed. |
| hdrparse bench on Verilator 5.046 | The bench drives the ports from module code, because Verilator 5.046 did not settle the design after class methods wrote its inputs, and its lifetime pass dropped some of the bench's assignments. A check of the bench's build for dropped assignments was run by hand, not in CI. |
