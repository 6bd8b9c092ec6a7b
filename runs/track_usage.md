# Track usage in the reserve windows (pktbuf, pktbuf_v2)

The track reserve rests on one figure that had not been measured: a 0.16 um strap takes 5 tracks of M6 or M7,
so it fits a 5.4 um window only while at most 92% of the window's tracks are used. We counted the usage on the
frozen starts of pktbuf and pktbuf_v2, and the share of the free tracks that the tool's own shapes took in its
results. The inputs were the release build's frozen starts and the tool results of release 2.0's third run
(`e062142`), with the hot spots of each run's hot-spot record.

## How it is counted

`stages/track_usage.tcl` reads one database and one hot-spot record. For each hot spot and each layer it takes
the local scan's region: tracks within a quarter window (1.35 um) of the hot spot's box across the layer, and
the span from one window before the box to one window past it along the layer, cut at the die. A window is
centred on every track of that band, in every gcell of the span. The gcells are the database's own, 0.57 um on
both blocks. A window holds the tracks within 2.7 um of its centre, which is 85 when it is centred on a track.
The bar works out the same for 84 and 85 tracks: above 92% fewer than 7 are free, and 7 is what a 5-track
strap needs to leave a quarter.

A track is used in a gcell when a minimum-width wire along it through the gcell would come nearer a shape than
the spacing table allows for the wider of the two (0.032 um beside a 0.032 um shape, 0.072 um beside anything
wider). Every shape on the layer counts: signal wires and their vias' metal, special wires and their vias'
metal, instance pins and obstructions, block pins and block obstructions. End-of-line and corner rules are left
out. The table below also gives the usage with the layer's minimum spacing for every shape, which is how the
tool itself counts busy tracks.

A shape of the tool is a special wire that carries the tool's `gridpatch` property, so one patched database
gives both the start's count and the tool's. Its columns of the start equal those of the run on the start
database in every window. In the result, a window's taken tracks are those free at the start and used by the
tool's shapes. The reserve is judged in the rule's own windows, those centred on each tool strap and stepped
along it by gcell. A window breaches the rule when less than 25% of its start's free tracks is left, and the
rule binds in a window that has not breached it when one more narrowest strap would.

## Start

No window of either start is above 92%, so the narrowest strap fits in every window of every hot spot.

| Block | Layer | Windows | Worst | 95th percentile | Median | Above 92% | Worst, minimum spacing |
|---|---|---|---|---|---|---|---|
| pktbuf | M6 | 20,632 | 41.2% (35 of 85) | 37.6% | 16.5% | 0 | 40.0% |
| pktbuf | M7 | 18,721 | 25.9% (22 of 85) | 25.9% | 0.0% | 0 | 21.2% |
| pktbuf_v2 | M6 | 40,353 | 44.7% (38 of 85) | 38.8% | 20.0% | 0 | 42.4% |
| pktbuf_v2 | M7 | 33,773 | 25.9% (22 of 85) | 25.9% | 1.2% | 0 | 21.2% |

Windows shared by a VDD and a VSS hot spot at the same place are counted once. Both layers are nearly empty of
signal wiring (2,586 M6 and 21 M7 shapes of signal wires and their vias on pktbuf, 2,758 and 15 on pktbuf_v2).
The M7 worst is the pair of 0.544 um landing straps, 11 tracks each, and on M6 the two stock straps take about
15 tracks of a window. The worst M6 windows lie between x 124 and 141 um, in hot spots 13, 14 and 17 of pktbuf
and 7 and 9 of pktbuf_v2. Of the hot spots that the tool patched, the busiest reads 37.6% on pktbuf (rank 19)
and 44.7% on pktbuf_v2 (rank 7).

## Tool result

The tool took more than three quarters of the free tracks in some windows across its own straps.

| Block | Layer | Windows across tool straps | Largest share taken | Windows breached | Windows where the rule binds | Largest share, minimum spacing |
|---|---|---|---|---|---|---|
| pktbuf | M6 | 531 | 84.5% (60 of 71) | 17 | 41 | 84.9% |
| pktbuf | M7 | 843 | 76.2% (48 of 63) | 68 | 68 | 77.6% |
| pktbuf_v2 | M6 | 469 | 93.0% (66 of 71) | 33 | 14 | 93.2% |
| pktbuf_v2 | M7 | 1,142 | 79.4% (50 of 63) | 25 | 50 | 80.6% |

```
track_usage: M6_strap_taken_share_worst 0.8451
track_usage: M7_strap_taken_share_worst 0.7619
track_usage: strap_windows_breached 85
track_usage: FAIL 85 of 1374 windows across the tool's straps keep less than 25% of their free tracks
```

