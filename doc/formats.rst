Commands and file formats
=========================

gridpatch is a Tcl package loaded into OpenROAD (``package require gridpatch``
after ``lappend auto_path tcl``). All geometry inside the tool and in the
change list is in database units (DBU) of the loaded block. Reports give
micrometres and millivolts.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``gridpatch::run -kit FILE -drop_map {VDD FILE VSS FILE} -power FILE -sources FILE -out DIR ?options?``
     - The whole job on the loaded design. Writes the outputs below into DIR
       and, when every final check passes, ``DIR/patched.odb`` and
       ``DIR/patched.def``. The input database file is never written.
   * - ``gridpatch::replay FILE ?-kit FILE? ?-sources FILE?``
     - Applies a change list to the loaded design. Returns the number of
       shapes applied or raises an error with the design unchanged. Without
       ``-sources`` each rail is fed at its block pins for the connectivity
       comparison.
   * - ``gridpatch::check_rails -nets {VDD VSS} -sources FILE -out DIR ?-reference ODB? ?-changes FILE?``
     - Connectivity report alone. Returns the number of shorts plus opens.
   * - ``gridpatch::trace -from END -to END ?-nets {VDD VSS}? ?-reference ODB? ?-changes FILE?``
     - Returns the shortest chain between two ends as a list of shape
       records, and prints it. An end is ``{LAYER X Y}`` in micrometres or
       ``{INSTANCE PIN}`` (``{PORT}`` for a block terminal).
   * - ``gridpatch::check_shape -kit FILE -net NET (-layer LAYER -rect R ?-role strap|pad? | -cut CUT -rect R -array A)``
     - Judges one strap or via against its neighbours in the loaded design
       without committing it. Returns ``{legal {}}`` or ``{illegal
       {{RULE DETAIL} ...}}`` with RULE one of ``width``, ``spacing``,
       ``eol``, ``short``, ``obstruction``, ``enclosure``, ``cut_spacing``,
       ``min_area``, ``keepout``, ``clock``, ``outside``. A strap whose
       centre is off the track grid of a layer that demands it (ASAP7 M2 to
       M7) fails under ``width``. An unknown layer or cut is an error, not a
       verdict.
   * - ``bin/gridpatch run|replay|check|trace ARGS``
     - Shell wrapper. Starts ``openroad -exit``, reads the database given by
       ``-db``, the Liberty, SDC and SPEF given by ``-views FILE`` and calls
       the command of that name.

