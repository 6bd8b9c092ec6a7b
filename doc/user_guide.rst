gridpatch user guide
====================

gridpatch adds power straps and vias to a block that has been detail routed,
in the places where the static IR drop is worst, and hands back a patched
database, a change list and a set of reports. This guide shows how to run it
on a routed block and how to read what it writes. The rules it follows are in
the specification, and the exact file formats in *Commands and file formats*.

What a run needs
----------------

A run starts from the routed database and from the sign-off of that same
database. The tool solves both rails as sign-off did and checks that it
agrees with sign-off before it edits anything, so the drop maps, the power
file, the feed points and the SPEF must all come from that one sign-off run.
For the small pktbuf, the block that CI takes through the flow, these are:

.. list-table::
   :header-rows: 1

   * - Input
     - Small pktbuf
   * - Routed database
     - ``build/pktbuf_small/start/pktbuf_small.odb``
   * - Floorplan database, whose supply shapes are the stock grid
     - ``build/pktbuf_small/results/asap7/pktbuf_small/base/2_floorplan.odb``
   * - Views file (Liberty and SPEF of each corner, and the SDC)
     - Written from sign-off's ``parasitics/SS.spef`` and ``FF.spef`` by
       ``stages/views.tcl``
   * - Drop maps
     - ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in sign-off's
       folder ``build/signoff/pktbuf_small-start``
   * - Instance power
     - ``power/instances.tsv`` in the same folder
   * - Feed points
     - ``signoff/pktbuf_small.feeds.toml``
   * - Kit file
     - ``kits/asap7.tcl``
   * - Target (optional)
     - The owner's script's worst drop per rail, from its own sign-off

The full block uses the same names with ``pktbuf`` in place of
``pktbuf_small``. Both the start and its sign-off are built by make from the
repository's root:

.. code-block:: shell

   make pktbuf-small-start PKTBUF_SMALL_CORES=4
   make build/pktbuf_small/judged/start.drop.tsv

The first takes the block from RTL through the stock flow (11 minutes on four
cores) and the second runs sign-off's power, IR, routing, LVS and timing
checks on it (about a minute).

Running from the shell
----------------------

``bin/gridpatch`` starts OpenROAD, reads the database given by ``-db`` and
the views given by ``-views``, and calls the command named by its first
word with the remaining options. The commands below run the tool on the
small pktbuf from the repository's root in a new shell. The kit file names
the technology LEF and the extraction rules under ``$FLOW_HOME``, so that
variable must name the flow folder of OpenROAD-flow-scripts.

.. code-block:: shell
   :name: run-small-pktbuf

   export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
   signoff=build/signoff/pktbuf_small-start
   mkdir -p build/gridpatch
   lib=$FLOW_HOME/platforms/asap7/lib/NLDM
   tclsh stages/views.tcl build/gridpatch/pktbuf_small.views blocks/pktbuf/flow/pktbuf.sdc $signoff \
       slow SS $lib/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib* $lib/fakeram7_256x32.lib -- \
       fast FF $lib/asap7sc7p5t_*_[RL]VT_FF_nldm_2*.lib* $lib/fakeram7_256x32.lib
   bin/gridpatch run -db build/pktbuf_small/start/pktbuf_small.odb \
       -views build/gridpatch/pktbuf_small.views \
       -kit kits/asap7.tcl \
       -drop_map "VDD $signoff/ir/VDD.voltage.csv VSS $signoff/ir/VSS.voltage.csv" \
       -power $signoff/power/instances.tsv \
       -sources signoff/pktbuf_small.feeds.toml \
       -reference build/pktbuf_small/results/asap7/pktbuf_small/base/2_floorplan.odb \
       -target "VDD 6.226 VSS 6.282" \
       -settings "max_rounds 2" \
       -out build/gridpatch/pktbuf_small

