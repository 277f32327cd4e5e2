Metal-only rehearsals on dispatch and the top
=============================================

Release 1.4 places spare clusters in every level (``flow/spares.tcl``), so that a late fix can be made in the
metal layers alone. A metal-only change keeps the base layers: every cell and filler stays where it is, and
only wires and vias change. The functional ECO path of release 1.1 does not keep them, because it creates
cells and refills the rows, so release 1.4 adds a stage of its own. This record describes that stage and two
rehearsals of it. The first (run metal-rehearsal-1) ran on the trial layout of spare-trial-1 before the
recorded run, and set the margins of the specification's section "Margins for metal-only changes". The second
(run metal-rehearsal-2) ran on the released layouts of signoff-make-8, with one change in dispatch and one at
the top, and the top timed again on dispatch's changed views without being rebuilt. Both are trials and change
no release.

The metal stage
---------------

``flow/metal_eco.tcl`` reads a routed final database (``START_DB``) and an edit list (``ECO_EDITS``) of three
kinds of lines:

.. code-block:: text

    net NAME                      a new net
    disconnect INSTANCE PIN       takes the pin off its net
    connect INSTANCE PIN NET      puts a free pin on a net

A pin must be taken off its net by its own line before it is connected again, so the list states every pin
that changes. The stage lifts dont_touch from the spares and tie nets that it edits and sets it again
afterwards. It takes up the wires of every net that gains or loses a pin, the cluster's tie net included,
routes those nets with incremental global routing and the detailed router, and saves the database as the
``eco`` stage. Where the detailed router stops on a pin without an access point (DRT-1231), or leaves
violations, the stage takes up the wires of the nets named there and calls the router again, three times at
most. The router's options for this stage come from ``tools/metal_route.tcl``, which has it cure antennas with
metal bridges alone, and drops the bus plan's layer requests on every net that the change does not touch. The
routed database keeps those requests, and each call of the detailed router otherwise routes anew the bus nets
that still miss them (90 of them at the released top), which moved 23 untouched nets in the first try of
rehearsal 2, as below.

The stage fails on any of these, before routing:

- a line that is not one of the three kinds,
- an instance that the layout does not hold, or a pin that is not a signal pin of its cell,
- a connected output pin of a cell that is not a spare gate (the tie cell included), because a metal-only
  change brings no other cell into the logic,
- an input of any spare, or any input that the list names, that ends with no net or on a net without exactly
  one driver.

After routing it fails if a touched net has no wire, or if any cell, filler or tap was added, removed,
resized, moved, turned or changed its placement status. ``metal_eco_changes.txt`` lists the nets with other
pins.

The final stage (``flow/final.tcl``) then runs in the change's folder as for the functional ECO. It writes the
DEF, netlist, parasitics and abstract and reports timing, and it changes no cell, filler or wire, so the metal
path needs nothing kept from it. You run the two stages, the views and the top as follows:

.. code-block:: text

    make metal-eco ECO_LEVEL=session_dispatch ECO_EDITS=eco/metal_rehearsal.edits
    make metal-eco-views ECO_LEVEL=session_dispatch
    make metal-eco-top ECO_LEVEL=session_dispatch ECO_TOP_EDITS=eco/metal_rehearsal_top.edits

``metal-eco-views`` writes each corner's timing view in a session of its own, as ``make session_dispatch-views``
does, with the hand-off parasitics of each corner and the stream. ``metal-eco-top`` links the other partition
beside the changed level and puts the routed top there. Without ``ECO_TOP_EDITS`` it copies the top's DEF,
netlist and parasitics as they are, as release 1.1 did. With it, the metal stage and the final stage run on the
routed top's database with the changed views loaded, and the hand-off parasitics of each corner follow. It then
merges the top's stream again. Either way the top is timed and signed off on the new views without being
rebuilt.

The checks of the stage were seen to fail on the 1.4 trial dispatch, each on an edit list of its own:

