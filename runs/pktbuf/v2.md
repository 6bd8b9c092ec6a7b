# pktbuf after the netlist drop: the four-queue start

The netlist drop gives every port of pktbuf a fourth queue (`QUEUES` 4 through the wrapper `pktbuf_v2`) and goes
into pktbuf's own floorplan: the frozen start's die, core and pins (`blocks/pktbuf_v2/flow/pins.tcl`, written
from the start by `write_pins.tcl`), the same SRAM placement script, stock grid script, SDC and flow settings, with
placement, clock tree and routing redone by the stock flow and its repair steps. The feed points written from the
new floorplan equal pktbuf's. Bench, coverage and mutants pass on the new configuration of the shared bench
(signoff at the RTL: 12 runs, 100% of lines and branches, 27 of 30 mutants caught).

`make pktbuf-v2-start` (at `14a4a08`, 10 cores, beside other runs) took 2 h 13 min. The start, its owner's script
and its unedited rerun were judged with power, ir, routing, lvs, the timing group, drc, placement and equiv.

| Figure | pktbuf start | Four-queue start |
|---|---|---|
| Placed cells, utilization | 57,366 | 63,338, 66.6% of the core |
| Sequential cells | | 9,906 |
| Slow setup WNS | -84.176 ps (9.6% of 880 ps) | -98.432 ps (11.2%) |
| Hold WNS, slow / fast | 27.406 / 19.651 ps | 35.469 / 18.273 ps |
| Worst VDD / VSS drop, standard cells | 17.293 / 17.946 mV | 18.368 / 17.627 mV |
| Wire length | 264,591 um | 281,999 um |
| Electrical (slew at the slow corner) | pass | 34 pins over the 320 ps limit, worst 347.1 ps at `_55412_/A` |
| Routing | pass | shorts and opens pass; the rules item did not finish on the start (openroad killed while the machine was loaded) and passed on the rerun |
| Owner's script, worst VDD / VSS drop | 14.392 / 16.734 mV | 15.438 / 16.855 mV (-16.0% / -4.4%) |
| Unedited rerun | every figure as the start | every drop and timing figure as the start |

The slow setup WNS lies outside the window of 5% to 10% of the period, 1.2% beyond its edge, and the stock repair
left 34 pins over the slew limit, so that start was not frozen and the tool has not run on it. As on pktbuf, the
routed path is about the tree-stage path less 20 ps: the tree stage read -104.8 ps and global route -123.8 ps
(pktbuf: -88.2 and -102.1 ps, routed -84.2 ps). The failing endpoints are the core's per-queue counters and
depth registers (`buffer.core.depth[115]`, `rx_packets[121]`, `queue_in_packets[159]`), which the new queue widens
from 12 to 16 entries.

## Bringing it back

The specification allows one change before freezing, by the RTL where it can be and otherwise by the period. The
failing paths lie in `pktbuf_core`, which the frozen pktbuf shares, so an RTL change means a parameter that keeps
pktbuf's netlist as it is, the bench's reference model following a new pipeline stage, and the flow run again.
Taken by the period instead, a routed path P lands inside the window when the period lies between P / 1.10 and
P / 1.05. A path of 960 to 1,000 ps (978 ps now) then needs 909 to 914 ps, and 910 ps puts it between -5.5% and
-9.9%. The SDC holds the
period for both blocks and the block judge `blocks/pktbuf/flow/timing.tcl` read pktbuf's SDC, so the block first
got a period of its own.

We took 910 ps (`b053dcd`). `blocks/pktbuf_v2/flow/pktbuf_v2.sdc` is pktbuf's SDC with that period, written by
`write_sdc.sh`, the block judge reads the SDC that `PKTBUF_JUDGE_SDC` names, and the bench's workload and the
design file follow the period. The 880 ps start is kept outside the build folder for reference. The flow from RTL
at 910 ps on an idle machine (14 cores) read, in its stage hooks:

| Stage | 880 ps | 910 ps |
|---|---|---|
| Clock tree, end of repair | -104.8 ps (11.9%) | -67.5 ps (7.4%) |
| Global route, end of repair | -123.8 ps (14.1%) | -82.2 ps (9.0%) |
| Routed, sign-off | -98.432 ps (11.2%) | -71.559 ps (7.9%) |

Signoff judged the 910 ps start (power, ir, routing, lvs, the timing group, drc, placement, equiv): 62,852 placed
cells, 66.4% of the core, slow setup WNS -71.559 ps, inside the window, hold +19.396 ps, worst drop 17.544 mV on
VDD and 15.837 mV on VSS, and the slew violations of the 880 ps start gone (electrical passes). Routing, LVS, DRC,
placement and equiv pass on the start and the unedited rerun. Their `sdc` check failed only because the block's
limits file still held pktbuf's 880 ps period; it now gives 910 ps, and the start was not judged again with it.
The owner's script's judge and the freeze were still to come when this was written, so the tool has not run on
the block.

## Frozen and signed off

The block was frozen at `61232bf` (`blocks/pktbuf_v2/MANIFEST.sha256`, 55 files: its own sources, settings,
SDC, pins and sign-off files, pktbuf's files that it is made from, the judges and `stages/pktbuf_v2.mk`, checked in
CI). Its start was then built again from RTL in the release run (`runs/release.md`) and gave the figures above to
the last digit. Before the tool first ran on it, the start was signed off with every check (`make
pktbuf-v2-start-signoff`, `signoff run signoff/pktbuf_v2.toml -D stage=start --record`): 25 checks pass, among
them `bench` (17 of 17), `coverage`, `mutants`, `gatesim` (24 of 24), `sdc` against the 910 ps limits, `drc`,
`routing`, `lvs` and `equiv`, and `slack` and `frozen` are open as on pktbuf. The owner's script and the unedited
rerun were judged with the verdict's checks.

| Figure | Start | Owner's script | Unedited rerun |
|---|---|---|---|
| Worst VDD drop, standard cells | 17.544 mV (2.506%) | 15.962 mV (-9.0%) | 17.544 mV |
| Worst VSS drop, standard cells | 15.837 mV (2.262%) | 14.333 mV (-9.5%) | 15.837 mV |
| Slow setup WNS / TNS | -71.559 / -12,491.408 ps | -71.778 / -12,994.804 ps | -71.559 / -12,491.408 ps |
| Hold WNS, slow / fast | 26.914 / 19.396 ps | 26.751 / 19.407 ps | 26.914 / 19.396 ps |
| Fast setup WNS | 308.073 ps | 307.719 ps | 308.073 ps |

The bar's 20% cut is 14.035 mV on VDD and 12.670 mV on VSS, below the owner's 15.962 and 14.333 mV. Two of the
release run's judges of the start and rerun lost their routing `rules` item to the machine's memory (openroad
killed with signal 9 while the three blocks ran side by side), and the first sign-off with every check was
killed whole. The start's judge and the sign-off were run again before the tool ran, and the rerun's judge beside
the tool, with the same figures and routing passing.

The placement picture with its grid is `runs/pktbuf/v2.png` (`blocks/pktbuf/flow/snapshot.py` on the start's GDS).