Every option takes exactly one shell word, so a value that holds spaces
(``-drop_map``, ``-target``, ``-settings``) must be in double quotes. Braces
do not quote in the shell. ``bin/gridpatch`` stops with status 1 and names
any word that belongs to no option, before it reads anything.

The run exits with status 0 when every final check passed and
``patched.odb`` was written, and with status 1 otherwise. The input database
is never written. The example's ``-settings "max_rounds 2"`` allows two
judged rounds where the kit allows six, so the run ends in about two minutes on
the small pktbuf. The work of a run is bounded by such counts and never by the
clock, so the same inputs give the same change list on a busy machine as on an
idle one. ``time_limit_min`` (30) is only a guard: a run that passes it fails,
takes its metal back and records every hot spot as ``failed``. A short run may
keep few straps or none, and ``hotspots.tsv`` then gives the reason for each hot
spot, ``round_limit`` where the rounds ran out. A real run leaves the setting
out.

The target is the worst drop that the owner's script reached on the small
pktbuf (6.226 mV on VDD and 6.282 mV on VSS, against 7.668 and 7.725 mV at
the start), which the block's flow reads from the owner's script's judged
``baseline.drop.tsv``. Each rail aims at the lower of the target less the
solver margin and 75% of its start, so a target passed in matters only when
it is below 75% of the start. Here it is not, and ``summary.tsv`` gives
targets of 5.751 and 5.794 mV. Leave out ``-target`` to aim at 75% of the
start alone. Add ``-dry`` for the unedited rerun, which runs every step,
commits nothing and writes the database out, so that its timing can be
compared with the start's to measure the noise.

Running inside OpenROAD
-----------------------

The same commands can be called from an OpenROAD session, which is handy
when looking at a result in the GUI or tracing a short by hand. The session
is started from the repository's root with ``FLOW_HOME`` set and the views
file written as above. Inside Tcl a list is quoted with braces as usual::

    read_db build/pktbuf_small/start/pktbuf_small.odb
    lappend auto_path tcl
    package require gridpatch
    gridpatch::run -kit kits/asap7.tcl -views build/gridpatch/pktbuf_small.views \
        -drop_map {VDD build/signoff/pktbuf_small-start/ir/VDD.voltage.csv
                   VSS build/signoff/pktbuf_small-start/ir/VSS.voltage.csv} \
        -power build/signoff/pktbuf_small-start/power/instances.tsv \
        -sources signoff/pktbuf_small.feeds.toml \
        -reference build/pktbuf_small/results/asap7/pktbuf_small/base/2_floorplan.odb \
        -settings {max_rounds 2} -out build/gridpatch/pktbuf_small

After a successful run the loaded design holds the patch. After a failed one
it is exactly as it was loaded.

Reading the outputs
-------------------

Everything is written into the ``-out`` folder.

.. list-table::
   :header-rows: 1

   * - File
     - Written
   * - ``summary.tsv``
     - Always. The figures of the run
   * - ``hotspots.tsv``
     - Always. One row per hot spot
   * - ``timing.tsv``
     - When timing is checked. The timing judge's figures
   * - ``gridpatch.log``
     - Always. Every step with its time
   * - ``rails_start/``, ``rails_end/``
     - The connectivity report before and after
   * - ``patched.odb``, ``patched.def``, ``changes.tcl``
     - Only when every final check passed

summary.tsv
~~~~~~~~~~~