.. code-block:: text

    disconnect no_such_cell A               line 3 names no instance of the layout: no_such_cell
    disconnect spare_022_02_buffer B        line 2 names no signal pin B of spare_022_02_buffer (BUFx2_ASAP7_75t_R)
    connect _26940_ Y eco_bad               line 4 drives eco_bad from _26940_ (INVx1_ASAP7_75t_R), not a spare gate
    connect spare_022_13_tie L eco_bad      line 4 drives eco_bad from spare_022_13_tie (TIELOx1_ASAP7_75t_R), not a spare gate
    (spare_022_02_buffer/A taken off,
     not connected again)                   input spare_022_02_buffer/A is left floating
    insert BUFx2_ASAP7_75t_R eco_new_buffer line 2 of ... is no edit: insert BUFx2_ASAP7_75t_R eco_new_buffer

Rehearsal 1: the trial layout
-----------------------------

The change
~~~~~~~~~~

The rehearsal starts from the 1.4 trial build of commit 7140977 (all three levels routed, with 28 spare
clusters in dispatch, 39 in the engine and 16 at the top), copied to a scratch build folder. It inserts one
spare buffer into a net that has time to spare at both corners. Net ``_15228_`` is driven by the inverter
``_26940_`` and loads ``_27056_/B2`` and ``_26941_/A3``. The flow's timer gave its driver +666.7 ps of setup
slack at SS and +56.0 ps of hold slack at FF, and ``spare_022_02_buffer`` (BUFx2) stands 0.6 um from the
driver. ``eco/metal_rehearsal.edits`` takes the buffer's input off its tie net ``spare_022_low``, puts it on
``_15228_``, and moves ``_27056_/B2`` to the new net ``eco_metal_rehearsal``, which the buffer drives. The
function is unchanged. The net and instance names hold for that trial layout only.

Run metal-rehearsal-1 made the change. Three nets changed pins and wires (``_15228_``, ``eco_metal_rehearsal``
and ``spare_022_low``), and the router ended clean at its first call. The new DEF differs from the start only
in those three nets, and its components are identical. The router moved no neighbouring net, so the take-up
after DRT-1231 and after router violations was not needed and did not run. The Liberty views of all three
corners, the clock latency files and the abstract came out identical to the start's, because the change
lies on no path to or from a port.

.. code-block:: text

    metal eco: 6 edits on 3 nets, 813 inputs checked
    metal eco: detailed route call 1 left 0 violations
    metal eco: no cell changed; 3 nets with other pins, listed in build/metal/session_dispatch/metal_eco_changes.txt
    stage final: worst setup slack 3.2 ps (slow), worst hold slack 5.1 ps (fast)

Sign-off
~~~~~~~~

Each level has its own configuration, as release 1.1 has: ``signoff/session_dispatch_metal.toml`` and
``signoff/crypto_tile_metal.toml``, with the locked limits and release 1.3's goals, as they stood at commit
e663445 (rehearsal 2 rewrote both). Dispatch's ``[frozen]``
table starts from the trial's final DEF and keeps ``base_layers``, ``pins`` and ``outline``, and its goals
come from the edit list: no cell added, removed, moved or resized, and at most three nets rerouted. The
top's layout file is the start itself, and sign-off refuses such a start (``frozen.start is the final layout
itself``). A start given as the trial's ``.odb`` failed too, because the sign-off tool's OpenROAD cannot read
the layout tool's database (``incompatible database schema revision 0.139 > 0.129``). The top's table
therefore starts from the top's netlist and keeps ``ports``, ``netlist``, ``clock_tree`` and ``logic``, as
release 1.1's did. Its base layers, pins and outline are the start's by construction (the DEF is a byte copy),
and the top has no figure for cells moved or nets rerouted.