Options of ``gridpatch::run``:

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``-rails {NET ...}``
     - the drop map's nets
     - The rails to reinforce, each a supply net with special wiring and a
       drop map. Where the kit gives rail kinds, each rail must be of one of
       them and each kind must have a rail.
   * - ``-target {VDD MV VSS MV}``
     - none
     - Target worst drop per rail passed in by the flow (the owner's
       script's figure). The rail's target is the lower of this less the
       solver margin and ``target_share`` of the start.
   * - ``-views FILE``
     - none
     - Tcl dict: ``corners {NAME {liberty {...} spef FILE ?role R?
       ?rcx FILE? ?cap_scale X?}} sdc FILE``. ``role`` is ``slow``,
       ``fast`` or ``typical``; without it a name that begins with ``slow``
       or ``fast`` gives the role and any other name is typical. The tool's
       own session loads the slow and fast corners, and the timing judge
       every corner. Without ``-views`` the timing steps fail the run, unless
       ``-no_timing``.
   * - ``-reference ODB``
     - none
     - The floorplan database, whose supply shapes are the stock grid.
   * - ``-settings {KEY VALUE ...}``
     - kit file
     - Overrides of the kit's ``settings`` dict.
   * - ``-dry``
     - off
     - The unedited rerun. Every step runs and no candidate may be committed.
   * - ``-no_timing``
     - off
     - Skips the timing steps, for small test databases without views.
       ``summary.tsv`` then says that timing was not checked.

The kit file
------------

A kit file is a Tcl script that sets one dict, ``kit``. Keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``name``
     - ``asap7`` or ``ihp-sg13g2``
   * - ``rails``
     - Optional rail kinds under the kit's own names, ``{VDD POWER VSS
       GROUND}``. A run takes its rails from the drop map or ``-rails`` and
       checks them against these kinds, so a block may name its rails as it
       likes. Pins joined to a rail by global connection are listed under
       ``rail_pins {VDD {VDD VDDARRAY!} ...}`` and go to the run's rail of
       the same kind. Commands given no nets take the kit's names where the
       design has them, else the design's supply nets of the kit's kinds.
   * - ``strap_layers``
     - Routing layers the tool may add straps on, lowest first
   * - ``strap_widths``
     - ``{LAYER {W1 W2 ...}}`` in micrometres, narrowest first, each legal
       by the technology's width rules
   * - ``cut_pitch``
     - ``{CUTLAYER {PX PY}}`` in micrometres, where the deck's cut pitch
       for power vias is wider than the technology LEF's cut spacing
   * - ``cut_enclosure``
     - ``{CUT {below {A B} above {A B}}}``, the deck's overhangs in
       micrometres on two opposite sides, which hold on top of the LEF's
       enclosure rules
   * - ``spanning_cuts``
     - Cut layers whose cuts must be exactly as wide as the wire above
       them (ASAP7 V5 and V6)
   * - ``upgrade_cuts``
     - Cut layers whose vias at crossings of the rails' own shapes may get
       more cuts (crossing scan); empty or absent for none
   * - ``resistance``
     - ``{LAYER OHMS}`` sheet or cut resistances the static analysis uses
       where the technology LEF has none (on ASAP7 every layer, since its LEF
       states no resistance)
   * - ``macros``
     - ``{PATTERN {layout yes|no top_layer LAYER halo UM}}``; ``layout no``
       makes the keep-out cover every layer up to the highest declared one
       plus ``keepout_margin`` layers
   * - ``clock_clearance``
     - Distance in micrometres kept from shielded and dont_touch nets
   * - ``clock_slew_limit_ps``
     - Sign-off's limit on the slew at registers' clock pins at a typical
       corner (60 on ASAP7, 150 on IHP)
   * - ``port_window``
     - ``{SHARE FLOOR_PS}``: how far a register on a port path may lie from
       its clock's mean arrival, the larger of SHARE of the period and the
       floor (ASAP7 ``{0.05 30}``, IHP ``{0.03 500}`` for a block with
       macros)
   * - ``settings``
     - Run settings. ``reserve_window_um``, ``gcell_um``,
       ``timing_margin_ps`` and ``count_macros`` (0 on ASAP7) depend on the
       kit and have no default, so a run fails when neither the kit nor
       ``-settings`` gives them. The others have defaults:
       ``target_share 0.75``, ``track_reserve 0.25``,
       ``solver_tolerance_pct 5.0``, ``max_batches 100``, ``batch_size 8``,
       ``max_rounds 8`` (judged rounds a run), ``spot_candidates 48``
       (candidates judged a hot spot), ``spots_per_round 4`` (batches a rail
       and round), ``spot_apart_windows 4`` (reserve windows between two hot
       spots of one rail in a round), ``protect_band_ps 2.0`` and
       ``protect_paths 200`` (protected paths, see the specification),
       ``repair_passes 8`` (passes of the final timing repair),
       ``time_limit_min 30`` (a guard: a run past it fails),
       ``checker_processes 4`` (router's checker
       processes a design in the final checks, fewer where they would take
       the tool and its children past ``memory_limit_mb 16000``),
       ``verify_rounds 1`` (extract
       and time every round against the start's own extraction; 0 leaves it
       to the final check)

The kit's hash is the SHA-256 of the file's bytes.

Input files
-----------

Feed points (``-sources``) are read in sign-off's form: one array a rail of
``["LAYER", X, Y]`` points in micrometres, each on a wire of that rail. The
``[power]`` line may be present or not, and an array may span lines::

    [power]
    sources.VDD = [["M7", 4.272, 10.8], ["M7", 25.872, 10.8]]
    sources.VSS = [["M7", 5.360, 10.8], ["M7", 26.960, 10.8]]