Start with ``summary.tsv``, a two-column table of ``key`` and ``value``. The
keys that end in a rail or corner name come once for each.

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``map_mv_VDD``, ``start_mv_VDD``
     - The start's worst counted drop from the drop map and from our solver
   * - ``solver_diff_pct_VDD``, ``solver_tolerance_pct``
     - Their difference in percent, and the tolerance it must stay within
   * - ``solver_margin_pct``
     - The margin taken off a target passed in, from the measured difference
   * - ``target_mv_VDD``, ``end_mv_VDD``
     - The rail's target and its worst counted drop at the end
   * - ``em_start_VDD``, ``em_end_VDD``
     - Wires and cuts over the current density limit at the start and end
   * - ``straps``, ``pads``, ``vias``
     - The shapes that stand at the end
   * - ``batches``, ``batches_kept``, ``batches_removed``
     - Batches committed, and what became of them
   * - ``round_checks``, ``round_failures``
     - Rounds that were extracted and timed, and those that failed
   * - ``start_setup_wns_ps_slow`` and the like
     - The timing snapshot of the start in the tool's own session
   * - ``extracted_start_...``, ``extracted_end_...``
     - The start and the result, each extracted and timed afresh in the
       tool's session
   * - ``judged_start_...``, ``judged_end_...``
     - The timing judge's figures of the start and the result, as in
       ``timing.tsv``
   * - ``solves``, ``solve_seconds_mean``, ``solve_seconds_max``
     - Rail solves and their times
   * - ``run_seconds``, ``peak_memory_mb``
     - Wall time and memory of the whole run

If the two start figures of a rail differ by more than the solver tolerance,
the run has stopped there. The difference usually means that the power file,
the feed points or the resistances do not match the sign-off run. The
``end_mv`` figures are our solver's. The drop bar itself is judged by
sign-off on the patched database, which should then give a figure close to
``end_mv``. A run that ends above its target gives the reason for every hot
spot it left in ``hotspots.tsv``.

hotspots.tsv
~~~~~~~~~~~~

``hotspots.tsv`` has one row per hot spot, worst first, with its box, its
worst counted drop at the start and the end, and the straps and vias kept for
it. A ``patched`` row is one where shapes were kept. On a kit with
``upgrade_cuts`` (IHP), many of the vias are crossing upgrades, extra cuts
beside a stock via where two straps of the rail cross. The log names each one
(``upgrade of TopVia2 at 749.560, 297.100: 8 new cuts, 1 pads``), and each hot
spot's line counts the upgrades offered and committed and why larger arrays
were turned down. A ``left`` row gives the reason, with the counts behind it
in ``detail``. A ``patched`` row still above its rail's target gives the
reason its work ended too.

.. list-table::
   :header-rows: 1

   * - Reason
     - Meaning
   * - ``at_target``
     - Straps placed for other hot spots brought it within the target
   * - ``no_track``
     - No strap layer has a free span across it
   * - ``dead_end``
     - Every candidate reached fewer than two same-net shapes
   * - ``rules``
     - Every candidate failed a width, spacing, enclosure, cut or area rule
   * - ``keepout``
     - Every candidate fell inside a macro keep-out
   * - ``clock``
     - Every candidate came too near a shielded or dont_touch net, or inside
       a clock's non-default spacing
   * - ``reserve``
     - Every candidate would take tracks from the reserve
   * - ``slack``
     - The batch was removed by the timing check after it was committed
   * - ``no_gain``
     - The batch did not lower the hot spot's own worst drop
   * - ``worst_rose``
     - The batch raised the rail's worst drop or put a pin over the target
   * - ``em``
     - The batch put a wire or via over its current density limit, or
       further over it
   * - ``timing_extracted``
     - The round's extraction timed the design worse than the start's
   * - ``timing_backout``
     - Its shapes were removed by the final timing repair
   * - ``not_counted``
     - Only pins that the drop bar does not count, such as ASAP7's SRAMs
   * - ``protected``
     - Every candidate lay within coupling reach of a path near a corner's
       worst slack, which the run protects
   * - ``port_reference``
     - The estimate said the strap would make another register the reference
       of a port budget
   * - ``round_limit``
     - The run's rounds (``max_rounds``) or batches ran out first
   * - ``candidate_limit``
     - The hot spot had ``spot_candidates`` candidates judged
   * - ``failed``
     - The run failed, at its guard or a final check, and took its metal back

