Layout runs
===========

Each row is one run of the layout flow on one level, with the figures that the flow's own timer gave at the
last stage reached. Slack is the worst setup slack at the slow corner and the worst hold slack at the fast
corner, in ps. Each engine run after the first had a newer RTL. Overflow is the global router's overflow after its incremental pass, and DRC the detailed
router's violations. Area is the cell and macro area that the flow reports after placement. Sign-off judged only
the runs that the records name, and every figure rests on the typical-only SRAM models, so all are estimates.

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
   * - dispatch-4
     - session_dispatch
     - final views and GDS
     - 19.0 (36.4 placed)
     - 0
     - 5.3
     - 576
     - 0
     - 9518
   * - top-7
     - crypto_tile
     - final views and GDS
     - -83.7 (-72.0 placed)
     - -1116.8
     - 6.8
     - 110
     - 0
     - 107872
   * - top-8
     - crypto_tile
     - final views and GDS, on the final views of engine-23 and dispatch-4
     - -358.2 at the final stage
     - -12002
     - 1.0
     - 184
     - 0
     - 100494
   * - engine-9
     - cipher_engine
     - global route (stopped, too few tracks)
     - -134.0 after the tree (-13.4 placed)
     - -
     - 4.1 after the tree
     - stopped: 1999 nets across 1573 tracks
     -
     - 12857
   * - engine-10
     - cipher_engine
     - global route (stopped, too few tracks)
     - 4.4 after the tree (-18.0 placed)
     - -
     - 5.5 after the tree
     - stopped: 1833 nets across 1540 tracks
     -
     - 12840
   * - engine-11
     - cipher_engine
     - global route (judged there)
     - -461.7 at global route (-11.0 after the tree, 38.8 placed)
     - -6903 at global route
     - 1.0
     - 5403
     -
     - 12859
   * - engine-12
     - cipher_engine
     - global route (stopped, too few tracks)
     - -27.4 after the tree (60.3 placed)
     - -
     - 1.9 after the tree
     - stopped: 2066 nets across 1516 tracks
     -
     - 12893
   * - engine-13
     - cipher_engine
     - global route (stopped, too few tracks)
     - -9.8 after the tree (73.0 placed)
     - -
     - 1.9 after the tree
     - stopped: 1954 nets across 1597 tracks
     -
     - 12871
   * - engine-14
     - cipher_engine
     - global route (judged there)
     - -775.5 at global route (0.8 after the tree, 59.9 placed)
     - -29505 at global route
     - -111.7
     - 4890
     -
     - 12882
   * - engine-15
     - cipher_engine
     - global route (judged there)
     - -317.1 at global route (0.2 after the tree, 33.2 placed)
     - -13803 at global route
     - 0.1
     - 5897
     -
     - 12859
   * - engine-16
     - cipher_engine
     - global route (stopped, too few tracks)
     - 2.7 after the tree (77.8 placed)
     - -
     - 0.0 after the tree
     - stopped: 852 nets across 705 tracks
     -
     - 12868
   * - engine-17
     - cipher_engine
     - global route (judged there)
     - -2229.3 at global route (-17.0 after the tree, -78.1 placed)
     - -240449 at global route
     - -6.0
     - 3686
     -
     - 12922
   * - engine-18
     - cipher_engine
     - detailed route (stopped by the router)
     - -897.2 at global route (-1.5 after the tree, 28.9 placed)
     - -27879 at global route
     - 0.1
     - 5288
     - 64
     - 12810
   * - engine-19
     - cipher_engine
     - global route (judged there)
     - -1798.0 at global route (0.4 after the tree, -1.5 placed)
     - -400788 at global route
     - -246.1
     - 7288
     -
     - 12802
   * - engine-20
     - cipher_engine
     - global route (judged there)
     - -601.0 at global route (0.0 after the tree, 65.3 placed)
     - -29648 at global route
     - -105.7
     - 4879
     -
     - 12866
   * - engine-21
     - cipher_engine
     - power grid (stopped, supply cut off)
     - -
     - -
     - -
     -
     -
     - -
   * - engine-22
     - cipher_engine
     - global route (judged there)
     - -195.8 at global route (-1.1 after the tree, 73.6 placed)
     - -20245 at global route
     - -0.8
     - 5977
     -
     - 12837
   * - engine-23
     - cipher_engine
     - final views and GDS
     - -264.7 (-247.7 routed before the ECO, -653.1 at global route, 0.7 after the tree, 60.1 placed)
     - -5515
     - 4.0 (-83.7 routed before the ECO)
     - 4297
     - 0
     - 12833
   * - engine-24
     - cipher_engine
     - detailed route (stopped by hand)
     - -802.7 at global route (3.6 after the tree, 58.5 placed)
     - -70097 at global route
     - 0.6
     - 6500
     - 322 after 8 rounds
     - 12877
   * - engine-25
     - cipher_engine
     - global route (judged there)
     - -402.4 at global route (-1.9 after the tree, 68.2 placed)
     - -11496 at global route
     - 1.0
     - 5560
     -
     - 12855
   * - engine-26
     - cipher_engine
     - global route (judged there)
     - -971.5 at global route (0.4 after the tree, 85.4 placed)
     - -57069 at global route
     - -5.3
     - 6370
     -
     - 12883
   * - engine-27
     - cipher_engine
     - ECO route (stopped)
     - -1224.1 at global route (-50.3 after the tree, 72.5 placed)
     - -
     - -81.9 at global route
     - 7772
     - 20751 after the ECO
     - -
   * - engine-28
     - cipher_engine
     - global route (judged there)
     - -866.5 at global route (-45.3 after the tree, 60.1 placed)
     - -
     - 6.2
     - 3907
     -
     - -
   * - engine-29
     - cipher_engine
     - global route (judged there)
     - -531.8 at global route (-24.4 after the tree, 60.1 placed)
     - -
     - 4.7
     - 4679
     -
     - -
   * - engine-30
     - cipher_engine
     - final views and GDS
     - -544.8 (-412.6 routed before the ECO, -531.8 at global route)
     - -
     - 1.3
     - 4679
     - 0 after three ECO routes
     - 12833
   * - engine-31
     - cipher_engine
     - final views and GDS
     - -457.1 (-412.6 routed before the ECO, -531.8 at global route)
     - -15195
     - 1.3
     - 4679
     - 0
     - 12833
   * - dispatch-5
     - session_dispatch
     - final views and GDS
     - -39.6 (-14.0 routed before the ECO, -41.4 at global route, 36.4 placed)
     - -331
     - 7.7
     - -
     - 0
     - 9518
   * - top-9
     - crypto_tile
     - final views and GDS, on the views of engine-30
     - -53.9 (-834.4 routed before the ECO, -1038.1 at global route)
     - -
     - 5.9
     - -
     - 0
     - 100410
   * - top-10
     - crypto_tile
     - final views and GDS, on the views of engine-31 and dispatch-5
     - 3.0 (18.6 routed before the ECO, 46.1 at global route, 29.7 after the tree, -20.0 placed)
     - 0
     - 5.8
     - 29
     - 0
     - 100410
   * - top-11
     - crypto_tile
     - final views and GDS, on the views of engine-31 and dispatch-5
     - 63.3 (82.5 routed before the ECO, 34.9 at global route, 29.7 after the tree, -20.0 placed)
     - 0
     - 6.8
     - 33
     - 0
     - 100410
   * - top-12
     - crypto_tile
     - detailed route (stopped)
     - -1643.2 at global route (29.7 after the tree, -20.0 placed)
     -
     - 5.2 at global route
     - 51
     - 177735
     - 100410
   * - engine-32
     - cipher_engine
     - detailed route (stopped)
     - -334.0 at global route (-41.2 after the tree, 57.4 placed)
     - -4053 at global route
     - 6.3 at global route
     - -
     - 166
     - 12833
   * - top-13
     - crypto_tile
     - final views, on the views of engine-31 and dispatch-5
     - -917.5 (-1485.7 routed before the ECO, -1708.5 at global route, 29.7 after the tree, -20.0 placed)
     - -157166
     - 8.0
     - 31
     - 0
     - 100410
   * - top-14
     - crypto_tile
     - global route (stopped)
     - 67.9 at global route (29.7 after the tree, -20.0 placed)
     -
     - 5.1 at global route
     -
     -
     - 100410
   * - top-15
     - crypto_tile
     - final views and GDS, on the views of engine-31 and dispatch-5
     - 15.6 (103.9 routed before the ECO, 67.9 at global route, 29.7 after the tree, -20.0 placed)
     - 0
     - 3.7
     - 31
     - 0
     - 100410
   * - tc-after
     - cipher_engine
     - final stage again on the database of engine-31, with the timer set as sign-off's
     - -13.9 (-457.1 in engine-31)
     - -21
     - 10.6
     - 4679
     - 0
     - 12833
   * - tc-after
     - session_dispatch
     - final stage again on the database of dispatch-5, with the timer set as sign-off's
     - 14.3 (-39.6 in dispatch-5)
     - 0
     - 13.3
     - -
     - 0
     - 9518
   * - tc-after
     - crypto_tile
     - final stage again on the database of top-15 and the views of engine-31 and dispatch-5, with the timer set
       as sign-off's
     - 138.6 (15.6 in top-15)
     - 0
     - 4.3
     - 31
     - 0
     - 100410
   * - tc-rebuild
     - cipher_engine
     - final views, built by the flow of commit 3eac354
     - -48.0 (-103.2 routed before the ECO, -179.8 at global route, 55.3 after the tree, 75.3 placed)
     - -95
     - 8.4
     - 1721
     - 0
     - 12675
   * - engine-34
     - cipher_engine
     - final views
     - -13.9 (21.4 at sign-off, so-eng-t1), -68.4 at global route
     - -48
     - 4.0
     - not kept
     - 0
     - 12830
   * - dispatch-6
     - session_dispatch
     - final views
     - -70.5 (8.7 at sign-off, so-disp-t1)
     - -331
     - 7.7
     - not kept
     - 0
     - not kept
   * - top-17
     - crypto_tile
     - detailed route (stopped)
     - 65.0 at global route
     - 0
     - 5.0
     - not kept
     - 2
     - not kept
   * - top-18
     - crypto_tile
     - final views
     - 76.0 (179.1 at sign-off, so-top-t1)
     - 0
     - 5.5
     - not kept
     - 0
     - not kept
   * - top-19
     - crypto_tile
     - final views
     - -0.7
     - -1
     - -53.6
     - not kept
     - 0
     - not kept
   * - top-20
     - crypto_tile
     - detailed route (stopped)
     - -115.9 at global route
     - not kept
     - -50.6
     - not kept
     - -
     - not kept
   * - engine-35
     - cipher_engine
     - final views
     - 55.3 (58.8 at sign-off, so-eng-t2)
     - 0
     - 7.6
     - not kept
     - 0
     - not kept
   * - dispatch-7
     - session_dispatch
     - final views
     - 58.2 (59.0 at sign-off, so-disp-t2)
     - 0
     - 10.1
     - not kept
     - 0
     - not kept
   * - top-21
     - crypto_tile
     - final views
     - 69.7
     - 0
     - 9.3
     - not kept
     - 0
     - not kept
   * - engine-36
     - cipher_engine
     - final views
     - 64.8
     - 0
     - 7.6
     - 1591
     - 0
     - 12663
   * - dispatch-8
     - session_dispatch
     - final views
     - 57.4
     - 0
     - 2.8
     - 37
     - 0
     - 9482
   * - top-22
     - crypto_tile
     - final views
     - 73.1
     - 0
     - 9.8
     - 267
     - 0
     - 100520
   * - engine-37
     - cipher_engine
     - final views
     - 53.1
     - 0
     - 6.2
     - 1555
     - 0
     - 12663
   * - top-23
     - crypto_tile
     - final views
     - 2.8 (2.7 at sign-off, so-top-t3)
     - 0
     - 6.2
     - 208
     - 0
     - 100532
   * - eco-trial-1
     - session_dispatch
     - final views
     - -452.7 (-546.5 at global route)
     - -13915
     - -30.4
     - not kept
     - 0
     - not kept
   * - eco-trial-2
     - session_dispatch
     - detailed route (stopped, DRT-0073)
     - -798.0 at global route
     - not kept
     - -18.1
     - not kept
     - stopped
     - not kept
   * - eco-trial-3
     - session_dispatch
     - global route
     - -9.2
     - not kept
     - -18.1
     - not kept
     - 
     - not kept
   * - eco-trial-4
     - session_dispatch
     - global route
     - -296.1
     - not kept
     - -21.9
     - not kept
     - 
     - not kept
   * - eco-1
     - session_dispatch
     - final views
     - 57.5
     - 0
     - 2.8
     - not kept
     - 0
     - not kept
   * - eco-2
     - session_dispatch
     - final views
     - 57.5 (58.8 at sign-off, so-eco-disp-1)
     - 0
     - 2.8
     - not kept
     - 0
     - 9492
   * - respin-base, dispatch
     - session_dispatch
     - final views
     - 74.9
     - 0
     - 4.3
     - not kept
     - 0
     - not kept
   * - respin-base, top
     - crypto_tile
     - final views
     - -0.1 (-248.6 at global route)
     - -0.06
     - 4.5
     - not kept
     - 0
     - not kept
   * - int-2, top
     - crypto_tile
     - final views
     - 3.1 (-178.9 at global route)
     - 0
     - 8.4
     - not kept
     - 0
     - not kept
   * - trial-a, top
     - crypto_tile
     - final views
     - 184.4 (161.6 at global route)
     - 0
     - 6.3
     - not kept
     - 0
     - not kept
   * - trial-c, top
     - crypto_tile
     - final views
     - 182.2 (182.3 at sign-off, so-top-C)
     - 0
     - 5.7
     - not kept
     - 0
     - not kept
   * - engine-38
     - cipher_engine
     - final views
     - 85.1 (85.2 at sign-off)
     - 0
     - 4.8
     - 465
     - 0
     - 12663
   * - dispatch-9
     - session_dispatch
     - final views
     - 79.2 (76.6 at sign-off)
     - 0
     - 5.1
     - 56
     - 0
     - 9513
   * - top-24
     - crypto_tile
     - final views
     - 221.5 (224.3 at sign-off)
     - 0
     - 6.4
     - 0
     - 0
     - 100515
   * - engine-39
     - cipher_engine
     - final views
     - 38.7 (38.7 at sign-off)
     - 0
     - 4.6
     - 248
     - 0
     - 12703
   * - dispatch-10
     - session_dispatch
     - final views
     - 40.4 (40.2 at sign-off)
     - 0
     - 6.5
     - 31
     - 0
     - 9489
   * - top-25
     - crypto_tile
     - final views
     - 119.7 (120.1 at sign-off)
     - 0
     - 4.9
     - 0
     - 0
     - 100504
   * - engine-40
     - cipher_engine
     - final views
     - 26.0 (25.1 at sign-off)
     - 0
     - 7.6
     - 70
     - 0
     - 12672
   * - dispatch-11
     - session_dispatch
     - final views
     - 16.5 (15.7 at sign-off)
     - 0
     - 0.5
     - 74
     - 0
     - 9494
   * - top-26
     - crypto_tile
     - final views
     - 110.6
     - 0
     - 6.0
     - 235 (1 gcell edge after rerouting)
     - 0
     - 100575
   * - engine-41
     - cipher_engine
     - final views
     - 22.9 (22.4 at sign-off)
     - 0
     - 6.8
     - 299 before rerouting
     - 0
     - 12717
   * - dispatch-12
     - session_dispatch
     - final views
     - 3.2 (3.3 at sign-off)
     - 0
     - 5.1
     - 168 before rerouting
     - 0
     - 9527
   * - top-27
     - crypto_tile
     - final views
     - 125.0 (124.6 at sign-off)
     - 0
     - 10.4
     - not kept
     - 0
     - 100577
   * - engine-42
     - cipher_engine
     - final views
     - -5.4
     - -18.0
     - 11.2
     - not kept
     - 0
     - not kept
   * - dispatch-13
     - session_dispatch
     - final views
     - -33.4
     - -718.7
     - 11.5
     - not kept
     - 0
     - not kept
   * - top-28
     - crypto_tile
     - final views
     - 92.4
     - 0
     - 13.2
     - not kept
     - 0
     - not kept
   * - engine-43
     - cipher_engine
     - final views
     - 22.9
     - 0
     - 6.8
     - not kept
     - 0
     - not kept
   * - dispatch-14
     - session_dispatch
     - final views
     - 15.5
     - 0
     - 6.5
     - not kept
     - 0
     - not kept
   * - top-29
     - crypto_tile
     - final views
     - 106.0
     - 0
     - 9.0
     - not kept
     - 0
     - not kept
   * - engine-44
     - cipher_engine
     - final views
     - 23.5 (23.4 at sign-off)
     - 0
     - 7.8
     - 92 before rerouting
     - 0
     - 12717
   * - dispatch-15
     - session_dispatch
     - final views
     - 15.9 (14.2 at sign-off)
     - 0
     - 4.1
     - 65 before rerouting
     - 0
     - 9528
   * - top-30
     - crypto_tile
     - final views
     - 112.4 (112.4 at sign-off)
     - 0
     - 10.9
     - not reported
     - 0
     - 100591
   * - metal-rehearsal-1
     - session_dispatch
     - final views
     - 3.2 (3.3 at sign-off)
     - 0
     - 5.1
     - not reported
     - 0
     - 9527
   * - metal-rehearsal-2
     - session_dispatch
     - final views
     - 15.9 (14.2 at sign-off)
     - 0
     - 4.1
     - not reported
     - 0
     - 9528
   * - metal-rehearsal-2
     - crypto_tile
     - final views
     - 112.4 (112.4 at sign-off)
     - 0
     - 10.9
     - not reported
     - 0
     - 100591
   * - residency-eco-1
     - session_dispatch
     - final views
     - 15.9 (14.2 at sign-off)
     - 0
     - 4.1
     - not reported
     - 0
     - 9528
   * - engine-45
     - cipher_engine
     - final views
     - 47.0 (45.2 at sign-off)
     - 0
     - 5.1
     - 28 before rerouting
     - 0
     - 12733
   * - dispatch-16
     - session_dispatch
     - final views
     - 4.8 (4.6 at sign-off)
     - 0
     - 5.8
     - 54 before rerouting
     - 0
     - 9528
   * - dispatch-17
     - session_dispatch
     - final views
     - 14.2 (14.0 at sign-off)
     - 0
     - 5.8
     - 54 before rerouting
     - 0
     - 9528
   * - top-31
     - crypto_tile
     - final views
     - 106.8
     - 0
     - 6.9
     - not reported
     - 0
     - 101076
   * - top-32
     - crypto_tile
     - final views
     - 94.5 (93.9 at sign-off)
     - 0
     - 8.8
     - not reported
     - 0
     - 101076
   * - top-33
     - crypto_tile
     - final views
     - 93.0
     - 0
     - 9.8
     - not reported
     - 0
     - 101087
   * - top-34
     - crypto_tile
     - final views
     - 69.3 (67.3 at sign-off)
     - 0
     - 9.1
     - not reported
     - 0
     - 101083
   * - top-35
     - crypto_tile
     - final views
     - not kept (155.8 at sign-off)
     - 0
     - not kept (6.6 at sign-off)
     - not reported
     - 0
     - not kept
   * - engine-46
     - cipher_engine
     - final views
     - 11.4 (12.7 at sign-off)
     - 0
     - 4.7
     - not reported
     - 0
     - 12733
   * - top-36
     - crypto_tile
     - final views
     - 159.5
     - 0
     - 6.0
     - not reported
     - 0
     - 101092
   * - top-37
     - crypto_tile
     - final views
     - 99.5 (99.8 at sign-off)
     - 0
     - 7.5
     - not reported
     - 0
     - 101092

