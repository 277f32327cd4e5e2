Hand-off round 1
================

This round added the missing hand-off views, the clock report and the layout picture, and ran them on copies of
the routed levels of signoff-make-1 (engine-31, dispatch-5 and top-15, commit 983da5b). No layout was rebuilt.

Run handoff-1
-------------

The three level folders of signoff-make-1 were copied into an empty build folder, and ``make -j4 handoff
VIEW_THREADS=1`` ran on the branch before its commit 71ddc83, with the same scripts. Every stage from synthesis
to the views and GDS was kept by its stamp, and only the new steps ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Sessions
     - Time each
   * - parasitics, slow, typical and fast
     - 9
     - 8 to 19 s
   * - constraints, func and shift
     - 6
     - 40 to 82 s
   * - top abstract
     - 1
     - under 1 s

The layout stages carry their thread count in their command, so ``make handoff NUM_THREADS=4`` would have
rebuilt every layout from the floorplan on. The sessions that only read a final layout now take
``VIEW_THREADS``, which leaves the layouts' stamps alone.

The hand-off SPEF comes from OpenROAD's extraction with the kit's rules and the kit's via resistances. Each
level's slow file equals sign-off's own ``parasitics/SS.spef`` of engine-full-5, dispatch-full-8 and top-full-6
line for line, apart from the date. The layout tool's own extraction, which the final stage writes as
``views/LEVEL.spef`` and which the Liberty views and flat timing read, gives more capacitance:

.. list-table:: Total net capacitance, pF
   :header-rows: 1

   * - Level
     - Layout tool's extraction
     - Hand-off and sign-off
     - Ratio
   * - ``cipher_engine``
     - 71.4
     - 65.5
     - 1.090
   * - ``session_dispatch``
     - 47.2
     - 43.5
     - 1.085
   * - ``crypto_tile``
     - 42.5
     - 39.3
     - 1.081

The engine's slow Liberty view, written once more by ``flow/views.tcl`` on the hand-off SPEF in a scratch
folder, gives a minimum period of 1,246.3 ps, against 1,261.9 ps on the layout tool's extraction. The top's
open ``min_period`` item comes from that difference. The flow was not changed, because new engine views take
the top through its flow again.

The hand-off SDC, read back in place of the committed constraints on the same layout and parasitics, gives the
same slack::

   crypto_tile func, committed:  setup 191.475 ps (slow)  hold 4.311 ps (fast)
   crypto_tile func, hand-off:   setup 191.475 ps (slow)  hold 4.311 ps (fast)
   cipher_engine func, committed: setup -13.910 ps (slow) hold 10.619 ps (fast)
   cipher_engine func, hand-off:  setup -13.910 ps (slow) hold 10.619 ps (fast)

The engine's setup reads 0.6 ps below sign-off's -13.3 ps, because both corners are loaded and the budget
reference register is chosen for both.

The top's abstract closes M1 to M9 over the outline and gives the 77 M9 straps of each net as its supply pins.
Its obstruction boxes reach 0.023 um past the south and north edges.

Run clock-1
-----------

``make clock-latency VIEW_THREADS=4`` on the same folders timed the tile flat from the final netlists and the
hand-off parasitics (commit 789bece). Each corner took under half a minute. From its ``latency.txt``::

   corner  registers of  count  min ps  mean ps  max ps  skew ps
     slow          tile  35382   523.2    599.7   741.9    218.6
     slow           top   4437   553.5    566.1   576.0     22.5
     slow    u_dispatch   7233   577.8    589.9   625.5     47.7
     slow    u_engine_0   5928   550.1    612.0   722.4    172.3
     fast          tile  35382   293.0    324.6   441.4    148.5
     fast           top   4437   297.8    304.5   314.0     16.2
     fast    u_dispatch   7233   293.0    298.7   315.7     22.7
     fast    u_engine_0   5928   302.4    329.8   427.5    125.1

A missing netlist or parasitics file stops the target before any session starts, and the summary script fails
on a missing corner (checked once with one corner's file removed).

Run flat-4
----------

``make flat-timing NUM_THREADS=4`` at commit fc34010 timed the tile flat on the hand-off parasitics of each
corner, on the same folders. Before it, flat timing read the layout tool's extraction (flat-3 and the flat
timing of signoff-make-1). From its ``comparison.txt``, slacks in ps::

   mode  corner  flat WNS  flat WHS  views WNS  views WHS  flat fails  views fails
   func  slow       3.658    32.077    138.689     34.716         0/0          0/0
   func  fast     340.609     4.311    342.124      4.311         0/0          0/0
   shift slow    1628.317    32.077   3420.353     34.716         0/0          0/0
   shift fast    3352.001     4.311   4197.958      4.311         0/0          0/0

.. list-table:: Flat timing, functional mode
   :header-rows: 1

   * - Parasitics
     - Setup at SS (ps)
     - Failing endpoints
     - Hold at FF (ps)
   * - layout tool's extraction (signoff-make-1)
     - -11.872
     - 16
     - 4.367
   * - hand-off, OpenROAD's extraction (flat-4)
     - 3.658
     - 0
     - 4.311

The worst flat path still lies inside the engines, with 3.7 ps to spare. The views analysis now reads the
top's own hand-off parasitics too, and its hold at FF equals the 4.311 ps of top-full-6.

Not done
--------

- ``make handoff`` did not run from a clean checkout. Its rules chain onto the layout stages as ``make signoff``
  does, so a clean run builds every layout first.
- The Liberty views still read the layout tool's extraction. Writing them from the hand-off SPEF changes the
  top's synthesis input, so every layout of the top is rebuilt with them.
- The layout picture of the README is still the earlier one of top-15. The new picture of top-15
  (``make picture-top``, 32 s) was looked at and not committed, since the final layouts will replace it.