A hot spot left for ``no_track``, ``reserve`` or ``slack`` is one where the
routing or the timing leaves no room, and is usually better fixed at the
floorplan than by a later strap. A hot spot can cover much of a block when
most of it is above the target. The feed scan then still works from the hot
spot's worst point, so its straps stay near that point, while local straps
spread over the whole hot spot.

timing.tsv
~~~~~~~~~~

``timing.tsv`` has ``stage corner key value`` rows. The ``start`` and ``end``
stages give the timing judge's ``setup_worst_ps``, ``setup_tns_ps``,
``hold_worst_ps`` and ``hold_tns_ps`` at each corner, each from a fresh
session set up as sign-off's timing check, so they can be set beside
sign-off's own figures. When the last judgement failed, ``finding`` rows give
each finding (an endpoint, pin, net or clock with its values before and
after). With ``-no_timing`` there are no timing figures, and
``summary.tsv`` says that timing was not checked.

gridpatch.log
~~~~~~~~~~~~~

``gridpatch.log`` follows the run step by step with the elapsed time. Each
kept batch is followed by one line a strap, naming the scan that found it
(``feed`` for a strap along or towards the landing straps, ``row`` for one
that lands on a feed point from below, ``local`` for one across the hot spot),
its layer and box in micrometres and the connections it made::

    batch 1 on VDD kept: hot spot 8.902 -> 8.344 mV, rail worst 8.566 mV (8 straps, 268 vias)
      feed strap on M7 (48.640, 12.960, 48.800, 56.160), 9 connections
      local strap on M5 (12.384, 33.367, 12.504, 41.057), 13 connections

Each round is extracted while its rails are solved and timed by the timing
judge, one fresh session a corner. The log gives the judge's figures, and for
a round that times worse the findings, the straps they name and why. A round
that times worse loses all its batches. Its named straps are barred and the
rest come back at the same size, or at half the size when nothing is named.
These lines are from the small pktbuf::

    round judged: slow {setup_worst_ps 151.972 setup_tns_ps 0.000 hold_worst_ps 21.387 hold_tns_ps 0.000} fast {...} typical {...}
    the round's extraction times worse than the start's: slow: hold_worst_ps fell from 21.412 to 21.387 ps (worst endpoint buffer.g_port[0].tx.tx_abort$_DFF_PN0_/D); ...
    naming: 2 worsened endpoints, 0 changed references, 1314 moved clock arrivals, 131 nets grew; 3 of 3 straps named
    batch 1 on VDD removed: timing_extracted (judge: slow: hold_worst_ps fell from 21.412 to 21.387 ps (worst endpoint buffer.g_port[0].tx.tx_abort$_DFF_PN0_/D); clk_line +0.0850 fF on M6); next batch 8 straps

After the batches the log shows the final checks. The first line gives their
budget, measured on the start earlier in the run, and the batches stop early
enough for it. When the last round's extraction saw exactly the shapes that
stand, the log says so and no further extraction is made. Otherwise the
design is extracted again, and when that extraction times it worse than the
start's, the log names the nets on the worsened paths whose capacitance grew,
and each strap taken out for one of them::

    final checks budgeted at 266 s: router's checker 102 s (6 boxes, 3073 um2 checked, 4 processes a design), ...
    timing is worse than the start's extraction: setup_worst_ps slow 32.358 -> 32.323 ps
    11 nets on the worsened paths grew: clk_core +0.081 fF (slow), clknet_0_clk_core_regs +0.070 fF (slow), ...
      strap M7 at 18.960: clknet_0_clk_line +0.074 fF on M4
    final checks took 190 s against 266 s budgeted: router's checker 85 s, extraction and repair 69 s, ...

Nets of the clock tree in such a list mean that straps cross the tree's
trunk, which moves every register's clock a little. A run that fails ends
the log with ``error:`` and the cause, followed by the rollback's line, which
says whether the design is back at its start fingerprint.