.. list-table:: Sign-off runs of the rehearsal
   :header-rows: 1

   * - Run
     - Configuration
     - Result
     - Wall time
   * - metal-rehearsal-1-before-dispatch
     - ``session_dispatch`` on the trial layout, ``--only slack``
     - slack 36 of 36; setup +3.259 ps, hold +4.197 ps
     - 260 s
   * - metal-rehearsal-1-before-top
     - ``crypto_tile`` on the trial layout, ``--only slack``
     - slack 36 of 36; setup +124.62 ps, hold +10.78 ps
     - 150 s
   * - metal-rehearsal-1-dispatch
     - ``session_dispatch_metal``, every check
     - SIGNOFF PASS, 30 checks passed
     - 2,071 s
   * - metal-rehearsal-1-engine
     - ``cipher_engine`` on the trial layout, every check, for the top's ``levels`` check
     - SIGNOFF PASS, 28 checks passed
     - 1,616 s
   * - metal-rehearsal-1-top
     - ``crypto_tile_metal``, every check
     - SIGNOFF PASS, 30 checks passed
     - 3,656 s; every check but drc had ended by 2,594 s

Lines from the logs of the three runs, and the ``[frozen]`` figures from their ``report.json``:

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 167 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    PASS  slack        36 of 36 items passed, 522 s
    PASS  drc          3 of 3 items passed, 1597 s
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS session_dispatch_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

    SIGNOFF PASS cipher_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 52 s
    PASS  slack        36 of 36 items passed, 301 s
    PASS  drc          3 of 3 items passed, 3649 s
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS crypto_tile_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: cells_added 0, cells_removed 0, cells_resized 0 (cells_moved and nets_rerouted have no figure)

Dispatch's sign-off gave +3.259 ps of setup at SS, +4.197 ps of hold at FF and 0.446% of static drop, the
top's +124.62 ps, +10.78 ps and 1.68%.

No check rejected the spares or the used one. The structure, equivalence, RTL, simulation and crossing
checks took the 392 spare cells of dispatch as they stand, the buffer now in the logic included, and the
bench, mutant and fault runs of the dispatch configuration passed as at release 1.3.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The endpoints of the sign-off runs before and after the change are compared one by one (``sta.tsv`` of each
timing run). Nine endpoints lie behind ``_26940_/Y`` and are counted apart. Of them, ``slot_pair[10]`` takes
its shortest path through the new buffer, so its hold slack grew by 11.2 ps at FF and 25.1 ps at SS, which
is the buffer and its short wire. Its setup path and those of the other eight do not run through the buffer,
and moved by at most 0.26 ps.

.. list-table:: Endpoints the change does not touch, before and after (ps)
   :header-rows: 1

   * - Level and check
     - Worst before
     - Worst after
     - Worst 25: largest change
     - All endpoints: moved, largest change
   * - dispatch, ``func`` setup at SS
     - +3.259
     - +3.259
     - 0.000
     - 130 of 16,869, 0.238
   * - dispatch, ``func`` hold at FF
     - +5.459
     - +5.459
     - 0.000
     - 7 of 16,869, 0.104
   * - dispatch, ``shift`` setup at SS
     - +1,396.018
     - +1,396.018
     - 0.000
     - 287 of 25,263, 0.238
   * - dispatch, ``shift`` hold at FF
     - +4.197
     - +4.197
     - 0.000
     - 125 of 25,263, 0.104
   * - top on the views, ``func`` setup at SS
     - +124.624
     - +124.624
     - 0.000
     - 0 of 10,074
   * - top on the views, ``func`` hold at FF
     - +10.775
     - +10.775
     - 0.000
     - 0 of 10,074
   * - top on the views, ``shift`` setup at SS and hold at FF
     - +3,322.008 / +10.775
     - +3,322.008 / +10.775
     - 0.000
     - 0 of 14,545

The tile's flat timing (``flow/flat_timing.tcl``, ``func`` mode, run on both folders) read the same before
and after: +46.6 ps of setup at SS and +6.2 ps of hold at FF flat, and +122.8 ps and +10.8 ps on the views.

The untouched endpoints that moved lie next to the new wires. The largest moves at SS are
``u_residency.slot_pair[12]``, ``slot_valid[12]`` and two clock gate enables (+0.23 ps), and at FF the
same two enables (-0.10 ps), which is the coupling of neighbouring wires to the rerouted nets. The top on
the views moved nowhere, because the views did not change. The worst 25 endpoints of each check at both
levels did not move at all:

