Release 1.5: the residency rule changed in metal only
=====================================================

Release 1.5 changes one rule of ``session_dispatch`` in the metal layers alone, on release 1.4's routed
database: a ``CHAIN`` write keeps the session's residency, where release 1.4 cleared it on every context write
(specification, "Residency rule (release 1.5)"). The engines and the top keep their layouts. Three spare cells of
release 1.4 take the change, and no cell is added, removed, moved or resized. The free-pair-first rule does not
fit the spares and waits for a base-layer release (section "Free pair first" below).

The development runs below ran in one build folder that started as a copy of release 1.4's release build
(signoff-make-8), on the commits of this record. Their names are used in the tables.

.. list-table:: Runs of release 1.5's development
   :header-rows: 1

   * - Run
     - What it did
   * - residency-edit-1
     - ``make residency-check-edits residency-budget`` and the three formulations' metal-only stages, each on
       the release layout with its own edit list, timed on the flow's timer
   * - residency-eco-1
     - ``make residency-eco residency-handoff`` with the committed edit list
   * - signoff-1.5-dispatch, signoff-1.5-top
     - ``signoff run`` of ``session_dispatch_1_5`` and ``crypto_tile_1_5`` on that build, without
       ``--record``
   * - drc-1.5-seed-2, drc-1.5-seed-4
     - further draws of dispatch's DRC windows (record "DRC windows of the change")

The change in the RTL
---------------------

``eco/residency/rtl.patch`` gives the residency table's clear input the context write of a key or mode beat
alone (``context_clears = context_go && !context_chain``). Everything else of the write stays as it was: it
waits for an idle session, takes a cycle with no lookup, and a ``CHAIN`` write still goes through the forwarding
register. The patch applies to a copy of the sources in ``build/release_1_5/src`` (``make residency-sources``),
with the test patches of the same folder, and the frozen sources keep building release 1.4.

Finding the edit list
---------------------

``eco/residency/find_patch.py`` reads release 1.4's routed dispatch netlist and the synthesis of the patched RTL
(``make residency-synth``), and simulates both on random register states, 4,096 patterns at a time. Four seeds
bias the head of the input stage toward a context beat whose session matches an idle slot, since uniform states
almost never give a clear, and two seeds are uniform. It found:

- 176 endpoints whose function the patch changes, all in the residency table: 32 ``slot_valid``, 32
  ``slot_pair`` and 112 use-order bits;
- six nets that carry the context write (every key and mode write, and the ``CHAIN`` writes beside them), of
  which two are the roots of the residency's branches: ``_11616_`` (``_23389_``, AND2), whose branch also drives
  the key and mode store's write enables, which exclude ``CHAIN`` already, and ``_11047_`` (``_22820_``, OA21),
  whose branch drives residency loads alone. Together they reach the 176 endpoints;
- the non-CHAIN net ``_11040_``, the OR3 of the head type's decode, which arrives about 165 ps before the
  context write.

Three formulations were compared on the flow's timer, with the estimate of find_patch.py (the specification's
30 ps a spare stage and 25 ps more at the reach of 45 um, set against each input's arrival) and the measured
slack through each root after the metal-only stage had routed it (run residency-edit-1). The flow's timer reads
within 0.1 ps of sign-off at both roots on the release layout (71.6 and 92.4 ps against 71.6 and 92.3 ps).

.. list-table:: Formulations of the ``CHAIN`` rule on the routed dispatch (setup at SS, ps)
   :header-rows: 1

   * - Formulation
     - Spare gates
     - Estimate, root ``_11616_`` / ``_11047_``
     - Measured after routing, ``_11616_`` / ``_11047_`` (release 1.4: 71.6 / 92.4)
   * - Each root gated at its loads (ahead of the repeaters ``_26891_`` and ``rebuffer2970``)
     - 2 AND2
     - -42.6 / -38.8
     - 23.0 / 48.5
   * - Each root's driver gated at its earliest input that it ANDs in (``_23389_/A``, ``_22820_/B``)
     - 2 AND2
     - -26.2 / -38.9
     - 41.2 / 46.1
   * - ``_23389_/A`` gated, and ``_22820_/B`` moved onto ``_11616_``, a copy of ``_11046_``
     - 1 AND2
     - -41.8 / -56.1
     - 25.7 / 53.1