rails_start/ and rails_end/
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These hold the connectivity report of both rails before and after. Each
holds three files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rails.rpt``
     - Shapes, components, shorts and opens of each rail, then every short
       with its traced chain and every open with its box
   * - ``shorts.tsv``
     - One row a traced short: the component, the nets and instances it
       joins, the chain's length and the layer, box and origin of the shape
       where the net changes
   * - ``opens.tsv``
     - One row an open: the rail, the component, its shape count, its box
       and its first supply pin

After a good run both tables are empty below their header, and
``rails.rpt`` shows one component and no short or open on each rail::

    rail           shapes  components  shorts  opens
    VDD            185316           1       0      0
    VSS            185338           1       0      0

The tool refuses to add metal to a rail that is already shorted, so a run
that stops at the start with a short leaves ``rails_start/`` with the chain.
An open is a group of rail shapes that reaches no feed point, and its first
pin names one of the supply pins that it leaves unfed.

changes.tcl
~~~~~~~~~~~

``changes.tcl`` is the change list, one ``gridpatch::strap`` or
``gridpatch::via`` command a line in database units, between a header with
the start's fingerprint and the run's settings and a trailer with the count
and hash of the result's supply shapes. It is written only after every final
check has passed, from the shapes that stand.

Tracing a short
---------------

``check`` runs the connectivity report alone, for example on a block that has
been edited by hand. Give it the floorplan database so that hand edits can be
told from the stock grid, and any change lists applied to it so that their
shapes are named too::

    bin/gridpatch check -db edited.odb -nets "VDD VSS" \
        -sources signoff/pktbuf_small.feeds.toml \
        -reference build/pktbuf_small/results/asap7/pktbuf_small/base/2_floorplan.odb \
        -changes build/gridpatch/pktbuf_small/changes.tcl -out build/gridpatch/rails_check

It exits with status 3 when it finds a short or an open. ``rails.rpt`` then
prints, for every short, the chain between the two nets' nearest labelled
shapes, one shape a line, with an arrow at the shape where the net changes.
Here ``edited.odb`` is the small pktbuf's start with a VDD strap drawn by
hand on M7, whose lower via lands on a VSS strap of M6::

    rail           shapes  components  shorts  opens
    VDD             24609           1       1      0
    VSS             24562           1       1      0

    Short in component 1: nets VDD, VSS

    Chain to VSS:
    step  layer      xlo ylo xhi yhi (um)                     net          kind        origin
       1  M6         26.827 29.529 27.221 29.817              VDD          supply      hand
       2  M6         2.292 29.529 51.012 29.817               VSS          supply      grid  <- net changes
    Suspect: VDD supply (hand) at M6 26.827 29.529 27.221 29.817

The origin column says who drew each shape.

.. list-table::
   :header-rows: 1

   * - Origin
     - Drawn by
   * - ``grid``
     - The stock grid, a supply shape found in the floorplan database
   * - ``list:N``
     - Line N of a change list given with ``-changes``
   * - ``hand``
     - A supply shape that neither the floorplan nor any change list
       explains, which is a hand edit
   * - ``route``
     - Signal routing
   * - ``pin:INST/PIN``, ``port:NAME``
     - A cell pin or a block terminal
   * - ``obs:INST``, ``keepout:INST``
     - An obstruction or keep-out of an instance, which never conducts

The culprit is one of the two shapes on either side of the arrow, and
usually the one whose origin is ``hand`` or ``list:N``. The report prints
that shape on a ``Suspect:`` line. In the example it is the VDD landing pad
of the hand-drawn via, sitting on the VSS strap. Where the suspect is
``list:N``, the change list is at fault, and it is the list that must be
fixed and replayed on a fresh start. Without ``-reference`` every supply
shape reads as ``hand``, and the report says so in a note at its top.

