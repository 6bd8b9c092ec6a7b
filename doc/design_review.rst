Design review
=============

Before any code was written, the plan of gridpatch was worked through on
concrete cases: test blocks and inputs on which its method gives a wrong or
illegal result, and its budgets recomputed. Every fault below was shown with
its failing case, and the plan was then fixed. The rules that the fixes
introduced are stated in the specification, and the table names the section.

A fault is high when it would miss a bar or damage a design, and medium when
it would give a wrong or weaker result without missing a bar by itself. A
cover says what has been run; the unit results are those of the suite in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On hdrparse the Metal1 followpins are fed by stacks every 75.6 um.
       The owner's script doubles TopMetal1 with stacks at the new
       crossings, which takes the local drop to 47% of the start. On pktbuf,
       doubling M6 and M7 cuts 25 to 32%. A tool that stops at 75% of the
       start is worse than the baseline and misses the drop bar.
     - High
     - A rail's target is the lower of 75% of the start and a target passed
       in less the solver margin. The block's flow runs the owner's script
       first and passes its figure. The tool still knows no block.
       (Method, step 9. Solver tolerance and margin.)
     - Full-size run of each block, tool against baseline and start per
       rail. Made on pktbuf (``runs/pktbuf/full.md``): the tool took the
       owner's figures as targets and missed them on both rails. hdrparse
       not run yet.
   * - R2
     - A path has +12 ps of slack through ten nets, and the margin is 3 ps.
       Three hot spots each put a strap beside a different net of the path,
       4 ps each. Each passes alone and the path ends at 0 ps, and a fourth
       takes it to −4 ps. Wires crossing under an M6 strap are never charged
       either. With a deterministic rerun the timing bar is plain "no
       worse", so it fails.
     - High
     - After each batch the added capacitance is charged to neighbours on
       the layer and to crossing wires up to two layers away, and every
       corner is retimed. Before writing, the design is extracted with
       OpenRCX and repaired until nothing is worse than the start. (Method,
       steps 8 and 10.)
     - ``tests/unit/method.test.tcl``: one path threaded by several
       candidate straps. Full-size timing comparison against the start's
       own extraction. The unit case passes. On the full pktbuf the final
       extraction found TNS 0.275 ps worse than the start, the repair took
       the straps out, and signoff's timing equals the start's
       (``runs/pktbuf/full.md``).
   * - R3
     - Every fakeram7 abstract obstructs M1 to M4 over its whole footprint,
       with its VDD and VSS pins inside. If obstructions conduct, VDD, the
       obstruction and VSS form one component on all 12 SRAMs and pktbuf is
       refused at the start. The same rule forbids every Via1 onto an IHP
       followpin, which is the cells' own VDD pin. Block port pins were not
       indexed, so a strap could cover one unseen.
     - High
     - Only wires, vias and pins conduct. Obstructions (OBS less the
       instance's own pins) and keep-outs are checked against and never
       join. A rail touching one is a short to that instance. Same-net pins
       are legal landings, and block terminals are indexed with their nets.
       (Data model.)
     - ``tests/unit/connect.test.tcl``: a fakeram7 start is not a short.
       ``tests/unit/rules.test.tcl``: an IHP followpin landing, a strap
       across a port pin. These pass.
   * - R4
     - RM_IHPSG13_1P declares metal up to Metal4 only. A keep-out of one
       more layer covers Metal5, where the macro's grid stripes run, so new
       Metal5 straps, TopVia1 onto the stripes and stacks to the Metal4 pins
       are all refused. An SRAM hot spot can never be improved, while the
       owner's script drops vias on those stripes.
     - High, release 2.0
     - Where the kit ships the macro's layout, the keep-out covers the
       layers it uses, and the margin applies only to abstracts without one
       (fakeram7). Same-net vias and pads wholly on the macro's own supply
       pin or on a same-net supply shape over it are allowed. (Data model.
       Rules.)
     - ``tests/unit/rules.test.tcl``: an under-declared abstract, a via of
       the other net onto an SRAM supply pin. hdrparse full-size run at an
       SRAM edge. The unit cases pass. Release 2.0's hdrparse result
       holds nine shapes over or within 10 um of an SRAM (a TopMetal2 pad
       and its TopVia2 cuts over the upper SRAM) and passes DRC, LVS and
       routing, but no kept shape lands on the Metal5 stripes or the
       Metal4 pins of the case (``runs/release.md``).
   * - R5
     - A batch written to the list and later removed still replays. Replay
       is given neither the kit nor the settings, so a list made with a
       lower track reserve is refused on replay. A run that fails its final
       connectivity check has already written a shorting list that replays
       cleanly, and its straps stay in the loaded design.
     - High
     - The list is written only after the final checks, from the shapes
       that survived, with the kit hash and every setting in its header and
       a count and hash in its trailer. Replay checks legality and
       connectivity only and rolls back on any difference. Any error in a
       run removes the tool's shapes in reverse order and checks the start
       fingerprint. (Change list and replay. Error behaviour.)
     - ``tests/unit/changes.test.tcl``: replay on a fresh copy, a tampered
       list, a second replay. ``tests/unit/method.test.tcl``: a failure
       injected mid-run. These pass.
   * - R6
     - After the netlist change that adds a queue, generated instance names
       are reused by other cells elsewhere. A drop map that only names known
       instances passes, and metal goes to the wrong places. With a frozen
       floorplan the supply shapes are unchanged, so the old change list
       replays onto the new database.
     - Medium
     - Every map row must sit within its instance's placed box and every
       powered instance must be covered. The start is solved and compared
       with the map. The fingerprint also hashes instances, placements and
       signal wires. (Method, steps 1 and 2. Change list and replay.)
     - ``tests/unit/inputs.test.tcl``: a shifted map, the reduced block's
       map on the full block. ``tests/unit/changes.test.tcl``: an old list
       on a changed netlist. These pass.
   * - R7
     - In an ORFS session IHP's ``set_layer_rc`` gives Via1 to Via4 2 ohm
       against the LEF's 20, and Metal1 another sheet resistance, while
       sign-off uses the LEF's. OpenSTA's default activity differs from the
       workload power that sign-off uses. The 5-point gap between 75% and
       80% then means nothing.
     - Medium
     - The solver uses the LEF's or the kit's resistances, the instance
       power file and the same feed points. The start is compared with the
       map within 2%, and the margin is derived from the measured
       difference. (Method, step 2. Solver tolerance and margin.)
     - The start comparison in the run record of each block.
       ``tests/unit/method.test.tcl``: a mismatched resistance table stops
       the run. The unit case passes; the reduced block's start solve agrees with the map (difference in its run's summary.tsv).
   * - R8
     - An ASAP7 gcell is 0.54 um, about 8 tracks on M6 and M7. A 0.16 um
       strap with its wide-wire spacing takes 5 of them. With a 25% reserve
       counted per gcell, a gcell must be 79% empty along the whole span,
       and above a reserve of about 40% no strap fits even an empty gcell.
     - Medium
     - The reserve is counted over windows 5.4 um (one grid pitch) across
       the strap, keeping 25% of the start's free tracks, a share taken from
       the global router's own. The narrowest strap fits up to 92% track
       usage. (Track reserve.)
     - ``tests/unit/rules.test.tcl``: a strap at the reserve's edge. The
       hot-spot record's reasons on the full block. The unit cases pass. On
       the full pktbuf no hot spot was left for ``reserve``, and one candidate
       was turned down for it (``runs/pktbuf/full.md``).
   * - R9
     - On hdrparse a new TopMetal2 strap over an SRAM edge sends its current
       down an existing single-cut Via1 to Via4 stack onto a followpin. The
       drop falls, but the stack's cuts now carry more than the LEF's 0.4 mA
       a cut. Nothing checks current, so the electromigration bar counts a
       new violation.
     - High, release 2.0
     - After each solve, every wire and cut of the rail is compared with the
       LEF's DC limits. A batch that adds a violation or grows an excess is
       widened or given more cuts and solved again, and removed if the
       violation remains (reason ``em``). (Method, step 8.
       Electromigration.)
     - ``tests/unit/cases.test.tcl``: an IHP via stack near its limit under
       a new strap, read per cut of the array that carries the current, and
       an excess that grows. These pass. Widening or adding cuts before the
       removal is not built. hdrparse bar not run yet.
   * - R10
     - A strap joins a hot spot to a cooler grid point near the rail's
       second-worst region. Current now flows from that region into the hot
       spot, so the hot spot's drop falls and the second region's rises
       above the old worst. The batch is kept because its own hot spot
       improved, and the rail's worst drop has gone up.
     - High
     - A batch is kept only if its hot spot improves, the rail's worst
       counted drop has not risen and no counted pin that met the target
       now exceeds both the target and the hot spot's new worst drop
       (reason ``worst_rose``). A pin held under the target alone refused
       every batch of straps along the landing straps on the reduced block,
       because those straps draw their current near the feed points.
       (Method, step 8.)
     - ``tests/unit/cases.test.tcl``: a batch that raises the rail's worst
       drop is removed, and so is one that lifts a met pin over the target
       and over what is left of the hot spot. These pass.
   * - R11
     - Batch 3 of 12 loads a net on a path that fails only after
       extraction. The final repair removes batches 12, 11 and 10, which
       load nothing on that path, and then batch 3, losing four batches'
       drop for one. The rails are not solved again, so the written design
       can miss its target while the summary shows the earlier figure.
     - High
     - The repair removes the shapes that load the worsened paths and what
       depends on them, bars them, extracts and solves both rails again,
       and returns to candidate generation if a target is lost (reason
       ``timing_backout``). (Method, step 10.)
     - ``tests/unit/cases.test.tcl``: only an early batch loads the
       worsened path, and only it goes (passes).
       ``tests/unit/repair.test.tcl``: the nets that grew between two SPEF
       files, and the straps within reach of those on the worsened paths
       (passes). Full pktbuf: two passes of the repair took out six of nine
       straps, and the rails were solved again (``runs/pktbuf/full.md``).
   * - R12
     - A new M5 strap lies in a 4 um free span between two M6 straps, so it
       crosses no same-net shape on M4 or M6. Via stacks onto the M2
       followpins fit at every other row. Counting adjacent layers only, the
       strap is dropped as a dead end, although it would halve the span of
       seven followpins between the grid's M5 straps.
     - Medium
     - A strap's connections are every same-net shape it reaches through a
       legal via or stack, followpins included. It is dropped only if fewer
       than two remain after trimming, and the connections count in its
       score (reason ``dead_end``). (Method, steps 5 and 6.)
     - ``tests/unit/cases.test.tcl``: an M5 strap that crosses one M6
       strap and eight followpins is kept (passes).
   * - R13
     - A VDD strap drawn by hand on M6 overlaps a VSS stub, and a later run
       adds a V6 via onto that strap. The tracer's chain shows the VDD
       shapes and the VSS one, but every supply shape in the database looks
       alike, so it cannot say whether the hand edit, the stock grid or the
       run's via made the short.
     - Medium
     - A shape's origin comes from the tool's database property, from
       change lists passed with ``-changes`` and from the reference
       database. Any other supply shape is ``hand``. (Data model.)
     - ``tests/unit/connect.test.tcl``: a hand-drawn shape given a
       reference, a tool strap named from its list and from the patched
       database's property alone. These pass.
   * - R14
     - In pktbuf the line-to-core FIFO is empty with both Gray pointers at
       5. Only the core domain is reset, so its read pointer returns to 0
       while the write pointer stays at 5, and the core reads five old words
       as new.
     - High
     - A reset of one domain never clears a FIFO pointer. The words in each
       FIFO survive it, and the packet boundaries travel in the words as
       first and cut marks (rows X1 to X9 below). No port accepts a
       transfer while the logic behind it is in reset. (Test blocks.)
     - pktbuf bench: each reset alone in mid-traffic, and an access in the
       first cycle after each reset ends. The bench passes on the RTL
       under signoff's bench check; on the routed netlist it is run by the
       power check of every stage.
   * - F1
     - The plan gave the ASAP7 stock grid's M5 and M6 straps pitches of 2.16
       and 4.32 um, which belong to the platform's script for hierarchical
       blocks. The flat block's script puts both at 5.4 um. The owner's
       midway straps and the reserve window would be laid against a grid
       that is not there.
     - Corrected fact
     - The kit figures and the reserve window use 5.4 um. (Grid and feed
       points.)
     - pktbuf's grid script has both at 5.4 um.

