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
file and the feed points must all come from that one sign-off run.

.. list-table::
   :header-rows: 1

   * - Input
     - For pktbuf, for example
   * - Routed database
     - The start's final database under ``build/pktbuf/start/``
   * - Floorplan database, whose supply shapes are the stock grid
     - The start's floorplan database under ``build/pktbuf/start/``
   * - Views file
     - A Tcl dict of Liberty and SPEF for each corner, and the SDC
   * - Drop maps
     - ``build/signoff/pktbuf-start/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``
   * - Instance power
     - ``build/signoff/pktbuf-start/power/instances.tsv``
   * - Feed points
     - ``signoff/pktbuf.feeds.toml``
   * - Kit file
     - ``kits/asap7.tcl``
   * - Target (optional)
     - The owner's script's worst drop per rail, from its own sign-off

The views file names the corners that the block is signed off at. Use the
SPEF that sign-off extracted, so that the tool's timing snapshot starts from
the same figures as the start's::

    corners {
        slow {liberty {... SS Liberty files ...} spef build/signoff/pktbuf-start/parasitics/slow.spef}
        fast {liberty {... FF Liberty files ...} spef build/signoff/pktbuf-start/parasitics/fast.spef}
    }
    sdc blocks/pktbuf/flow/pktbuf.sdc

Running from the shell
----------------------

``bin/gridpatch`` starts OpenROAD, reads the database given by ``-db`` and
the views given by ``-views``, and calls the command named by its first
word with the remaining arguments::

    bin/gridpatch run -db build/pktbuf/start/6_final.odb -views pktbuf.views \
        -kit kits/asap7.tcl \
        -drop_map {VDD build/signoff/pktbuf-start/ir/VDD.voltage.csv
                   VSS build/signoff/pktbuf-start/ir/VSS.voltage.csv} \
        -power build/signoff/pktbuf-start/power/instances.tsv \
        -sources signoff/pktbuf.feeds.toml \
        -reference build/pktbuf/start/2_floorplan.odb \
        -target {VDD 19.8 VSS 19.1} \
        -out build/gridpatch/pktbuf

It exits with status 0 when every final check passed and ``patched.odb`` was
written, and with status 1 otherwise. The input database is never written.
Leave out ``-target`` to aim at 75% of the start alone. Add ``-dry`` for the
unedited rerun, which runs every step, commits nothing and writes the
database out, so that its timing can be compared with the start's to measure
the noise.

Running inside OpenROAD
-----------------------

The same commands can be called from an OpenROAD session, which is handy
when looking at a result in the GUI or tracing a short by hand::

    read_db build/pktbuf/start/6_final.odb
    lappend auto_path tcl
    package require gridpatch
    gridpatch::run -kit kits/asap7.tcl -views pktbuf.views \
        -drop_map {VDD .../VDD.voltage.csv VSS .../VSS.voltage.csv} \
        -power .../instances.tsv -sources signoff/pktbuf.feeds.toml \
        -reference build/pktbuf/start/2_floorplan.odb -out build/gridpatch/pktbuf

After a successful run the loaded design holds the patch. After a failed one
it is exactly as it was loaded.

Reading the outputs
-------------------

Start with ``summary.tsv``. It gives, for each rail, the start's worst drop as
our solver sees it and as the drop map gives it, the target, and the end's
worst drop. It also gives the shapes added, the timing figures per corner,
the run time and the peak memory. If the two start figures of a rail differ
by more than the solver tolerance, the run has stopped there, and the
difference usually means the power file, the feed points or the resistances
do not match the sign-off run.

``hotspots.tsv`` has one row per hot spot, worst first. A ``patched`` row
gives the straps and vias kept for it and its drop before and after. On a kit
with ``upgrade_cuts`` (IHP), many of the vias are crossing upgrades, extra cuts
beside a stock via where two straps of the rail cross. The log names each one
(``upgrade of TopVia2 at 749.560, 297.100: 8 new cuts, 1 pads``), and each hot
spot's line counts the upgrades offered and committed and why larger arrays
were turned down. A
``left`` row gives the reason, with the counts behind it in ``detail``.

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
     - Every candidate came too near a clock, shielded or dont_touch net
   * - ``reserve``
     - Every candidate would take tracks from the reserve
   * - ``slack``
     - The batch was removed by the timing check after it was committed
   * - ``no_gain``
     - The batch did not lower the hot spot's own worst drop
   * - ``worst_rose``
     - The batch raised the rail's worst drop or put a pin over the target
   * - ``em``
     - The batch overloaded a wire or via, even when widened
   * - ``timing_extracted``
     - The round's extraction timed the design worse than the start's
   * - ``timing_backout``
     - Its shapes were removed by the final timing repair
   * - ``not_counted``
     - Only pins that the drop bar does not count, such as ASAP7's SRAMs
   * - ``limit``
     - The run reached its batch or time limit first