Runs respin-base to top-24 belong to release 1.2 and are recorded in ``respin_1_2.rst``, with the trials of
its parts in ``sram_hold.rst``, ``top_setup.rst``, ``port_budgets.rst`` and ``timer_correlation.rst``, whose
layouts were built with 4 threads in their own build folders. Respin-base has the 32-bit counter in the RTL and
release 1.1's flow; its engine came out equal to engine-37. Int-2 adds the flow's output budget correction,
the frozen partition widths, the SRAM clocking and the egress station beside the merge; trial-a the route
stage's electrical repair before setup repair; trial-c the top's hold cells and the layout tool's noise cures
turned off. Engine-38, dispatch-9 and top-24 add the derived minimum port delays. They are the layouts of run
int-5 and of the release run signoff-make-6, which built them byte for byte again.

Engine-39, dispatch-10 and top-25 are release 1.3's baseline, run grade-base-1 in ``grade_900.rst``: release
1.2's flow on the 1.111 ns constraints. The port budget runs grade-budget-1 to grade-budget-5 and feedthrough-1
that followed rebuilt the partitions and the top each time, and ``grade_900.rst`` gives their figures; their
layouts are not numbered here. Engine-40 and dispatch-11 are those of grade-budget-5, and top-26 is the top on
them with the middle straps of ``top_ir.rst``. They are the layouts of the release run signoff-make-7.

