# DRC where the tool drew

Signoff's `drc` check runs the flow's KLayout deck on 42 of the full pktbuf's 210 windows of 10 um. It draws
those windows at random, weighted by signal wiring, so they need not hold a single tool shape. We now run the
kit's deck on the start and on the tool's result wherever the tool drew, and compare the markers rule by rule
(`stages/drc_windows.py`, with `make pktbuf-drc` and `make hdrparse-drc` from `stages/drc.mk`).

## How the check works

On ASAP7 the die is tiled into windows of 20 um. A window is checked when its core lies within 2 um of a shape
of the change list, or of a place where the two GDS files differ. The script first confirms that every strap,
pad and cut of the change list is drawn in the result's GDS, and it names any difference between the two files
that the list does not explain. Both layouts are then cut to the window with a 3 um halo. The cut is flat and
clipped, and each metal layer's pin shapes (datatype 251) are merged into its drawing (datatype 0), because the
deck reads datatype 0 only and the block's port pins are streamed on 251 alone. The deck is the flow's
`platforms/asap7/drc/asap7.lydrc`, the one `make drc` runs. Its run-time copy differs only in `threads(1)`
instead of 8, since four windows run side by side, and in a closing line that marks a run that reached its end.
A marker is counted in a window when it touches the core.

The halo follows from the deck. No rule that reads a routing or cut layer looks further than 2 um (M8.W.5 and
M9.W.5 shrink by 1 um twice, and on M4 to M7 the widest reach is the 0.64 um opening of M*.W.2), so a clipped
edge 3 um out can neither make nor hide a metal marker in the core. The front-end rules reach much further
(ACTIVE.LUP.1 30 um, GATE.AUX.2 and ACTIVE.AUX.3 up to 1 mm). The script therefore requires the two files to be
equal on every device layer, which makes any clipping marker of those rules the same on both sides. As a check
of the argument we cut window x06y05 (120 to 140 um by 100 to 120 um, the one with most tool shapes) of the
result with a 3 um and a 6 um halo. The markers touching the core were identical in every rule, the front-end
rules included.

A rule fails when its count in a window rose, or when the result holds a marker that the start does not have
there. The script prints those markers, writes `summary.tsv` (one row per window and rule) and
`new_markers.tsv`, and exits with 1. A window whose deck run ended with an error, did not reach its end, wrote
no report or reported other rules than its twin exits with 2, and so does any file that does not belong with the
others. Rules given with `--apart` are counted and printed on their own and do not decide the verdict. The make
rule passes the four via rules of the known issue "Deck markers on V2 to V5".