Round checks
------------

Each round was later extracted and timed against the start's own extraction,
beside its solve, and the batch-time estimate was taken four layers deep
(Method, step 8). That change went through the same review before it was
used on a full-size block. The reviewer read the change and the logs of the
full-size run 4 and of a small-block run with the change, and repeated the
reach cases of ``runs/rcx_reach.md`` with dense signal wiring between.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Run 4 has an endpoint at +2.473 ps, inside the 3 ps margin. A round's
       extraction moves it to +2.470 ps while WNS and TNS hold, so the round
       passes. Every later batch is then judged against the start's
       slacks, finds that endpoint worse whatever it loads, and sheds every
       strap.
     - High
     - A round's extraction is judged by the batch verdict itself, endpoint
       by endpoint, so a round that passes leaves nothing for the next
       batch to find. (Method, step 8.)
     - ``tests/unit/rounds.test.tcl``: every round that passed times no worse
       than the start. The endpoint rule is checked only through the
       figures there.
   * - R16
     - A VDD feed strap crosses a clock trunk. The round fails, both rails'
       batches go and come back at half size with the same strap first,
       and four rounds pass before the strap is barred, which is more than a
       full-size run has.
     - High
     - The nets that grew on the worsened paths name the straps within
       reach. Those are barred, the rest of their batch keeps its size, and
       a batch that no net names stays until the next round's check. Only
       when no strap is named does every batch go at half size.
     - ``tests/unit/rounds.test.tcl``: in a run of the method case whose
       naming is replaced by one that names nothing, a failed round loses
       every batch and each comes back at half size. Which straps a round
       names is covered by ``tests/unit/naming.test.tcl``; that the rest of
       a named batch keeps its size is not asserted by any test.
   * - R17
     - The last round loses a batch to the solve, or the router's checker
       takes a strap out, so the final extraction runs unbudgeted, and a
       repair that does not fit takes every strap out.
     - High
     - The final checks budget one extraction pass, the start's extraction
       is not annotated again, and a repair that does not fit goes back to
       the shapes of the last round that passed where they all still stand.
       (Settings.)
     - Full-size run 5 ended on an exact round (``runs/pktbuf/full.md``).
       The fallback has no test.
   * - R18
     - Full M5 and M6 signal tracks between an M7 strap and an M4 wire take
       the coupling to zero in OpenRCX, and full M3 and M4 tracks halve the
       M2 charge under an M6 strap. The estimate charges both in full.
     - Medium
     - None. The overcharge is safe and costs metal. Shielding by signal
       wiring depends on how fully it fills the layer right above the
       victim, which the estimate does not model.
     - ``runs/rcx_reach.md``, made by ``stages/rcx_reach.tcl``.
   * - R19
     - No test could fail a round check, and none covered the deeper
       estimate.
     - Medium
     - Tests added.
     - ``tests/unit/rounds.test.tcl``: whole runs with and without round
       checks, and the estimate's reach case by case.
   * - R20
     - The final repair still names straps two layers from a grown net
       (three from its third pass), while the estimate reaches four. An M6
       strap over M2, the largest coupling measured, is named only by the
       estimate's fallback.
     - Low
     - None yet. The repair now runs only after a round that was not an
       exact check.
     - Listed in the README's known issues.
   * - R21
     - A strap widened for current density after the round's extraction
       would stand unchecked, since the exact check compares shape ids.
     - Low
     - None. Widening is not built.
     - Listed in the README's known issues.

