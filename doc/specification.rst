gridpatch specification
=======================

gridpatch reinforces the power grid of a block after detailed routing. It runs
inside OpenROAD on the routed database, finds where the static IR drop is
worst and adds straps and vias there, in tracks that the signal routing left
free. Every shape is judged against its neighbours before it is committed, and
nothing that touches a signal route, a clock or the opposite rail is ever
written. A run leaves a change list that replays to the same result on a fresh
copy of the block, a record of every hot spot with what was done there, and a
connectivity report of both rails with a short tracer.

The tool replaces a loop that block owners run by hand: draw straps, rerun
extraction and timing, then hunt the short that one strap made. The baseline
it must beat is the owner's usual script, which doubles the straps of the top
two layers in every free span. Commands, options and file formats are given
in *Commands and file formats* (``doc/formats.rst``) and are not repeated here.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Form
     - Format
   * - Routed design
     - OpenROAD database after detailed routing and before metal fill
     - Loaded in the session, or ``-db`` of ``bin/gridpatch``
   * - Timing views
     - Liberty and SPEF for each corner, and the SDC
     - ``-views``, under *Options of gridpatch::run*
   * - Drop map
     - The static analysis's voltage file of each rail
     - *Input files*
   * - Instance power
     - The power of each instance that the static analysis used
     - *Input files*
   * - Feed points
     - The rails' source points
     - *Input files*
   * - Rails
     - The supply nets to reinforce, by default the nets that the drop map
       names
     - ``-rails``, under *Options of gridpatch::run*
   * - Kit file
     - One per kit, never one per block
     - *The kit file*
   * - Reference database
     - The floorplan database, whose supply shapes are the stock grid
     - ``-reference``

.. list-table::
   :header-rows: 1

   * - Output
     - Written
   * - ``patched.odb``, ``patched.def``
     - Only when every final check passes. The input file is never written.
   * - ``changes.tcl``
     - Only when every final check passes
   * - ``hotspots.tsv``, ``summary.tsv``, ``gridpatch.log``
     - Always, also by a run that fails
   * - ``rails_start/``, ``rails_end/``
     - The connectivity report before and after, kept by a run that fails
       once it has reached the check

A failed run removes its design outputs and keeps the rest as evidence. Its
``summary.tsv`` says that it failed, gives the error and whether the design
is back at its start fingerprint, and holds every figure measured before the
failure. Its ``hotspots.tsv`` lists each hot spot found so far as left, with
reason ``failed`` and the metal that was taken back there. When the end
connectivity check finds a new short, ``rails_end/`` keeps the traced chain
through the tool's own shape, although that shape is gone from the design.

Data model
----------

All geometry is held in database units as axis-aligned rectangles (ASAP7 and
IHP databases both have 1000 units a micrometre). Each shape is a record with
its layer, kind, owner and origin, in the form given under *Shape records*. A
via is its cut rectangles plus its two enclosures.

Only wires, vias and pins conduct (kinds ``signal``, ``clock``, ``shield``,
``supply``, ``pin`` and ``tool``). Obstructions and keep-outs are checked
against but never join two nets. An instance's obstruction is its LEF OBS less
its own pin shapes. A rail shape that touches an obstruction or keep-out is a
short to that instance, which is how sign-off's routing check treats supply
metal inside a macro's obstruction. Same-net pins are legal landings, so a
Via1 onto an IHP followpin (the cells' own VDD pin) is allowed. Block
terminals are indexed with their nets.

A macro keep-out is its footprint grown by the kit's halo. Where the kit ships
the macro's layout, it covers the layers that the layout really uses. Where
the kit does not (fakeram7), it covers every layer up to the highest one the
abstract declares plus ``keepout_margin`` layers, so an abstract that
under-declares its metal is still honoured. Inside a keep-out only same-net
vias and pads are allowed, and only where they lie wholly on the macro's own
supply pin of that net or on an existing same-net supply shape over it.

Clock and shielded nets come from the timer's clock network (without timing
views, from the nets' CLOCK signal type), and ``dont_touch`` nets from their
property. Shielded and ``dont_touch`` nets are kept clear by the kit's
``clock_clearance`` and take no load. A clock net that is neither may take
load like any other net, judged by the timing judge below. Where a clock net
has a non-default rule, new metal keeps that rule's spacing from it on each
layer the rule names, so the tree's own clearance is never narrowed.

The origin of a supply shape is decided in this order:

#. A shape that carries the tool's database property is ``list:LINE``, with
   the line stored in the property. A patched database therefore names its
   own tool shapes without its change list.
#. A shape that equals a line of a change list passed with ``-changes`` is
   ``list:LINE`` of that list.
#. A shape that equals a supply shape of the reference database (same net,
   layer and rectangle, a via by its cuts) is ``grid``.
#. Any other supply shape is ``hand``, an earlier hand edit. A grid strap
   that was trimmed or extended by hand no longer equals its reference, so it
   is ``hand`` too.

Without a reference database, shapes that are not the tool's are reported as
``grid`` and the report's header says that hand edits could not be told apart.
We take the stock grid as the default because the suspect of a short is the
shape labelled ``hand`` or ``list:LINE`` where the net changes. Were every
stock shape labelled ``hand``, a short made by the tool's own via onto a stock
strap could name that strap as the suspect.

Shapes are filed per layer in fixed buckets, a long rail in every bucket it
crosses. Every iteration is in sorted order of coordinates and never in hash
or pointer order, so two runs on the same input make the same decisions.

The technology view is read from the database, not from layer names: each
routing layer's direction, tracks, widths (with the LEF58 width table),
spacing table by width and parallel run length, end-of-line rule and minimum
area, and each cut layer's vias, enclosures and spacing. The kit file adds
what the technology LEF leaves out.