Run tc-after timed the final databases of engine-31, dispatch-5 and top-15 again after the flow's timer and
extraction were set as sign-off's, with no new layout. Run tc-rebuild built the engine again with that flow
(``make engine-final BUILD=build/rebuild NUM_THREADS=4``). ``timer_correlation.rst`` records both.

The record of the engine's first runs is in ``engine_floorplan.rst``. Runs engine-6 to engine-8 share one
netlist, with the registered configuration writes, and ``engine_pattern_channels.rst`` records the changes
judged between them. Run engine-8 routed the global route of engine-7 again outside the make targets. For
engine-6 to engine-8 the overflow is the tracks by which gcell edges exceed the global router's adjusted
capacity.

Runs engine-9 to engine-26 judge the engine floorplans that ``engine_pattern_channels.rst`` describes under
"Floorplan at the cause", most of them at global route only. Runs engine-9 to engine-16 used the netlist that
was in the build folder when they began, and runs engine-17 to engine-26 a new synthesis of the current RTL.
Runs engine-18 and engine-23 went through the make targets, the others through the same stage scripts in a
scratch folder. A global route that stopped for too few tracks names the nets that must cross a macro's side
of the die and the tracks that the router counts there. Run engine-17 had a die of 204.3 um (32%) and
engine-15 one of 175.4 um (44%). All other engine runs from engine-9 kept 168.9 by 121.8 um and the 48% starting
utilization. Run engine-24 was a fallback, stopped once engine-23 had routed.