Clock load
----------

With the estimate four layers deep, almost every strap near a clock buffer
loads some clock net by 0.004 to 0.1 fF and is refused. A change was proposed
and reviewed before use: clock nets (not shielded or dont_touch ones) would
take load from other layers, judged by the retiming and the round's
extraction as data nets are, with the same-layer clearance kept. A full-size
trial with the refusal switched off (not committed) kept one VDD batch at the
worst hot spot for -1.2%, and a fresh timing of its result found TNS
0.024 ps better than the start's. The review found the change unsound as
proposed, and it was not adopted then. It was adopted later with each round
timed in fresh single-corner sessions (*Timing judged as sign-off judges it*
below), which answers the rows that follow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The SDC sets every port budget from one register's clock arrival.
       The tool's session holds both corners and picks a different register
       than sign-off, which times one corner a session. A batch that delays
       the tool's register and a port path's flop alike shows no hold
       change in the tool, while sign-off's hold WNS gets worse.
     - High
     - Adopted later: each round is judged in fresh sessions of one corner
       each that read the SDC after the round's SPEF, and the port budgets'
       reference pins are recorded (T2 below).
     - tests/judge_start.sh on both starts: every corner and reference equal
       to sign-off's.
   * - R23
     - A 20 fF load on a divided clock's master net: OpenSTA's incremental
       update moved the divided clock's capture latency by 0.012 ps, where a
       fresh session gives 99.8 ps more.
     - High
     - Adopted later: a fresh session per corner gives the generated
       clock's latency in full, and the estimate no longer charges clock
       nets at all.
     - As R22.
   * - R24
     - The estimate adds the same delay to every sink of a clock net, so two
       flops on one leaf never see a skew change, while the extraction gave
       0.0068 to 0.0137 ps at four sinks of one net.
     - Medium
     - Adopted later: clock loads are judged only by the extraction, which
       gives each sink its own delay.
     - As R22.
   * - R25
     - Clock loads of 0.004 to 0.1 fF sit under the 0.01 fF growth by which
       a failed round names its straps, so a round would lose every batch.
     - Medium
     - Adopted later: growth on a clock path names a strap at any size.
     - tests/unit/naming.test.tcl
   * - R26
     - The tool checks slack only. A clock leaf at its slew limit could break
       sign-off's slew check after a strap loads it.
     - Low
     - The judge holds every slew, capacitance and fanout item that the
       start passes, at every corner.
     - tests/unit/judge.test.tcl (slew_*, capacitance_*, new_fanout_violator)