.. list-table::
   :header-rows: 1

   * - Kit figure
     - ASAP7
     - IHP SG13G2
   * - Rails
     - VDD, VSS
     - VDD, VSS, with the SRAMs' VDD!, VDDARRAY! and VSS! pins joined to them
       by global connection
   * - Strap layers
     - M4 to M7
     - Metal3 to TopMetal2
   * - Strap widths (um)
     - From 0.12 on M4 and M5, and from 0.16 on M6 and M7 (0.16, 0.288,
       0.416 and 0.544)
     - From the LEF's minimum width of each layer
   * - Wide-wire spacing (um)
     - 0.072 from a width of 0.025 (M4, M5) or 0.033 (M6, M7)
     - By the LEF's spacing tables
   * - Cut rules beyond the LEF
     - V6 cuts 0.045 um apart (the LEF says 0.034), and every V6 cut exactly
       as wide as the M7 wire above it, both from the kit's DRC deck
     - None
   * - Resistances
     - None in the LEF. The kit file carries the static analysis's figures
       for every layer (M6 0.380 and M7 0.401 ohm a square, V6 8.2 ohm a cut)
     - The LEF's. Metal1 0.135, Metal2 to Metal5 0.103, TopMetal1 0.021 and
       TopMetal2 0.0145 ohm a square. Via1 to Via4 20, TopVia1 4 and TopVia2
       2.2 ohm a cut.
   * - Current limits
     - None
     - The LEF's DC limits, under *Electromigration*

We leave the minimum width (0.032 um on M6 and M7) out of ASAP7's strap
widths. A strap that narrow carries as much current per track taken, but each
crossing with the grid below gets a single cut where a 0.16 um strap gets a
bar of four, so its vias dominate its resistance.

Method
------

#. **Check the inputs.** The design must be placed and routed. The rails
   are the nets that the drop map names, or those given with ``-rails``.
   Each must be a supply net with special wiring, and where the kit file
   gives rail kinds, every rail must be of one of them and every kind must
   have a rail. Every feed point must lie on a wire of its rail, and every
   strap layer must have a via to its neighbours. Every drop-map row that
   names an instance must sit within that instance's placed box, and every
   powered instance must be covered by the map and the power file. Any
   failure stops the run before the first edit.
