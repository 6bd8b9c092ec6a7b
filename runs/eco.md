# The owner's timing ECO on the start and on the tool's result

`stages/eco.tcl` is run on a block's start and on the tool's result, each with its own sign-off parasitics, and
`stages/eco_compare.tcl` compares the two (user guide, *Before and after a timing ECO*). The track reserve
(specification, *Track reserve*) is there so that such an ECO still routes and gains around the tool's metal.

## First runs

These were run before the ECO became a release stage, on the layouts that stood then: pktbuf_v2's frozen start
and release 2.0's tool result (`e062142`), and macarray's frozen start and the tool's first run on it (`e31df63`).

pktbuf_v2 used the flow's margins (setup 0, hold 20 ps). Its judges ran power, IR, routing, LVS and timing, without
DRC. The script then differed from the committed one only in writing slack in the kit's time unit, which is ps on
ASAP7. macarray used a setup margin of 2.5 ns and a hold margin of 50 ps (review row E2), was judged with DRC and
antennas as well, and ran before the antenna repair of the route session was added.

| Figure | pktbuf_v2 start | pktbuf_v2 tool's result | macarray start | macarray tool's result |
|---|---|---|---|---|
| Cells resized / pins swapped / added | 259 / 637 / 5 | 259 / 637 / 5 | 526 / 303 / 3 | 526 / 303 / 3 |
| Changes alike on both layouts | 900 | 900 | 832 | 832 |
| ECO nets | 3,011 | 3,012 | 1,934 | 1,934 |
| ECO wire length, vias | 16,933.956 um, 43,867 | 16,926.893 um, 43,886 | 88,034.665 um, 15,133 | 88,030.015 um, 15,141 |
| Routed over global length | 1.0549 | 1.0545 | 1.0371 | 1.0370 |
| Global route overflow | 4 | 4 | 0 | 0 |
| Router violations, sign-off shorts / opens / rules | 0, 0 / 0 / 0 | 0, 0 / 0 / 0 | 0, 0 / 0 / 0 | 0, 0 / 0 / 0 |
| DRC (sign-off deck) | not run | not run | 0 | 0 |
| Antenna nets | no rules in the kit | no rules in the kit | 4 | 4 |
| Supply shapes before = after | 46,288 | 47,459 (1,171 the tool's, all kept) | 22,198 | 22,908 (710 the tool's, all kept) |
| Slow setup WNS before, after (ps) | -71.559, -70.866 | -71.559, -71.180 | -482.413, -480.447 | -482.413, -480.447 |
| Slow setup TNS before, after (ps) | -12,491.408, -9,747.723 | -12,473.815, -9,301.345 | -12,745.835, -12,697.800 | -12,745.530, -12,697.431 |
| Hold WNS slow / fast after (ps) | 26.928 / 20.081 | 26.928 / 20.081 | 124.807 / 57.022 | 124.807 / 57.022 |
| Worst VDD drop before, after (mV) | 17.544, 17.543 | 13.671, 13.670 | 3.808, 3.802 | 3.256, 3.249 |
| Worst VSS drop before, after (mV) | 15.837, 15.838 | 11.816, 11.814 | 2.875, 2.888 | 2.315, 2.323 |
| Repair, route time | 4 min 52 s, 25 min 26 s | 5 min 39 s, 27 min 56 s | 1 min 29 s, 10 min 37 s | 1 min 51 s, 11 min 0 s |
| Peak memory of the route | 18.7 GB | 18.2 GB | 1.9 GB | 1.9 GB |