Timing judged as sign-off judges it
-----------------------------------

The first full-size runs kept almost no metal at pktbuf's worst cells, because
every candidate there loaded a clock net or cost a failing endpoint slack.
The plan was changed so that each round is timed by fresh single-corner
sessions set up as sign-off's timing check, clock nets may take load, and the
verdict holds the block's figures instead of every endpoint's (*Timing
judge* and *Naming the straps of a failed round* in the specification). A
reviewer who had no part in the change worked the cases below through it
before it was built. Rows R22 to R26 above were answered by the same change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Endpoint E (-40 ps) is captured on leaf net Lq. Strap S1 loads Lq
       and gives E 0.01 ps, and strap S2 in another batch loads a data net
       of E and costs 0.02 ps. TNS falls 0.01 ps, and both straps are barred
       because Lq grew, though S2 alone explains the loss.
     - High
     - The clock arrivals at the worsened endpoint's launch and capture pins
       are compared between the two extractions, and a clock strap is named
       only on the side that hurts the check (a later launch or earlier
       capture for setup, a later capture or earlier launch for hold).
     - tests/unit/naming.test.tcl
   * - T2
     - Sign-off's SDC takes the register nearest the mean clock arrival as
       the port budgets' reference. A strap moves one register by
       0.0137 ps, another becomes the reference, and every line input
       arrives 0.012 ps earlier. Fast hold on a line input path falls with
       no strap on that path, and both rails' batches are halved until
       empty.
     - Medium
     - The judge records each port budget's reference pin. When it changes,
       the clock paths of the old and new reference are named, and when it
       stays but its arrival moves, its own clock path.
     - tests/unit/judge.test.tcl (reference_register_changes),
       tests/unit/naming.test.tcl
   * - T3
     - Batch A costs a failing endpoint 0.3 ps and batch C raises a clock
       leaf's slew by about 0.03 ps where it was 0.01 ps under its limit.
       Only A is named, C stays, and the final check, which looked at WNS,
       TNS and hold only, lets C through to fail sign-off's electrical
       check.
     - Medium
     - The final check applies the whole verdict, and a slew, capacitance or
       margin breach names the straps within coupling reach of the pin's
       net.
     - tests/unit/judge.test.tcl
       (failing_endpoint_loss_and_clock_leaf_slew),
       tests/unit/naming.test.tcl
   * - T4
     - On hdrparse sign-off extracts the slow corner at maximum and the fast
       corner at minimum RC, about 11% from nominal. A capture-clock gain and
       a data loss that net +0.005 ps at nominal RC net -0.030 ps at maximum
       RC, so a tool that times nominal RC keeps a round that sign-off fails.
     - High
     - Each round is extracted once per distinct rule file and scale of the
       views, with sign-off's scale on each corner, and each corner is judged
       on its own extraction.
     - tests/judge_start.sh hdrparse: every corner equals sign-off at
       0.001 ps on the tool's own extraction. tests/unit/judge.test.tcl
       (trade_that_holds_at_typical_fails_at_slow).
   * - T5
     - Sign-off limits clock-pin slew at the typical corner to 60 ps on
       ASAP7 and holds port registers within a window of the mean arrival.
       A clock pin at 59.98 ps whose leaf takes a strap rises to 60.01 ps,
       and the ``clocks`` check newly fails while slow and fast pass.
     - Medium
     - The judge times the typical corner too, and the verdict holds every
       item of the timing group that the start passes, clock-pin slew and
       the port window included.
     - tests/unit/judge.test.tcl (clock_pin_slew_*, port_register_*)

The candidates at the worst cells were left as they were. The attribution
puts pktbuf's worst drop in the M7 landing strap next to the feed point
(35%), the M6 straps into the channel (27%) and the followpins (about half).
Widening a landing strap is illegal on ASAP7, where the M7 width table ends at
the landing strap's own 0.544 um and M7 shapes must be rectangles. The feed
scan already makes the other forms (M7 straps beside the landing straps, M6
straps from the channel to them, M5 straps with stacks to the followpins), and
a run with every timing rule off cut both rails by over 25% with those straps
alone (``runs/pktbuf/full.md``, ceiling). No new candidate form was built, so
none was reviewed.

Crossing upgrades
-----------------

The crossing scan (more cuts at the rails' own crossings, on the kit's
``upgrade_cuts`` layers) was reviewed before it was built, against the frozen
hdrparse start, by a reviewer who had no part in it. The rows below were shown
with ``gridpatch::check_shape`` on that database, apart from R30, which was
found by reading ``stages/em.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - Every interior TopVia2 crossing of hdrparse has one cut at its centre.
       A 2 x 2 or 3 x 2 array centred on the crossing puts a site 0.98 um
       from the old cut, which breaks the 1.06 um cut spacing, so those
       arrays can never be built and the 2 x 2 figure of the run record is
       not reachable.
     - Medium
     - Sites lie on the old via's own grid, its cut centres plus whole
       multiples of the cut pitch.
     - tests/unit/upgrade.test.tcl
   * - R28
     - A strap's crossing with the ring already holds a two-cut array. An odd
       array's centre site overlaps it and its other sites stand 0.08 um from
       the old cuts, and a 3 x 3 TopMetal2 pad comes 1.59 um from the other
       rail's ring, where 2.0 um is needed.
     - Low
     - As R27, and the rules refuse the pad. No ring crossing lies within
       reach of either rail's worst point on the start.
     - The rules' tests (tests/unit/rules.test.tcl)
   * - R29
     - The specification sized the 3 x 3 pads at 5.82 um on both layers.
       TopVia2 needs 0.55 um of TopMetal2 all round, so the TopMetal2 pad must
       be 5.92 um, and a 3 x 1 pad on TopMetal2 2.0 um wide.
     - Low
     - Pads are sized by the via rule's enclosure and are at least the
       layer's minimum width; the example was corrected.
     - tests/unit/upgrade.test.tcl
   * - R30
     - The solver's nodes on the top layers lie about 10 um apart, so all
       cuts of an upgraded crossing fall into one current row of
       ``ir/NET.current.csv``. ``stages/em.tcl`` gives that row to the
       nearest via, the old single cut, and can overstate its ratio to the
       limit up to ninefold.
     - Low
     - Vias of one layer pair within half the solver's node pitch of each
       other are judged as one group, on the summed current against the
       summed cuts.
     - tests/em_test.sh (neighbouring_cuts_share_the_current)

