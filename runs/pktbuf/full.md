# pktbuf at full size: start, owner's script, rerun and tool

The frozen start was built by `make pktbuf-start` from the settings of commit `7269e47` (core clock 880 ps, slew
margin 20%), frozen by `blocks/pktbuf/MANIFEST.sha256` in `184436b`. Every stage was judged by
`make build/pktbuf/judged/STAGE.done`, which runs signoff on the stage, then `stages/drop.tcl` for the worst
standard-cell drop and `blocks/pktbuf/flow/timing.tcl` for TNS (OpenSTA in a fresh process on signoff's SPEF).

The start was built again from an empty build folder at `67a0401` (`make pktbuf-start PKTBUF_CORES=7`, 84 minutes
beside other runs) and judged with `make build/pktbuf/judged/start.done`. Every judged figure equals the frozen
start's: drop 17.293 / 17.946 mV at `clkbuf_leaf_1_clk_core`, WNS -84.176 ps, TNS -11,329.0 ps, hold +19.651 ps
(fast) and +27.4 ps (slow), 64.538 mW.

## Start

| Figure | Value |
|---|---|
| Cells after routing | 57,366 (taps and fill left out); 49,602 from synthesis |
| Area | 7,887 um² of cells and 4,213 um² of SRAMs in a 19,457 um² core (63% with taps) |
| SRAMs | 12 fakeram7_256x32 |
| Slow setup WNS (signoff) | -84.2 ps, -9.6% of 880 ps; 825 of 9,645 endpoints, -11.33 ns in all |
| Setup TNS, `timing.tcl` | slow -11,329.0 ps, fast 0 |
| Hold WNS | +19.7 ps (fast), +27.4 ps (slow) |
| Power at the workload | 64.5 mW |
| Worst VDD drop, standard cells | 17.293 mV (2.470%) at `clkbuf_leaf_1_clk_core` (130.2, 112.6 um) |
| Worst VSS drop, standard cells | 17.946 mV (2.564%), same cell |
| DRC | no judged marker on 42 of the 210 windows; 22,150 markers in 16 rules that stock blocks break too |
| LVS, routing | pass |
| Signoff run time | 1,464 s (placement, macros, grid, routing, lvs, drc, power, ir, timing, equiv, structure, crossings, size) |

Signoff passes 19 checks and fails `slack` only, which the start must fail:

    FAIL  slack        23 of 24 items passed, 422 s
            fail setup/func/SS: -0.084176 ns (at least 0), g_port[1].in_fifo.rd_bin[0]$_DFF_PN0_/QN to core.rx_cut[95]$_DFFE_PN0P_/D; 825 of 9645 endpoints miss, by 11.33 ns in all
    PASS  ir           2 of 2 items passed, 1325 s
            note: static, with ideal supplies: VDD at the 28 points of power.sources; VSS at the 28 points of power.sources

The flow took about 2 h 15 min on 11 and 12 cores: an hour of it is the timing repair after the tree, and 41
minutes detailed routing (0 violations after 64 iterations at most). The run was stopped once during detailed
routing and resumed from the global-route database of the same inputs.

The worst cell sits in the 12 um channel between the right-hand SRAM columns, 3 um below a row of feed points, beside
the landing straps at x = 135.6 (VSS) and 136.7 um (VDD).

## Owner's script (baseline)

| Item | Count |
|---|---|
| Straps on M6 and M7 | 131 (9 more dropped as dead ends), 6,214.8 um |
| Via stacks to the followpins | 1,345 |
| Vias | 7,288 (V2, V3 and V4 1,345 each, V5 2,290, V6 963) |
| Pads | 4,241 |
| Script run time | 94 s |

Signoff (`power,ir,routing,lvs,timing,drc`, 1,521 s) passes routing, LVS and DRC (no judged marker on 42 windows,
25,665 stock markers), and fails `slack` as the start does.

## Unedited rerun

`make pktbuf-rerun` reads the start and writes it again, then streams it as any patched database. Its signoff
figures equal the start's to the last digit: WNS -0.084176 ns, hold +0.019651 ns, TNS -11,329.0 ps slow, drop 17.293
and 17.946 mV. The noise of every timing figure is therefore zero, and the bar reads "plainly no worse".

## Comparison

| Figure | Start | Owner's script | Change |
|---|---|---|---|
| Worst VDD drop | 17.293 mV | 14.392 mV | -16.8% |
| Worst VSS drop | 17.946 mV | 16.734 mV | -6.8% |
| Slow setup WNS | -84.2 ps | -84.9 ps | -0.75 ps |
| Slow setup TNS | -11,329.0 ps | -11,999.1 ps | -670 ps |
| Hold WNS, fast / slow | 19.7 / 27.4 ps | 19.6 / 27.0 ps | |

The owner's script loses timing on 37 more endpoints and falls short of a 20% cut on both rails.

## gridpatch, first run

`make pktbuf-tool` ran the tool on the frozen start at commit `184436b`, with the owner's figures passed in as the
targets (VDD 14.392 mV, VSS 16.734 mV). Its own targets were the lower 75% of the start, 12.970 and 13.459 mV.
The result was judged by signoff (`power,ir,routing,lvs,timing,drc,placement,equiv`, 1,079 s).

| Figure | Start | Owner's script | gridpatch |
|---|---|---|---|
| Worst VDD drop | 17.293 mV | 14.392 mV (-16.8%) | 17.272 mV (-0.1%) |
| Worst VSS drop | 17.946 mV | 16.734 mV (-6.8%) | 17.947 mV (0.0%) |
| Slow setup WNS | -84.176 ps | -84.929 ps | -84.176 ps |
| Slow setup TNS | -11,329.0 ps | -11,999.1 ps | -11,329.0 ps |
| Hold WNS, fast | +19.651 ps | +19.634 ps | +19.651 ps |
| Routing, LVS, DRC, placement, equiv | pass | pass (no placement or equiv run) | pass |

The tool kept 3 straps, 12 pads and 25 vias, all for one VDD hot spot at (131, 127 um). It ran 28 min 22 s with a
peak of 8.3 GB (`summary.tsv`: 1,696 s, 8,450 MB), within the 30 minutes and 16 GB of the bar. Of the run, 470 s
went to reading the views, the index (3.7 million records), the start's connectivity, the calibration and the start
solve, and 730 s to the router's checker, three extractions and the end connectivity. Each solve of a rail took
112 s on average, so the 430 s left for batches gave four.

| Hot-spot record | Count |
|---|---|
| Patched | 1 |
| Left at the time limit (`limit`) | 9 |
| Left within the target (`at_target`) | 8 |
| SRAM pins only (`not_counted`) | 7 |
| Straps taken out by the final timing repair (`timing_backout`) | 2 |
| Every candidate near a clock net (`clock`) | 1 |

Both rails' worst hot spots surround the clock leaf buffer `clkbuf_leaf_1_clk_core`. For VSS, one M7 strap beside
the landing straps (x = 136.2 um) took the worst drop from 17.946 to 16.104 mV, -10.3%, and the final extraction then
timed the slow corner's TNS 0.275 ps worse than the start's. The repair took out six of the nine straps in two
passes, this one among them. For VDD, every strap near the buffer either loaded a clock net, which the tool never
loads, or lost setup slack on a failing endpoint. The owner's script places its straps and stacks there as well, and pays
for it with 670 ps of TNS.

The layer shares of the start's worst drop (`stages/attribution.tcl` on the frozen start, layers M1, M2, M5, M6,
M7 and V6) are M7 35%, M6 27%, M2 27%, M1 26%, M5 9% and V6 9% on VDD, and M7 33%, M6 25%, M2 29%, M1 29%, M5 7%
and V6 9% on VSS. The landing straps and the M6 straps into the channel carry most of the drop, as on the reduced
block, but the only free tracks beside them in the channel pass over clock wiring and failing paths.