The second formulation leaves the most slack and is the edit list of the release. The gate on ``_23389_``'s
input A sits on ``_11045_``, which arrives 15 ps before the AND2's other input, so most of its stage is hidden.
Every formulation keeps the existing repeaters driving the wide loads, so no spare drives more than one pin.

A fourth, gating input A2 of ``_22820_`` alone, passed the random patterns but was disproved by the equivalence
check: the OA21's other OR term can carry a ``CHAIN`` write in states that the patterns did not reach. The
script now takes a driver's input only where the driver's function is 0 whenever that input is 0, so that
gating the input gates the output in every state, and a moved pin only onto an exact copy of its net.

.. list-table:: Cells of the edit list (``eco/residency/residency.edits``)
   :header-rows: 1

   * - Spare
     - Kind
     - Cluster
     - Joins
     - Distance
   * - ``spare_011_02_buffer``
     - BUFx2
     - 011
     - ``_11040_`` from the OR3 ``_22813_``; drives ``eco_residency_keep`` to both gates
     - 8.1 um from ``_22813_``
   * - ``spare_016_06_and2``
     - AND2x2
     - 016
     - ``_11046_`` and ``eco_residency_keep``, ahead of ``_22820_/B``
     - 25.4 um from ``_11046_``'s driver, 18.3 um from ``_22820_``
   * - ``spare_021_06_and2``
     - AND2x2
     - 021
     - ``_11045_`` and ``eco_residency_keep``, ahead of ``_23389_/A``
     - 10.4 um from ``_11045_``'s driver, 11.3 um from ``_23389_``

The change uses 3 of dispatch's 392 spares, one cell in each of three clusters, and touches nine nets: the three
new nets, ``_11040_``, ``_11045_`` and ``_11046_``, and the three clusters' tie nets.

Checks before layout
--------------------

``make residency-check-edits`` applies the edit list to the routed netlist (``scripts/apply_edits.py``) and proves
the edited netlist equal to the patched RTL with the equivalence checker: equivalent, with 6 boxes compared at
their pins. The unedited release netlist against the patched RTL is not equivalent (the first difference
found was at ``u_queue_lo.u_macro.waddr_in[5]``), so the check sees the change. It then connects the edits on the routed database without
routing (``flow/metal_eco.tcl`` with ``METAL_CONNECT_DEF``) and runs the spare check on that layout with
``signoff/spares_used.txt``: it passed, with every logic cell within 45 um of a cluster with a free cell and no
logic cell beyond the reach of a free cell of any kind.

