# Release 1.0: full-size targets from a clean checkout

Release commit: `506ca1b`. The repository was cloned at that commit into a new folder, and its `build/` was
linked to an empty folder, so every stage below was made from committed files: both starts from RTL through the
stock flow, the owner's scripts, the unedited reruns, the tool, every judge, and on pktbuf the whole job. The two
blocks ran side by side on one machine (15 cores, 48 GB), with `SIGNOFF_RECORD` at its default (`--record`), so
`runs/signoff.csv` holds each stage's record from this run.

## Commands and times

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

## pktbuf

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

## hdrparse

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

## Not run here

- The ceiling run on pktbuf (a diagnostic with every timing rule off) was not repeated.
- The start's `bench`, `coverage`, `mutants` and `gatesim` were not run again here; they ran at `f244ea1` on the
  same frozen sources (`runs/pktbuf/full.md`).
- The small and reduced pktbuf are not full-size targets. The small block runs in CI, which passed on the runner at
  the landing of `506ca1b` (763 s).