On IHP SG13G2 the kit's `run_drc.py` runs on the whole die of both files (`--mp=4 --run_mode=flat
--no_density`), with its main tables and the extra rules (`sg13g2_maximal`). Flat mode places every marker in
the top cell, so the markers of the two runs are compared box by box. Because the runner only logs a table that
raised and then merges what is left, the script also fails on such lines in its log.

## Runs

Both runs used the release results in `release-build` and 4 processes on a machine shared with a full-size flow
(load average 15 to 33).

| Block | Windows | Deck runs | Wall time | Verdict |
|---|---|---|---|---|
| pktbuf | 13 of 56 (20 um, 3 um halo), 352 list lines | 26, 6 to 371 s each | 13 min 46 s, of which 57 s for the layout comparison and 696 s for the deck | PASS, no new marker |
| hdrparse | whole die, 570 list lines | start 2,172 s and result 2,458 s, each nearly all in `sg13g2_maximal` | 1 h 17 min 11 s | PASS, no new marker |

The first pktbuf run ended with status 2 and every window unchecked. klayout took the relative report path from
the input's folder, could not write the report and still ended with status 0. The script found no report, so no
window passed. Paths are now made absolute, and an `ERROR:` line in a deck log also leaves the window unchecked.

The second pktbuf run and the hdrparse run had a fault of their own. The reader divided the row and column counts
of each via's cut array by the database units, so every via came out with no cuts. Vias were then neither
checked against the result's GDS nor used to pick windows. On pktbuf the windows were still complete, because
every place where the two GDS files differ lies within 1 um of a listed strap or pad and adds its windows anyway,
and the run gave the same counts as the one in the table. The table's pktbuf run was made with the reader fixed.
The hdrparse verdict is over the whole die and does not depend on the list. With the fixed reader, all 572
shapes of its list (66 TopMetal2 shapes and 506 TopVia2 cuts) are drawn in the result's GDS and none in the
start's, and the windows that hold them are the same 197. The test now plants a via that the layout lacks.
The hdrparse run also predates the change that stops a timed-out run's whole process group, which did not come
into play there.

### pktbuf

Counts are summed over the 13 windows (a marker on a window edge counts in both).

| Rule | Start | Tool |
|---|---|---|
| LIG.LISD.S.7 | 3,226 | 3,226 |
| LIG.S.4-5 | 495 | 495 |
| LIG.SDT.S.8 | 791 | 791 |
| M1.S.2 | 79 | 79 |
| M1.S.6 | 21 | 21 |
| M4.S.5 | 74 | 74 |
| M5.S.5 | 20 | 20 |
| V0.S.1 | 1,589 | 1,589 |
| V1.S.4 | 2,056 | 2,056 |
| V6.M7.AUX.2 | 414 | 414 |
| Every other rule of the 258 | 0 | 0 |

The via rules of the known issue, reported apart:

| Rule | Start | Tool | New |
|---|---|---|---|
| V2.M3.AUX.2 | 1,117 | 1,135 | 18 |
| V3.M4.AUX.2 | 0 | 0 | 0 |
| V4.M5.AUX.2 | 3,844 | 3,880 | 36 |
| V5.M6.AUX.2 | 1,193 | 1,367 | 174 |

Every one of the 228 new markers lies on a cut of the change list. The 174 on V5 are its 24 nm cuts, 160 or 288 nm long, under
M6 straps that are wider than the cut, which is how the stock grid's V5 cuts sit as well:

    x05y01  V5.M6.AUX.2  apart  110.532  32.448  110.556  32.608
    x05y01  V5.M6.AUX.2  apart  110.561  31.232  110.585  31.52

No V6.M7.AUX.2 marker was added, although the tool drew 117 V6 cuts.

### hdrparse

The kit's deck ran 862 rules on both layouts (the main tables and `sg13g2_maximal`). One rule has markers,
the same 2,048 on both:

| Rule | Start | Tool |
|---|---|---|
| metal1_pin_Offgrid | 2,048 | 2,048 |
| Every other rule of the 862 | 0 | 0 |

The first 300 of these markers were looked up, and each lies on one of the two RM_IHPSG13_1P macros, whose
Metal1 pin shapes come from the kit's layout. The runner reports them as a failed run in both cases:

    ERROR   | Violated rules are : {'metal1_pin_Offgrid'}

The tool's 506 TopVia2 cuts and 66 TopMetal2 shapes fall in 197 of the die's 2,209 windows of 20 um. No marker
of either run lies among them.

## Planted fault

`sh tests/drc_windows_test.sh` builds its fixtures from the small pktbuf's start
(`build/pktbuf_small/start/pktbuf_small.gds`, which CI builds first). It finds the first 0.12 um M5 stock
strap with a free spot beside it and writes two result files and their change lists. The clean one adds a pad
inside the strap. The planted one also adds a copy of the strap, 2 um long, 12 nm beside it, which breaks the
deck's 24 nm M5 side spacing. A third list holds a V5 via that no layout has. The test uses 4 um windows and 2
processes. It passed 7 of 7 cases in 2 min 8 s:

| Case | Expected | Seen |
|---|---|---|
| `clean_passes` | status 0 on 6 windows | status 0 |
| `planted_spacing_caught` | status 1, M5.S.1 rises | M5.S.1 0 to 2 in x00y01, both edges of the pair printed |
| `mismatched_files_refused` | status 2, the planted list on the clean file | "1 shapes of the change list are not in the result's layout" |
| `missing_via_refused` | status 2, a via the layout lacks | "not in the result's layout, first line 7 (via on V5" |
| `broken_deck_unchecked` | status 2, a deck that raises half way | every window unchecked, "klayout ended with status 1" |
| `timeout_unchecked` | status 2, a limit of 1.2 s a window | every window unchecked, "timed out", no klayout left running |

## Not run

- The flow's deck on the whole pktbuf die. A run on the start with 4 threads was stopped after 16 minutes at
  ACTIVE.LUP.1, about a third of the way through the deck, so we use windows.
- The fakeram7 macros have no layout in the flow's GDS, so the deck sees no metal inside them. A tool shape over
  a macro is checked by the deck only against the block's own metal. Signoff's `drc` draws the macros' pins
  from their LEF, which this script does not.
- The deck's grid and angle section (`OFFGRID`) is off in the flow's deck and stays off.
- On hdrparse the density rules were not run, because they need metal fill and neither layout has any. The
  antenna rules, which `run_drc.py` leaves out by default, were not run either.
- `make pktbuf-drc` and `make hdrparse-drc` were not run as make targets. They depend on the tool stage, which
  would rerun the tool, so the script was run directly on the release files with the same arguments.
- The reduced and small blocks were not checked, and the planted test has not yet run inside CI.