#. **Check connectivity and solve the start.** The shape index is built and
   both rails are checked. An existing short or open is reported with its
   chain, and the tool refuses to add metal to a rail that is already
   shorted. Each rail is then solved with OpenROAD's PSM, set up as the
   static analysis sets it up: the kit's or LEF's resistances (never the
   flow's ``set_layer_rc`` figures), the instance power file and the same
   feed points. The solve runs in a child process on a written copy, so the
   loaded design is never changed by it. If a rail's worst counted drop
   differs from the map's by more than the solver tolerance, the run stops.
#. **Take a timing snapshot** in OpenSTA at every corner from the given SPEF:
   each endpoint's slack, each net's worst setup and hold slack, and its
   driver's resistance.
#. **Find hot spots.** Supply pins are binned into tiles of one routing
   gcell (0.54 um on ASAP7). A hot spot is a connected group of tiles whose
   worst drop is above the rail's target, and hot spots are ranked by their
   worst counted drop. On ASAP7 only standard-cell pins count, because the
   SRAM abstracts carry no power data, and a group of SRAM pins alone is
   recorded as ``not_counted`` and left. On IHP the SRAMs count.
#. **Make candidates.** For each hot spot in rank order, every strap layer
   is scanned twice, in tracks of every legal width.

   * The local scan takes tracks within a quarter of the reserve window of
     the hot spot, and the free span that covers most of the hot spot,
     reaching at most one reserve window beyond it.
   * The feed scan centres on the hot spot's worst point, since a hot spot
     can spread over much of a block. It takes the free span that runs
     furthest towards the rail's feed points, between the nearest feed
     positions on either side of the worst point and one reserve window
     beyond them. On the layer that carries the feed points, a span runs
     along the landing straps between two rows of points, and its track may
     lie anywhere from a quarter window beside the worst point to a quarter
     window past the nearest landing strap. On the other layers, a span runs
     from the worst point to the nearest landing straps on either side, in
     tracks within a quarter window of the worst point. Along its track, a
     feed-scan span must reach to within one window of the worst point, and
     it must be at least two windows long. On the other layers, a landing
     strap within one window of the worst point already lies under the hot
     spot, so the span runs on to the next landing strap on that side, and
     no feed-scan span is made where it would reach no further than the
     local scan. On the feed layer the span still runs a window past the
     nearest row, since the current enters there. A side with no feed
     position ends one window past the hot spot, not at the die's edge: on
     pktbuf_v2 the worst VSS cells lie 0.7 um right of the last VSS landing
     strap, and the spans that ran on to the die's edge crossed an SRAM
     column and raised the hot spot (review row M1).

   * The row scan is made on the layer just below the feed layer where that
     layer runs along the rows of feed points (M6 on ASAP7). When the
     nearest point of a row lies within two windows of the worst point
     across the layer, the scan takes tracks within a quarter window of the
     row, from the hot spot to that point and one window beyond both. Such a
     strap crosses the landing strap at the feed point, so its via takes
     current into the point without passing along the landing strap, whose
     last micrometres before the point carry the current of a whole row
     pitch. On pktbuf_v2 the worst VSS cells after the first rounds lay
     3.8 um from a point (review row M5). A row-scan span must run past the
     point on both sides, and a candidate is kept only where one of its
     connections above crosses it at the point. Such a span need not be two
     windows long, since its worth is the via on the point: on pktbuf_v2 the
     VDD row straps left VSS a free span of 5.9 um through its point, and
     the two-window rule refused it (review row M7). Row-scan candidates are
     ranked with the feed-scan ones.

   * The crossing scan takes every via of the rail that joins two supply
     shapes at a crossing on a cut layer that the kit names in
     ``upgrade_cuts``, within two reserve windows of the worst point. Its
     candidate fills the sites of a larger cut array that no cut of the rail
     covers yet, with single-cut vias, and adds a pad on either layer
     wherever the new cuts need more metal than the two shapes give. The
     sites lie on the old via's own grid, its cut centres plus whole
     multiples of the layer's cut pitch (cut width plus cut spacing), since
     a site off that grid breaks the cut spacing to the old cuts. Pads are
     sized by the via rule's enclosure and are at least the layer's minimum
     width. Arrays are tried from the most cuts down, and the first
     whose every via and pad passes the rules of the next section is the
     candidate. The old via stays. For example, two 2.2 um straps on IHP
     cross with one TopVia2 cut of 2.2 ohms. A 3 x 1 array along the lower
     strap adds two cuts and a TopMetal2 pad that lies wholly over the
     TopMetal1 strap. A 3 x 3 array adds eight cuts, a 5.82 um pad on TopMetal1
     and a 5.92 um pad on TopMetal2, whose enclosure is 0.55 um, and gives
     the crossing a ninth of the old resistance. A 2 x 2 array cannot be
     centred on the old cut and would stand beside it.

   The local and feed scans answer the two parts of the drop. A static solve on pktbuf
   with each layer's resistance cut to a hundredth in turn showed that over
   half of the worst drop comes from the landing straps between the rows of
   feed points, which a short strap across the hot spot cannot relieve
   (``runs/pktbuf/attribution.md``). Feed-scan candidates therefore come
   ahead of local ones in the batch. A candidate's connections are every
   same-net shape it can reach through a legal via or via stack: straps on
   the layers above and below, grid straps further down, and followpins. A
   via stack is legal only where a landing pad fits on every layer between.
   Each cut layer of a stack tries the cut arrays that fit the crossing, and
   a stack is tried at most three times, each time with the next array of
   every cut layer. Where the kit asks a cut layer's cuts to span the wire
   above them exactly (``spanning_cuts``) and that wire is one end of the
   stack, the arrays whose cuts are as wide as that wire are tried first, in
   their usual order, and the others after them. On ASAP7 a V6 cut onto a
   0.544 um M7 landing strap must be 0.544 um wide, and the first such
   array comes seventh of those that fit, so in the usual order a stack's
   three tries never reach it and no strap is joined to a landing strap,
   not even at its feed point (review row M6, history in
   ``runs/history.md``).
   A point inside a macro's box reads the worst drop of the macro's supply
   pins where its tile reads less, since the macro's pins spread under the
   whole box. Elsewhere a point reads
   its tile's drop or, where that tile is empty, the worst drop of the
   nearest ring of tiles around it that holds one, up to three tiles out,
   and 0 where none lies near (review row M2). A connection over a macro is
   kept whatever the macro's drop: on the small pktbuf, leaving out the
   connections over an SRAM hotter than the hot spot cut the straps that
   relieve the rail's worst cells beside that SRAM. A strap is cut back along its
   length to its outermost connections, keeping past each the larger of its
   width and two tracks so that an end via keeps its enclosure, since metal
   beyond the last connection carries no current and only loads the wires
   beside it.
#. **Judge each shape and via** by the rules of the next section. A candidate
   that fails is trimmed to its legal part or dropped, and the reason is
   kept. A strap with fewer than two connections left after trimming is a
   dead end and is dropped.
#. **Score** what is left by estimated benefit per track taken. A strap
   between two grid points at different voltages carries current from the
   cooler one, so its benefit grows with the voltage difference between its
   connections and with its conductance. Each connection's drop is read as
   in step 5, so a connection over a macro takes the macro's drop and not
   the 0 of an empty tile, which made an SRAM look like the rail's coolest
   point. Feed-scan candidates are ranked by
   the estimated current alone, since what they add is conductance. Crossing
   upgrades come ahead of straps in a batch, since they take no track, and
   are ranked by the voltage they save: the solved current through the old
   via times its resistance, times one less the ratio of old to new cuts.
#. **Commit a batch.** The best candidates of the hot spot are committed
   together. The capacitance they add is charged to every net beside them on
   their own layer and to every wire they cross or run over up to four layers
   above and below, except where a supply shape lies between, and the design
   is retimed incrementally at every corner in the tool's own session. This
   estimate is a screen only. While an endpoint that met the timing margin at
   the start is estimated below it, the strap that loads its path most is
   taken out. The slack figures are left to the timing judge, because the
   estimate charges no clock net (a clock net's load moves its sinks by
   different amounts, review row R24) and so would count a strap's losses on
   the data paths without the setup slack that its load on a capture clock
   gives back. The rail is then solved again, and the batch is kept only if all of
   these hold:

   * its own hot spot's worst drop fell,
   * the rail's worst counted drop has not risen,
   * no counted pin that was within the target is now above both the
     target and the hot spot's new worst drop,
   * on a kit with current limits, no wire or cut of the rail is over its
     limit that was not before, and no excess has grown.

   A batch that fails is removed and its hot spot recorded with the reason.

   Before a candidate is drawn, it is compared with the protected paths
   (*Protected paths*). A candidate whose strap or vias lie within coupling
   reach of a protected net is not offered, and the hot spot counts it
   under ``protected``.

   A round commits a batch for every hot spot that its solve can judge
   apart. On each rail the worst open hot spots above the target are taken
   in rank order, each at least ``spot_apart_windows`` (4) reserve windows
   from every one taken before it on that rail, up to ``spots_per_round``
   (3) a rail. Each batch must lower its own hot spot's worst drop. The
   other three conditions above are judged once for the rail, and when one
   fails every batch of that rail goes and the next round takes that rail's
   hot spots one at a time. A batch that did not lower its own hot spot
   stood in the solve that judged the rail, so when the rail's conditions
   fail and such a batch is among its batches, those batches are taken out
   first, the rail is solved again, and the others are judged on that solve
   (review row M3). When some batches of a rail stay and others go, the
   rail is solved again with the ones that stay, so that the next round
   starts from an exact solution.

   Before the round is written, its batches are screened for the port
   budgets' references (*Port budgets*). With ``verify_rounds`` on (the
   default when timing is checked), the round is written once, and from
   that copy the rails are solved while the round is extracted and timed by
   the timing judge (*Timing judge*), exactly as sign-off times a layout. A
   round whose judged figures pass the verdict is kept. A round that fails
   loses every batch, so that the design always stands on rounds that the
   judge passed. The straps that the judge's findings name (*Naming the
   straps of a failed round*) are barred with the reason
   ``timing_extracted``, and the other straps come back at the same batch
   size. When no strap is named at all, every batch of the round is tried
   again at half its size, which bisects the round. The tool's own session
   then takes the last passed round's extraction, with the estimates of the
   batches that stay charged on top. A round that passed and lost no batch
   to the solve is an exact check of the shapes that stand, so when no
   shape has been added or taken out since, step 10 uses its figures
   instead of judging again.

#. **Stop** when both rails are at or below their targets, no candidate is
   left or the work is spent. A rail's target is the lower of
   ``target_share`` (0.75) of its start and the target passed in, less the
   solver margin. The work is bounded by counts of the kit file, never by
   the clock: at most ``max_rounds`` judged rounds a run and
   ``spot_candidates`` candidates judged a hot spot, so the same inputs give
   the same change list on any machine (*Work bound*). The wall-clock limit
   ``time_limit_min`` stays only as a guard. A run that passes it fails
   plainly, takes its metal back and says so in every hot spot's record.
   Every hot spot still above its target at the end says why in the
   hot-spot record, a patched one too: ``round_limit``,
   ``candidate_limit``, or the reason most of its candidates were turned
   down for.