## gridpatch, later runs

Two more runs were made with `make pktbuf-tool` after the solver started reusing the feed points' nodes (one
analysis a solve instead of two, 68 s a rail on average). Their batches went further, but the final repair took out
every strap, so neither kept any metal and neither was judged by signoff: each wrote its start unchanged.

| Run | Commit | Batches (kept) | Best rail worst before the repair | Repair | Kept | Run time, peak memory |
|---|---|---|---|---|---|---|
| 2 | `f44af6c` | 8 (6) | VDD 17.165 mV (-0.7%), VSS 16.103 mV (-10.3%) | 8 passes, every strap out at the last | none | about 36 min |
| 3 | `1ab952e` | 6 (5) | VDD 17.165 mV (-0.7%), VSS 16.104 mV (-10.3%) | 6 passes, every strap out once another pass would pass the limit | none | 33 min 13 s, 9.8 GB |

Each pass of run 3 took out the straps that loaded the worsened paths (1, 1, 9, 1 and 4 straps), and the slow
corner's TNS went from -11,329.487 ps (0.476 ps worse than the start) to -11,329.082 ps and then stayed 0.071 ps
worse until the last straps went. The capacitance estimate does not name the straps behind that last loss, so the
repair found them only by removing everything near the worsened paths. The end connectivity check (211 s) after the
last pass took the run past the 30-minute limit. Run 2's folder was overwritten by run 3, so its figures here are
from its log as it ran.