Run dispatch-4 gives each SRAM of dispatch a clock buffer of its own and adds M5 straps over the queue
register files. Sign-off judged its clocks, drop, slack, routing and DRC, and all five passed, as the record
"Dispatch clock slew and supply drop" shows.

Runs engine-27 to engine-31, dispatch-5 and top-9 to top-12 are recorded in ``signoff_round2.rst``. Runs
engine-28 and engine-29 ran the stage scripts in a scratch folder up to global route, engine-27 stopped in its
ECO route, and the other runs of this round went through the make targets. Engine-31 and dispatch-5 were
built again with 8 threads for the recorded sign-off runs and gave the same figures. Their overflow is the tracks by
which gcell edges exceed the global router's adjusted capacity after its incremental pass.

Runs engine-32 and top-13 to top-15 belong to the third round. Engine-32 stood the microcode store 6.48 um
above the engine's south edge, so that wires between the lanes west of it and the round-key store's pins east
of it could pass beneath it rather than round its north end, where the nets behind the engine's slew misses
and scan input misses run. It read -334.0 ps at global route against -531.8 ps for engine-31, but detailed
routing left 166 violations after 13 rounds and stopped, so the engine keeps engine-31. Top-13 and top-14 took
the narrow M8 rows over the engines of ``top_ir.rst`` ("Narrow rows over the engines"): top-13 with the
shift-mode hold repair as it was, top-14 with that repair keeping cell sizes, stopped after its global route.
Engine-32 and top-13 went through the make targets in scratch worktrees, and top-14 ran the route stage script
alone on the tree of top-13. Top-15 is the top of ``make signoff`` from a clean checkout (run signoff-make-1 in
``signoff_round3.rst``), where the engine and dispatch came out identical to engine-31 and dispatch-5.