#. **Verify before writing.** Unless the last round was an exact check,
   the patched design is extracted and timed by the timing judge, and the
   whole verdict is applied, not only the slack figures. While it fails, the
   straps that its findings name are removed with everything that depends on
   them (vias and pads left as stubs, straps left as dead ends), barred from
   coming back, and the design is judged again. When the findings name no
   strap, the straps within coupling reach of any net on a worsened path go,
   and when none lies there, the newest strap. Since a failed round takes out
   every batch, this step runs only when the last round judged other shapes
   than those that stand: a batch that its solve turned down, or shapes that
   the router's checker took out.
   Both rails are then solved again, and if a target is no longer met the run
   returns to step 5 with the barred shapes left out. Because every pass
   bars at least one shape, the repair ends. It is also bounded by
   ``repair_passes`` (8): at the last pass but one, the design goes back to
   the shapes of the last round that the judge passed where they all still
   stand, and to the start otherwise. Last, the connectivity check
   runs again. A new short or open is a fault of the tool: the run fails,
   every tool shape is removed in reverse order, the start fingerprint is
   checked and no database or change list is written. The log, the
   reports and the records stay, as under *Inputs and outputs*.

Timing judge
------------

Sign-off times a layout in a fresh OpenROAD session for each corner. Its
parasitics are extracted afresh with the corner's rules and capacitance
scale, the SDC is read after the parasitics with ``::clock_tree_built`` set,
every clock is propagated, and the port budgets are taken from the register
nearest each clock's mean arrival at that corner. A session that holds two
corners picks another reference register, and an incremental update misses a
generated clock's latency (review rows R22 and R23). Supply metal beside a
clock net moves its sinks' arrivals by different amounts (R24). The tool
therefore judges each round in the same way, and compares the result with
the start judged the same way, never with its own session.