On both blocks the repair made the same changes on both layouts (900 of pktbuf_v2's 901, all of macarray's 832), every ECO net was routed, and the route left
every supply shape as it was. On macarray every bar of the comparison passed:

    PASS clean_drc_violations (0 on the tool's result, 0 on the start)
    PASS clean_antenna_nets (4 on the tool's result, 4 on the start)
    PASS every_eco_net_routed (0 and 0 unrouted of 1934 and 1934)
    PASS supply_untouched (0 and 0 supply shapes changed)
    PASS tool_shapes_exact (710 of 710 tool shapes kept, 0 stock shapes missing from the tool's input)
    gain setup_wns_slow_1p08V_125C: 1.966 ps on the start, 1.966 ps on the tool's result
    gain slow_setup_tns: 48.035 ps on the start, 48.099 ps on the tool's result

pktbuf_v2's comparison then had no DRC bar, and its other bars passed. Its slow setup WNS gained 0.693 ps on the
start and 0.379 ps on the tool's result, and its TNS 2,743.685 and 3,172.470 ps. The repair chose the same 900
changes on both layouts, so the 0.3 ps is in the routing. The ECO nets that reach into a reserve window of a tool
strap (206 on the start, 210 on the tool's result) were routed at 1.0259 and 1.0251 times their global length,
and the others at 1.0570 and 1.0566, so they did not detour round the straps:

    run        near_straps  nets  routed_over_global
    eco_start  yes           206  1.0259
    eco_tool   yes           210  1.0251
    near_straps  longer_on_tool  shorter_on_tool  alike
    yes          9               10               187

The four antenna nets of macarray's ECO (ratios 215 to 524 against 200 on Metal3) are rerouted nets on both
layouts. The route session now repairs antennas as the flow does after its own detailed route, up to three
times where the kit's LEF has antenna rules (`MACARRAY_ECO_ANTENNA_PASSES`). On the start's ECO that took two
passes and six diodes and left no antenna net, with the router at 0 violations:

    antenna_passes     2
    antenna_diodes     6
    antenna_nets_left  0
    route_violations   0
    supply_shapes_changed  0

## Repeat

The ECO with that route session was run twice on macarray's start, each in its own folder (the first took its
repair session from the run above, the second ran both sessions afresh), and the two results compared
(`stages/eco_compare.tcl repeat`):

    item       first     second    same
    cells      94425     94425     yes
    placement  94425     94425     yes
    wires      39326     39326     yes
    supply     2         2         yes
    changes    832       832       yes
    nets       1934      1934      yes
    database   55980269  55980269  yes

The databases are equal byte for byte, so the ECO repeats on one database.

## Release 3.0, macarray

`make macarray-eco` in the release run (`runs/release.md`, *Release 3.0*), on the release's start and on its tool
result, which is the first run's list byte for byte. The route session repaired antennas on both layouts (2
passes, 6 diodes each), and every bar passed:

| Figure | Start | ECO on the start | Tool's result | ECO on the tool's result |
|---|---|---|---|---|
| Cells resized / pins swapped / added | | 526 / 303 / 3 | | 526 / 303 / 3 |
| ECO nets, wire length, vias | | 1,934, 88,072.315 um, 15,134 | | 1,934, 88,069.035 um, 15,142 |
| Routed over global length | | 1.0375 | | 1.0375 |
| Router violations, global overflow | | 0, 0 | | 0, 0 |
| sign-off routing, LVS, DRC | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 |
| Antenna nets | 0 | 0 | 0 | 0 |
| Supply shapes | 22,198 | 22,198 | 22,908 | 22,908, the 710 of the tool all kept |
| Slow setup WNS / TNS (ps) | -482.413 / -12,745.835 | -480.155 / -12,697.681 | -482.413 / -12,745.530 | -480.155 / -12,697.305 |
| Typical, fast setup WNS (ps) | 2,243.393, 3,284.525 | 1,970.237, 3,096.776 | 2,243.393, 3,284.525 | 1,970.437, 3,096.883 |
| Hold WNS slow / typical / fast (ps) | 82.934 / 52.187 / 31.443 | 122.624 / 84.656 / 56.363 | 82.934 / 52.187 / 31.443 | 122.624 / 84.656 / 56.363 |
| Worst VDD / VSS drop (mV) | 3.808 / 2.875 | 3.802 / 2.888 | 3.256 / 2.315 | 3.249 / 2.323 |
| Repair, route time | | 2 min 0 s, 36 min 47 s | | 1 min 35 s, 20 min 58 s |
| Peak memory, repair and route | | 1.1, 2.5 GB | | 1.1, 2.4 GB |

    PASS clean_drc_violations (0 on the tool's result, 0 on the start)
    PASS clean_antenna_nets (0 on the tool's result, 0 on the start)
    PASS every_eco_net_routed (0 and 0 unrouted of 1934 and 1934)
    PASS supply_untouched (0 and 0 supply shapes changed)
    PASS tool_shapes_exact (710 of 710 tool shapes kept, 0 stock shapes missing from the tool's input)
    gain setup_wns_slow_1p08V_125C: 2.258 ps on the start, 2.258 ps on the tool's result
    gain slow_setup_tns: 48.154 ps on the start, 48.225 ps on the tool's result

The other six bars (router, sign-off rules, opens and shorts, LVS shorts and opens) passed with 0 on both. The
ECO gains the same on both layouts, and its nets near the tool's straps were routed at 1.0317 times their global
length on both, against 1.0455 for the others, so nothing detoured round the straps. The setup margin of 2.5 ns
upsizes cells on paths with slack to spare, which costs the typical and fast corners about 270 and 190 ps of
their large setup slack, equally on both layouts. The drop moves by at most 0.013 mV.

The second ECO run on the same start (`eco_start_again`, 1 min 57 s and 37 min 2 s) gave the same database
byte for byte:

    item       first     second    same
    cells      94425     94425     yes
    placement  94425     94425     yes
    wires      39326     39326     yes
    changes    832       832       yes
    nets       1934      1934      yes
    database   55980269  55980269  yes

The route times follow the machine's load, which reached averages of 50 to 90 while the first and third ran.

## Release 3.0, pktbuf_v2

The release run's first ECO on pktbuf_v2's start was killed by the kernel for memory in its detailed route
(16 GB), 35 minutes in, beside three other blocks. `make pktbuf-v2-eco` was run again on the same checkout with
no other detailed route beside it, on the start and on the release's tool result (89 straps, 317 pads, 819 vias),
and every bar passed:

| Figure | Start | ECO on the start | Tool's result | ECO on the tool's result |
|---|---|---|---|---|
| Cells resized / pins swapped / added | | 259 / 637 / 5 | | 259 / 636 / 5 |
| Changes alike on both layouts | | 899 | | 899 |
| ECO nets, wire length, vias | | 3,011, 16,933.956 um, 43,867 | | 3,008, 16,909.863 um, 43,850 |
| Routed over global length | | 1.0549 | | 1.0544 |
| Router violations, global overflow | | 0, 4 | | 0, 4 |
| sign-off routing, LVS, DRC | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 |
| Supply shapes | 46,288 | 46,288 | 47,513 | 47,513, the 1,225 of the tool all kept |
| Slow setup WNS / TNS (ps) | -71.559 / -12,491.408 | -70.866 / -9,747.723 | -71.559 / -12,472.831 | -71.180 / -9,291.152 |
| Typical, fast setup WNS (ps) | 182.014, 308.073 | 221.580, 349.532 | 182.018, 308.076 | 221.400, 349.843 |
| Hold WNS slow / typical / fast (ps) | 26.914 / 25.159 / 19.396 | 26.928 / 25.161 / 20.081 | 26.914 / 25.159 / 19.396 | 26.928 / 25.161 / 20.081 |
| Worst VDD / VSS drop (mV) | 17.544 / 15.837 | 17.543 / 15.838 | 13.994 / 12.378 | 13.993 / 12.377 |
| Repair, route time | | 5 min 31 s, 25 min 41 s | | 5 min 4 s, 24 min 43 s |
| Peak memory, repair and route | | 2.8, 18.5 GB | | 2.8, 18.7 GB |

    PASS clean_drc_violations (0 on the tool's result, 0 on the start)
    PASS every_eco_net_routed (0 and 0 unrouted of 3011 and 3008)
    PASS supply_untouched (0 and 0 supply shapes changed)
    PASS tool_shapes_exact (1225 of 1225 tool shapes kept, 0 stock shapes missing from the tool's input)
    gain setup_wns_SS: 0.693 ps on the start, 0.379 ps on the tool's result, less (see detours.tsv)
    gain setup_wns_TT: 39.566 ps on the start, 39.382 ps on the tool's result, less (see detours.tsv)
    gain setup_wns_FF: 41.459 ps on the start, 41.767 ps on the tool's result
    gain slow_setup_tns: 2743.685 ps on the start, 3181.679 ps on the tool's result

The other six bars passed with 0 on both. The slow WNS gains less on the tool's result, as it did on release
2.0's, while TNS gains more. The nets that reach into one of the 406 reserve windows of the tool's straps were
routed at 1.0248 times their global length on the tool's result and 1.0259 on the start, and the others at
1.0565 and 1.0570. Of the near nets that both runs share, 10 are longer on the tool's result, 9 shorter and 187
alike, so they did not detour round the straps, and the 0.3 ps difference lies in how the router laid nearly the same
changes. The third run, on the start again (5 min 5 s and 24 min 54 s), gave the first's database byte for byte:

    item       first      second     same
    cells      132313     132313     yes
    placement  132313     132313     yes
    wires      62955      62955      yes
    changes    901        901        yes
    nets       3011       3011       yes
    database   102388532  102388532  yes

## Layouts of the kept-words change, and macarray with the tool of 5c16957

`make pktbuf-v2-eco` on pktbuf_v2's version of the kept-words change (its start and the tool's result of
`5c16957`, 103 straps, 330 pads and 939 vias), and `make macarray-eco` on macarray's layouts of the reset mends
(its start and the tool's result of `5c16957`, 1 strap, 92 pads and 586 vias). They ran while the checkout went
from `942a6b7` to `8e9607d`, whose commits change no input of the ECO or of the layouts, beside other full-size
runs at load averages of up to about 45. The route session repaired antennas on macarray (1 pass, 2 diodes on
each layout). Every bar of both comparisons passed:

| Figure | pktbuf_v2 start, after its ECO | pktbuf_v2 tool's result, after its ECO | macarray start, after its ECO | macarray tool's result, after its ECO |
|---|---|---|---|---|
| Cells resized / pins swapped / added | 468 / 780 / 4 | 468 / 780 / 4 | 603 / 335 / 0 | 603 / 335 / 0 |
| Changes alike on both layouts | 1,252 | 1,252 | 938 | 938 |
| ECO nets, wire length, vias | 3,663, 22,678.504 um, 55,381 | the same | 2,137, 104,468.170 um, 18,098 | the same |
| Routed over global length | 1.0514 | 1.0514 | 1.0325 | 1.0325 |
| Router violations, global overflow | 0, 2 | 0, 2 | 0, 1 | 0, 1 |
| sign-off routing, LVS, DRC, antennas | pass, pass, 0 (no antenna rules) | pass, pass, 0 | pass, pass, 0, 0 | pass, pass, 0, 0 |
| Supply shapes, the tool's kept | 46,288 | 47,660, 1,372 of 1,372 | 22,198 | 22,877, 679 of 679 |
| Slow setup WNS before, after (ps) | -85.325, -87.404 | -85.325, -87.404 | -411.585, -413.203 | -411.585, -413.203 |
| Slow setup TNS before, after (ps) | -36,986.169, -30,932.927 | -36,960.703, -30,918.102 | -12,335.391, -12,274.127 | -12,335.373, -12,274.112 |
| Typical, fast setup WNS after (ps) | 203.261, 316.696 | 203.283, 316.710 | 2,781.215, 3,910.929 | 2,781.215, 3,910.929 |
| Hold WNS slow / typical / fast after (ps) | 35.860 / 33.317 / 20.042 | 35.860 / 33.317 / 20.042 | 147.779 / 95.728 / 60.968 | 147.784 / 95.728 / 60.968 |
| Worst VDD / VSS drop before, after (mV) | 17.617 / 15.397, 17.616 / 15.396 | 12.715 / 11.869, 12.715 / 11.869 | 4.083 / 2.856, 4.088 / 2.842 | 3.627 / 2.615, 3.631 / 2.602 |
| Repair, route time | 14 min 33 s, 30 min 14 s | 12 min 38 s, 26 min 0 s | 49 s, 9 min 55 s | 45 s, 9 min 21 s |
| Peak memory, repair and route | 2.7, 17.2 GB | 2.7, 17.5 GB | 1.1, 2.3 GB | 1.1, 2.3 GB |

    pktbuf_v2
    PASS every_eco_net_routed (0 and 0 unrouted of 3663 and 3663)
    PASS supply_untouched (0 and 0 supply shapes changed)
    PASS tool_shapes_exact (1372 of 1372 tool shapes kept, 0 stock shapes missing from the tool's input)
    gain setup_wns_SS: -2.079 ps on the start, -2.079 ps on the tool's result
    gain slow_setup_tns: 6053.242 ps on the start, 6042.601 ps on the tool's result, less (see detours.tsv)
    macarray
    PASS clean_antenna_nets (0 on the tool's result, 0 on the start)
    PASS every_eco_net_routed (0 and 0 unrouted of 2137 and 2137)
    PASS supply_untouched (0 and 0 supply shapes changed)
    PASS tool_shapes_exact (679 of 679 tool shapes kept, 0 stock shapes missing from the tool's input)
    gain setup_wns_slow_1p08V_125C: -1.618 ps on the start, -1.618 ps on the tool's result
    gain slow_setup_tns: 61.264 ps on the start, 61.261 ps on the tool's result, less (see detours.tsv)

The other bars (router violations, sign-off rules, opens and shorts, LVS shorts and opens, DRC) passed with 0 on
both layouts of both blocks. On each block the repair made the same changes on both layouts, and the router laid
every ECO net the same on both: equal wire length and vias, and the nets inside a reserve window of a tool strap
(140 of 3,663 on pktbuf_v2, 514 of 2,137 on macarray) alike to the last um, so nothing detoured round the straps.
After the ECO the tool's result's TNS is still the better one (by 14.8 ps on pktbuf_v2, 0.015 ps on macarray);
its gain is smaller by what it had gained before the ECO (25.5 and 0.018 ps).

On both blocks the ECO now loses slow setup WNS as sign-off judges it, equally on both layouts. On pktbuf_v2 the
repair's own view gained 5.3 ps (-85.325 to -80.018 ps) and sign-off, after the route, read 2.079 ps less than
before: the worst path now starts at the link state's `phase[0]` (-87.4 ps) where it started at `phase[1]` (-85.3
ps), into the same queue depth `core.depth[116]`, as sign-off's SS setup report shows. On macarray the repair's view moved no slow WNS, since the worst paths start at the SRAMs' read data,
and sign-off read 1.618 ps less after the route. The loss is therefore the rerouting's, on both layouts alike,
and not the tool's metal; TNS gains 6.05 ns and 61 ps. The flow's margins (setup 0, hold 20 ps) on pktbuf_v2
resized 468 cells, where the release 3.0 version's start gave 259.

The third run on each start (`eco_start_again`; pktbuf_v2 14 min 15 s and 25 min 6 s, macarray 46 s and 9 min 22 s)
gave the first run's database byte for byte:

    block      item       first      second     same
    pktbuf_v2  cells      131462     131462     yes
    pktbuf_v2  wires      62662      62662      yes
    pktbuf_v2  changes    1252       1252       yes
    pktbuf_v2  database   102997695  102997695  yes
    macarray   cells      94309      94309      yes
    macarray   wires      39664      39664      yes
    macarray   changes    938        938        yes
    macarray   database   56341247   56341247   yes

## macarray with the tool of b1ce977

Once the round rules of `5c16957` were taken back (`runs/release.md`), `make macarray-eco` ran again at `b1ce977`
on the new tool result (504 shapes: 56 pads and 448 vias). The start's two ECO runs were up to date and stand. The
repair made the same 938 changes as on the start, the router laid every ECO net alike (373 of 2,137 inside a
reserve window of a tool strap), and every bar passed:

    PASS clean_antenna_nets (0 on the tool's result, 0 on the start)
    PASS every_eco_net_routed (0 and 0 unrouted of 2137 and 2137)
    PASS supply_untouched (0 and 0 supply shapes changed)
    PASS tool_shapes_exact (504 of 504 tool shapes kept, 0 stock shapes missing from the tool's input)
    gain setup_wns_slow_1p08V_125C: -1.618 ps on the start, -1.618 ps on the tool's result
    gain slow_setup_tns: 61.264 ps on the start, 61.261 ps on the tool's result, less (see detours.tsv)

The other bars passed with 0 on both layouts. Every timing figure after the ECO equals that of the result of
`5c16957` above, and the worst drop after it is 3.652 / 2.643 mV (3.648 / 2.657 before). The repair took 1 min
54 s and the route 20 min 42 s (2.4 GB), beside three other blocks' runs. A second make of the same target was
started by mistake while the first judged the result; sign-off refused its run on the folder in use, the second
make was stopped, and the first make's judge, whose drop figures were read again from its files by hand, stands.
