Release 1.5 analyses
====================

Both analyses read release 1.4 as run signoff-make-8 built and signed it off. Paths below are relative to that
build folder, and you can repeat them on any release build with ``ANALYSIS_BUILD`` set to its folder.

Free pair first on the routed dispatch
--------------------------------------

The rule lets a two-slot key take a wholly free aligned pair of the engine that the load rule chose before
any pair that holds a resident key (specification, "Residency rule (release 1.5)"). In RTL it changes only the
candidate set of each engine's pair search in ``dispatch_residency``, and keeps the set non-empty while a pair
qualifies:

.. code-block:: systemverilog

   for (int p = 0; p < 4; p++) begin
     pair_qualify[p] = qualify[2*p] && qualify[2*p+1];
     pair_free[p] = !slot_valid[8*e+2*p] && !slot_valid[8*e+2*p+1];
   end
   no_pair_free = !(|pair_free);
   for (int p = 0; p < 4; p++) begin
     pair_candidate[2*p] = pair_free[p] || (pair_qualify[p] && no_pair_free);
     pair_candidate[2*p+1] = pair_candidate[2*p];
   end

A free pair qualifies, so the candidate set is the free pairs when there are any and the qualifying pairs
otherwise. ``pair_ok`` and the engine choice stay as they are, so of the pair registers only
``pair_slot_q[2:1]`` can change. ``pair_slot_q[0]`` is constant.

Gate count
~~~~~~~~~~

Mapped onto the spare kinds by hand, the expression takes 11 gates per engine and 44 in all. Each free term is
an ``AND2`` of the two slots' ``QN`` outputs, the no-free term is two ``NOR2`` and an ``AND2``, and each
candidate is an ``AO21`` (an ``OA21`` also serves, since a free pair qualifies).

The routed netlist needs far more, because synthesis did not keep a candidate net for each pair. The first
gates of each engine's least-recent search read the slots' own qualify terms, not only the pair term, and most
of them are shared between the one-slot search and the pair search. A metal change must therefore feed the
candidate to every pin of the pair search that reads a qualify or pair term, give the pins that read the
complement an inverter, and copy every shared gate on the pair side, so that the one-slot search keeps its
inputs.

.. list-table:: Spare gates of free pair first on release 1.4's routed dispatch
   :header-rows: 1

   * - Engine
     - From the RTL
     - Complement inverters
     - Shared cells to copy
     - Their spare gates
     - Most pins on one candidate
     - Spare gates in all
   * - 0
     - 11
     - 4
     - 12 (9 ``AO32x1``, 3 ``OA22x2``)
     - 15
     - 18
     - 30
   * - 1
     - 11
     - 2
     - 13 (13 ``AO32x1``)
     - 13
     - 21
     - 26
   * - 2
     - 11
     - 4
     - 17 (13 ``AO32x1``, 3 ``OAI22x1``, 1 ``AND2x2``)
     - 23
     - 18
     - 38
   * - 3
     - 11
     - 2
     - 13 (13 ``AO32x1``)
     - 13
     - 18
     - 26
   * - All
     - 44
     - 12
     - 55
     - 64
     -
     - 120

``scripts/pair_search_count.py`` counts the netlist part on ``build/session_dispatch/final.def``. It takes the
fan-in cone of the pair registers (657 gates, 388 registers) and evaluates it with the cells' Liberty functions
on 4,096 random register states at once, so that it can name the nets that carry each slot's qualify term and
each pair term, in either polarity, by their values. The entry cells are the loads of those nets inside the
cone of ``pair_slot_q[2:1]`` that also read the engine's use order (``older``). A shared cell is an entry cell,
or a cell after one, that also feeds any other register, macro or port. A copy costs one spare gate for a kind
in the cluster and two or three for a kind that must be built from them (``OA22`` two, ``OAI22`` three).

The script checks its reading twice. The release 1.4 netlist gives the release 1.4 rule's pair register values
on all 4,096 states. With the candidates fed to the entry pins of the pair side, the netlist gives free pair
first on 3 x 4,096 states (slots valid with probability 0.5, 0.8 and 0.3), and differs from release 1.4's rule
on 318 to 1,075 of each. These are random states, not a proof of the edit.

Reach
~~~~~

The pair search of all four engines is placed in one patch near the north-east of dispatch, next to the
residency registers, so the four engines compete for the same clusters. The table counts the clusters that lie
within the level's reach of 45 um of every cell of an engine's pair search (its entry cells and the cells after
them), by Manhattan distance between centres.

.. list-table:: Spare clusters within reach of each engine's pair search
   :header-rows: 1

   * - Engine
     - Cells
     - Placed in (um)
     - Clusters within reach of every cell
     - Of some cell
     - Nearest clusters
   * - 0
     - 37
     - x 71.8 to 81.7, y 130.8 to 134.9
     - 8
     - 10
     - 021 at 7.1 um, 026 at 16.7 um
   * - 1
     - 39
     - x 80.5 to 91.0, y 133.2 to 135.9
     - 7
     - 9
     - 022 at 6.6 um, 027 at 13.5 um
   * - 2
     - 43
     - x 81.3 to 99.7, y 130.0 to 134.9
     - 5
     - 8
     - 022 at 6.3 um, 027 at 17.5 um
   * - 3
     - 39
     - x 79.8 to 84.0, y 127.8 to 134.9
     - 7
     - 9
     - 022 at 10.0 um, 021 at 11.7 um