For each corner of the views, the judge starts one session, all of them side
by side, on the round's written copy. A session reads the corner's Liberty,
the database and the corner's SPEF, sets ``::clock_tree_built 1``, sources
the SDC from its own folder with ``SIGNOFF_CORNER`` (the corner's name),
``SIGNOFF_ROLE`` (slow, fast or typical) and ``SIGNOFF_MODE`` (``func``)
set, propagates every clock that is not virtual, sets on-chip variation and
enables recovery, removal and clock-gating checks, and reads the SPEF again.
A latency that the SDC puts on a pin is ignored, and a load on a supply port
is dropped, as sign-off does. The session writes what the verdict needs:

* the worst setup slack, setup TNS, worst hold slack and hold TNS, in ps at
  0.001 ps,
* each endpoint's worst setup and hold slack,
* the early and late clock arrival at each register's clock pin,
* the reference pin of every port budget, by clock,
* every pin over a slew, capacitance or fanout limit (Liberty's or the
  SDC's), with its limit and value,
* at a typical corner, the slew at each register's clock pin,
* for each clock, the mean arrival at its registers and the largest distance
  from it of a register on a port path.

On the start, each corner's setup and hold figures equal sign-off's timing
report to 0.001 ps.

The verdict compares a round with the start, corner by corner. A round
fails when:

* the worst setup slack, the setup TNS or the worst hold slack is lower than
  the start's at 0.001 ps (an unedited rerun gives no noise),
* an endpoint whose setup or hold slack was at least the timing margin at
  the start is now below it,
* a pin over a slew, capacitance or fanout limit is over it by more than at
  the start, or a pin that met the limit no longer does,
* at a typical corner, a register's clock-pin slew is over the kit's
  ``clock_slew_limit_ps`` and was not, or is further over,
* a port register's distance from its clock's mean arrival passes the kit's
  ``port_window`` (a share of the period or a floor in ps, the larger) where
  it was within it, or grows where it was not.

Within these, a failing endpoint may lose slack where others gain, because
the bar is the block's figures. Each failure is a finding with its kind,
corner, subject (an endpoint, pin, net or clock) and the values before and
after, and the log prints its text.

Protected paths
---------------

A load on the path that sets a corner's worst figure can fail a round by a
few hundredths of a ps, and halving the round's batches then finds nothing
else to blame (``runs/hdrparse/trace.md``, history in ``runs/history.md``).
The tool therefore keeps loads off those paths from the start. For each
corner that the judge times, the endpoints whose worst setup slack lies
within ``protect_band_ps`` of the corner's worst setup slack, and likewise
for hold, are taken from the start's judge (at most ``protect_paths`` a
corner and check). The judge's figures are used and not the tool's own
session, because a session that holds two corners counts the port budgets
from other reference registers.
Each endpoint's worst path is traced in the session, and its nets are
protected on the side that a load can hurt:

* for setup, every data net, every other input of the cells that drive the
  data path (the timer keeps the largest slew over a cell's inputs, so a
  load on a side input can set the path's slew), and the launch clock's nets
  beyond the point it shares with the capture clock,
* for hold, the capture clock's nets beyond that point, and the last data
  net into the check, since a hold constraint rises with the data slew.

The clock net where the launch and capture paths part is left to the
naming, though a load on it reaches the two ends through different wire and
moves them by different amounts (on the crossing-scan case a strap beside the
one clock net of the block cost its only path 0.001 ps of setup). On pktbuf
those nets are the leaves of the worst cells, which are clock leaf buffers:
protecting them left the worst VSS hot spot without a candidate that gained,
and the VSS cut stopped at 11.8% (development run at ``dd7b43f``). Load on a
data net delays the data, which helps hold, and load on the nets
that both clocks share before that is removed by the common path pessimism
removal.

Protection asks for a narrower reach than the naming: the same-layer reach on
the candidate's own layer, and on the layers up to four away only the wires
that lie under or over it. A wire beside the candidate on another layer picks
up a few thousandths of a fF at most, which a round's judge catches and the
naming then puts on the right strap. Protecting that reach too refused most
candidates at hdrparse's worst cells (266 of 279 at one VSS hot spot). By the
tool's own solve, twelve rounds then reached 1.643 and 1.651 mV, against 1.612
and 1.513 mV with the narrower reach (development runs at ``9de31fd`` and
``e553de0``). A port has no
clock pin, and its budget counts from the clock's reference register with no
common path removed, so on a path from or to a port the reference
registers' clock paths and the register's own are protected whole.

The band is the largest slack change that one round caused on a path it
loaded. The estimate of one pktbuf batch lowered an endpoint by up to
1.901 ps (``core.queue_in_packets[30]``, release run), and every strap that
the free tracks of hdrparse take together lowered its worst setup by
1.910 ps (the ceiling run). Both kits therefore take 2.0 ps.

Port budgets
~~~~~~~~~~~~

Sign-off's SDC takes the register nearest each clock's mean arrival as the
reference of the clock's port budgets, so a load anywhere on that clock's
tree moves the mean and can make another register the nearest. Every port
budget of the clock then moves with no strap near its path (review row P3).
Before a round is judged, the tool predicts the move. For each clock with a
reference at each corner of the start's judge, it takes the registers'
arrivals, the mean and the eight registers nearest it. A strap's added
capacitance on a clock net times the net driver's resistance gives that
net's added delay. The mean moves by each net's delay times its share of
the clock's registers below it, and a watched register moves by the delay
of every net on its own clock path. While another register comes out
nearer the new mean than the reference, the strap with the largest share of
the move is taken out with whatever depends on it, and its hot spot counts
it under ``port_reference``.

Naming the straps of a failed round
-----------------------------------

A failed round is traced on the paths that set each failing figure only:

* for a worst-slack figure, the worst path at that corner and check in the
  round and the worst path at the start,
* for TNS, the endpoints that lost most, until their losses cover the fall
  in TNS,
* for an endpoint's margin, a limit, a clock-pin slew or a port window, the
  pin or register that breached it.

Tracing every worsened path would also bar every clock strap, because a leaf
strap always worsens some hold path by a little far from the worst figure
(review row P4). Each net's total capacitance is read from the start's SPEF
and the round's. A strap is named when a net that grew by any amount lies
within its coupling reach (the calibrated same-layer reach around it, on its
own layer and up to four layers away) and the traced paths point at that net
as follows. OpenRCX couples a wire beside a strap on another layer as well as
one under it: on the method case a strap beside the protected path's wires
grew them by 0.0002 to 0.0006 fF and cost 0.008 ps of setup.

* A setup path points at its data nets and the other inputs of the cells
  that drive them. A hold path points at its last data net. A path points
  at its clock paths only on the side that hurts the check, and only where
  the arrival there moved that way: a later launch or an earlier capture for
  setup, a later capture or an earlier launch for hold. A strap that loads
  the capture clock of a setup loss and gave it slack is thus never barred
  for a loss on the data path.
* A port budget whose reference pin changed points at the clock paths of the
  old and the new reference register, and names the straps with the largest
  share of the estimated move of the clock's mean (*Port budgets*) until
  they hold half of it. A round that keeps the reference but moves its
  arrival points at that register's clock path.
* A slew, capacitance, fanout or margin breach points at the net of the pin.
* A clock-pin slew or port-window breach points at the register's clock
  path.

When nothing is named, the round is bisected (step 8), and the log prints
each traced path as the judge reports it in the start's session and in the
round's, arc by arc, with each pin's slew, load and delay to 0.001 ps.

Rules for a shape or via
------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Failing case
   * - Width is legal for the layer, width table included
     - A 0.2 um strap on an ASAP7 layer whose table allows 0.16 or 0.288
   * - Spacing to every neighbour meets the spacing table at this width and
       run length, and the end-of-line rules
     - A wide strap beside a signal at the narrow-wire spacing
   * - No overlap or touch with a conducting shape of another net or with an
       obstruction. Same-net pins are legal landings.
     - A strap across a signal route or a port pin, a via landing on the
       opposite rail
   * - Each cut is enclosed by same-net metal on both its layers
     - A via whose lower end lands on nothing, an open stub
   * - Cut spacing and the kit's cut pitch hold against every cut nearby
     - V6 cuts 0.034 um apart where the deck wants 0.045
   * - Every landing pad meets the layer's minimum area
     - A single-cut pad on an intermediate layer
   * - Nothing inside a macro keep-out except same-net vias and pads wholly on
       the macro's own supply pin or a same-net supply shape over it, with
       every spacing rule still applied
     - A VSS via onto an SRAM's VDD pin
   * - No shape within ``clock_clearance`` of a shielded or ``dont_touch``
       net, and no shape nearer a clock net than its non-default rule's
       spacing on that layer
     - A strap beside a clock root routed at double spacing
   * - Shielded and ``dont_touch`` nets take no load, and the estimated
       delay added to a net whose slack is at least the timing margin leaves
       it at the margin or above
     - A strap that takes a met path into the margin
   * - Every reserve window across the strap keeps the reserved share of its
       free tracks, and a net whose slack is within the timing margin keeps a
       free track beside it
     - A region packed so tightly that a later timing ECO cannot route

The added capacitance comes from a calibration pattern extracted once per kit
with OpenRCX: a strap beside a wire at each spacing on its own layer, and
wires crossing it or running under it up to four layers above and below.
OpenRCX couples a supply shape to signal wiring that far unless a supply shape
lies between. A single signal wire between shields little, and the estimate
charges the crossing in full unless a supply shape covers it, which
overcharges under dense signal wiring. On the ASAP7 rules
an M7 strap adds 0.0077 fF to each M4 wire it crosses, with or without an M5
or M6 signal wire between, and nothing under an M6 supply shape. It adds
0.035 fF to 10 um of M3 wire under it, and nothing to M2
(``runs/rcx_reach.md``). A clock trunk on M4 below an M7 strap with empty M5
and M6 is loaded in this way. Load on a clock net moves its sinks'
arrivals by different amounts, which the estimate cannot see, so only the
timing judge decides whether such a strap stays.

Change list and replay
----------------------

The change list is written only after step 10 has passed, and is rebuilt from
the tool shapes that survived, so a removed batch never appears in it. Its
header holds the start's fingerprint (die, technology, units, and hashes of
the instances with their placements, of the signal wires and of the supply
shapes), the kit file's hash and every setting the run used. Its trailer
holds the count and hash of the result's supply shapes.

``gridpatch::replay`` checks the fingerprint and the kit hash, then applies
each line through the legality rules (width, spacing, enclosure, cut pitch,
keep-out, no other net touched). The slack and track-reserve rules are the
run's choices, not legality, so replay does not repeat them. It then checks
connectivity and compares the supply shapes with the trailer. Any refusal or
difference removes every line applied so far. A second replay of the same
list is refused, because the supply hash no longer matches the fingerprint.
Replay on a fresh copy of the start therefore gives identical supply
shapes, and a list made on another netlist is refused because the instance
or signal hash differs.

Connectivity report and tracer
------------------------------

Connectivity comes from geometry, not from the database's net membership.
The conducting shapes of both rails and every conducting shape that touches
them are joined by a union-find over same-layer overlaps and via cuts. Each
component is labelled with the nets of its shapes, and a rail shape touching
an obstruction adds that instance as a label. A component with two labels is
a short. A rail shape or supply pin in a component that reaches no feed point
is an open.

The tracer runs a breadth-first search over the shapes of one component, as
the shortfinder tool does (the paper on locating shorts between complex nets,
section IV, Finding the path), so the chain it returns has the fewest shapes
and no cycle. Its ends are two points
or two pins. Each shape of the chain is printed with its layer, rectangle,
net, kind and origin, and the report marks the shape where the net changes.
For every short, the report traces the chain between the two nets' nearest
labelled shapes.

Error behaviour
---------------

Bad or unsupported input gives an error that names the cause, and the design
is left as it was loaded. ``bin/gridpatch`` then exits with status 1.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - Design not placed or routed, a rail missing, a feed point on no wire
       of its rail, a strap layer without a via to its neighbour
     - Stops at step 1
   * - A drop-map row outside its instance's placed box, a powered instance
       without a row or without power, an unknown instance
     - Stops at step 1
   * - Unknown kit key, or a kit that names a layer the technology lacks
     - Stops at step 1
   * - A rail already shorted at the start
     - Writes ``rails_start/`` with the chain and stops
   * - Start solve beyond the solver tolerance
     - Stops after step 2, both figures in ``summary.tsv``
   * - No ``-views`` and no ``-no_timing``
     - Stops at step 3
   * - A new short or open at the end, or any error after the first edit
     - Removes every tool shape in reverse order, checks the start
       fingerprint, writes no database and no change list
   * - Replay: fingerprint, kit hash, an illegal line, a connectivity change
       or a trailer mismatch
     - Removes the lines applied so far

Sizes and margins
-----------------

pktbuf size and core
~~~~~~~~~~~~~~~~~~~~

pktbuf has about 45,000 cells after the flow. Synthesis gives 37,000 to
40,000, and the flow adds 10 to 20% in buffers, the clock tree and hold
repair. In the flow's ASAP7 gcd example after global routing (376 cells, taps and fill left
out), a logic cell averages 0.095 um² and a flip-flop 0.36 um², both from the
cells' LEF sizes. pktbuf keeps its queue pointers, descriptors and counters in
flip-flops, and we expect about a fifth of its cells to be flip-flops. We
therefore assume 0.15 um² a cell (0.2 × 0.36 + 0.8 × 0.095).

