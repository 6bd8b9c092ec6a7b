# pktbuf_small: the CI block, start and owner's script

We made `pktbuf_small` because the reduced block could not fit CI's twenty minutes. Its flow alone took 21 to
25 minutes on 10 cores, half of it in detailed routing, which is set by the number of nets and pins rather than by
congestion. Two trial floorplans of `pktbuf_mini` at 40% and 30% utilization needed the same 25 to 27 CPU minutes in
each of the router's first two iterations as the 58% floorplan does. A smaller design was the only way down, so
`pktbuf_small` has one port, 16 cells of at most 4 words and 8-bit counters, with the same two SRAMs, SDC, flow
settings and owner's script as the other blocks. The bench serves it with the define `SMALL`; its drr run is left
out because that run fills one queue from each receive port.

The block was built by `make pktbuf-small-start PKTBUF_SMALL_CORES=12` and frozen together with its feed points
(`signoff/pktbuf_small.feeds.toml`, written by `blocks/pktbuf/flow/feeds.tcl` at a 32.4 um pitch) before the tool
was run on it. The start and the owner's script were judged by `make build/pktbuf_small/judged/STAGE.done` (signoff
`--only power,ir,routing,lvs,timing`, then `stages/drop.tcl` and `blocks/pktbuf/flow/timing.tcl`).

| Figure | Start | Owner's script |
|---|---|---|
| Cells from synthesis | 4,234 | |
| Area | 1,423 um² with the SRAMs, 48% of a 50 x 60 um core | |
| Worst VDD drop, standard cells | 7.668 mV (1.095%) at `clkbuf_4_8_0_clk_line` | 6.226 mV (-18.8%) |
| Worst VSS drop, standard cells | 7.725 mV (1.104%) at `clkload38` | 6.282 mV (-18.7%) |
| Slow setup WNS / TNS | +152.0 ps / 0 | +151.1 ps / 0 |
| Hold WNS, slow / fast | +21.4 / +15.4 ps | +21.9 / +15.4 ps |
| Power at the workload | 8.81 mW | 8.81 mW |
| Routing, LVS | pass | pass |
| Shapes added | | 28 straps, 3,442 vias, 2,350 pads |

The flow took 11 min 54 s on 12 cores with other work on the machine. Detailed routing took 5 min 11 s, global
routing 56 s, and the other seventeen steps 15 to 37 s each, most of it reading the libraries. The two judges ran
side by side in 2 min 53 s with the owner's script.

Adding the `SMALL` configuration changed the shared bench file, which the freeze covers. The preprocessed bench of
`pktbuf` and of `pktbuf_mini` (`verilator -E`, with no define and with `MINI`) is identical before and after the
change, 757 lines each.

To show that the frozen starts are unchanged, the starts of `pktbuf` and `pktbuf_mini` were judged again after the
change (signoff `--only power,ir,routing,lvs,timing` into folders of their own). Every figure those checks give (58
of them on each block) equals the earlier run's, and so does the worst standard-cell drop: 17.293 / 17.946 mV on
`pktbuf`, 8.902 / 9.386 mV on `pktbuf_mini`. `blocks/pktbuf/flow/stream.sh` also gained the new block's settings
file, so the make targets streamed and judged the full block's owner's script and unedited rerun again: the owner's
script gave 14.392 / 16.734 mV, WNS -84.929 ps and TNS -11,999.1 ps, and the rerun 17.293 / 17.946 mV, WNS
-84.176 ps and TNS -11,329.0 ps, as before.