A short against a signal route is reported the same way, with the signal's
net as the second label, and in the rail table only the rail that it
touches counts a short. On the IHP block, ``make hdrparse-whole-job`` drops
a VDD via from a TopMetal1 strap onto a Metal5 wire of net ``_14995_``. The
chain is then the via's Metal5 pad (``VDD supply hand``) followed by the
wire (``_14995_ signal route``), and the suspect is that pad. The same
target also draws a TopMetal2 strap with a TopVia2 onto a VSS strap of
TopMetal1, which reads as the M7 example above does.

The report's chain is the shortest one between the two nets, which can be a
single overlap. To see how a particular pair of points or pins is joined,
give each end as a layer and a point in micrometres, or as an instance and a
pin (a block terminal alone). From a point on the VDD strap of M6 below the
hand-drawn strap to a point on the VSS strap::

    bin/gridpatch trace -db edited.odb -from "M6 25.856 24.657" -to "M6 25.856 29.673" \
        -reference build/pktbuf_small/results/asap7/pktbuf_small/base/2_floorplan.odb

gives the whole hand edit, with the two vias and the strap between them::

    step  layer      xlo ylo xhi yhi (um)                     net          kind        origin
       1  M6         2.484 24.513 51.204 24.801               VDD          supply      grid
       2  V6         26.838 24.561 27.210 24.753              VDD          supply      hand
       3  M7         26.752 24.550 27.296 29.780              VDD          supply      hand
       4  V6         26.838 29.577 27.210 29.769              VDD          supply      hand
       5  M6         2.292 29.529 51.012 29.817               VSS          supply      grid  <- net changes

In an OpenROAD session the same trace is ``gridpatch::trace -from {M6 25.856
24.657} -to {M6 25.856 29.673} -reference ...``, which prints the chain and
returns it as a list of shape records. A point takes the rail's shape there
when there is one. When the two ends are not connected, the tracer says so
and returns an empty list.

Replaying a change list
-----------------------

Replay applies a change list to a fresh copy of the start that it was made
on, and gives exactly the same supply shapes. From the shell, ``-write``
names the database to write::

    bin/gridpatch replay -db build/pktbuf_small/start/pktbuf_small.odb \
        build/gridpatch/pktbuf_small/changes.tcl -kit kits/asap7.tcl \
        -sources signoff/pktbuf_small.feeds.toml \
        -write build/gridpatch/pktbuf_small/replayed.odb

and in a session ``gridpatch::replay build/gridpatch/pktbuf_small/changes.tcl
-kit kits/asap7.tcl``, followed by ``write_db``. Replay checks the start's
fingerprint and the kit's hash first, then lays every line through the
legality rules, checks connectivity and compares the result with the trailer.
The slack and track-reserve rules were the run's choices and are not
repeated. A refusal of any kind takes back every line applied so far and
leaves the design as it was loaded.

A second replay of the same list is refused, because the first one changed
the supply shapes that the fingerprint holds. Replayed onto its own output,
the full pktbuf's list of 28 shapes gives::

    gridpatch::replay: build/pktbuf/tool/run/changes.tcl was written for another design (its supply differs)

For the same reason a list made on another netlist or placement, or one that
has been edited, is refused, and so is a list whose kit file has changed
since it was written. A list of no shapes changes nothing and can be
replayed again. Without ``-sources`` each rail is taken as fed at its block
pins for the connectivity comparison.

After a netlist drop
--------------------

A new netlist in the same floorplan keeps the die, the pins, the SRAMs and the
stock grid, so its supply shapes are those of the old start, but its instances
and signal wiring are new. An old change list is then refused before anything is
applied, and the database is left as it was. pktbuf's change list on the
four-queue block's start gives (``runs/release.md``)::

    gridpatch::replay: .../pktbuf/tool/run/changes.tcl was written for another design (its instances differ)

After a drop the block is signed off again, and the tool is run on the new start
with the new drop map, power file and owner's figure as its target, exactly as on
the first netlist. The old list and hot-spot record only show where the hot spots
were, and the new run decides again where metal goes.