.. list-table::
   :header-rows: 1

   * - Part
     - Area
     - From
   * - Standard cells
     - 6,750 um²
     - 45,000 × 0.15 um²
   * - SRAMs
     - 4,213 um²
     - 12 fakeram7_256x32, each 8.36 × 42.0 um by its LEF
   * - Taps
     - about 100 um²
     - One 0.029 um² tap every 25 um of a row and at both ends, about 480
       rows
   * - Core at 65%
     - 17,000 um², about 130 × 130 um
     - 11,060 um² / 0.65

Utilization here is sign-off's: cells, taps and macros over the core. The
flow's ``CORE_UTILIZATION`` applies to the synthesized netlist before the
flow adds its cells, so the floorplan is set near 58% to end near 65%
(65 / 1.12). A 5.4 um square of the core away from the SRAMs then holds about
100 cells.

The frozen start came out larger in cells and about as planned in area.
Its first version had 57,366 cells after routing (taps and fill left out),
27% over the estimate, with most of the excess already in the synthesized
netlist. The start of the reset mends has 57,949 placed cells, and cells,
taps and SRAMs fill 62.7% of the 19,540 um² core.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

pktbuf's stock grid is the platform's flat grid: M1 and M2 followpins on
every row, and M5 straps 0.12 um and M6 straps 0.288 um wide, both at a 5.4 um
pitch. Above it, M7 landing straps 0.544 um wide carry the parent's grid into
the block, one VDD and VSS pair every 21.6 um (four M6 pitches).

The parent's grid is modelled by its next layer, M8, running across the
landing straps as horizontal straps at a pitch *P*. A feed point sits at every
crossing of a parent strap with a landing strap of the same net, so the array
is 21.6 um by *P* for each rail. The same file of feed points serves the
start, the owner's script and the tool.

Each feed point is one ideal node of the analysis, so the whole current of
a point enters its landing strap at one place.

*P* is 32.4 um (six M6 pitches). It was chosen on the 900 ps trial, where it
gave a drop above the block's share and below 4% (next section). The sweep is
not monotonic, because the worst cell moves with the phase of the array
(32.4 um read worse than 43.2 um), and its record is in
``runs/pktbuf/feeds.md``. The frozen 900 ps start of the kept-words
change, with the same points, drops 17.584 mV (2.51%) on VDD and 16.712 mV
(2.39%) on VSS, which is below the block's share of 3%. The points stay frozen with the start, since the bar is a
cut against the start's own figure.

Most of the block's power is in the SRAMs. The fakeram7 Liberty charges
1.345 pJ on each clock edge, whatever ``ce_in`` is, which is about 3 mW a
macro at 900 ps. Sign-off's instance power of the start gives the 12 macros
37.7 mW of the block's 63.4 mW (59%), and that current reaches them through
the grid beside the worst cells in the channels between SRAM columns. The
power model and the feed points are frozen with the start.

hdrparse's start drops 1.946 mV on VDD and 1.912 mV on VSS, 0.16% of its
1.2 V supply, far below its share.

Drop budget
~~~~~~~~~~~

The sign-off limit is 5% of the supply on each net, from bump to cell pin.
The parent's grid drops from the bump to the block's landing points, and the
block drops from there to its cells, so the two add. We give the parent 2%,
because its current runs on wide top metal over the short distance between
bumps, and the block the remaining 3%. The feed points are ideal sources at
the landing points, so the block's analysis sees exactly its own share, and
the block's limit is 3%.

