# pktbuf core clock period

The start of pktbuf must miss setup at the slow corner by 5 to 10% of the core period after routing, with hold met.
We took the period from trial runs of the stock flow instead of sweeping it, and judged each trial at the clock tree
stage, where the flow's own repair has run with propagated clocks.

## Trials

| Run | RTL | Synthesis | Core period | Stage | Slow setup WNS | Path length |
|---|---|---|---|---|---|---|
| 1 | first version | ORFS area script | 400 ps | placement, before repair | -2,027 ps | 2,427 ps |
| 2 | first version | ORFS area script | 1,500 ps | tree, repair stalled | -884 ps | 2,384 ps |
| 3 | log-depth free-cell search | ORFS area script | 1,000 ps | synthesis netlist | -259 ps | 1,259 ps |
| 3 | log-depth free-cell search | ORFS speed script | 1,000 ps | synthesis netlist | -130 ps | 1,130 ps |
| 4 | log-depth free-cell search | ORFS speed script | 1,000 ps | placement, before repair | -50 ps | 1,050 ps |
| 4 | log-depth free-cell search | ORFS speed script | 1,000 ps | tree, after 280 repair passes | -26 ps | 1,026 ps |
| 5 | log-depth free-cell search | ORFS speed script | 800 ps | tree, after 60 repair passes | -234 ps | 1,034 ps |

The path length is the period less the WNS. The synthesis netlist rows were timed with a 1 fF load on every net and
ideal clocks, which only serves to compare the two mapping scripts on the same RTL.

The first RTL had a free-cell search that ran as a chain over 256 bits behind the port arbiter, and its core paths
were 2.4 ns long. Repair at the tree stage made no progress on them in 780 passes. The RTL was then changed to a
log-depth search with registered SRAM inputs, which cut the paths to about 1.05 ns. On that RTL the ORFS speed
script gave 10% shorter paths than the area script, so the flow keeps the default script.

Run 4 shows what the stock repair reaches. After the tree it brought the worst path from 1,091 ps to 1,026 ps and
then stalled there while it kept reducing TNS (-3,738 ps to -261 ps over 751 endpoints). Run 5 started from the same
placement at 800 ps and was still at 1,034 ps after 60 passes, so a tighter clock does not buy a shorter path.

## First choice, 940 ps

We first expected the routed path near 1,015 ps. Global route reads about 15 ps worse than the tree stage, and routed
setup reads 20 to 45 ps better than global route on this kit. A WNS of 7.5% of the period, the middle of the window,
then needed 1,015 / 1.075 = 944 ps, and we took 940 ps.

That run showed that runs 4 and 5 had been stopped too early. The repair after the tree kept the worst path at 1,013 ps
for its first 800 passes and then, while it worked through the 1,815 failing endpoints, brought it to 982 ps
(-42.2 ps, 4.5%). The reduced block, built with the same settings at 940 ps, gave +70.5 ps after the tree, +34.3 ps
at global route and +68.2 ps in sign-off after routing, so sign-off's routed figure is close to the tree-stage one.
The full block would therefore have ended near -4.9%, outside the window, and the run was stopped after global route.

| Run | Core period | Stage | Slow setup WNS | Slow setup TNS | Path length |
|---|---|---|---|---|---|
| 6 | 940 ps | tree, first pass | -72.6 ps | -6,039 ps | 1,013 ps |
| 6 | 940 ps | tree, end of repair | -42.2 ps | -250 ps | 982 ps |
| 6 | 940 ps | global route, first pass | -44.7 ps | -1,822 ps | 985 ps |
| 6 | 940 ps | global route, end of repair | -46.1 ps | -700 ps | 986 ps |

## Second choice, 900 ps

With the routed path taken as the end of the tree-stage repair, 975 to 985 ps, a WNS of 7.5% needs about 910 ps. We
took 900 ps, which puts a routed path of 950 to 990 ps between -5.6% and -10%.

| Run | Core period | Stage | Slow setup WNS | Slow setup TNS | Path length |
|---|---|---|---|---|---|
| 7 | 900 ps | tree, first pass | -86.8 ps | -10,286 ps | 987 ps |
| 7 | 900 ps | tree, end of repair | -65.5 ps | -3,358 ps | 966 ps |
| 7 | 900 ps | global route, end of repair | -68.3 ps | -15,767 ps | 968 ps |

Routed, the 900 ps start came out at -40.6 ps in sign-off (-4.5%), 25 ps better than at the end of the tree-stage
repair and 28 ps better than global route. That matches the 20 to 45 ps that routed setup gains over global route
on this kit, and not the reduced block, whose routed figure had stayed level with the tree stage. The run also left
29 pins of one 109-sink net over the slew limit (0.350 ns against 0.32 ns), which the flow's repair had judged on
estimated parasitics.

| Run | Core period | Stage | Slow setup WNS | Slow setup TNS | Path length |
|---|---|---|---|---|---|
| 7 | 900 ps | routed, sign-off | -40.6 ps | -3,136 ps | 941 ps |

## Third choice, 860 ps

Between 940 ps and 900 ps the tree-stage path shortened by 16 ps, 0.4 ps for each picosecond of period, and the routed
path is 25 ps shorter than that. At 860 ps this gave a tree-stage path near 950 ps and a routed one near 925 ps, a
WNS of -65 ps (-7.6%). The flow now also repairs slew with a 20% margin (SLEW_MARGIN), so that routing cannot push a
net over the limit again.

The placement of that run came out slower. Its first pass after the tree read -309 ps at an SRAM's write data, and the
repair was still at -120 ps (-14%) after 1,245 passes, with 2,382 endpoints failing. (From 15:39 a second make, started
for another target, ran the same placement and tree stage on the same inputs in the same folder, so the stage log holds
both. Both were stopped at 16:03.) The tree-stage path was 980 ps,
about as long as at 940 ps, so the tree-stage path varies by some 15 ps from one placement to the next rather than
following the period. Routed, 25 ps shorter, it would have read near -95 ps (-11%), and the run was stopped.

| Run | Core period | Stage | Slow setup WNS | Slow setup TNS | Path length |
|---|---|---|---|---|---|
| 8 | 860 ps | tree, first pass | -309.4 ps | -29,747 ps | 1,169 ps |
| 8 | 860 ps | tree, after 1,245 passes | -120.3 ps | -17,795 ps | 980 ps |

## Final choice, 880 ps

Over runs 6 to 8 the tree-stage path at the end of repair was 966 to 982 ps, and the routed one 25 ps shorter, 940 to
957 ps. At 880 ps that is a WNS of -60 to -77 ps (-6.8% to -8.8%), inside the window at both ends.

The line clock stays at 1,000 ps and the register clock at 2,000 ps. Their paths keep positive slack at these periods
(line 92 ps after placement, register over 900 ps), so the core clock sets the start's WNS.