Protected paths and work bound
------------------------------

The second release changed the method in three ways: paths near each corner's
worst slacks are protected before a batch is formed, a failed round is traced
only on the paths that set its failing figures, and a run is bounded by counts
instead of the clock (*Protected paths*, *Port budgets*, *Naming the straps of
a failed round* and *Work bound* in the specification). The same change brings
the netlist drop into pktbuf's floorplan. A reviewer who had no part in it
worked rows P1 to P5 through the changed plan before it was built. Row P6
comes from a run of the first release's tool on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A NAND2 on hdrparse's worst slow path takes its output slew from a
       40-load enable net on its other input. A strap adds 0.3 fF to the
       enable net, the gate's output slew rises about 0.1 ps and WNS falls
       0.02 ps. No strap lies beside the path, so the round is neither
       named nor halved and fails until the time runs out. The final repair
       has the same hole and no bound.
     - High
     - The other inputs of the cells that drive a protected or traced path
       are protected and traced too. A round that names nothing is bisected,
       and the final repair is bounded by ``repair_passes``.
     - tests/unit/traced.test.tcl, tests/unit/protect.test.tcl; hdrparse
       run 7 named a side input of the path into ``flow_enable``
       (``runs/hdrparse/trace.md``)
   * - P2
     - hdrparse's worst slow hold lies at an SRAM data input. Protecting
       every net of that path bars straps across the write-data nets at the
       SRAM edge, where the worst VSS cell lies.
     - High
     - Protection is by side: setup protects the data nets, their side
       inputs and the launch clock beyond the common point, hold the capture
       clock beyond that point and the last data net.
     - tests/unit/protect.test.tcl
   * - P3
     - A leaf strap on a clock of 2,000 registers delays 40 sinks by 0.6 ps,
       moves the mean by 0.012 ps and makes another register the nearest.
       Every port budget of that clock moves by 0.008 ps, no protected net
       or traced arc explains the failure, and halving never helps.
     - Medium
     - Before judging, the tool predicts each clock's mean and reference
       from the batch's estimated arrivals and takes out the strap with the
       largest share of the move while the reference would change. A changed
       reference names straps by their share of the mean's shift.
     - tests/unit/protect.test.tcl (the prediction and the screen on a small
       routed block); the full hdrparse run 7, where the screen took out 16
       straps but missed one flip (``runs/hdrparse/trace.md``)
   * - P4
     - A leaf strap always worsens some hold path by a little, far above the
       worst figure. When only TNS fails because of a data-net strap,
       tracing every worsened path also bars the leaf strap.
     - Medium
     - Only the paths that set each failing figure are traced.
     - tests/unit/traced.test.tcl
   * - P5
     - pktbuf's slow WNS is 9.57% of its 880 ps period, 3.8 ps from the 10%
       edge. One more arbiter level in the scheduler costs about 10 to 15 ps,
       and the frozen SDC then gives a start outside 5% to 10% with no
       allowed next step.
     - Medium
     - The period stays. A start outside the window is brought back once
       before freezing, by the RTL where it can be and otherwise by the
       period, with the arithmetic recorded.
     - The pktbuf_v2 start (``runs/pktbuf/v2.md``): it came out at 11.2%
       of the period and was brought back by the period (910 ps), where
       sign-off reads -71.559 ps (7.9%)
   * - P6
     - On a clean checkout of the first release, the full pktbuf beside two
       sign-off judges made four batches in two rounds before its time
       budget stopped it and missed the cut on VSS, where an idle machine
       made seven in four rounds. Two runs on the same inputs can write
       different change lists.
     - High
     - Rounds and candidates are bounded by counts of the kit file, the
       wall-clock limit is a guard whose breach fails the run, and a round
       takes every hot spot of a rail that its solve can judge apart.
     - tests/unit/work_bound.test.tcl; loaded runs of both full blocks at
       ``0374622`` (``runs/pktbuf/full.md``, run 13; ``runs/hdrparse/start.md``,
       run 7) and their repeat on an idle machine

Macros beside a hot spot
------------------------