.. list-table::
   :header-rows: 1

   * - Kit
     - Supply at the analysis corner
     - Chip limit (5%)
     - Parent (2%)
     - Block (3%)
   * - ASAP7
     - 0.70 V
     - 35 mV
     - 14 mV
     - 21 mV
   * - IHP SG13G2
     - 1.20 V
     - 60 mV
     - 24 mV
     - 36 mV

A start may exceed the block's share, which is the drop the tool is for.
The tool aims at 75% of the start, so the feed points must give a start of
at most 4% (28 mV on ASAP7), where a 25% cut lands within the share. Both
frozen starts are below their share.

Track reserve
~~~~~~~~~~~~~

The reserve is counted over windows that lie across the strap, 5.4 um wide
(one stock grid pitch) and one gcell long, stepped along the strap's span.
In each window and on each layer, the tool may use free tracks only while at
least 25% of the tracks that were free at the start stay free, counting every
strap it has already placed there.

A later timing ECO is planned by the same global router that routed the
block, and the flow holds back 25% of every layer's capacity from it (the
layer adjustment of M2 to M7). Keeping a quarter of what is free leaves the
ECO at least the share of room that the router itself reserves. As a check of
size, an ECO that buffers or resizes one cell in twenty reroutes about five
of the 100 nets of a 5.4 um square. A window within the router's own limit
has at least 21 of its 84 tracks free, and a quarter of 21 is 5.

On M6 and M7 the track pitch is 0.064 um, so a window has 84 tracks. The
narrowest strap is 0.16 um wide, so the wide-wire spacing of 0.072 um
applies, and a minimum-width wire (0.032 um) can sit no nearer than three
tracks from the strap's centre. The strap therefore takes 5 tracks. It fits a
window with at least 7 free tracks (5 / 0.75 = 6.7), which is at track usage
up to 92%. Counted per gcell, with only 8 tracks, the same strap would need 7
free and a 25% reserve would shut out nearly every gcell, which is why the
window is a grid pitch wide. On M4 and M5 (pitch 0.048 um, narrowest strap
0.12 um, spacing 0.072 um) a strap also takes 5 tracks, of 112.

The track usage in the hot spots' windows was measured on the frozen starts
of pktbuf and pktbuf_v2 (``stages/track_usage.tcl``, ``runs/track_usage.md``).
The busiest window uses 44.7% of its tracks on M6 and 25.9% on M7, so the
narrowest strap fits in every window of every hot spot.

The tracks free at the start are those that no shape of the start blocks, and
the tool's own shapes, earlier straps and the one being judged, count against
the reserve. A shape blocks every track on which a minimum-width wire would
break the spacing that the shape's own width asks for, so a 0.288 um strap
blocks 7 tracks. Every gcell-long window that holds a track of the strap is
judged, not only the one centred on it, since a window centred on an earlier
strap gains the new strap's tracks too. Judging each strap against the tracks
still free when it is tried would let every strap wear the reserve down by a
quarter of what is left.

The owner's timing ECO (user guide, *Before and after a timing ECO*) was run
on the start and on the tool's result of pktbuf_v2 and macarray
(``runs/eco.md``). On each pair the repair made the same changes (all 832 on
macarray, 900 of 901 on pktbuf_v2), every ECO net was routed, no supply shape changed, and the ECO nets whose pins reach
into a reserve window of a tool strap were routed at 1.025 to 1.031 times
their global length, as on the start. The ECO found room round the straps,
so the reserve stands as derived.

Solver tolerance and margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our solver and the sign-off analysis use the same engine and inputs, so they
differ only in how pins and sources are mapped onto solver nodes. The
tolerance on the start comparison is 2% of the map's worst drop for each rail
(``solver_tolerance_pct``). The tool stops at 75% of its own start figure,
and the bar is 80% of sign-off's. With a relative error *e* on both figures,
sign-off sees at most 0.75 (1 + *e*) / (1 − *e*) of its start, which stays
within 0.80 for *e* up to 3.2%. We take 2% (0.75 × 1.02 / 0.98 = 0.781), which
leaves room for the error at the end to differ from the one at the start.

When the flow passes the owner's script's figure *D*, as sign-off measured
it, the rail's target is *D* less a margin *m* = 2 *e* *D*, where *e* is the
difference measured on that rail at the start, and never less than 0.5% of
*D*. The factor 2 allows the end's error to be twice the start's, and sign-off
then sees at most *D* (1 − 2 *e*)(1 + 2 *e*), below *D*. For example, *e* = 1%
and *D* = 20 mV give *m* = 0.4 mV and a target of 19.6 mV.

Timing margin
~~~~~~~~~~~~~

The timing margin (``timing_margin_ps``, 3 ps on ASAP7) covers the error of
the calibrated capacitance estimate between batches. The final extraction in
step 10 decides.

**Open:** the margin is confirmed against OpenRCX when the calibration
pattern is extracted, and IHP's figure is set then.

Start timing
~~~~~~~~~~~~

Each test block goes through the stock flow with its core clock near its
limit. The start's slow-corner setup WNS after routing, as sign-off reports
it, must be negative and between 5% and 10% of the core period in size.

The frozen start of pktbuf has a core period of 900 ps. Sign-off reads a
slow-corner setup WNS of -78.1 ps (-8.7% of the period, -20.8 ns in all) and
a hold WNS of +19.3 ps. At 880 ps the start of the reset mends read -124.6
ps (-14.2%), outside the window, and at 930 ps the flow's repair of the
kept-words RTL reached -40.5 ps after the tree (4.4%), so that run was
stopped. The earlier trials are in the period record
(``runs/pktbuf/period.md``).

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - ASAP7
     - IHP SG13G2
   * - ``target_share``
     - 0.75
     - 0.75
   * - ``track_reserve``
     - 0.25
     - 0.25
   * - ``reserve_window_um``
     - 5.4
     - 75.6 (one stock grid pitch)
   * - ``solver_tolerance_pct``
     - 2
     - 2
   * - ``timing_margin_ps``
     - 3
     - 10, until the IHP block's extraction confirms a figure
   * - ``count_macros``
     - 0
     - 1
   * - ``time_limit_min``
     - 30 (a guard only)
     - 30 (a guard only)