Engine-33 ran engine-32's floorplan again with a route stage that called the detailed router up to three times,
taking up the wires of the nets at the violations between calls. It left 166, 928 and 1579 violations and
stopped. The route stage was not changed. Top-16 is the top rebuilt on the views of the engine ECO trial eco-4
of ``signoff_round3.rst``; its flow read +5.2 ps of setup and -15.1 ps of hold at the final stage, and it did
not land.

Runs engine-34 to engine-36, dispatch-6 to dispatch-8 and top-17 to top-22 belong to the fourth round and are
recorded in ``signoff_round4.rst``. Engine-34 has the 155.1 x 132.8 um outline, and dispatch-6 the scan chains
that start and end beside their ports. Top-17 to top-20 change the top's grid, bus fences, hold margin and
branch balancing in turn, and top-20 was stopped once its branches were seen to be balanced at the wrong
corner. Engine-35, dispatch-7 and top-21 add the scan chains grouped by clock gate, the branches balanced at
the fast corner and the flow's timer set as sign-off's. Engine-36, dispatch-8 and top-22 repair hold to a
margin just under zero. Engine-37 and top-23 add the electrical repair under the shift constraints, which
left dispatch-8 unchanged, and are the layouts of the release run signoff-make-3. Engine-34, dispatch-6 and top-17 to top-20 were timed by the flow with its old aim, so
their flow figures read worse than sign-off. All went through the make targets with 7 or 8 threads. Figures
marked not kept were overwritten by the next run before they were read.