.. code-block:: text

    before   after   change  endpoint (dispatch, func, setup at SS)
     3.259   3.259   +0.000  g_request[2].u_request_port.credit_pulse$_SDFF_PP0_/D  <- req2_credit
    14.398  14.398   +0.000  u_done_queue.port_beat[140]$_DFFE_PP_/D  <- done_ctrl[13]
    27.926  27.926   +0.000  u_done_queue.port_beat[128]$_DFFE_PP_/D  <- done_ctrl[0]
    28.883  28.883   +0.000  u_done_queue.port_beat[129]$_DFFE_PP_/D  <- done_ctrl[1]
    29.052  29.052   +0.000  u_done_queue.port_beat[82]$_DFFE_PP_/D  <- done_data[82]

Wall times
~~~~~~~~~~

.. list-table:: Steps of the rehearsal, 4 threads
   :header-rows: 1

   * - Step
     - Wall time
   * - metal stage (``flow/metal_eco.tcl``; detailed route 1.3 s)
     - 8.5 s
   * - final stage
     - 30.4 s
   * - views of three corners, hand-off parasitics and stream (``make metal-eco-views``)
     - 82.1 s
   * - top copy and stream merge (``make metal-eco-top``)
     - 12.9 s
   * - sign-off of dispatch, every check
     - 2,071 s
   * - sign-off of the engine, every check
     - 1,616 s
   * - sign-off of the top, every check (drc alone after 2,594 s)
     - 3,656 s
   * - sign-off timing alone (``--only slack``), dispatch and top before the change
     - 260 s and 150 s

Margins for a metal-only change
-------------------------------