The tool's first run on pktbuf_v2 cut VSS by 1.0%. Its worst VSS cells lie in
the channel between the two right SRAM columns, 0.7 um right of the last VSS
landing strap, and four of the six batches there raised the hot spot in the
tool's own solve. A diagnostic rerun of the first round logged the straps of
each removed batch. The rows below come from that record and from reading
the candidate step; they were fixed in the specification before the tool's
second run. Row M5 comes from a trial of the fixed tool on the same block.
Rows M6 and M7 come from solving release 2.0's result again with every node
kept (``stages/pg_solve.cpp`` on the grid that ``write_pg_spice`` writes,
which gave sign-off's 14.560 mV for the worst VSS cell) and from a trial of
the M6 fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The worst VSS cell of pktbuf_v2 lies right of the last VSS landing
       strap, so the feed scan's M6 span ran from a window left of that
       strap to the die's edge, across the right SRAM column. Both M6 straps
       of the first round's batch there did so, and that batch raised its
       hot spot from 15.837 to 16.122 mV.
     - High
     - Off the feed layer, a landing strap within one window of the worst
       point is passed over, and a side with none ends one window past the
       hot spot. (Method, step 5.)
     - tests/unit/macro_sites.test.tcl; release 2.0's second run, where
       one pktbuf_v2 batch of 17 raised its hot spot, by 0.007 mV
       (``runs/release.md``)
   * - M2
     - An empty tile reads 0 mV, so a strap's connections over an SRAM
       looked like the coolest point of the rail, and those straps were
       ranked first by current. The SRAM's own pins stood at 16.399 mV, above
       the hot spot's 15.837 mV, and the drop bar does not count them, so no
       verdict saw the SRAM's current drawn towards the hot spot's feed.
     - High
     - A point over a macro reads the macro's drop, and a strap is cut back
       to its outermost connections. A first fix also left out every
       connection over an uncounted macro hotter than the hot spot. It
       changed pktbuf_v2's result by less than 0.01 mV in the tool's own
       solve and took the small pktbuf's VDD cut from 1.3% to 0.3%, because
       there the straps that reach over an SRAM feed the rail's worst cells
       beside it, so it was withdrawn. (Method, steps
       5 and 7.)
     - tests/unit/macro_sites.test.tcl; release 2.0's second run
   * - M3
     - The batch that raised the worst hot spot stayed in the solve that
       judged the two other VSS batches of its round, so they were removed
       for the rail's rise (``worst_rose``) in rounds 1, 3 and 5, and the
       second and third VSS hot spots kept nothing in the whole run.
     - Medium
     - When a rail fails with a batch among it that did not lower its own
       hot spot, that batch goes first and the rail is solved again before
       the others are judged. (Method, step 8.)
     - tests/unit/macro_sites.test.tcl (through a whole run with one
       batch's solve altered)
   * - M4
     - The router's checker around the edits of the same run planned one
       process of 10,451 MB for its single 4,669 um2 box, beside the
       tool's own 7.6 GB. With one process a design the plan had nothing
       left to lower, so it ran over the memory limit, and the run peaked at
       16,108 MB over all its processes.
     - Medium
     - Where even one process would pass the limit, the boxes are cut into
       pieces that one process checks in turn. (Sizes and margins, Work
       bound.)
     - tests/unit/checker_plan.test.tcl; release 2.0's second run, where
       pktbuf_v2's check ran in two pieces and the run took 12,110 MB
   * - M5
     - With M1 to M3 fixed, the worst VSS cells of pktbuf_v2 moved after
       three rounds to 3.8 um below a feed point. Their current reaches the
       point only along the last micrometres of the landing strap, which
       carry the current of a whole row pitch there (0.74 ohm a um of M7).
       No scan offered a track at the row itself, and the hot spot stayed
       near 14.9 mV. A first trial that also passed over a row within a
       window on the feed layer lost VDD's M7 straps past the row, and VDD's
       first batch gained 0.91 mV where it had gained 1.18 mV.
     - High
     - A row scan on the layer just below the feed layer takes tracks at a
       row within two windows of the worst point, so that a strap's via
       lands on the feed point. On the feed layer a span still runs a
       window past the nearest row. (Method, step 5.)
     - tests/unit/macro_sites.test.tcl; release 2.0's second run, where
       VSS fell from 15.675 to 14.549 mV, short of both VSS bars
   * - M6
     - The release 2.0 result of pktbuf_v2 was solved again with every
       node's voltage kept, and the path of steepest current from its worst
       VSS cell was followed to the feed point. Half of the 14.560 mV lay in
       the last two micrometres: 3.48 mV in the stock V6 array where the M6
       strap above the point meets the landing strap (2.545 mA through six
       cuts, 1.367 ohm), and 1.49 mV in the landing strap itself. The row
       strap that the tool had drawn through the point had nine connections
       and none to the landing strap. Its V6 there fitted as a 0.160, 0.288
       or 0.032 um cut first, which break the rule that a cut spans the wire
       above it, and a stack is tried only three times. The first legal cut,
       0.544 um wide, came seventh. No change list of any block held a V6
       onto a landing strap. The same solve with that one via added read
       12.48 mV.
     - High
     - Where the kit asks a cut layer's cuts to span the wire above them
       and that wire is a fixed end of the stack, the cut arrays as wide as
       that wire are tried first. (Method, step 5.)
     - tests/unit/spanning_sites.test.tcl; release 2.0's third run, whose
       pktbuf_v2 list holds V6 cuts onto the landing straps
   * - M7
     - With M6 fixed, a trial on pktbuf_v2 joined VSS straps to the landing
       strap below the point, but none at the point, and VSS stopped at
       13.492 mV, under the owner's 14.333 mV and over the cut's 12.670 mV.
       VDD's row straps had taken the track through the VSS point from
       136.16 um to the right, which left a free span of 5.9 um from the hot
       spot to just past the point. The feed scan's rule that a span be two
       windows (10.8 um) long refused it. The solve of that trial's result
       with such a strap added read 12.14 mV.
     - High
     - A row-scan span must run past the point on both sides and land a
       connection on it, and need not be two windows long. (Method, step 5.)
     - tests/unit/row_span.test.tcl; release 2.0's third run, where VSS
       fell to 11.816 mV

hdrparse
--------

The specification of hdrparse was reviewed before any RTL was written, by a
reviewer who had no part in it. Concrete cases were worked through it cycle
by cycle, its budgets were recomputed, and small pieces were synthesized at
the slow corner and timed. No RTL or bench exists yet, so none of the covers
below has run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Learning is switched off while a new flow's packet is in the hash
       stage and its bucket is full. The descriptor is the same either way,
       but ``TABLE_FULL`` counts the packet only if it saw learning on.
     - Medium
     - A write to ``CONTROL`` follows the ``TABLE_CMD`` ordering rule. The
       model accepts ``TABLE_FULL`` within the range that packets in flight
       allow. (Registers.)
     - Bench run ``table``. Not run yet.
   * - H2
     - With ``out_ready`` low every stage holds a finished packet. If a
       table access waits for an empty stage it never runs, and even a read
       of ``PACKETS`` waits behind it.
     - Medium
     - A table access waits only for a lookup or counter update in progress
       and goes first. Every access completes within 8 cycles. (Register
       port. Registers.)
     - Bench runs ``table`` and ``stalls``, with the ``reg_done`` monitor.
       Not run yet.
   * - H3
     - The CRC step written as a loop synthesized to 10.78 ns, 4.6 ns over
       the 6.4 ns period, which repair cannot rebalance. The start's WNS
       would be the CRC's, not the SRAM read's.
     - Medium
     - Every XOR network is a constant matrix with a reduction XOR per bit
       (1.95 ns). A synthesis check holds every path that does not start at
       a macro's output to 4.5 ns. (Key, hash
       and tag. Verification.)
     - Synthesis check of the units, and the flow trial's slow-corner
       paths. Not run yet.
   * - H4
     - No input or output delay, driver, load or hold uncertainty, and no
       rule against port-to-port paths such as ``out_ready`` to
       ``in_ready``.
     - Medium
     - Port timing table, outputs from flip-flops, no port-to-port path.
       (Port timing.)
     - Sign-off's timing check of the first flow trial. Not run yet.
   * - H5
     - No stock grid, feed points, power, corner or start target for the
       block, so the drop bar has no start to be measured against.
     - Medium
     - Grid, macro grid, a 302.4 by 75.6 um feed array on TopMetal2, about
       47 mW and an estimated start of 4 mV at the typical corner, target at
       most 48 mV. (Grid and feed points. Power and drop.)
     - Feed-point sweep on the first routed trial with sign-off's drop
       script. Not run yet.
   * - H6
     - The 258-cycle sweep holds only if the macro controls follow the
       synchronized reset directly. Registered, the rows are written at
       edges 4 to 259.
     - Low
     - The ready outputs may rise after edge 259 and must by edge 300.
       (Clocks and resets.)
     - Bench run ``reset`` and the ready monitors. Not run yet.
   * - H7
     - The hash numbers secret bits from the MSB, the register table from
       351 down, and the text does not say which end of the window is
       ``hash[31]``.
     - Low
     - ``hash[31]`` comes from bit *i*, with a worked vector. (Key, hash and
       tag.)
     - Bench run ``regs`` with that key and the reset secret. Not run yet.
   * - H8
     - A TCP data offset of 4 was tested but not listed as malformed, and
       ``tags`` for a third tag, ``flow`` on a miss, the first fragment's
       layer 4, unused register bits and ``reg_rdata`` after a write were
       undefined, though mutants are judged on every output.
     - Low
     - Each is stated, zero by default. (Parse graph. Descriptors.
       Registers.)
     - Bench runs ``malformed`` and ``regs``. Not run yet.
   * - H9
     - The rate sentence added up to 11 cycles against 8 and left out the
       read latency.
     - Low
     - Cycle count per stage, at most 6 with the hand-off, and the 60-byte
       shortest frame. (Rate.)
     - Bench run ``linerate``. Not run yet.
   * - H10
     - The macros cover 784 of the 886 um of the top and bottom edges, so a
       pin there crosses 118.78 um of macro on Metal5 alone.
     - Low
     - Inputs on the left edge, outputs on the right. (Area and core. Flow
       settings.)
     - First flow trial's pin placement and routing. Not run yet.
   * - H11
     - Software clears a counter row while a packet of its flow is in
       flight. Nothing shows which came first, so the model cannot follow.
     - Low
     - The bench clears a row only with no packet of its flow in the
       pipeline. (Verification.)
     - Bench run ``table``. Not run yet.
   * - H12
     - Every key field starts at a byte that is 2 modulo 4, so it sits at
       two places, not four (1,400 cells fewer). About 1,000 cells of held
       descriptor bits, key-word select and register-port flip-flops were
       left out.
     - Low
     - Both rows corrected. The total stays about 25,000 cells, with the
       core at 66%. (Cells. Area and core.)
     - Cell count of the first flow trial. Not run yet.

Track reserve and macarray
--------------------------

The measurement of track usage in the hot spots (``runs/track_usage.md``)
and the first trials of the third test block, macarray
(``runs/macarray/trials.md``), gave these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Thirteen M6 straps are placed side by side at one pktbuf hot spot.
       Each is judged against the tracks still free when it is tried, in
       the window centred on it alone, and busy tracks are counted with the
       layer's minimum spacing. Each strap passes, yet a window across them
       keeps 15 of its 71 free tracks, under the quarter that the reserve
       promises a later ECO.
     - High
     - The reserve is a share of the tracks free at the start, the tool's
       shapes count against it, a shape blocks the tracks that its own
       width's spacing reaches, and every gcell-long window that holds one
       of the strap's tracks is judged. (Track reserve.)
     - tests/unit/method.test.tcl (reserve_*), and stages/track_usage.tcl
       on the tool's results.
   * - X1
     - The 1024 x 16 macro takes 7.53 ns from clock to ``A_DOUT`` at the
       slow corner. Its data went through the bank select and the tile-word
       decode into 288 shadow flops and missed a 7.0 ns period by 2.7 ns
       after the tree, which repair cannot take back.
     - Medium
     - A read data register straight after the macros. The period is set
       from the macro's path. (macarray, Clock period.)
     - Flow trials 1 to 4.
   * - X2
     - The tree places the macros' clock pins 0.1 ns after to 0.22 ns
       before the read data flops from one synthesis to the next, so a
       period chosen on one trial lands the sign-off WNS outside the 5% to
       10% window on the next (-11.0% at 7.33 ns).
     - Medium
     - The period (7.55 ns) is chosen so that both ends of that spread lie
       in the window. (macarray, Clock period.)
     - Sign-off's slack on the frozen start.
   * - X3
     - Sign-off reads the SRAM input paths up to 0.25 ns shorter than the
       flow does, and the macros need 0.85 ns of hold at the slow corner, so
       a 0.15 ns margin left ``A_DIN`` 0.106 ns short. A 0.4 ns margin for
       the whole block stopped detailed placement.
     - Medium
     - A delay cell at each SRAM input pin, beside the macro, after the
       tree. One cell a net, near its driver, left 0.9 ns of slew at the
       pins. (macarray, Flow settings.)
     - Sign-off's slack on the frozen start.
   * - X4
     - An 8 by 8 array synthesizes to 53,670 cells, over the 45,000 that a
       test block may have.
     - Low
     - 6 by 6 elements, 32,438 cells. (macarray, Size.)
     - The flow's synthesis of the frozen start.
   * - X5
     - The specification did not say whether a vector taken in the same
       cycle as a SWAP request uses the old or the new weights, and
       ``in_ready`` is a register, so the block cannot refuse that vector.
     - Low
     - It counts as an earlier vector. The testbench never offers one in
       that cycle. (macarray, Weight banks and tiles.)
     - Testbench runs ``banks`` and ``stalls``.

Timing ECO after the tool
-------------------------

The owner's timing ECO (``stages/eco.tcl``, user guide, *Before and after a
timing ECO*) was first tried on pktbuf_v2 and macarray before it was made a
release stage. These rows came from those trials.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``repair_timing`` on the routed database stops with RSZ-0074 (a net's
       global route reaches two of its three pins) as soon as buffering or
       buffer removal is allowed, on pktbuf_v2 and on macarray alike, and
       the ECO changes nothing.
     - High
     - The repair runs with Vt swap (ASAP7), sizing and pin swaps, which
       keep every net's tree. Hold repair still inserts its buffers.
     - ``make pktbuf-v2-eco`` and ``make macarray-eco``.
   * - E2
     - macarray misses setup only on the SRAMs' read data, which no sizing
       reaches, so with the flow's margins the ECO changes no cell.
     - Medium
     - The block's setup margin is 2.5 ns, a third of the period, which
       puts about 900 endpoints under repair and changes about 830 cells,
       and its hold margin 50 ps. pktbuf_v2 keeps the flow's margins (0 and
       20 ps), which change about 900 cells there.
     - ``eco.tsv`` of each ECO run.
   * - E3
     - The detailed router of the ECO on pktbuf_v2 peaks at about 18 GB,
       and with the timing views and parasitics in the same session it
       peaked about 2.3 GB higher.
     - Medium
     - The route runs in a session of its own, from the repair session's
       database. The release runs one pktbuf_v2 ECO at a time.
     - ``route.log`` of each ECO run (peak memory).
   * - E4
     - The first comparison stopped with a Tcl error, and printed no bar,
       when a report, check or file was missing, and judged unrouted nets
       and changed supply shapes only from the route session's own counts.
     - Medium
     - Every input is read on its own. A bar that needs a missing one
       fails, a missing figure of the table fails the comparison, and
       unrouted nets and supply changes are also counted from the net table
       and the shape lists.
     - ``tests/eco_compare_test.sh`` (31 cases; 9 failed on the first
       version).