Together that is 8 of dispatch's 28 clusters (016, 017, 020, 021, 022, 025, 026 and 027). They hold 8 cells of
each gate kind, 16 inverters and 8 buffers, that is 72 two- and three-input gates. The change needs 120 spare
gates there, 48 of them copies of an ``AO32x1``, against 8 ``AO32x1`` cells in reach. Built from other kinds,
each further ``AO32`` takes two gates (``AND2`` and ``AO22``), which raises the count. Even the 44 gates of the
RTL would take most of the ``AND2``, ``NOR2`` and three-input cells in reach, and the ``CHAIN`` change, which
release 1.5 requires, draws on the same corner of dispatch.

Slack
~~~~~

The sign-off reports list every endpoint with its worst path, so the table takes the pair registers' slack
from them. The flow's timer on the final layout with the hand-off parasitics gives the same figures within
0.2 ps, and gives the slack of the paths that the rule changes, those through each engine's entry cells.

.. list-table:: Release 1.4 sign-off slack of the pair registers (``func``)
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup path
   * - ``pair_slot_q[1]``
     - 139.4
     - 84.0
     - ``slot_count[13][0]`` through ``pair_ok`` and the engine choice
   * - ``pair_slot_q[2]``
     - 142.9
     - 80.3
     - ``slot_count[13][0]``, as above
   * - ``pair_engine_q[0]``
     - 288.7
     - 93.7
     - ``slot_count[13][0]``
   * - ``pair_engine_q[1]``
     - 269.3
     - 79.6
     - ``slot_count[6][0]``
   * - ``pair_valid_q``
     - 372.2
     - 94.2
     - ``slot_count[6][0]``

.. list-table:: Setup at SS of the paths that the rule changes, through the entry cells into ``pair_slot_q``
   :header-rows: 1

   * - Engine
     - From ``slot_count`` (ps)
     - From ``slot_valid`` (ps)
     - Hold at FF (ps)
   * - 0
     - 216.8
     - 475.7
     - 90.7
   * - 1
     - 197.3
     - 424.8
     - 80.4
   * - 2
     - 211.2
     - 409.7
     - 84.4
   * - 3
     - 185.1
     - 395.1
     - 88.3

The worst paths of the pair registers run through ``pair_ok`` and the engine choice, which the rule leaves
alone. On them the change adds only a candidate gate's pin and up to the reach of wire on each pair term.