A hot spot left for ``no_track``, ``reserve`` or ``slack`` is one where the
routing or the timing leaves no room, and is usually better fixed at the
floorplan than by a later strap.

``gridpatch.log`` follows the batches. Each kept batch is followed by one
line a strap, naming the scan that found it (``feed`` for a strap along or
towards the landing straps, ``local`` for one across the hot spot), its layer
and box in micrometres and the connections it made::

    batch 1 on VDD kept: hot spot 8.902 -> 8.344 mV, rail worst 8.566 mV (8 straps, 268 vias)
      feed strap on M7 (48.640, 12.960, 48.800, 56.160), 9 connections
      local strap on M5 (12.384, 33.367, 12.504, 41.057), 13 connections

Each round is extracted while its rails are solved, and the log gives the
round's timing figures, or the figure that got worse and the nets that grew
on the worsened paths. A round that times worse loses its batches, which come
back at half their size::

    round extraction: slow {setup_wns_ps 0.000 setup_tns_ps 0.000 ... hold_worst_ps 21.391} fast {...}
    the round's extraction times worse than the start's: hold_worst_ps slow 21.391 -> 21.379 ps
    3 nets on the worsened paths grew: clknet_0_clk_line +0.074 fF (slow), clk_line +0.027 fF (slow), ...
    batch 1 on VDD removed: timing_extracted (extraction: hold_worst_ps slow 21.391 -> 21.379 ps); next batch 4 straps

After the batches the log shows the final checks. The first line gives their
budget, measured on the start earlier in the run, and the batches stop early
enough for it. When the last round's extraction saw exactly the shapes that
stand, the log says so and no further extraction is made. Otherwise the
design is extracted again, and when that extraction times it worse than the start's,
the log names the nets on the worsened paths whose capacitance grew, and each
strap taken out for one of them::

    final checks budgeted at 266 s: router's checker 102 s (6 boxes, 3073 um2 checked, 4 processes a design), ...
    timing is worse than the start's extraction: setup_worst_ps slow 32.358 -> 32.323 ps
    11 nets on the worsened paths grew: clk_core +0.081 fF (slow), clknet_0_clk_core_regs +0.070 fF (slow), ...
      strap M7 at 18.960: clknet_0_clk_line +0.074 fF on M4
    final checks took 190 s against 266 s budgeted: router's checker 85 s, extraction and repair 69 s, ...

Nets of the clock tree in such a list mean that straps cross the tree's
trunk, which moves every register's clock a little.

A hot spot can cover much of a block when most of it is above the target.
The feed scan then still works from the hot spot's worst point, so its
straps stay near that point, while local straps spread over the whole hot
spot.

``rails_start/`` and ``rails_end/`` hold the connectivity report before and
after. ``rails.rpt`` gives each rail's shapes, components, shorts and opens,
and after a good run both counts are zero. For every short it prints the
traced chain, one shape a line, with an arrow at the shape where the net
changes::

    step  layer  xlo ylo xhi yhi (um)        net  kind    origin
       1  M6     10.000 2.000 60.000 2.288   VDD  supply  grid
       2  V6     40.000 2.060 40.544 2.172   VDD  supply  hand
       3  M7     40.000 1.000 40.544 30.000  VSS  supply  grid      <- net changes

The origin says who drew the shape: ``grid`` is the stock grid, ``hand`` is a
supply shape that neither the floorplan nor any change list explains,
``list:N`` is line N of a change list, and ``route`` and ``pin:`` are signal
wiring and cell pins. In this example the short is the V6 via, drawn by hand
onto the wrong rail. ``shorts.tsv`` and ``opens.tsv`` give the same findings
one a row, for scripts.

``changes.tcl`` is the change list. Replaying it on a fresh copy of the same
start gives the same supply shapes::

    read_db build/pktbuf/start/6_final.odb
    lappend auto_path tcl
    package require gridpatch
    gridpatch::replay build/gridpatch/pktbuf/changes.tcl -kit kits/asap7.tcl
    write_db build/pktbuf/replayed.odb

A list made on another netlist or placement, one that has been edited, or one
replayed a second time is refused, and the design is left unchanged.

Checking a block and tracing a short
------------------------------------

``check`` runs the connectivity report alone, for example on a block that has
been edited by hand. Give it the floorplan database so that hand edits can be
told from the stock grid, and any change lists applied to it so that their
shapes are named too::

    bin/gridpatch check -db edited.odb -nets {VDD VSS} \
        -sources signoff/pktbuf.feeds.toml \
        -reference build/pktbuf/start/2_floorplan.odb \
        -changes build/gridpatch/pktbuf/changes.tcl -out build/rails_check

To trace between two points of a merged net, or between two pins that should
never meet, give each end as a layer and a point in micrometres, or as an
instance and a pin::

    gridpatch::trace -from {M6 10.0 2.1} -to {M7 40.2 20.0} \
        -reference build/pktbuf/start/2_floorplan.odb

The chain is printed as above and returned as a list of shape records.