Runs eco-trial-1 to eco-trial-4, eco-1 and eco-2 are functional ECOs of release 1.1 on the final database of
dispatch-8, recorded in ``eco_ctr32.rst``. The trials went through scratch scripts on a copy of the layout and
did not land. Eco-2 is the layout of ``make eco-final``, whose flow figures equal dispatch-8's, and its area is
dispatch-8's with the 110 new cells.

Run metal-rehearsal-1 is the metal-only rehearsal of release 1.4 on dispatch-12, the trial layout of spare-trial-1, recorded in
``metal_rehearsal.rst``. It rewired one spare buffer into a net with ``make metal-eco``, with 4 threads in a
scratch build folder, and kept every cell of the trial layout, so its figures equal the trial's. The
incremental global route reported no overflow of its own.

Run metal-rehearsal-2 is the same rehearsal on the released layouts dispatch-15 and top-30 (the build of
signoff-make-8), in a scratch build folder with 8 threads: one spare buffer rewired in dispatch with ``make
metal-eco`` and one at the top with ``make metal-eco-top`` and ``ECO_TOP_EDITS``. Every cell of both layouts was
kept, so their areas equal the release's.

Run residency-eco-1 is release 1.5's metal-only change on dispatch-15 (``make residency-eco`` with
``eco/residency/residency.edits``, 8 threads, recorded in ``release_1_5.rst``): three spares rewired, nine nets
routed again, every cell kept, so its area equals dispatch-15's. The release run signoff-make-9 made it again byte
for byte. The top of release 1.5 is top-30, unchanged.