``upgrade_cuts`` is ``TopVia2`` on IHP and empty on ASAP7. On hdrparse's start
the drop between the TopMetal1 and TopMetal2 straps comes mostly from the
single TopVia2 cut at each crossing. A static solve with that cut's resistance
divided by nine (a 3 x 3 array everywhere) gave 1.546 and 1.471 mV against
1.946 and 1.912 mV, and one with the resistances of Via1 to TopVia1 halved gave
1.582 and 1.555 mV (``runs/hdrparse/start.md``). Upgrades of TopVia2 need pads
on TopMetal1 and TopMetal2 only, which carry no signal wire, while the stacks
below would need pads on Metal2 to Metal5 among the signal routes. The scan
reaches two reserve windows, because the worst cell draws through crossings
well beyond the nearest ones. With one window the scan ran out of crossings at
-11.8% and -12.3%, against -20.6% and -23.1% for every crossing upgraded, and
with two it reached -17.2% and -20.9% by the tool's own solve.

Work bound
~~~~~~~~~~

A run is bounded by work so that its result does not depend on the
machine's load. A result cut short by the clock does, because a loaded
machine gets through fewer rounds in the same time (run 12 of
``runs/pktbuf/full.md``, history in ``runs/history.md``).

.. list-table::
   :header-rows: 1

   * - Setting
     - ASAP7
     - IHP SG13G2
   * - ``max_rounds``
     - 6
     - 12
   * - ``spots_per_round``
     - 3
     - 3
   * - ``spot_apart_windows``
     - 4
     - 4
   * - ``spot_candidates``
     - 48
     - 48
   * - ``protect_band_ps``
     - 2.0
     - 2.0
   * - ``repair_passes``
     - 8
     - 8

The counts must fit the 30 minutes of the bar on a loaded machine. A
development run of the full pktbuf (``e553de0``) beside a block's flow and
other tool runs, at a load average near 30 on 15 cores, spent 326 s before
its first round, 100 to 130 s a round and 277 s in the final checks, so six
rounds take 326 + 6 x 130 + 277 = 1,383 s there. The rounds end earlier when
the targets are met. hdrparse's run of the same commit took 1,083 s for all
twelve of its rounds and its final checks. Four reserve windows apart
(21.6 um on ASAP7, 302.4 um on IHP), two hot spots of one rail share no
local-scan strap, so the solve can credit each drop to its own batch.
``spot_candidates`` allows six full batches a hot spot.

``time_limit_min`` (30) is the bar's and only a guard. A run that passes it
fails with a message that names the step, rolls its metal back and records
every hot spot as ``failed``. The final checks are still budgeted from times
measured earlier in the same run (the start's connectivity check, solve and
extraction, and the router's checker at the rate of a probe of the start),
and the budget is logged, but it decides nothing.

Memory is bounded by ``memory_limit_mb`` (16,000) over the tool and its
children. The router's checker runs in child processes, each of which grows
with the largest box it has checked, by the rate that the probe of the start
measured, plus a quarter. The plan uses the most processes (up to
``checker_processes``) that fit within half the free memory and what the
limit leaves beside the tool's own process. Where even one process would not
fit, the boxes are cut into pieces that one process checks in turn, each
small enough to fit, and the start and the edited design are then checked
one after the other.

Electromigration
~~~~~~~~~~~~~~~~

On IHP the technology LEF gives DC current limits (``DCCURRENTDENSITY
AVERAGE``), in mA per um of width for a wire and mA per cut for a via.
Sign-off's ``ir/NET.current.csv`` gives each segment's current in amperes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
   * - TopVia1, TopVia2
     - 1.4, 10 mA a cut

Bars and how they are measured
------------------------------

Every figure comes from a fresh process on the whole block after extraction,
for the start, the owner's script, the tool and the unedited rerun alike. The
unedited rerun is ``gridpatch::run -dry``: every step runs, nothing is
committed, and the database is written out and taken through the same stream
and sign-off. Its difference from the start is the noise of each timing
figure.

.. list-table::
   :header-rows: 1

   * - Bar
     - Figure and tool
     - Passes when
   * - Static drop
     - Worst drop of VDD and VSS from sign-off's ``ir`` check with the frozen
       feed points and workload. On ASAP7 the worst is taken over the
       standard-cell rows of ``ir/NET.voltage.csv``.
     - Each rail at most 80% of the start and no worse than the owner's
       script
   * - Drop limit
     - The same figure
     - Each rail within the block's share (3%)
   * - Shorts and opens
     - ASAP7: sign-off ``routing`` and ``lvs``. IHP: sign-off ``lvs``.
     - No item on any net
   * - Timing
     - Setup WNS, TNS and hold WNS at the slow and fast corners with 5%
       derate. WNS and hold from sign-off's ``slack``, TNS from OpenSTA on
       sign-off's SPEF.
     - No worse than the start by more than the unedited rerun moves it, and
       plainly no worse where the rerun moves nothing
   * - Electromigration (IHP)
     - Our check of ``ir/NET.current.csv`` against the limits above
     - No more violations than the start
   * - Everything else
     - Sign-off ``placement``, ``drc`` and ``equiv``
     - Legal placement, no new DRC marker, netlist unchanged
   * - Run time
     - ``summary.tsv`` on the full block
     - Tool run within 30 minutes and 16 GB. Connectivity report and a trace
       within 10 minutes.

Test blocks
-----------

Both blocks are written by the project as parameterized RTL, taken through
the stock flow at about 65% utilization, and frozen with a checksum manifest
before the tool is tuned on them.

.. list-table::
   :header-rows: 1

   * -
     - pktbuf
     - hdrparse
   * - Kit
     - ASAP7
     - IHP SG13G2
   * - Function
     - Shared-memory packet buffer with per-port queues and an output
       scheduler
     - Header parser
   * - Cells
     - About 45,000, RVT and LVT
     - About 25,000
   * - Memories
     - 12 fakeram7_256x32, not counted in the drop bar
     - 2 RM_IHPSG13_1P macros, counted in the drop bar
   * - Clocks
     - ``clk_core``, ``clk_line``, ``clk_reg``, each with its own reset
     - One or two
   * - Release
     - 1.0, and again after a netlist change that adds a queue
     - 2.0

A small pktbuf (one port, two SRAMs, about 4,000 cells, same kit and
settings) runs through the flow and the tool in CI. A reduced one with two
ports and 7,500 cells serves development, since its flow alone takes longer
than CI's twenty minutes.

Each of pktbuf's clock domains has its own reset. A reset of one domain alone
keeps the words in the port FIFOs and stops the ports of the other domains
within the times that pktbuf's specification gives. No port accepts a
transfer while the logic behind it is in reset. The block's own
specification gives the fate of packets that a reset cuts.