A changed path from ``slot_count`` gains the candidate gate, a spare buffer where the candidate drives up to
21 pins (the specification's stage costs were measured on one pin), and the spare copy of a shared cell, which
moves that stage to a cluster. At the specification's 30 ps a stage beside the path and 55 ps at the reach
(specification, "Margins for metal-only changes"), that is 30 to 165 ps against 175 ps left above the 10 ps
margin in engine 3. A path from ``slot_valid`` gains the free term, the no-free term (two stages), the
candidate, the buffer and the copy, up to 330 ps against 385 ps. The one-slot search keeps its cells and
gains the copies' pins on its nets (``single_slot_q`` has 139.6 ps). Hold only gains delay on these paths.

The slack would therefore hold, narrowly at the reach in engine 3, but the gates do not fit: the netlist needs
about 120 spare gates where the clusters in reach hold 72, and 48 ``AO32`` copies against 8. Free pair first
stays out of release 1.5 and waits for a base-layer release, as the specification states.

How the figures were made
~~~~~~~~~~~~~~~~~~~~~~~~~

``make free-pair-count ANALYSIS_BUILD=FOLDER`` runs both steps and writes ``build/free_pair/count.txt`` and
``build/free_pair/slack.txt``.

.. list-table::
   :header-rows: 1

   * - Figures
     - Made by
     - Inputs (run signoff-make-8)
   * - Gate count, reach, random-state checks
     - ``scripts/pair_search_count.py``
     - ``build/session_dispatch/final.def``, the platform's LEF and TT Liberty, the spare clusters named in the
       layout
   * - Slack of the changed paths, timer figures of the registers
     - ``flow/pair_search_slack.tcl`` in a timer session of the layout tool, on the entry and shared cell lists
       that the count writes
     - ``build/session_dispatch/final.odb``, ``build/session_dispatch/views/session_dispatch.spef``,
       ``constraints/session_dispatch.func.sdc``
   * - Sign-off slack of the registers
     - read from the reports
     - ``build/signoff/session_dispatch/timing/func/SS/sta.tsv`` and ``.../FF/sta.tsv``

The top's south strip
---------------------

The strip is the top's own logic below the partitions, from the south edge to y = 12.00 um, where the
partitions begin. It holds the ingress port registers, the ingress buffer with the configuration decode, the
egress port registers and the reset registers, but no spare cells, so a metal fix there must wire out to a
cluster in the north region and back (specification, "Spare cells", "Placement"). The egress station stands in
the merge's fence in the north region, not in the strip.

Endpoints are the strip's register and clock gate inputs, and the dispatch inputs and output ports whose worst
path starts at a strip register. The 1,472 scan inputs are left out, because a functional fix does not touch
them. A register belongs to its module by name. A gate belongs to the module whose registers it feeds, else to
the one whose registers feed it. The configuration decode is the 8 logic gates between the beat type registers
(``u_ingress_port.beat_sb[11:8]``) and the kind inputs (the ingress buffer's kind registers and dispatch's
``in_kind``). Its endpoints are the 45 inputs that those gates reach: the 16 kind registers, the 8 entry clock
gates, the buffer's count, indexes and credits, the credit register ``ing_credit``, and dispatch's ``in_kind``
and ``in_valid``.

.. list-table:: Setup slack at SS of the strip's 1,768 functional endpoints (release 1.4 sign-off, ``func``)
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
   * - below 100
     - 0
   * - 100 to 150
     - 1
   * - 150 to 200
     - 1
   * - 200 to 250
     - 66
   * - 250 to 300
     - 187
   * - 300 to 350
     - 157
   * - 350 to 400
     - 43
   * - 400 to 500
     - 4
   * - 500 to 600
     - 44
   * - 600 to 800
     - 729
   * - 800 and more
     - 536

A fix on a path needs that path's own slack to cover the wire to the nearest cluster and back, the spare gate
and the 10 ps margin. The specification gives 160 ps at SS for 300 um of M4 each way. Scaled in proportion to
the distance, which overstates the delay of a shorter unbuffered wire, a fix needs
2 x 160 ps x d / 300 um + 30 ps + 10 ps at a distance d, so 248 ps at 195 um and 341 ps at 282 um. The last
column counts the endpoints whose slack covers a fix at the distance of their own register.

.. list-table:: Strip logic by module
   :header-rows: 1

   * - Logic
     - Endpoints
     - Worst (ps)
     - Median (ps)
     - Logic cells
     - Nearest cluster, min / median / max (um)
     - Slack a fix needs, median / max distance (ps)
     - Endpoints that can take a fix
   * - Configuration decode
     - 45
     - 250.1
     - 373.8
     - 8
     - 184.4 / 185.9 / 198.9
     - 238 / 252
     - 45
   * - Ingress buffer, registers
     - 1,152
     - 737.5
     - 797.3
     - 1,820
     - 178.8 / 200.9 / 277.4
     - 254 / 336
     - 1,152
   * - Ingress buffer, into dispatch
     - 141
     - 285.3
     - 336.5
     -
     -
     -
     - 141
   * - Ingress port registers
     - 145
     - 203.7
     - 260.0
     - 148
     - 185.1 / 247.9 / 282.2
     - 304 / 341
     - 40
   * - Ingress port, ``ing_credit`` output
     - 1
     - 246.7
     - 246.7
     -
     -
     -
     - 0
   * - Egress port registers
     - 139
     - 158.4
     - 630.5
     - 140
     - 199.0 / 213.1 / 228.8
     - 267 / 284
     - 138
   * - Egress port, output ports
     - 138
     - 206.0
     - 269.6
     -
     -
     -
     - 67
   * - Reset registers
     - 2
     - 138.3
     - 532.5
     - 2
     - 194.5 / 195.1 / 195.6
     - 248 / 249
     - 1
   * - Reset, into dispatch and ports
     - 5
     - 344.8
     - 378.3
     -
     -
     -
     - 5

Four gates of the strip feed both ingress modules and are counted with neither, at 190 to 199 um from a
cluster. The farthest logic cell of the strip is an ingress port cell at 282.2 um.

The ingress buffer can take a metal fix at the reach on every endpoint, its outputs into dispatch included.
The configuration decode can too, though its worst path (the buffer's ``count[3]``, 250.1 ps) only just covers
the 238 to 252 ps that a fix needs. The port registers mostly cannot. The ingress port's paths from the pins
(``ing_data`` into ``beat_data``, worst 203.7 ps) cover a fix for 40 of 145 registers, the egress port's paths
to the pins for 67 of 138, and the credit output ``ing_credit`` (246.7 ps) for none. The reset's first stage
from ``rst_n`` (138.3 ps) and the egress credit from ``egr_credit`` (158.4 ps) do not either. A fix there
takes a base-layer change.

``make strip-slack ANALYSIS_BUILD=FOLDER`` runs ``scripts/strip_slack.py`` on ``build/crypto_tile/final.def``
and ``build/signoff/crypto_tile/timing/func/SS/sta.tsv`` of run signoff-make-8, with the platform's LEF and TT
Liberty, and writes ``build/strip_slack.txt``.