The breaches sit on 5 straps of pktbuf and 13 of pktbuf_v2: M6 straps between y 112.3 and 115.3 um and M7
straps between x 134.4 and 135.1 um, where the tool drew most. On pktbuf the worst window lies across the row
strap at y 114.256 um, x 135.09 to 135.66 um, where 14 of 85 tracks were used at the start and the straps of
batches 1, 3 and 4, from both rails, left 11 of the 71 free. On M7 one round was enough: the VDD and VSS
batches of round 1 put eight M7 straps between x 132.0 and 137.4 um, which took 48 of the 63 tracks that the
landing straps leave free. With the tool's own convention for the start's shapes the breaches remain (26
windows on pktbuf, 58 on pktbuf_v2).
Over the hot spots' own windows the largest taken shares are 84.5% and 79.4% on pktbuf and 93.0% and 82.5% on
pktbuf_v2.

The cause was in how the tool counted (`gridpatch::candidates::reserve` at `e062142`), in three ways. A
candidate was judged against the tracks free when it was tried, so each strap kept a quarter of what was left
and the reserve shrank with every strap in the window. A shape's busy tracks were counted with the layer's
minimum spacing, where a minimum-width wire beside a 0.288 um strap needs the wide-wire spacing of 0.072 um.
And only the window centred on the new strap was judged, 5.4 um long from the strap's end, so a window centred
on an earlier strap could gain the new one's tracks unseen.

## The reserve as the specification states it

From the commit that adds this section the tool counts the reserve against the tracks that the start's shapes leave
free, counts the tool's own shapes (earlier ones and the candidate) against it, lets each shape block the
tracks that its own width's spacing reaches, and judges every gcell-long window that holds a track of the
candidate. Replaying release 2.0's pktbuf list into the start, the last strap of the stack above (y 114.176 um)
now reads the same count as this measurement and is refused:

    71 of 85 tracks free at the start, 56 taken by the tool with this strap, 15 left below the 25% reserve

The changed tool was run on the three full-size starts with the release commands (trial runs on the release
checkout's starts, not judged by sign-off), and its results measured again:

| Block | Shapes (straps, pads, vias) | Tool's end drop, VDD / VSS | Windows breached, M6 and M7 | Tool time |
|---|---|---|---|---|
| pktbuf | 218 (32, 20, 166), release 2.0: 227 | 12.726 / 13.192 mV, release 2.0: 12.763 / 13.190 | 0 of 1,435 | 821.5 s |
| pktbuf_v2 | 1,225 (89, 317, 819), release 2.0: 1,171 | 13.973 / 12.360 mV, release 2.0: 13.653 / 11.815 | 1 of 1,567 | 1,884.0 s |
| hdrparse | 761 (9, 82, 670), release 2.0: 739 | 1.609 / 1.527 mV, release 2.0: 1.613 / 1.527 | not measured | 1,152.1 s |

The one window left on pktbuf_v2 keeps 16 of its 71 free tracks against 17.75 (M6 strap 11, x 135.66 to
136.23 um). This measurement steps its windows by the database's own gcell (0.57 um) from the gcell grid, and
the tool by the kit's `gcell_um` (0.54 um) from the strap's end, so a measured window can take in tool shapes
from two of the tool's windows. The pktbuf_v2 run took 1,884 s beside four sign-off runs and another block's
flow, past the 30-minute bar, and its VDD figure lies 0.4% inside the bar by the tool's own solve. Both are
in the README's known issues until the release run judges them.

## Commands

```
for block in pktbuf pktbuf_v2; do
    for stage in start tool; do
        TRACK_DB=$RELEASE_BUILD/$block/$stage/$block.odb \
        TRACK_HOTSPOTS=$RELEASE_BUILD/$block/tool/run/hotspots.tsv \
        TRACK_OUT=build/$block/track_usage/$stage \
            nice -n 19 openroad -exit -no_init -no_splash stages/track_usage.tcl
    done
done
sh tests/run.sh tests/unit/track_usage.test.tcl
```

Each run took about 20 s and 0.55 to 0.65 GB. The runs on the starts end in PASS, and those on the tool results
exit 1 with the FAIL line above. Each folder holds `track_usage.tsv` (one row per hot spot and layer),
`windows.tsv` (every hot-spot window), `straps.tsv` (every window across a tool strap) and `summary.tsv`. The
unit test counts a hand-made window of 41 used tracks (39 at the minimum spacing) and a tool strap's 5, fails a
window at 94.1% and a packed set of tool straps at 80%, and refuses a record without rails. It gave 8 passed,
0 failed, and it fails when the spacing table or the via metal is left out of the count.

## Not measured

hdrparse and the strap layers below M6 were not counted. The windows of feed-scan and row-scan spans whose
candidates were not drawn were not counted either, since the record gives no span. Along the straps that the
tool drew, the start's usage is at most 37.6% on M6 and 25.9% on M7 on pktbuf, and 41.2% and 25.9% on
pktbuf_v2.
Keep-outs were not counted, because on ASAP7 the fakeram7 keep-out ends at M5.