Before and after a timing ECO
-----------------------------

The tool's straps and vias are special wiring of VDD and VSS, so the router
treats them as it treats the stock grid. A post-route timing ECO on the tool's
result therefore needs nothing from the tool. Before the ECO, keep the change
list, the hot-spot record and the sign-off figures of the patched layout, and
give the repair the patched layout's own sign-off parasitics, not the start's.

``stages/eco.tcl`` is the ECO that the test blocks are judged with. It is the
flow's own repair in two sessions:

#. Read the views of the slow and fast corners and sign-off's SPEF of each
   with ``read_spef -corner``, remove the fillers, and start an incremental
   global route.
#. ``repair_timing -setup -hold`` with the block's margins. On a routed block
   the repair's buffering stops with RSZ-0074 on both kits, so it runs with
   Vt swap (ASAP7), sizing and pin swaps, and hold repair still inserts its
   buffers.
#. Legalize with every unchanged cell locked, so that only new and resized
   cells move, and take the wire off every net whose pins changed.
#. ``global_route -end_incremental``, then ``detailed_route`` in a session of
   its own, fill and ``global_connect``. Where the router stops with DRT-1231
   on a net the ECO did not touch, that net loses its wire too and the route
   runs again, three times at most.

Both sessions write their figures (``repair.tsv``, ``eco.tsv``), the changed
cells (``eco_cells.tsv``), the ECO nets with their length and vias
(``eco_nets.tsv``) and every supply shape before and after
(``supply_before.tsv``, ``supply_after.tsv``). The route session fails when a
single supply shape differs.

After the ECO, sign the layout off again and read both rails' drop. Where a
rail's drop has risen past its bar, run the tool on the ECO's layout as on a new start, with
the new drop map and power file. The old change list cannot be replayed there,
since the ECO's hold buffers change the instances and the list is refused as
after a netlist drop. It is not needed either, because its shapes are still in
the layout.

``make pktbuf-v2-eco`` and ``make macarray-eco`` run the ECO on the start and
on the tool's result, judge both with sign-off, run it a second time on the
start, and compare (``stages/eco_compare.tcl``). The comparison passes when:

.. list-table::
   :header-rows: 1

   * - Bar
     - Passes when
   * - ``clean_route_violations``
     - The detailed router's own count of violations after the ECO
       (``eco.tsv``) is 0 on the tool's result, or not 0 on the start either
   * - ``clean_routing_rules``, ``clean_routing_opens``,
       ``clean_routing_shorts``, ``clean_lvs_shorts``, ``clean_lvs_opens``,
       ``clean_drc_violations``, ``clean_antenna_nets``
     - sign-off's count after the ECO is 0 on the tool's result, or not 0 on
       the start either. The DRC and antenna bars apply where the block's ECO
       judge runs those checks (DRC on both kits, antennas on IHP SG13G2)
   * - ``every_eco_net_routed``
     - No ECO net with two pins or more is left without a wire, on either
       layout
   * - ``supply_untouched``
     - The ECO changed no supply shape on either layout
   * - ``tool_shapes_exact``
     - Every shape that the tool's result has and the start lacks is still
       there after the ECO, the tool's result lacks no shape of the start, and
       the supply shape count is unchanged