Rehearsal 1 gives three figures. The reroute moved the paths that it did not touch by at most 0.24 ps of
setup at SS and 0.10 ps of hold at FF, and the worst 25 endpoints of every check not at all. The views, and
with them the top, did not move, because the change lay on no port path. On the path that it joined, the
spare buffer, 0.6 um from its net, took 29.5 ps of setup slack at SS and gave 11.2 ps of hold slack at FF
(the flow's timer on the final stage's extraction, which read that hold change as sign-off did). A fix point
can lie farther from its cluster. The clusters stand on a 20 um grid, so the nearest one is up to about
20 um away, and the detour then adds about 20 um of wire to each of the two drivers (3.5 fF at the
platform's 0.173 fF/um). At the BUFx2's slope of about 3.3 ps/fF at SS and 1.35 ps/fF at FF (its Liberty)
and with the wire's own delay of about 1 ps, that costs about 25 ps more at SS and 10 ps more at FF, which
are estimates.

.. list-table:: Margins that a metal-only change needs (recommendation)
   :header-rows: 1

   * - Where
     - Setup at SS
     - Hold at FF
     - Reason
   * - Worst paths of every level that the change does not touch
     - 1 ps
     - 1 ps
     - Four times the measured movement of 0.24 and 0.10 ps. A larger change reroutes more nets, but a path
       sees only the new wires beside its own.
   * - Partition ports, with the change off every port path
     - 1 ps, in the partition and at the top
     - 1 ps, in the partition and at the top
     - The views did not change, so the top moves by the collateral alone.
   * - A path that takes a spare gate
     - 55 ps
     - none
     - 29.5 ps measured for one stage beside its cluster, and about 25 ps more for a cluster 20 um away. The
       stage adds hold slack.
   * - A path that loses a stage, or a load moved to an earlier net
     - none
     - 11 ps
     - The measured stage at FF, which such a change takes out.
   * - A partition port whose path the change joins or shortens
     - 55 ps, in the partition and at the top
     - 11 ps, in the partition and at the top
     - The view takes the change, and the top is timed again on it without any repair.

The worst untouched paths of the trial hold the first two rows today: dispatch +3.3 ps of setup and +4.2 ps
of hold, the engine +22.4 and +6.7 ps, and the top on the views +124.6 and +10.8 ps. The last three rows
do not hold on dispatch's worst paths, which are port paths: ``req2_credit`` to ``credit_pulse`` at +3.3 ps
and the ``done_ctrl`` inputs from +14.4 ps of setup, and hold at +4.2 ps on the scan inputs in ``shift`` and
+5.5 ps at ``req0_valid`` in ``func``. A metal-only fix can therefore join a dispatch port path only where
that path has 55 ps of setup to spare, and the top's hold of +10.8 ps is just under the 11 ps that a
shortened port path would need. Repairing the port paths that are expected to take fixes to these margins,
rather than to just under zero, would open them to metal-only changes.

Rehearsal 2: the released layouts
---------------------------------

The changes
~~~~~~~~~~~

Rehearsal 2 starts from the build of the release run signoff-make-8 (a clean clone of commit a30c49f), whose
layouts are engine-44, dispatch-15 and top-30, copied to a scratch build folder with their sign-off reports.
The release's reports are the timing before the change. It makes two changes, each of which keeps the
function through one spare buffer:

- Dispatch: ``eco/metal_rehearsal.edits``, the edit of rehearsal 1. Its names hold in the released layout,
  since the nets and gates come from the same synthesis and the clusters from the same grid: net ``_15228_``
  is driven by the inverter ``_26940_`` and loads ``_27056_/B2`` and ``_26941_/A3``, and
  ``spare_022_02_buffer`` stands 0.54 um from the driver. The flow's timer gave the paths through
  ``_27056_/B2`` +864.3 ps of setup at SS and +55.0 ps of hold at FF.
- The top: ``eco/metal_rehearsal_top.edits``. Net ``_00708_`` is driven by the flop
  ``u_merge.g_engine[3].u_buffer.g_entry[3].data[67]`` and loads ``_11195_/A2`` (OA22x2) and the scan input of
  the next flop on its chain. ``spare_005_02_buffer`` (BUFx2), in the top's north region, stands 5.0 um from
  the load. The list puts the buffer's input on ``_00708_`` and moves ``_11195_/A2`` to the new net
  ``eco_metal_rehearsal_top`` behind it. The paths through ``_11195_/A2`` had +715.6 ps of setup at SS and
  +74.1 ps of hold at FF.

The commands were those of the metal stage above, with ``ECO_TOP_EDITS=eco/metal_rehearsal_top.edits``, in
run metal-rehearsal-2. Dispatch's change rewired three nets (``_15228_``, ``eco_metal_rehearsal`` and
``spare_022_low``) and its DEF differs from the start in those three nets alone. The Liberty views of all three
corners, the clock latency files and the abstract came out identical to the release's, as in rehearsal 1,
because the change lies on no port path. The top's change rewired its three nets too, and the router moved one
neighbour, ``net980``, which runs beside the spare, to make way. Components, special nets and pins of both
DEFs are those of the start.

.. code-block:: text

    metal eco: 6 edits on 3 nets, 813 inputs checked                        (dispatch)
    metal route: layer and length requests dropped on 26833 untouched nets
    metal eco: detailed route call 1 left 0 violations
    metal eco: no cell changed; 3 nets with other pins
    stage final: worst setup slack 15.9 ps (slow), worst hold slack 4.1 ps (fast)
    metal eco: 6 edits on 3 nets, 465 inputs checked                        (top)
    metal route: layer and length requests dropped on 12275 untouched nets
    metal eco: detailed route call 1 left 0 violations
    metal eco: no cell changed; 3 nets with other pins
    stage final: worst setup slack 112.4 ps (slow), worst hold slack 10.9 ps (fast)

The first try of the top's change, before ``tools/metal_route.tcl`` dropped the layer requests, rewired 26 nets:
the three of the list, ``net980`` beside the spare, and 22 nets that the change did not touch, two of them about
10 um from the spare and 20 at ``u_engine_1``'s response pins, about 75 um away. An edit list that only takes
one spare input off its tie net and puts it back rewired the same 22 nets besides the tie net, so the patch had
not caused them. The router's log named the cause: 90 nets of the released top miss the layers that the bus plan
asks of them (DRT-9860), and each call of the detailed router routes them anew, in eleven further passes that
took 20 of its 22 s. With the requests dropped on the untouched nets, the same empty change rewired the tie net
alone, and the change its three nets and ``net980``, with 1.4 s of detailed routing. Dispatch's result was byte
for byte the same with and without the requests dropped. The sign-off figures below are those of the stage with
the requests dropped.