pktbuf's crossings across a reset of one domain
-----------------------------------------------

The crossings of pktbuf were changed so that the words in a port FIFO survive a
reset of one domain, packet boundaries travel in the words as first and cut
marks, and each domain's reset is asserted and released on its own clock edges
(``doc/pktbuf.rst``, *Clocks and resets* and *Resets of one domain*). A
reviewer who had no part in the change worked it through edge by edge before
the RTL was settled, with a small event model of the link state and an
Icarus case of one FIFO, and recomputed the bounds. The rows give the faults
that the reviewer showed, and the fix that the RTL and the document carry.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The change first cleared a crossing's FIFO pointers whenever both of
       its pins were low. ``rst_line_n`` low from 0 to 20 ns and
       ``rst_core_n`` falling at 19.9 ns overlap for 100 ps, which empties
       both FIFOs and loses a whole packet waiting in the ingress FIFO. With
       the core pin falling 0.5 ns after the line pin, the clear also reached
       the line side before its own reset, and ``tx_valid`` fell between
       edges.
     - High
     - FIFO pointers, their synchronizers and the link states are cleared
       only when all three pins are low at once (power-up). The event model
       brought the link up after 20,000 random overlapping resets without
       such a clear.
     - Bench runs reset_line_fifos and reset_core_egress on all four
       configurations. The link bound bench
       (``tests/cases/pktbuf_link/run.sh``).
   * - X2
     - A domain reset that cleared ``wr_full`` and the pointer synchronizer
       let the receive port's cut mark overrun a full FIFO: with the read
       pointer at 3 and the write pointer at 11, the core read a packet twice
       and three words outside any packet.
     - High
     - A domain's own reset touches no flop of a port FIFO. Only the
       power-up reset clears them.
     - The same runs.
   * - X3
     - Whether a cut mark in the run of words that the core throws away
       after its own reset counts in ``RX_CUT`` was open. Counting it would
       count one cut on every port at power-up.
     - Medium
     - A run of thrown-away data words counts once, and a cut mark outside
       a packet never counts.
     - Bench counter checks at the end of every reset run.
   * - X4
     - A packet whose last word the core took before a core reset, but had
       not linked, is lost and leaves nothing in the FIFO to count.
     - Medium
     - The document states that such a packet is lost without a count.
     - Stated in *Core reset alone*.
   * - X5
     - A packet whose first word the core wrote into the egress FIFO just
       before its own reset can start on a transmit port after the reset. If
       the core's cut mark waited for the next packet, the port would stay
       in the packet indefinitely.
     - High
     - The core egress writes its cut mark on the first edge at which the
       crossing is up and the FIFO has room, whatever follows, and the port
       closes the packet there with one abort word.
     - Bench run reset_core_egress.
   * - X6
     - With the reset asserted on edges, a port still takes transfers on
       the edges after its own pin falls, and a register write offered in the
       cycle in which ``rst_reg_n`` falls is carried out by the core with no
       ``reg_done``.
     - Medium
     - The document states when each domain's ports stop and that such a
       request is carried out without ``reg_done``. A source or sink reset
       by ``rst_line_n`` must hold its handshake low from the fall.
     - Bench run reset_reg; the stop table in the link bound bench.
   * - X7
     - A cleared flop's output, and the enable of a FIFO pointer that the
       reset leaves alone, move after the reset's clock-to-output and
       distribution, which OpenSTA does not time through the clear pins by
       default.
     - Medium
     - Every enable of state that a domain's reset leaves alone is gated
       directly by that domain's synchronized reset, so its fall is an
       ordinary timed path from a flop, and the flops cleared behind it can
       only push the enable the same way.
     - RTL (``up`` in each enable). Not separately tested.
   * - X8
     - With the earlier minimum width of five cycles of the slowest clock
       (10 ns), the register port can still accept a request 12.4 ns after
       ``rst_core_n`` falls, so a request held from the first cycle after the
       release is accepted, dropped and never done.
     - High
     - The minimum width is nine cycles of the slowest clock (18 ns at the
       SDC's periods), above the longest stop of five core and four register
       cycles.
     - The link bound bench, with widths at and above the minimum.
   * - X9
     - Wording: the core's reset takes a third edge through its copies, one
       core reset can close two packets on one port, and a request after a
       reset is taken once the crossing is up and its FIFO has room.
     - Low
     - Stated in the document.
     - Reviewed text.
