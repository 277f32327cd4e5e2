Layout runs
===========

Each row is one run of the layout flow on one level, with the figures that the flow's own timer gave at the
last stage reached. Slack is the worst setup slack at the slow corner and the worst hold slack at the fast
corner, in ps. Each engine run after the first had a newer RTL. Overflow is the global router's overflow after its incremental pass, and DRC the detailed
router's violations. Area is the cell and macro area that the flow reports after placement. Sign-off has not
judged any of these runs, and every figure rests on the typical-only SRAM models, so all are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup slack
     - TNS
     - Hold slack
     - Overflow
     - DRC
     - Area (um2)
   * - engine-1
     - cipher_engine
     - global route (congested)
     - -234.2 after the tree, -1457.9 placed
     - -237266 placed
     - -86.5
     - stopped (GRT-0116)
     -
     - 13700
   * - engine-2
     - cipher_engine
     - detailed route
     - -486.9 at global route (60.5 placed)
     - 0 placed
     - -4.1
     - 5413
     - 0
     - 13700
   * - engine-3
     - cipher_engine
     - final views
     - -56.7 (68.7 placed)
     - 0 placed
     - -2.5
     - not kept
     - not kept
     - 13700
   * - engine-4
     - cipher_engine
     - final views
     - -123.5 (66.7 placed)
     - 0 placed
     - 3.1
     - 715
     - 0
     - 13737
   * - engine-5
     - cipher_engine
     - detailed route (stopped)
     - -414.6 at global route (10.6 after the tree, 21.6 placed)
     - -27477 at global route
     - -34.2 at global route (4.1 after the tree)
     - 6057
     - 50
     - not kept
   * - engine-6
     - cipher_engine
     - global route (judged there)
     - -379.0 at global route (-1.2 after the tree, 61.2 placed)
     - -49320 at global route
     - 2.7
     - 10759
     -
     - 12906
   * - engine-7
     - cipher_engine
     - detailed route (stopped)
     - -726.5 at global route (-33.9 after the tree, 61.2 placed)
     - -56030 at global route
     - 0.6 at global route (3.4 after the tree)
     - 7805
     - 201
     - 12906
   * - engine-8
     - cipher_engine
     - detailed route again, then two further calls (not clean)
     - not extracted
     - not extracted
     - not extracted
     - 7805
     - 40
     - 12906
   * - dispatch-1
     - session_dispatch
     - final views
     - 8.8 (52.6 placed)
     - 0 placed
     - 7.2
     - 735
     - 0
     - 10257
   * - top-1
     - crypto_tile
     - global placement
     - 17.0
     - 0
     - 1.5
     -
     -
     - 108972
   * - dispatch-2
     - session_dispatch
     - final views
     - -0.9 (37.3 placed)
     - -0.9
     - 5.0
     - 1344
     - 0
     - 9508
   * - dispatch-3
     - session_dispatch
     - final views
     - 1.1 (31.2 placed)
     - 0
     - 5.2
     - 270
     - 0
     - 9518
   * - top-2
     - crypto_tile
     - detailed route (no pin access)
     - -284.5 at global route (-767.9 placed)
     - -37931 placed
     - -55.5
     - not kept
     - stopped
     - 107941
   * - top-3
     - crypto_tile
     - detailed route, stopped by hand
     - -300.2 placed
     - -536 placed
     - 1.5
     -
     -
     -
   * - top-4
     - crypto_tile
     - global route (congested)
     - -170.1 after the tree (30.5 placed)
     - -9176 after the tree
     - -67.1
     - stopped
     -
     - 107867
   * - top-5
     - crypto_tile
     - final views and GDS
     - -69.1 (30.5 placed)
     - -795.9
     - 11.5
     - 183
     - 0
     - 107867
   * - top-6
     - crypto_tile
     - final views and GDS
     - -72.1 (28.4 placed)
     - -1045.7
     - 8.6
     - 105
     - 0
     - 107871
   * - top-7
     - crypto_tile
     - final views and GDS
     - -83.7 (-72.0 placed)
     - -1116.8
     - 6.8
     - 110
     - 0
     - 107872

The record of the engine's first runs is in ``engine_floorplan.rst``. Runs engine-6 to engine-8 share one
netlist, with the registered configuration writes, and ``engine_pattern_channels.rst`` records the changes
judged between them. Run engine-8 routed the global route of engine-7 again outside the make targets. For
engine-6 to engine-8 the overflow is the tracks by which gcell edges exceed the global router's adjusted
capacity.