A bar that cannot be judged, for a missing file, figure or sign-off check,
fails, and the comparison fails as well when any figure of its table
(``pair.tsv``) is missing. The gains of setup WNS at every corner and of slow TNS are printed for
both layouts. Where the tool's result gains less, ``detours.tsv`` splits the
ECO nets by whether their pins reach into a reserve window of a tool strap (the
kit's window across the strap, along its span), with their routed length over
the global route's, and ``net_pairs.tsv`` lists each net routed to another
length on the two layouts. The second run is compared cell by cell and wire by
wire in ``repeat.tsv``.

Writing a views file for a new block
------------------------------------

The views file is a Tcl dict with the SDC and one entry per corner. Each
corner gives its Liberty files, sign-off's SPEF of the start at that corner
and its role (``slow``, ``fast`` or ``typical``). A corner without ``role``
takes it from its name when the name begins with ``slow`` or ``fast``, and is
typical otherwise. The tool's own session loads the slow and fast corners,
and the timing judge times every corner, including the typical one where
sign-off checks the slew at the registers' clock pins. ``rcx`` and
``cap_scale`` give the corner's extraction rules and capacitance scale where
sign-off uses others than the kit's. For example::

    sdc /proj/mac/flow/mac.sdc
    corners {
        ss_100c {
            role slow
            liberty {
                $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
                $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
            }
            spef /proj/mac/build/signoff/mac-start/parasitics/SS.spef
        }
        ff_m40c {
            role fast
            liberty {...}
            spef /proj/mac/build/signoff/mac-start/parasitics/FF.spef
        }
        tt_25c {
            role typical
            liberty {...}
            spef /proj/mac/build/signoff/mac-start/parasitics/TT.spef
        }
    }

The Liberty list must hold every cell of the netlist at that corner,
including the macros' own Liberty (as for fakeram7 above). ``$FLOW_HOME`` and
``$PDK_ROOT`` are expanded, and a relative path is taken from the views
file's own folder, not from where the tool is started. Every file is checked
before the first edit, and a corner without ``liberty`` or ``spef`` is an
error. Use the SPEF that sign-off extracted, so that the tool's snapshot
starts from the same figures as sign-off's. For an ASAP7 block,
``stages/views.tcl`` writes the file from sign-off's folder as in the example
above.

Writing a kit file for a new kit
--------------------------------

A kit file describes one process kit and serves every block on it. It is a
Tcl script that sets the dict ``kit``, and only the dict is taken from it.
The files of ASAP7 and IHP SG13G2 under ``kits/`` are the best starting
points, and *The kit file* in *Commands and file formats* lists every key.
A new kit is usually filled in this order:

#. ``name``, ``rails`` (each rail with its use, such as ``{VDD POWER VSS
   GROUND}``) and ``rail_pins``, where macros have supply pins under other
   names that the flow joins to a rail by global connection.
#. ``strap_layers``, the routing layers that may take new straps, and
   ``strap_widths`` for each. Take the widths from the technology's width
   rules (and its width table, where it has one). The tool refuses a kit
   whose width the technology does not allow.
#. ``tech_lef``, ``rcx`` and ``supply_volts``: the technology LEF that the
   static analysis reads, OpenRCX's rules and the supply voltage.
   ``resistance`` gives sheet and cut resistances where the LEF has none, and
   must be the figures that sign-off's static analysis uses, or the start
   solve will not agree with the drop map.
#. What the DRC deck asks beyond the LEF: ``cut_pitch`` for power vias,
   ``cut_enclosure`` overhangs, and ``spanning_cuts`` where a cut must be as
   wide as the wire above it.
#. ``macros``: for each macro name pattern, whether the kit ships its layout
   (then the keep-out covers ``top_layer`` and below) or only an abstract
   (then every declared layer and ``keepout_margin`` more), and the halo in
   micrometres.
#. ``clock_clearance``, the distance kept from shielded and dont_touch nets,
   and the sign-off limits of the timing group, ``clock_slew_limit_ps`` and
   ``port_window``.
#. ``settings``, where the kit's own figures are needed for
   ``reserve_window_um`` (one pitch of the stock grid), ``gcell_um`` (the
   router's gcell), ``timing_margin_ps`` and ``count_macros`` (1 where the
   macros' power data counts toward the drop bar). The defaults of the other
   settings suit both kits.

A new kit is tried first on the start of a small block with ``-dry``. The
run stops at its input checks with the key or layer at fault when the kit
does not match the technology, and the start solve in ``summary.tsv`` shows
whether the resistances agree with sign-off's.