## gridpatch, run 4

Run 4 was made at `870bc62` (tool sources of `4346fd0`) with the final checks budgeted from times measured in the
run and the repair's culprits read from the extraction: the straps within coupling reach of a net that grew on a
worsened path, and the estimate only for endpoints that no grown net explains. It ended in 27 min 28 s with a peak of
9.6 GB (`summary.tsv`: 1,643 s, 9,373 MB), inside the limit, where run 3 took 33 min 13 s. The final checks were
budgeted at 919 s and took 786 s: 19 s for the router's checker on 4 processes, 633 s for four extractions with the
repair, 124 s for the end connectivity and 10 s for the outputs.

The batches came out as in run 3: VSS 17.946 to 16.104 mV with one M7 strap, and two VDD batches at hot spots
away from the worst cell, 9 straps in all. The repair then went as follows.

| Pass | Slow setup TNS after the pass's extraction | Nets on the worsened paths that grew (over 0.01 fF) | Taken out |
|---|---|---|---|
| 1 | -11,329.286 ps (0.275 worse than the start) | `net12135`, +0.022 fF, within reach of no strap | 5 straps, by the estimate |
| 2 | -11,329.082 ps | none | 1 strap, by the estimate |
| 3 | -11,329.089 ps | none | 1 strap, by the estimate |
| 4 | -11,329.091 ps | none | the last 2 straps, at the time guard |

The last 0.07 to 0.08 ps of TNS came with no net on the worsened paths growing by more than 0.01 fF, and taking one
more strap out made TNS worse, not better (pass 2 to 3). Below that level the extraction does not behave as the sum
of the straps' couplings, so neither the estimate nor the grown nets can name a culprit. The run wrote its start
unchanged. Hot-spot record: 8 `at_target`, 9 `limit`, 7 `not_counted`, 3 `timing_backout` and 1 `clock`.

On the small and the reduced block the same repair named its culprits by the nets that grew, clock trunk nets among
them (`clknet_0_clk_line` +0.074 fF under M7 straps three layers up), and converged in three or four passes with a
third to a quarter of the straps left. A trial that charges crossings three layers away at batch time made the final
extraction pass at once on both, but kept less metal on the reduced block (8.876 / 9.340 mV against 8.591 / 9.291 mV
in 10 minutes), so it was not adopted.