A Tcl file holding the dict ``{NET {{LAYER X Y} ...}}`` is read as well.

A drop map (``-drop_map {VDD FILE VSS FILE}``) is the voltage file that
``analyze_power_grid -voltage_file`` writes, as in sign-off's
``ir/NET.voltage.csv``. It is CSV with the header ``Instance,Terminal,Layer,X
location,Y location,Voltage``, one row a supply pin, coordinates in
micrometres and the voltage in volts.

The instance power (``-power``) is sign-off's ``power/instances.tsv``:
tab-separated, with the header ``instance cell internal_w switching_w
leakage_w total_w`` and powers in watts. The solver uses ``total_w``.

Shape records
-------------

Inside the tool a shape is a Tcl list, always in this order::

    {id layer xlo ylo xhi yhi kind owner origin}

.. list-table::
   :header-rows: 1

   * - Field
     - Values
   * - ``id``
     - Integer, unique within one index, in creation order
   * - ``layer``
     - Technology layer name, routing or cut
   * - ``kind``
     - ``signal``, ``clock``, ``shield``, ``supply``, ``pin``,
       ``obstruction``, ``keepout``, ``tool``
   * - ``owner``
     - Net name for conducting kinds; ``inst:NAME`` or ``block`` for
       obstructions and keep-outs
   * - ``origin``
     - ``grid`` (supply shape present in the reference, or any supply
       shape that no change list explains when there is no reference),
       ``hand`` (supply shape not in the reference nor in a change list),
       ``route`` (signal
       wiring), ``pin:INST/PIN``, ``port:NAME``, ``list:LINE`` (line LINE of
       a change list), ``obs:INST``, ``keepout:INST``

Only ``signal``, ``clock``, ``shield``, ``supply``, ``pin`` and ``tool``
conduct. A via is stored as one record on the cut layer, the bounding box of
its cut array, plus its two enclosures on the routing layers, each its own
record with the same owner and origin. ``gridpatch::index::cut_array ID``
gives the array as ``{ROWS COLS CUTW CUTH PITCHX PITCHY}``. One record per
cut would not fit, since the ASAP7 followpin via arrays alone hold about
4,000 cuts a row. Without ``-reference`` every supply shape that no change
list or tool property explains reads as ``grid``, and the report says so.

Change list
-----------

A Tcl file, replayed by ``gridpatch::replay``. Example::

    # gridpatch change list
    gridpatch::header {
        format 1
        fingerprint {die {0 0 140000 140000} tech asap7 units 1000
                     instances 8c1f... signal 03aa... supply 77e0...}
        kit {name asap7 sha256 5b2d...}
        settings {target_share 0.75 track_reserve 0.25 ...}
    }
    gridpatch::strap -net VDD -layer M6 -rect {10000 20080 130000 20240}
    gridpatch::strap -net VDD -layer M4 -rect {54300 20120 54420 20240} -role pad
    gridpatch::via -net VDD -cut V6 -rect {90400 20104 90944 20216} -array {2 1 544 32 340 80}
    gridpatch::trailer -count 3 -supply_shapes 1412 -supply_hash e41c...

``-rect`` is ``{xlo ylo xhi yhi}`` in DBU. ``-role`` is ``strap`` (default)
or ``pad``. A via's ``-rect`` is the cut array's bounding box and
``-array {ROWS COLS CUTW CUTH PITCHX PITCHY}`` gives the cuts, laid from
the lower left corner of the rectangle. Lines are written in commit order
and each command line is one shape, so a report can cite ``list:LINE``.

The fingerprint hashes (SHA-256, hexadecimal) are over sorted text lines:
``instances`` over ``NAME MASTER X Y ORIENT``, ``signal`` over every
signal wire and via shape ``NET LAYER XLO YLO XHI YHI``, ``supply`` over
every special wire and via shape of the rails in the same form. The
trailer's ``supply_hash`` is the ``supply`` hash after the change.

Hot-spot record
---------------