Sign-off
~~~~~~~~

The two scratch configurations are the release's (``signoff/session_dispatch.toml`` and
``signoff/crypto_tile.toml``) with the release 1.4 goals, and they differ from them only in the changed files,
the ``[frozen]`` table and the goals for the size of the change. Both ``[frozen]`` tables start from the
released final DEF of their level and keep ``base_layers``, ``pins`` and ``outline``. The top's layout now
differs from its start, so sign-off judges the top's base layers as it does dispatch's. Dispatch allows three
rerouted nets; the top four, its three and one neighbour that makes way. The top's configuration reads
dispatch's report of this rehearsal for its ``levels`` check, and the engine's release report
(signoff-make-8), since the engine did not change.

.. list-table:: Sign-off runs of rehearsal 2
   :header-rows: 1

   * - Run
     - Configuration
     - Result
     - Wall time
   * - metal-rehearsal-2-dispatch
     - ``session_dispatch_metal``, every check, ``--record``, 6 cores
     - SIGNOFF PASS, 30 checks passed; 0 cells added, removed, moved or resized, 3 nets rerouted; setup
       +14.206 ps at SS, hold +4.314 ps at FF, drop 0.446%
     - 1,140 s
   * - metal-rehearsal-2-top
     - ``crypto_tile_metal``, every check, ``--record``, 12 cores
     - SIGNOFF PASS, 30 checks passed; 0 cells added, removed, moved or resized, 4 nets rerouted; setup
       +112.384 ps at SS on the views, hold +10.897 ps at FF, drop 1.68%, 213.9 mW
     - 1,329 s
   * - metal-rehearsal-2-dispatch-2
     - ``session_dispatch_metal`` again, every check, ``--record``, 3 cores
     - SIGNOFF PASS, 30 checks passed, the same figures
     - 2,188 s, beside the top's run
   * - metal-rehearsal-2-top-frozen
     - ``crypto_tile_metal`` on the top's first try (26 nets rerouted), ``--only frozen``
     - frozen 3 of 3 passed, nets_rerouted 26
     - 61 s
   * - metal-rehearsal-2-top-unchanged
     - a scratch copy of ``crypto_tile_metal`` with the released top's DEF as the final layout, ``--only frozen``
     - error: ``frozen.start is the final layout itself``
     - 4 s

The rows that metal-rehearsal-2-dispatch wrote into the working copy of ``runs/signoff.csv`` were overwritten
before they were committed, so the same configuration ran again on the same files
(metal-rehearsal-2-dispatch-2), and its rows are those kept. The top's ``levels`` check read the report of
metal-rehearsal-2-dispatch.

The run metal-rehearsal-2-top-unchanged tried the refused case of rehearsal 1 again with the same sign-off
version (1.6d): a top whose layout a partition's change leaves as it was still cannot be given its own layout as
a frozen start.

Lines from the logs of the two full runs, with the ``[frozen]`` items and figures from their ``report.json``:

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 97 s                            (dispatch)
    PASS  slack        36 of 36 items passed, 228 s
    PASS  drc          3 of 3 items passed, 808 s
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS session_dispatch_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

    PASS  slack        36 of 36 items passed, 107 s                         (top)
    PASS  frozen       3 of 3 items passed, 121 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    PASS  drc          3 of 3 items passed, 1324 s
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS crypto_tile_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

Both patches lie in windows that the drc check drew: the window of column 9 and row 13 of dispatch's 165, and
the four windows of columns 20 and 21 and rows 21 and 22 of the top's 1,320, which hold the spare, the moved
load and ``net980`` (each window placed by the via shapes of its file, with the functions of
``scripts/drc_windows.py``, whose command reads runs of the release configuration alone).

