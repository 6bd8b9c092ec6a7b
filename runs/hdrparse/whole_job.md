# hdrparse: whole job on the release result

We ran the three parts of `make hdrparse-whole-job` (replay, planted shorts and hot-spot counts) on the hdrparse
build of the release run (`506ca1b`, whose tool sources are unchanged since), that is on its start, its floorplan
database and the tool's change list of 570 shapes (2 straps, 64 pads and 504 vias). The replayed layout was then
judged by signoff with the checks that judged the tool's result
(`HDRPARSE_JUDGE_CHECKS=power,ir,routing,lvs,timing,drc,placement,frozen,antenna,electrical`). The machine was
shared with other runs (load average 24 to 32 on 15 cores), and our steps were held to 5 cores with `taskset`, so
the times below are slower than on a quiet machine.

## Replay

The replay gave the tool's supply shapes exactly, a second replay was refused, and the streamed layout equals the
tool stage's record by record (`build/hdrparse/replay/verdict.txt`):

    gridpatch: replayed 570 shapes
    tool_shapes: same / supply_shapes: same / supply_hash: same / die, tech, units, instances, signal: same
    second replay refused: gridpatch::replay: build/hdrparse/tool/run/changes.tcl was written for another design (its supply differs)
    replay check: the layouts are equal (25037582 bytes, 201 dated records differ)

Signoff gave the replayed layout the tool's figures in every digit. All 63 figures of its report, and the text of
every item of the 16 checks that ran, equal those of the tool's result, the voltage and current maps of both rails
and the instance power are byte for byte the same, and the three SPEF files differ only in their date line.

| Figure | gridpatch | Replay of its change list |
|---|---|---|
| Worst VDD drop | 1.615 mV | 1.615 mV |
| Worst VSS drop | 1.553 mV | 1.553 mV |
| Slow setup WNS / TNS | -609.240 / -3,029.641 ps | -609.240 / -3,029.641 ps |
| Fast setup WNS | 3,558.433 ps | 3,558.433 ps |
| Hold WNS, slow / fast | 53.657 / 10.504 ps | 53.657 / 10.504 ps |
| Current density violations | 0 | 0 |
| Signoff checks | 15 pass, `slack` open | 15 pass, `slack` open |

The tool's fast setup figure in the release record (3,558.456 ps) came from the judge of `506ca1b`. We ran the
current judge (`blocks/hdrparse/flow/timing.tcl`) on the tool's signoff folder again, and it gives 3,558.433 ps, as
it does for the replay. The replay was judged without `--record`, so `runs/signoff.csv` holds no row for it.

## Planted shorts

Two hand edits were drawn by odb on copies of the start, each as a special wire of VDD without the tool's origin
property, and each was checked and traced on its own.

- Between the rails: a TopMetal2 strap (484.010 to 523.710 um at y 460.900 to 463.100) with a TopVia2 onto the VDD
  strap of TopMetal1 at x 521.66 um and another onto the VSS strap at x 483.86 um. The TopMetal1 straps of the two
  rails stand 37.8 um apart on this grid, so the plant looks for a partner strap up to 40 um away
  (`PLANT_GAP`), where ASAP7 keeps the former 12 um.
- Onto a signal route: a TopVia1 from the VDD strap of TopMetal1 at x 446.06 um onto the Metal5 wire of net
  `_14995_` that crosses under it at y 456.12 um. Signals are routed up to Metal5 on this block, so this is the
  highest layer where a rail via can meet one.

| Plant | Rail table | Suspect named | Trace | Check | Trace time | Check and trace |
|---|---|---|---|---|---|---|
| Between the rails | VDD 1 short, VSS 1 short, no open | VDD hand pad on TopMetal1 483.860 461.050 486.060 462.950 | 5 shapes, VDD to VSS | 102.3 s | 28.1 s | 130.4 s |
| Onto a signal route | VDD 1 short, VSS none, no open | VDD hand pad on Metal5 446.430 455.810 447.890 456.430 | 3 shapes, VDD to `_14995_` | 79.9 s | 29.7 s | 109.6 s |

The report of the signal short reads:

    Short in component 1: nets VDD, _14995_

    Chain to _14995_:
    step  layer      xlo ylo xhi yhi (um)                     net          kind        origin
       1  Metal5     446.430 455.810 447.890 456.430          VDD          supply      hand
       2  Metal5     421.340 456.020 519.120 456.220          _14995_      signal      route  <- net changes
    Suspect: VDD supply (hand) at Metal5 446.430 455.810 447.890 456.430

The first attempt at the rails plant found no site in 3,186 tracks. Its landing test allowed only supply shapes of
the via's own net within spacing, and on this grid the TopMetal1 straps are also the block's supply pins, so the
landings saw a pin shape of their own rail. With the rail's own pin accepted, the first track in order was taken.
On pktbuf, whose supply pins are on M7 above the M6 landings, the plant still picks the same site and writes the
same record.

To see the step fail, we copied the repository to a scratch folder and changed the connectivity check so that only
rail nets label a component, which hides a short against a signal. There `make -k -j2 hdrparse-planted` stopped
the signal plant with "check exited with 0, not 3", while the rails plant still passed (88.1 s). The plant check run
on that report alone gave four failures: no short on VDD, no row in `shorts.tsv`, no chain through the via and no
suspect line. Only the scratch copy carried the fault, and the step is kept as it is.

## Hot-spot record

| Action | Reason | VDD | VSS | Total |
|---|---|---|---|---|
| patched | | 2 | 1 | 3 |
| left | `at_target` | 7 | 2 | 9 |
| left | `limit` | 1 | 3 | 4 |

## Commands and times

| Step | Command | Wall time |
|---|---|---|
| Replay, trailer check, second replay, stream, layout comparison | `make hdrparse-replay` | 2 min 45 s (88.2, 28.9, 29.6, 9.8 and 8.1 s) |
| Both planted shorts, side by side | `make -j2 hdrparse-planted` | 2 min 36 s |
| Hot-spot counts | `make hdrparse-hotspot-counts` | under 1 s |
| Judge of the replayed layout | `make build/hdrparse/judged/replay.done SIGNOFF_RECORD= HDRPARSE_JUDGE_CHECKS=...` | 18 min 59 s |

## Not run here

- `make pktbuf-whole-job` was not run again. Its commands, printed by `make -n` before and after the targets were
  made into one macro per block, are the same apart from line joins and the plant's default kind and layer now
  being passed explicitly. The pktbuf plant alone was run on the release start and wrote the same record as the
  release run, and the plant check, run on the release run's pktbuf report and trace, prints the same verdict.
- The signoff `record` check was not run on the replay.
