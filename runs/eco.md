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
