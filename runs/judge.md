# The timing judge against sign-off

`tcl/gridpatch/judge.tcl` times a layout in one fresh OpenROAD session per corner, set up as sign-off's timing
check. `tests/judge_start.sh BLOCK` judges the frozen start three ways: on sign-off's own SPEF, on the tool's own
extraction (`gridpatch::timing::extract_spawn`, the cut resistances from the kit), and, as a check that the
comparison can fail, on the owner's script's SPEF, which must differ. The reference is sign-off's `report.json`
(setup and hold slack per corner, in ns to six places) and the block's timing judge for TNS. The pktbuf and
hdrparse runs below were made at `90c29dc`, the reduced block's at `82bd386` on its start rebuilt from an empty
folder (its drop and timing figures equal the frozen ones); CI runs the same script on the small block.

| Start | Corner | Worst setup (ps) | Worst hold (ps) | Setup TNS (ps) | Difference |
|---|---|---|---|---|---|
| pktbuf | slow (SS) | -84.176 | 27.406 | -11,329.011 | 0.000 |
| pktbuf | fast (FF) | 352.362 | 19.651 | 0.000 | 0.000 |
| pktbuf | typical (TT) | 210.400 | 27.457 | | 0.000 |
| pktbuf_mini (reduced) | slow (SS) | 32.358 | 26.080 | 0.000 | 0.000 |
| pktbuf_mini (reduced) | fast (FF) | 438.431 | 11.074 | 0.000 | 0.000 |
| pktbuf_mini (reduced) | typical (TT) | 298.162 | 24.295 | | 0.000 |
| hdrparse | slow | -609.240 | 53.657 | -3,029.641 | 0.000 |
| hdrparse | fast | 3,558.432 | 10.504 | 0.000 | 0.000 |
| hdrparse | typical | 2,552.515 | 35.029 | | 0.000 |

The figures are the same on sign-off's SPEF and on the tool's own extraction, whose files differ from sign-off's
only in the date line. The port-budget reference pins, the port-register window and pktbuf's worst typical
clock-pin slew (25.352 ps) also equal sign-off's. On the owner's script's SPEF every check finds the difference
(pktbuf slow TNS -670.089 ps, hdrparse slow setup -2.872 ps), and the script exits non-zero.

On the full pktbuf the three sessions ran side by side in 59 to 64 s, each with a peak of 1.1 GB; extraction took
19.5 s. On hdrparse a session took 13 to 17 s and 0.33 GB.

The hdrparse block judge (`blocks/hdrparse/flow/timing.tcl`) gave the fast corner's worst setup slack as
3,558.455 ps where sign-off and the tool's judge give 3,558.432 ps; its slow figures and every hold figure agreed.
The cause: it timed the netlist in sta. The SDC sets the port budgets from the register nearest the clock tree's
mean arrival (`at_mean_arrival clk`), and the signoff helper leaves the SRAMs' clock pins out of that mean only when
it can see the database. Without it the SRAMs counted, `u_parser.out_key[207]$_DFFE_PN0P_/CLK` was taken instead
of sign-off's `stats[82]$_DFFE_PN0P_/CLK`, and the input budgets moved by 0.02 ps. The same session with the helper
told the SRAM master gave 3,558.432 ps. From `144dfc4` the judge reads `layout/final.odb` in OpenROAD, as sign-off
does. On the release run's sign-off folders (`runs/release.md`) and run 6's, its worst setup and hold at both
corners equal sign-off's (`timing/func/CORNER/sta.tsv`) to 0.001 ps:

| Stage | Slow setup WNS / TNS (ps) | Slow hold (ps) | Fast setup (ps) | Fast hold (ps) |
|---|---|---|---|---|
| Start | -609.240 / -3,029.641 | 53.657 | 3,558.432 | 10.504 |
| Owner's script | -612.112 / -3,046.539 | 54.232 | 3,557.803 | 10.692 |
| Unedited rerun | -609.240 / -3,029.641 | 53.657 | 3,558.432 | 10.504 |
| gridpatch, run 6 (`cef0a7e`) | -609.240 / -3,029.641 | 53.657 | 3,558.433 | 10.504 |
| gridpatch, release 1.0 (`506ca1b`) | -609.240 / -3,029.641 | 53.657 | 3,558.433 | 10.504 |

Only the fast setup figures moved (start and rerun -0.023 ps, owner's script -0.029 ps, run 6 and the release
run -0.023 ps), so no comparison between stages changed sign. `tests/block_judge_test.sh` checks the judge's
refusals in CI and fails on the former judge. pktbuf's block judge still times the netlist in sta; its SDC takes
the mean only for `clk_line` and `clk_reg`, which clock no SRAM, and it equals sign-off on every start above.