The project's own checks ran on the changed layouts too: ``scripts/check_spares.py`` with
``eco/metal_rehearsal.used``, which names the two used buffers, passed at both levels (27 of 28 clusters free in
dispatch, 15 of 16 at the top) and failed at both with the release's empty list, on the used buffer's load and
its input off the tie net. ``scripts/pin_list.py`` found the die area and every signal pin as in release 1.0,
the scan shift passed (16 chains in dispatch, 90 in the tile), flat timing ran in both modes at SS and FF and
``check-budgets`` passed. ``timer-correlation``, the bus check and ``release-targets`` were not run.

.. code-block:: text

    FAIL: spare_022: spare_022_02_buffer/Y drives eco_metal_rehearsal, which has 1 more pins
    FAIL: spare_022: spare_022_02_buffer/A is on _15228_, not spare_022_low
    FAIL: 27 of 28 free clusters complete, unloaded and tied off
    FAIL: spare_005: spare_005_02_buffer/Y drives eco_metal_rehearsal_top, which has 1 more pins
    FAIL: spare_005: spare_005_02_buffer/A is on _00708_, not spare_005_low
    FAIL: 15 of 16 free clusters complete, unloaded and tied off

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

The endpoints of the release's sign-off runs and of the rehearsal's are compared one by one (``sta.tsv`` of
each timing run, output ports included). The endpoints that the changed nets reach through logic are counted
apart: nine in dispatch and three at the top (``u_merge.done_data[67]``, ``u_egress_station.port_data[67]``
and the scan input that ``_00708_`` also drives).

.. list-table:: Endpoints the changes do not touch, release against rehearsal 2 (ps)
   :header-rows: 1

   * - Level and check
     - Worst before
     - Worst after
     - Worst 25: largest change
     - All endpoints: moved, largest change
   * - dispatch, ``func`` setup at SS
     - +14.206
     - +14.206
     - 0.000
     - 70 of 16,869, 0.179
   * - dispatch, ``func`` hold at FF
     - +4.314
     - +4.314
     - 0.000
     - 7 of 16,869, 0.041
   * - dispatch, ``shift`` setup at SS
     - +1,395.080
     - +1,395.080
     - 0.000
     - 221 of 25,263, 0.179
   * - dispatch, ``shift`` hold at FF
     - +4.314
     - +4.314
     - 0.000
     - 109 of 25,263, 0.041
   * - top on the views, ``func`` setup at SS
     - +112.385
     - +112.384
     - 0.001
     - 705 of 10,071, 0.361
   * - top on the views, ``func`` hold at FF
     - +10.897
     - +10.897
     - 0.000
     - 328 of 10,071, 0.134
   * - top on the views, ``shift`` setup at SS
     - +2,739.798
     - +2,739.798
     - 0.000
     - 1,240 of 14,542, 0.361
   * - top on the views, ``shift`` hold at FF
     - +10.897
     - +10.897
     - 0.000
     - 1,025 of 14,542, 0.134

The untouched endpoints that moved most lie beside the new wires and behind ``net980``: in dispatch two clock
gate enables by +0.18 ps at SS, at the top the scan input of
``u_merge.g_engine[2].u_buffer.g_entry[1].data[127]`` by -0.36 ps at SS and +0.13 ps at FF. The touched
endpoints' worst paths do not run through the new buffers, so their sign-off slack moved little: at most
-0.05 ps of setup in dispatch, and -3.7 ps of setup and +1.8 ps of hold at the top's scan input on
``_00708_``, whose net lost a load and gained the buffer's input. On the paths that take the buffers, the
flow's timer on the final stage's extraction read:

.. list-table:: Paths through the moved load pin, flow timer (ps)
   :header-rows: 1

   * - Path
     - Setup at SS, before and after
     - Hold at FF, before and after
   * - dispatch, through ``_27056_/B2`` (spare 0.54 um away)
     - +864.3, +834.4 (-29.9)
     - +55.0, +66.4 (+11.4)
   * - top, through ``_11195_/A2`` (spare 5.0 um away)
     - +715.6, +680.1 (-35.5)
     - +74.1, +87.7 (+13.6)