Signoff judged run 4's result (`make build/pktbuf/judged/tool.done
JUDGE_CHECKS=power,ir,routing,lvs,timing,drc,placement,equiv`, 16 min 53 s): 14 checks pass and `slack` is open as
on the start, with WNS -84.176 ps, hold +19.651 ps, TNS -11,329.0 ps and the worst drop 17.293 / 17.946 mV, all
the start's own figures.

## gridpatch, run 5

Run 4's final extraction found what the batches had not charged: a strap three layers above a wire still loads it in
OpenRCX where the layers between hold no supply shape (`runs/rcx_reach.md`). Run 5 was made at `77004fe` with two
changes. The estimate charges wires up to four layers off, except where a supply shape lies between, and each round
is extracted beside its solve and judged as a batch is, against the start's own extraction, so that the final
timing holds when the last round passed.

| Figure | Start | Owner's script | gridpatch, run 5 |
|---|---|---|---|
| Worst VDD drop | 17.293 mV | 14.392 mV (-16.8%) | 17.144 mV (-0.9%) |
| Worst VSS drop | 17.946 mV | 16.734 mV (-6.8%) | 17.939 mV (0.0%) |
| Slow setup WNS | -84.176 ps | -84.929 ps | -84.176 ps |
| Slow setup TNS | -11,329.0 ps | -11,999.1 ps | -11,329.0 ps |
| Hold WNS, fast | +19.651 ps | +19.634 ps | +19.651 ps |
| Routing, LVS, DRC, placement, equiv | pass | pass | pass |
| Shapes added | | 131 straps, 7,288 vias | 5 straps, 24 vias, 7 pads |
| Run time, peak memory | | 94 s | 17 min 58 s, 8.0 GB |

The run ended in 1,078 s with a peak of 7,964 MB (`summary.tsv`). It made three batches in two rounds, both of which
its extraction passed, so the final checks took 112 s against 495 s budgeted and made no extraction of their own:

    round extraction: slow {setup_wns_ps -84.176 setup_tns_ps -11329.011 ...}
    batch 1 on VSS kept: hot spot 13.945 -> 13.912 mV, rail worst 17.940 mV (3 straps, 12 vias)
    round extraction: slow {setup_wns_ps -84.176 setup_tns_ps -11329.012 ...}
    batch 2 on VDD kept: hot spot 13.685 -> 13.221 mV, rail worst 17.144 mV (1 straps, 7 vias)
    batch 3 on VSS kept: hot spot 13.912 -> 12.532 mV, rail worst 17.939 mV (1 straps, 5 vias)
    the last round's extraction saw exactly the shapes that stand, so it is the final timing

The second round's TNS is 0.001 ps below the start's in the tool's own extraction, which is its resolution
(`timing_noise_ps` 0, so the tolerance is 0.001 ps). Sign-off's WNS and hold and `timing.tcl`'s TNS equal the
start's. The worst hot spots were not touched: the batches stopped at 966 s, of 1,231 s allowed, because every hot
spot above the target had run out of candidates. Hot-spot record: 8 `clock`, 3 `no_track`, 8 `at_target`,
7 `not_counted` and 2 patched. At the worst VDD cell, every one of 238 candidates either loads a clock net, such as
`clknet_leaf_185_clk_core_regs` (0.025 fF), or costs a failing endpoint TNS. The rule that a clock net takes no load
at all now sees the four-layer coupling, so what run 4's repair took out afterwards is turned down before it is
committed.

Signoff judged the result (`make build/pktbuf/judged/tool.done
JUDGE_CHECKS=power,ir,routing,lvs,timing,drc,placement,equiv`): 14 checks pass and `slack` is open as on the
start.

## gridpatch, run 6

Run 6 was made at `4b904dd` (the tool of `56f0d96`: crossing scan, which ASAP7 leaves off, and the timing verdict
that compares corner figures at 0.001 ps with no allowance), after the owner's script was built and judged again
on the rebuilt start (14.392 / 16.734 mV, as frozen). `make pktbuf-tool`, then `make build/pktbuf/judged/tool.done`
with power, ir, routing, lvs and timing: 11 checks pass and `slack` is open as on the start.

| Figure | Start | gridpatch, run 6 |
|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 17.144 mV (-0.9%) |
| Worst VSS drop, standard cells | 17.946 mV | 17.940 mV (0.0%) |
| Slow setup WNS / TNS | -84.176 / -11,329.0 ps | -84.176 / -11,329.0 ps |
| Hold WNS, fast | +19.651 ps | +19.651 ps |
| Routing, LVS | pass | pass |
| Shapes added | | 4 straps, 19 vias, 5 pads |
| Run time, peak memory | | 10 min 16 s, 8.1 GB |

Two batches were kept and none removed. Both worst hot spots were left by the clock rule
(`clknet_3_4__leaf_clk_reg (clock net) would take 0.0074 fF`), as in run 5. DRC, placement and equivalence were not
run on this result.

## Judges at 0.001 ps

`blocks/pktbuf/flow/timing.tcl` printed TNS to 0.1 ps, so "equal to the start" above could hide up to 0.05 ps.
At `f244ea1` it prints every figure to 0.001 ps, and the stages were judged again from their sign-off folders
(start, owner's script, run 6) or signed off again (the unedited rerun, rebuilt by `make pktbuf-rerun`, with
power, ir, routing, lvs and timing). No figure moved beyond the added digits.

| Figure | Start | Unedited rerun | Owner's script | gridpatch, run 6 |
|---|---|---|---|---|
| Slow setup WNS | -84.176 ps | -84.176 ps | -84.929 ps | -84.176 ps |
| Slow setup TNS | -11,329.011 ps | -11,329.011 ps | -11,999.100 ps | -11,329.011 ps |
| Slow hold WNS | 27.406 ps | 27.406 ps | 27.031 ps | 27.406 ps |
| Fast setup WNS | 352.362 ps | 352.362 ps | 352.043 ps | 352.362 ps |
| Fast hold WNS | 19.651 ps | 19.651 ps | 19.634 ps | 19.651 ps |

The start was also signed off with every check at `f244ea1` (`signoff run signoff/pktbuf.toml -D stage=start
--record`, 1,304 s), after `design.json` was corrected to the frozen 880 ps core clock: 25 checks pass, among them
`bench` (17 of 17), `coverage`, `mutants`, `gatesim` (24 of 24), `drc`, `equiv` and `ir`, and `slack` and `frozen`
are open (the start fails setup by design and is its own frozen reference). Its figures are in `runs/signoff.csv`.

## Ceiling: the free tracks without timing rules (diagnostic)

To see how far the free tracks alone can take each rail, the tool was run on the frozen start with every timing
rule off (`-no_timing`, and `clock_clearance 0`, so clock nets were held only to the ordinary spacing rules) at
`e9a686c`, with the bar's figures as targets (13.834 and 14.357 mV). This is a diagnostic, not a result: the tool
did not look at timing at all.

    batch 3 on VDD kept: hot spot 16.101 -> 11.659 mV, rail worst 13.269 mV (8 straps, 33 vias)
    batch 6 on VSS kept: hot spot 15.670 -> 11.638 mV, rail worst 13.370 mV (8 straps, 25 vias)
    batch 7 on VDD kept: hot spot 13.001 -> 10.330 mV, rail worst 12.462 mV (8 straps, 91 vias)
    wrote 421 shapes (56 straps, 54 pads, 311 vias) to changes.tcl, patched.odb and patched.def

Seven batches were kept and none removed, in 921 s with a peak of 5.2 GB. The straps are the feed scan's: M7 straps
beside the landing straps, M6 straps from the channel to the landing straps, and M5 straps with stacks to the
followpins, all around `clkbuf_leaf_1_clk_core`. Signoff judged the result (`make build/pktbuf/judged/ceiling1.done`
with power, ir, routing, lvs, timing, drc, placement and equiv): 14 checks pass and `slack` is open as on the start.

| Figure | Start | Ceiling |
|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 12.465 mV (-27.9%) |
| Worst VSS drop, standard cells | 17.946 mV | 13.374 mV (-25.5%) |
| Slow setup WNS / TNS | -84.176 / -11,329.011 ps | -84.077 / -11,288.980 ps |
| Slow / fast hold WNS | 27.406 / 19.651 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.411 ps |
| Routing, LVS, DRC, placement, equiv, electrical, clocks | pass | pass |

The free tracks reach both rails' bars, and what the straps cost in timing is negative: WNS and TNS improve, and
hold is unchanged. Which paths gained was not traced; straps near the worst cells load clock leaf nets, and a later
capture clock gives setup slack. The earlier runs missed the bar because of the tool's own rules (no load on a
clock net, no loss at a failing endpoint), not for want of tracks.

## gridpatch with the timing judge, run 7 (stopped)

Run 7 was made at `82d4d4f`, the first commit in which every round is timed by the timing judge (one fresh
session per corner, slow, fast and typical, set up as sign-off's check) and clock nets may take load. The start
judged as sign-off does, to the last digit:

    start judged: slow {setup_worst_ps -84.176 setup_tns_ps -11329.011 hold_worst_ps 27.406 ...} fast {setup_worst_ps 352.362 ... hold_worst_ps 19.651 ...} typical {...}

It was stopped after 13 minutes, because the estimate screen took out nearly every strap at the worst hot spots
before the judge saw them, for TNS losses of 0.001 to 30 ps a strap:

    timing: strap M5 at 134.172 taken out (setup_tns_ps slow -11329.011 -> -11357.643 ps)
    timing: strap M7 at 136.144 taken out (setup_tns_ps slow -11329.011 -> -11329.015 ps)

The screen charges the data nets that a strap loads, but no clock net, since a clock net's load is left to the
judge. It therefore counts the losses and never the setup that the same strap's load on a capture clock gives
back, which the ceiling run shows to be the larger. The fix (`3df4230`) leaves the slack figures to the judge; the
screen keeps only endpoints that met the margin above it.

## Run 8 (failed)

Run 8 was started at `3df4230` in the same folder before run 7's OpenROAD process had ended (stopping the make
and the wrapper had left it running). Both processes wrote into `build/pktbuf/tool/run`, run 7's deleted the
work folder at its end, and run 8 stopped in its second round on a missing solver log, with every shape taken back.
Its first round had passed the judge (slow WNS -84.074 ps and TNS -11,323.458 ps, both better than the start). Full
runs are now made from a separate worktree of the committed tree, in their own process group.

## gridpatch with the timing judge, run 9

Run 9 was made at `3df4230` from a separate worktree of the committed tree (`make pktbuf-tool`, then
`make build/pktbuf/judged/tool.done` with power, ir, routing, lvs, timing, drc, placement and equiv, recorded with
`--record`). Every round's extraction was timed by the judge and every round passed, so the last round's figures
are the final timing and no shape was taken out after the batches:

    round judged: slow {setup_worst_ps -84.074 setup_tns_ps -11323.458 hold_worst_ps 27.406 ...}
    batch 1 on VDD kept: hot spot 17.293 -> 16.106 mV, rail worst 16.106 mV (8 straps, 47 vias)
    batch 3 on VDD kept: hot spot 16.106 -> 11.650 mV, rail worst 13.268 mV (6 straps, 25 vias)
    batch 6 on VSS kept: hot spot 16.858 -> 11.250 mV, rail worst 13.312 mV (7 straps, 48 vias)
    round judged: slow {setup_worst_ps -84.057 setup_tns_ps -11308.312 hold_worst_ps 27.406 ...}
    batch 7 on VDD kept: hot spot 13.014 -> 10.838 mV, rail worst 12.451 mV (6 straps, 51 vias)
    wrote 352 shapes (48 straps, 42 pads, 262 vias) to changes.tcl, patched.odb and patched.def

The estimate screen took out 8 straps, each for taking an endpoint that met the 3 ps margin below it (for example
`core.rx_packets[94]$_DFFE_PN0P_/D` from 3.023 to 2.576 ps). The run ended in 15 min 47 s (944 s by the tool's
summary); its own process peaked at 9.2 GB, and the judge's three sessions add about 3.3 GB while a round is
timed (1.1 GB each, measured on the start).

| Figure | Start | Owner's script | gridpatch, run 9 |
|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 14.392 mV (-16.8%) | 12.454 mV (-28.0%) |
| Worst VSS drop, standard cells | 17.946 mV | 16.734 mV (-6.8%) | 13.313 mV (-25.8%) |
| Slow setup WNS | -84.176 ps | -84.929 ps | -84.057 ps |
| Slow setup TNS | -11,329.011 ps | -11,999.100 ps | -11,308.312 ps |
| Slow / fast hold WNS | 27.406 / 19.651 ps | 27.031 / 19.634 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.043 ps | 352.426 ps |
| Typical setup / hold worst (the judge) | 210.400 / 27.457 ps | | 210.492 / 27.457 ps |
| Routing, LVS, DRC, placement, equiv, electrical, clocks | pass | pass | pass |
| Shapes added | | 131 straps, 7,288 vias | 48 straps, 262 vias, 42 pads |

Signoff passes 14 checks and `slack` is open as on the start. Both rails meet the 20% cut (13.834 and 14.357 mV)
and beat the owner's script, and no timing figure is worse than the start's at any corner. The worst cells are now
other clock leaf buffers (`clkbuf_leaf_260_clk_core_regs` on VDD, `clkbuf_leaf_183_clk_core_regs` on VSS). The
hot-spot record has 4 patched, 17 `at_target` and 7 `not_counted` (SRAM pins only).

## The whole job on run 9's result

`make pktbuf-whole-job` (`stages/whole_job.mk`, at `3df4230`) on run 9's folder:

| Step | Result | Time |
|---|---|---|
| Replay of `changes.tcl` on a fresh copy of the start | 352 shapes; supply shape count and hash equal the trailer; the streamed layout equals the tool's own stream record by record (only 187 dated records differ) | 171 s replay, 53 s check in a fresh process |
| A second replay on the replayed database | refused: "written for another design (its supply differs)", nothing written | 46 s |
| Planted hand edit: a VDD M7 strap at (74.560, 62.350) to (75.104, 67.580) um with a V6 via onto a VDD M6 strap and one onto a VSS M6 strap | `rails.rpt` reports one short on each rail and no open; the chain and the suspect name the planted via as a `hand` VDD shape, the VSS M6 strap as `grid` | check and trace 280 s of the 600 s budget |
| Hot-spot counts | 4 patched (3 VDD, 1 VSS), 17 `at_target`, 7 `not_counted` (SRAM pins only) | |

The trace between the two M6 straps:

    step  layer      xlo ylo xhi yhi (um)                     net          kind        origin
       1  M6         2.484 62.313 143.004 62.601              VDD          supply      grid
       2  V6         74.646 62.361 75.018 62.553              VDD          supply      hand
       3  M7         74.560 62.350 75.104 67.580              VDD          supply      hand
       4  V6         74.646 67.377 75.018 67.569              VDD          supply      hand
       5  M6         2.292 67.329 142.812 67.617              VSS          supply      grid  <- net changes

The replayed layout was signed off (`make build/pktbuf/judged/replay.done` with power, ir, routing, lvs, timing
and drc): its figures equal run 9's to the last digit (12.454 / 13.313 mV, WNS -84.057 ps, TNS -11,308.312 ps, hold
27.406 / 19.651 ps), and routing, LVS and DRC pass.

## Runs 10 and 11: memory of the whole run

Run 10 (`e85d9ea`) repeated run 9 with the total resident memory of the tool and all its child processes sampled
every 2 s. It peaked at 19.2 GB in the final checks, where the router's checker ran one process for each of the two
designs side by side (5.4 GB each, planned at 4.5 GB) beside the tool's own 9 GB. An earlier repeat, before the
checker took the memory limit into account, ran three processes a design and peaked at 24.8 GB. From `af31d8d` the
checker runs the two designs one after the other when they would not fit within `memory_limit_mb` (16,000) less
the tool's resident memory.

Run 11 (`af31d8d`, beside a CI run) wrote the same 352 shapes with the same supply hash as run 9 (`ce603c23...`),
whose replay signoff judged equal to run 9, so its figures are run 9's. It took 21 min 34 s, the checker 213 s on
its two designs in turn, and 14.3 GB at most over all processes; the tool's own process peaked at 9.2 GB.

## Release 1.0

The start, owner's script, rerun, tool and whole job were made again from a clean checkout of `506ca1b` with an
empty build folder, and judged (`runs/release.md`). Every figure equals the frozen one, and the tool wrote the same
352 shapes as run 9 with the same supply hash.

## Run 12: release 1.0's tool on a loaded machine

A worktree of `fd7d85c` (the tool as released) ran `make pktbuf-tool` on the frozen start beside two sign-off
judges of the owner's script and the rerun, while the four-queue block's flow (10 cores) and other runs and tests
shared the machine; the load average stood between 20 and 33 on 15 cores. The tool's result was then judged by
signoff (power, ir, routing, lvs, timing, drc, placement, equiv).

The time budget decided the result. The steps before the first batch took 616 s against 295 s in run 9: the index
116 s, the start's connectivity check 116 s, the start solve 170 s, the timing snapshot and the start's extraction
in the session 150 s. The budget then let one round run, and the run stopped after it:

    batches stop at 757 s of the 1800 s limit
    batch 1 on VDD kept: hot spot 17.293 -> 16.106 mV, rail worst 16.106 mV (8 straps, 47 vias)
    batch 2 on VSS kept: hot spot 17.946 -> 17.631 mV, rail worst 17.631 mV (8 straps, 27 vias)
    stopping at the time limit
    wrote 102 shapes (16 straps, 12 pads, 74 vias) to changes.tcl, patched.odb and patched.def

| Figure | Start | Owner's script | Run 9 (idle) | Run 12 (loaded, same tool) |
|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 14.392 mV | 12.454 mV (-28.0%) | 16.121 mV (-6.8%) |
| Worst VSS drop, standard cells | 17.946 mV | 16.734 mV | 13.313 mV (-25.8%) | 17.648 mV (-1.7%) |
| Slow setup WNS / TNS | -84.176 / -11,329.011 ps | -84.929 / -11,999.100 ps | -84.057 / -11,308.312 ps | -84.074 / -11,323.458 ps |
| Hold WNS, slow / fast | 27.406 / 19.651 ps | 27.031 / 19.634 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.043 ps | 352.426 ps | 352.382 ps |
| Signoff checks | | | 14 pass, slack open | 14 pass, slack open |
| Run time, memory over all processes | | | 15 min 47 s | 14 min 48 s, 16.3 GB at most |

The same tool on the same inputs wrote 352 shapes on an idle machine and 102 here, and both rails miss the 20%
cut. The hot-spot record calls the worst hot spots of both rails `patched` with nothing that says the time ran out.
Memory over the tool and all its children peaked at 16,286 MB, above the 16 GB budget, while the start solve, the
start's extraction and the judge's sessions ran beside the tool's own 7.7 GB. The fix is the bound by work
(specification, *Work bound*): the counts of the kit file decide the rounds, and the clock only guards.

## Run 13: bounded by work, beside two sign-off judges

From `0374622` the run is bounded by counts of the kit file (six rounds on ASAP7, 48 candidates a hot spot), a
round takes every hot spot of a rail that its solve can judge apart, paths near each corner's worst slacks are
protected, and the wall clock is only a guard (specification, *Work bound* and *Protected paths*). Run 13 was made
from a worktree of that commit (`make pktbuf-tool`) beside two sign-off judges of the owner's scripts of pktbuf and
hdrparse, the hdrparse tool run, the four-queue block's routing and a unit-test run; the load average was 23.4 on
15 cores (13.9 to 38.9, sampled every 30 s). Its result was judged by signoff with power, ir, routing, lvs, timing,
drc, placement and equiv, recorded with `--record`.

Every round passed, and the targets (12.970 and 13.459 mV by the tool's solve) were met after five:

    round 1: 3 batches on VDD and VSS
    batch 1 on VDD at 129.960,112.290 kept: hot spot 17.293 -> 16.009 mV, rail worst 17.293 -> 16.009 mV
    batch 2 on VDD at 129.960,30.780 kept: hot spot 13.278 -> 12.296 mV, rail worst 17.293 -> 16.009 mV
    batch 5 on VSS at 129.390,111.720 kept: hot spot 17.428 -> 11.209 mV, rail worst 17.428 -> 13.541 mV
    batch 7 on VSS at 132.810,127.110 kept: hot spot 13.541 -> 10.746 mV, rail worst 13.541 -> 13.218 mV
    batch 9 on VDD at 131.100,126.540 kept: hot spot 12.987 -> 11.211 mV, rail worst 12.987 -> 12.459 mV
    wrote 452 shapes (64 straps, 56 pads, 332 vias) to changes.tcl, patched.odb and patched.def

| Figure | Start | Owner's script | Run 9 (release tool, idle) | Run 13 (`0374622`, loaded) |
|---|---|---|---|---|
| Worst VDD drop, standard cells | 17.293 mV | 14.392 mV | 12.454 mV (-28.0%) | 12.461 mV (-27.9%) |
| Worst VSS drop, standard cells | 17.946 mV | 16.734 mV | 13.313 mV (-25.8%) | 13.221 mV (-26.3%) |
| Slow setup WNS / TNS | -84.176 / -11,329.011 ps | -84.929 / -11,999.100 ps | -84.057 / -11,308.312 ps | -84.090 / -11,278.169 ps |
| Hold WNS, slow / fast | 27.406 / 19.651 ps | 27.031 / 19.634 ps | 27.406 / 19.651 ps | 27.406 / 19.651 ps |
| Fast setup WNS | 352.362 ps | 352.043 ps | 352.426 ps | 352.396 ps |
| Signoff checks | | | 14 pass, slack open | 14 pass, slack open |
| Run time, memory | | | 15 min 47 s | 24 min 4 s; 7.0 GB own process, 12.1 GB over all processes |

Both rails meet the 20% cut (13.834 and 14.357 mV) and beat the owner's script, and no timing figure is worse than
the start's at any corner: WNS, TNS and fast setup are better and hold is equal. The steps before the first round
took 399 s (run 12: 616 s at a similar load), because the start solve and extraction now run beside the start's
connectivity check; the rounds took 120 to 150 s each and the final checks 290 s. The hot-spot record holds 5
patched, 16 `at_target` and 7 `not_counted`. The change list's hash is `2a2b8142...` and its trailer's supply hash
`29ad5d78...`; the run on an idle machine that must give the same list is in the next section.

## Run 14: the same commit on an idle machine

Run 14 repeated run 13 from a fresh worktree of `0374622` with nothing else running (load average 2.8 on average,
4.6 at most). It wrote the same change list, byte for byte:

    2a2b8142f2093e38ac14d11d980084ee6e627bd226e30855eaf224971c8b9d19  run 13 (loaded) changes.tcl
    2a2b8142f2093e38ac14d11d980084ee6e627bd226e30855eaf224971c8b9d19  run 14 (idle) changes.tcl

The hot-spot records are identical, and so is every round's judged figure and every batch's verdict in the two
logs. Its sign-off figures are therefore run 13's. It took 16 min 52 s against 24 min 4 s under load: 262 s before
the first round, five rounds of about 100 s, and 186 s of final checks.

Memory over all its processes peaked at 17.3 GB, above the 16 GB budget, in the router's final check: on the idle
machine the check planned 4,510 MB a process, so it checked the two designs side by side, and each took 5,414 MB
beside the tool's own 7.0 GB. Under load the plan had checked them in turn, and run 13 peaked at 12.1 GB. From
`89d6d59` the plan carries a quarter more memory a process; run 15 below measures it.

hdrparse's run 7 was repeated the same way right after (load average 2.6, at most 4.7) and also wrote the same
change list (`fc8346da...`), hot-spot record, judged figures and verdicts, in 16 min 34 s against 19 min 31 s, with
5.6 GB at most over all its processes.

## Run 15: the router's check within the memory budget

Run 15 repeated run 14 on an idle machine at `89d6d59`, whose router's check plans a quarter more memory a process
(5,638 MB against the 5,414 MB taken). It checked the two designs one after the other (187 s), peaked at 12.1 GB
over all processes, took 17 min 52 s, and wrote run 13's change list again (`2a2b8142...`).