Engine-41 to engine-44, dispatch-12 to dispatch-15 and top-27 to top-30 are release 1.4's trials spare-trial-1 to
spare-trial-4, recorded in ``release_1_4.rst``, built with ``make -j3 handoff`` and 8 threads in working build
folders. Figures marked not kept were overwritten by the next trial before they were read. Engine-44, dispatch-15
and top-30 are also the layouts of the release run signoff-make-8, which built them byte for byte again.

Engine-45, dispatch-16 and top-31 are release 1.6's first layouts (run r16-1 in ``release_1_6.rst``), built with
``make -j2 handoff`` and 8 threads from the RTL with both mends and the residency rule. Dispatch-17 adds the trim
of hold buffers after the post-route repairs (run r16-eco-2), and top-32 is the top on its views, both laid out
again by run signoff-make-10, whose engine equals engine-45. Top-33 adds the fence of the ingress port registers
(run top-fence-1, and the layout of run signoff-make-11), and top-34 starts that fence at the ingress buffer's west
end (run top-fence-2). Engine-45, dispatch-17 and top-34 are the layouts of the release run signoff-make-12.

Top-35 to top-37 and engine-46 belong to release 1.6's second layout of the top, which holds every scan chain to
500 flops again (``release_1_6.rst``, "Second layout of the top"), built with ``make -j2 handoff`` and 8 threads in a
working build folder. Top-35 ends each engine chain with 20 of the top's flops, on engine-45 and dispatch-17 (run
signoff-make-13). Engine-46 holds the engine's scan outputs to a minimum of -70 ps, and top-36 is top-35's flow on
it (run budget-70); neither is kept. Top-37 starts each engine chain with the 20 flops instead, on engine-45 and
dispatch-17 (run heads-1). Engine-45, dispatch-17 and top-37 are the layouts of the release run signoff-make-14.