The tile's flat timing (``make flat-timing`` on the changed folder) read +53.9 ps of setup at SS and +5.7 ps
of hold at FF flat in ``func``, as the release did, and +112.3 ps and +10.9 ps on the views. The first try of
the top, with 23 more nets rerouted at the engine's pins, had read +111.4 ps on the views in ``func`` at SS,
0.8 ps less.

Wall times
~~~~~~~~~~

.. list-table:: Steps of rehearsal 2, 8 threads
   :header-rows: 1

   * - Step
     - Wall time
   * - dispatch: metal stage (detailed route 0.7 s), final stage
     - 5.8 s, 24.5 s
   * - dispatch: views of three corners, hand-off parasitics and stream (``make metal-eco-views``)
     - 56.9 s
   * - top: metal stage (detailed route 1.4 s), final stage, parasitics of three corners and stream merge
       (``make metal-eco-top``)
     - 67.0 s in all; metal stage 6.0 s
   * - sign-off of dispatch and of the top, every check
     - 1,140 s (6 cores) and 1,329 s (12 cores), the top's drc check 1,324 s of it

Against the margins
~~~~~~~~~~~~~~~~~~~

Rehearsal 2 stays inside the margins that rehearsal 1 set. The untouched endpoints moved by at most 0.36 ps
of setup and 0.13 ps of hold, under the 1 ps allowed; the worst 25 of every check by at most 0.001 ps. A spare
buffer on a path took 29.9 ps of setup beside its net and 35.5 ps at 5 um, under the 55 ps allowed for a
cluster up to 20 um away, and gave 11.4 and 13.6 ps of hold. The released layouts' worst paths stand
above the goals: dispatch +14.2 ps of setup and +4.3 ps of hold, the top +112.4 and +10.9 ps, and the rehearsal
left them there.

Not checked
-----------

- The drc check runs the deck on windows that the command draws: 36 of dispatch's 165, 264 of the top's 1,320
  and 45 of the engine's 224. In rehearsal 2 the windows of both patches were among them; in rehearsal 1
  that was not established.
- The kit has no antenna rules (``antenna`` not applicable), so the bridge-only antenna option of the router
  was not put to a test.
- The router ended clean at its first call in both rehearsals, so the take-up of wires after DRT-1231 or
  after router violations has not been seen to run.
- A metal-only change that lies inside a partition alone leaves the top's layout as it was, and sign-off
  refuses a frozen start equal to the final layout (run metal-rehearsal-2-top-unchanged, sign-off 1.6d). Such
  a top can be signed off with its ports, netlist, clock tree and logic frozen, as in rehearsal 1, and its
  base layers then rest on the DEF being a copy of the released one.
- The router moves neighbours to make way (``net980`` at the top). Dropping the layer requests keeps it off
  the bus nets elsewhere, but no setting holds a neighbour's wire where it is; the specification's setup and
  hold margins cover the moves that were measured.
- Rehearsal 1's engine run was made with ``--record``, which wrote its figures into the working copy of
  ``runs/signoff.csv`` in place of release 1.3's rows, so its ``record`` check had nothing to judge. Those rows
  were not kept. The rows of the two rehearsal configurations are kept, and rehearsal 2's replaced
  rehearsal 1's. In rehearsal 2 the engine did not change, and the top read its release report.
- Of the project's own checks of ``make signoff``, rehearsal 2 ran ``check-spares``, ``check-pins``, the scan
  shift, flat timing and ``check-budgets`` on the changed layouts. The four-state check reads the RTL, which
  did not change. The bus check, ``release-targets`` and ``timer-correlation`` were not run on them.
- The detour cost in the margins is an estimate from the BUFx2's Liberty and the platform's wire values. The
  rehearsals measured spares 0.54 um and 5.0 um from their nets, not one at the reach.
- The edit lists name nets and instances of the synthesis netlist and the spare grid of release 1.4, which a
  later build can name otherwise.