``DIR/hotspots.tsv``, one row per hot spot, ranked by start drop.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``rank``
     - 1 is the worst
   * - ``net``
     - Rail
   * - ``xlo ylo xhi yhi``
     - Bounding box in micrometres
   * - ``tiles``
     - Tiles in the group
   * - ``start_mv``, ``end_mv``
     - Worst counted drop in the group at the start and at the end
   * - ``straps``, ``vias``
     - Shapes committed for this hot spot and kept
   * - ``action``
     - ``patched`` or ``left``
   * - ``reason``
     - For ``left``: one of ``at_target``, ``no_track``, ``dead_end``,
       ``rules``, ``keepout``, ``clock``, ``slack``, ``reserve``,
       ``no_gain``, ``worst_rose``, ``timing_extracted``,
       ``timing_backout``, ``em``, ``protected`` (near a protected path),
       ``port_reference`` (would move a port budget's reference),
       ``round_limit``, ``candidate_limit``, ``not_counted``, or
       ``failed`` when the run failed and took its metal back. For
       ``patched`` and still above the rail's target: why its work ended,
       one of the same words; empty when it met the target
   * - ``detail``
     - Free text, the counts behind the reason

Connectivity report
-------------------

``check_rails`` writes into its folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rails.rpt``
     - Summary per rail (shapes, components, shorts, opens) and, for every
       short, the traced chain
   * - ``shorts.tsv``
     - ``component nets instances chain_length changed_at_layer
       changed_at_rect changed_at_origin``
   * - ``opens.tsv``
     - ``net component shapes xlo ylo xhi yhi first_pin``

``gridpatch::run`` writes it twice, as ``DIR/rails_start/`` and
``DIR/rails_end/``, and a failed run keeps both. A chain prints one shape a line::

    step  layer  xlo ylo xhi yhi (um)  net  kind  origin
       1  M6     10.000 2.000 10.144 60.000  VDD  supply  grid
       2  V6     ...                         VDD  tool    list:14
       3  M7     ...                         VSS  supply  grid      <- net changes

Other outputs of a run
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``changes.tcl``
     - The change list, written only after every final check passes
   * - ``summary.tsv``
     - ``key value`` rows, first ``status`` (``passed`` or ``failed``). A
       failed run adds ``error`` (the message) and ``restored`` (``yes``
       when the design is back at its start fingerprint) and gives only the
       figures measured before the failure. Then start, target and end drop
       per rail, solver
       tolerance, shapes added, timing figures per corner, rounds checked
       by extraction and rounds that failed (``round_checks``,
       ``round_failures``), run time, peak memory
   * - ``gridpatch.log``
     - Every step with its time
   * - ``timing.tsv``
     - ``stage corner key value`` rows: the timing judge's figures of the
       start and of the result (``setup_worst_ps``, ``setup_tns_ps``,
       ``hold_worst_ps``, ``hold_tns_ps``), and ``finding`` rows for every
       finding of the last judge that failed

Timing judge sessions
---------------------

Each session writes ``CORNER.tsv`` in its folder, one tab-separated record a
line, and ends with the line ``end``. A file without it is a failed session,
and the run stops. Times are in ps at 0.001 ps, capacitance in fF.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``role``
     - ``ROLE``, the corner's role (``slow``, ``fast`` or ``typical``), first
   * - ``figure``
     - ``KEY VALUE``, KEY one of ``setup_worst_ps``, ``setup_tns_ps``,
       ``hold_worst_ps``, ``hold_tns_ps``
   * - ``endpoint``
     - ``PIN SETUP HOLD``; ``inf`` where the pin has no such check
   * - ``arrival``
     - ``CLOCK PIN EARLY LATE``, at each register's clock pin
   * - ``reference``
     - ``CLOCK PIN``, each reference pin of a port budget
   * - ``limit``
     - ``KIND PIN LIMIT VALUE``, every pin over a ``slew``,
       ``capacitance`` or ``fanout`` limit
   * - ``clock_slew``
     - ``PIN SLEW``, at a typical corner only
   * - ``window``
     - ``CLOCK PERIOD MEAN PIN OFF``: the port register furthest from the
       clock's mean arrival and its distance