``make residency-budget`` reads release 1.4's sign-off slack behind every pin that the change moves or loads
(``eco/residency/slack_budget.py``, from ``signoff/session_dispatch``'s timing tables), and takes off each spare
stage's estimated cost:

.. list-table:: Budget before the edit list was fixed (``func``, ps)
   :header-rows: 1

   * - Pin
     - Endpoints behind it
     - Setup at SS, release 1.4
     - Spare stages
     - Left
     - Hold at FF
   * - ``_23389_/A`` (key and mode write enables, residency)
     - 113
     - 71.6
     - 35.8
     - 35.8
     - 34.0
   * - ``_22820_/B`` (residency)
     - 118
     - 92.3
     - 44.1
     - 48.1
     - 50.7
   * - ``_22814_/B``, ``_23804_/A`` (``_11040_``, which gains the buffer's pin)
     - 339 and 50
     - 71.6 and 86.8
     - 6.0
     - 65.6 and 80.8
     - 28.4
   * - side input through the buffer, to each gate
     -
     - 214.6 and 254.2 (flow's timer)
     - 87.3 and 76.2
     - 127.3 and 178.0
     -

Every endpoint kept the specification's 10 ps of setup and 3 ps of hold on this budget, in both modes.

The metal-only stage
--------------------

``make residency-eco`` runs the metal-only stage with the edit list on release 1.4's routed dispatch, then the
final stage, the views of each corner, the parasitics and the stream, and puts release 1.4's routed top beside
them, unchanged, with its stream merged again. The router's first call ended with 0 violations and rewired the
nine nets of the edit list and no neighbour. The stage's checks found no cell changed. Run again from its
inputs, it wrote a byte-identical ``final.def``.

.. list-table:: Steps of the change (residency-eco-1, 8 threads)
   :header-rows: 1

   * - Step
     - Time
   * - ``residency-check-edits`` and ``residency-budget``, the equivalence proof included
     - about 2.5 minutes
   * - metal-only stage and final stage (``make metal-eco``)
     - 23.3 s
   * - views at three corners, parasitics and stream (``make metal-eco-views``)
     - 46.7 s
   * - the top's views and constraints on the changed dispatch, and both hand-off sets (``residency-handoff``)
     - 167 s

Slack before and after
----------------------

``eco/residency/slack_moves.py`` compares the endpoint slack of release 1.4's sign-off run of dispatch with
signoff-1.5-dispatch. Touched endpoints are those behind the 15 pins that the change names or loads.

.. list-table:: Dispatch's sign-off slack, release 1.4 against release 1.5 (ps)
   :header-rows: 1

   * - Check
     - Touched endpoints: worst before, after
     - Untouched endpoints that moved, largest move
     - Untouched worst before, after
     - Largest move among the untouched worst 25
   * - ``func`` setup at SS
     - 339: +71.6, +41.3
     - 6,206 of 16,539, 1.692
     - +14.206, +14.205
     - 0.067
   * - ``func`` hold at FF
     - 339: +28.4, +28.4
     - 4,797 of 16,539, 0.568
     - +4.314, +4.125
     - 0.189
   * - ``shift`` setup at SS
     - 339: +8,960.6, +8,930.3
     - 12,176 of 24,933, 1.693
     - +1,395.080, +1,395.055
     - 0.026
   * - ``shift`` hold at FF
     - 339: +28.4, +28.4
     - 13,191 of 24,933, 0.568
     - +4.314, +4.125
     - 0.189

The changed paths lost 30.3 ps of setup at SS, which the budget's 35.8 ps covers, and kept 41.3 ps. No DEF net
other than the nine moved, so the untouched endpoints moved by coupling to the new wires, which cross the dense
middle of dispatch: many more endpoints moved than in the rehearsals, by at most 1.7 ps of setup and 0.57 ps
of hold. Dispatch's worst hold endpoint moved by -0.19 ps to +4.125 ps, inside the specification's margin of
3 ps. The flow's timer on the final layout read +41.2 ps through ``_11616_`` and +46.1 ps through ``_11047_``.

Spare check after the change
----------------------------

``make residency-spares`` runs the spare check on the changed dispatch with ``signoff/spares_used.txt``. It
passed: the three used spares are in use, their clusters 011, 016 and 021 hold 12 free cells each and still tie
them off, the other 25 clusters are complete, and the farthest logic cell from a free cell of each kind is 36.3
um (inverter) to 39.9 um (AO22), as on release 1.4. No logic cell lies beyond the reach of a free cell of any
kind after the change. On the release 1.4 rebuild, ``make check-spares`` runs with the empty list
``signoff/spares_used_1_4.txt``.

DRC
---

Sign-off's ``drc`` check draws 36 of dispatch's 165 windows. The nine changed nets lie in nine windows, which the
default draw and seeds 2 and 4 cover together, each with no violation (record "DRC windows of the change").
``make residency-drc`` runs the two seeds in ``make signoff`` and fails if a window of the changed nets is left
undrawn; it failed with the default draw alone (3 of 9 undrawn).

Sign-off of the development build
---------------------------------

.. list-table:: Sign-off on the development build (without ``--record``)
   :header-rows: 1

   * - Figure
     - ``session_dispatch_1_5`` (signoff-1.5-dispatch)
     - ``crypto_tile_1_5`` (signoff-1.5-top)
   * - Checks passed
     - 29; ``record`` failed (no row yet), 4 not applicable
     - 29; ``record`` failed, and ``levels`` on dispatch's verdict
   * - Frozen
     - base layers, pins and outline: 0 changes; 0 cells added, removed, moved or resized; 9 nets rerouted
     - ports, netlist, clock tree and logic kept (a netlist start)
   * - Setup at SS / hold at FF
     - +14.205 / +4.125 ps
     - +112.38 / +10.897 ps on dispatch's changed views
   * - Power at the workload's activity
     - 40.783 mW
     - 213.91 mW
   * - Equivalence with the patched synthesis, RTL check
     - pass, pass
     - pass, pass

The release run
---------------

The release build is run signoff-make-9, in a clean clone with an empty HOME and ``build/`` linked to an empty
folder under /var/cache, with ``SIGNOFF_ARGS=--record``:

1. ``make signoff -j2`` at commit 57c18a5 rebuilt release 1.4 from synthesis, byte for byte the layouts of
   signoff-make-8 (the same ``final.def`` at every level), gave SIGNOFF PASS at ``cipher_engine`` (28 checks),
   ``session_dispatch`` (29) and ``crypto_tile`` (29), and passed every own check of release 1.4. Release 1.5's
   part then stopped at its first step: under ``-j2`` make ran the sign-off folder's links beside the metal
   change, before its folder existed.
2. With the order fixed (commit 140dab9), ``make signoff -j2`` was started again in the same clone and stopped by
   hand after its first minute, which had started the two partitions' sign-off runs again and so emptied their
   folders. Both were run again as ``make signoff`` runs them (``signoff run ... --record -j 6``, side by side),
   with SIGNOFF PASS at ``cipher_engine`` (28) and ``session_dispatch`` (29).
3. ``make residency-signoff -j2`` on that build stopped once more on the same kind of fault, the views started
   beside the metal-only stage. With the steps run one after the other (commit c322202), it made the change again,
   byte for byte the ``final.def`` of residency-eco-1, and gave the results below.

No stage input of release 1.4 or of the change differs between those commits, which changed the Makefile's order
of steps alone.

.. list-table:: Release run signoff-make-9, release 1.5's part
   :header-rows: 1

   * - Figure
     - ``session_dispatch_1_5``
     - ``crypto_tile_1_5``
   * - Verdict
     - SIGNOFF PASS, 30 checks; not applicable: antenna, rebuilt, levels, record
     - SIGNOFF PASS, 30 checks; not applicable: antenna, rebuilt, faults, record
   * - Frozen
     - base layers, pins and outline: 0 changes; 0 cells added, removed, moved or resized; 9 nets rerouted
     - ports, netlist, clock tree and logic kept against release 1.4's netlist
   * - Setup at SS / hold at FF
     - +14.205 / +4.125 ps
     - +112.385 / +10.897 ps on dispatch's changed views
   * - Power; static drop
     - 40.78 mW; 0.446%
     - 213.91 mW; 1.68%
   * - Bench: packet workload at 8 and 12 sessions; sustained interval
     - 45.75 and 72.5 cycles a block, 0 and 24 key loads; 9.979 cycles
     - the same
   * - Coverage; mutants
     - 100% lines and branches; 28 of 30 (93.3%), 17 of 20 control (85.0%)
     - 99.75% lines, 99.59% branches; 96.7% of mutants, 90.0% of control mutants
   * - Faults
     - 6 of 6 caught by the bench
     - none listed
   * - Longest checks
     - mutants 799 s, IR 756 s, DRC 663 s
     - DRC 1,036 s, mutants 594 s, IR 550 s

.. code-block:: text

    SIGNOFF PASS session_dispatch_1_5: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS crypto_tile_1_5: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Own checks on the changed layouts (``make residency-checks``, signoff-make-9)
   :header-rows: 1

   * - Check
     - Result
   * - Spare check with ``signoff/spares_used.txt`` (``residency-spares``)
     - pass; 3 used spares in clusters 011, 016 and 021, no logic cell beyond 45 um of a free cell of any kind
   * - Scan shift (``residency-scan-shift``)
     - pass, dispatch's 16 chains and the tile's 90, longest 452 flops
   * - Four-state check after reset on the patched RTL (``residency-xcheck``)
     - pass, no unknown control output in 200 cycles
   * - Bus plan, outline and pins (``residency-buses``, ``residency-pins``)
     - pass; outline and signal pins of every level as release 1.0's
   * - Flat timing (``residency-flat-timing``)
     - ``func`` +31.3 ps setup at SS and +5.7 ps hold at FF flat (release 1.4: +53.9 and +5.7), +112.3 and +10.9
       ps on the views; ``shift`` +2,049 ps at SS; no endpoint misses. The flat setup is inside dispatch.
   * - Partition minimums against the top as built (``residency-budgets``)
     - pass, every minimum met in both modes at SS and FF
   * - Release targets (``residency-release-targets``)
     - pass, 12 targets; 4,461 hold cells and 145,506 placed cells in the tile, as release 1.4
   * - Timer correlation (``residency-timer-correlation``)
     - pass, 12 checks
   * - Latency monitor on the patched copy (``residency-latency``)
     - 7 and 3 cycles uncontended, 55 cycles for a lone chained AES-128 block
   * - DRC of the change's windows (``residency-drc``)
     - seeds 2 and 4 beside the default draw, no violation; 9 of the 9 windows of the changed nets drawn

``make residency-signoff -j2`` took 51 minutes in all, both sign-off runs and every own check included.
``signoff run --release`` on that build (run release-6) gave SIGNOFF PASS at ``session_dispatch_1_5`` (31 checks)
and ``crypto_tile_1_5`` (31 checks), with nothing open:

.. code-block:: text

    SIGNOFF PASS session_dispatch_1_5: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS crypto_tile_1_5: 31 passed; not applicable: antenna, rebuilt, faults

Free pair first
---------------

The free-pair-first rule was counted on release 1.4's routed dispatch before the ``CHAIN`` rule's edit list was
fixed (``make free-pair-count``; record "Release 1.5 analyses", section "Free pair first on the routed
dispatch"). Written in RTL it takes 44 gates. On the netlist it takes about 120 spare gates, 30, 26, 38 and 26
in the four engines, because synthesis shares the first gates of the pair search with the one-slot search, so 55
cells (48 of them AO32) need copies, and one candidate net drives up to 21 pins. The pair search of all four
engines lies in one patch of dispatch, within the reach of 8 clusters, which hold 72 gates of two and three
inputs and 8 AO32. Timing is not what stops it: the changed paths keep 185 to 217 ps of setup at SS. The rule
waits for a base-layer release.

What failed or went unchecked
-----------------------------

- The first formulation gated the roots at their loads and left 23.0 ps through ``_11616_`` after routing. It
  was replaced before sign-off.
- Gating one OR-side input of ``_22820_`` passed 16,384 random patterns and failed the equivalence check, which
  is why the script judges a driver's inputs by its function.
- The untouched endpoints moved by up to 1.7 ps, more than the rehearsals' 0.36 ps, from coupling to the new
  wires. The specification's margins cover it; no setting holds the neighbours' coupling.
- ``timer-correlation`` judges output ports only, and no output port of dispatch lies behind the change.
- A metal-only change inside a partition leaves the top's layout unchanged, so the top's configuration freezes
  what a netlist start gives; its base layers rest on its DEF being release 1.4's.
