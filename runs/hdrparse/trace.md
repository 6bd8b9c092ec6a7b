# hdrparse: why rounds fail, traced

The release run (`506ca1b`) failed 20 of its 32 rounds, mostly for 0.008 to 0.04 ps of slow WNS at `flow_write` or
of the fast corner's positive worst setup slack, and its naming found no net grown by 0.01 fF, so batches were
halved until the clock ran out. We traced the failed rounds of the changed method on the full hdrparse: run A3 at
`0374622` (twelve rounds, 7 failed), with the development runs at `e553de0` and `dd7b43f` for the same rounds.
A failed round now names straps from the paths that set each failing figure, side inputs included and grown by any
amount, and prints both judges' reports of those paths to 0.001 ps when nothing is named.

## What moved

| Failing figure | Cause found | Case | How it is named now |
|---|---|---|---|
| Slow WNS at `flow_write$_DFF_PN0_/D` falls 0.020 ps, TNS 0.078 ps | No net of the path grew. `_00215_`, a side input of a cell on the path into `flow_enable$_DFF_PN0_/D`, grew by 0.0627 fF on Metal4 under two TopMetal2 straps, and its slew reached the path | P1 | The traced path's side inputs are named: two TopMetal2 straps, and the next round passed |
| Fast setup worst at `u_parser.ethertype[0]$_DFFE_PN0P_/D` falls 0.011 ps, from 3,558.432 ps | The port budget's reference at the fast corner flips from `stats[82]$_DFFE_PN0P_/CLK` to `u_hash.key_q[127]$_DFFE_PN0P_/CLK`. No strap lies near the path; the input arrives relative to the other register | P3 | By share of the estimated move of the clock's mean, which gives 0.0000 to 0.0003 ps to every strap: the estimate cannot tell these two registers apart |
| Slow hold at `u_count_ram/A_DIN[1]` falls 0.001 ps | Always together with the flip above in the same rounds | P2, P3 | The capture clock and last data net are protected; nothing else is named |

The first kind is the case the release run could not name, because it looked only at the nets of the worsened
path and only at growth of 0.01 fF: the side input's 0.0627 fF would have counted, but it is not on the path. In
the development run at `e553de0`, whose judge reports were printed to 0.1 ps only, the same round named nothing and
its traced reports of the path into `flow_write` differ only in the slack's last digit. From `6d67f43` the reports
are printed to 0.001 ps.

The second kind is where the rounds go. Two registers of `clk` sit almost equally far from the clock's mean
arrival at the fast corner, so a load anywhere on the tree can swap them, and every port budget of the clock then
moves. The screen before judging (specification, *Port budgets*) took out 16 straps in run A3 for predicted flips
of other pairs (`stats[82]` to `u_hash.ip_end[10]`, and at the slow corner `u_hash.tag[20]`), but not this one,
and from round 7 on every round that loaded the tree failed on it:

    round judged ... fast: setup_worst_ps fell from 3558.432 to 3558.421 ps (worst endpoint u_parser.ethertype[0]$_DFFE_PN0P_/D)
    naming: 1 traced endpoints, 1 changed references, 4154 moved clock arrivals, 1420 nets grew; 1 of 9 straps named
      strap TopMetal1 at 313.820: clk +0.0003 fF on tree, reference of clk (fast) stats[82]$_DFFE_PN0P_/CLK -> u_hash.key_q[127]$_DFFE_PN0P_/CLK, 0.0003 ps of the estimated move

## What limits the drop

Run A3 ended at 1.613 mV on VDD and 1.556 mV on VSS by the tool's solve (bar 1.557 and 1.530 mV). Its hot-spot record
gives the reasons at the worst cells:

| Hot spot | End | Reason | Candidates turned down |
|---|---|---|---|
| VDD 1 (worst cell at 14.4, 216.0 um) | 1.613 mV | `candidate_limit` | no_gain 348, no_track 574, dead_end 653, protected 367, port_reference 13, timing_extracted 3 |
| VSS 2 (worst cell at 28.8, 187.2 um) | 1.556 mV | `candidate_limit` | no_gain 274, no_track 610, dead_end 449, protected 7, port_reference 1, timing_extracted 2 |
| VSS 5 | 1.523 mV | `round_limit` | protected 461, timing_extracted 5 |

At the worst VDD cell 367 candidates lay near a protected path and its 48 judged candidates ran out, most of the
later ones gaining nothing. At the worst VSS cell the candidate count ran out too, and the last five rounds failed on
the reference flip above. The ceiling (every timing rule off, `runs/hdrparse/start.md`) reached 1.480 and 1.487 mV
with straps from Metal2 to TopMetal2 at a cost of 1.910 ps of slow WNS, so what is left lies in straps that load the
protected paths or the clock tree, which the timing bar at 0.001 ps refuses.
