Setup margin of the top's egress path
=====================================

Releases 1.0 and 1.1 met setup at SS at the top by 2.7 ps on the partition views and by 2.2 ps in flat timing.
Every endpoint under 35 ps was a data input of the egress station, on the path from the egress merge
(``u_merge``) to the station. This record finds the cause and moves the station and the merge so that the top
keeps a margin. The target was at least +15 ps of functional setup at SS, on the views at sign-off and in flat
timing, with no change of RTL, of any latency in cycles, or of the outlines and pins of release 1.0.

Runs
----

Every run is ``make top-final NUM_THREADS=4 VIEW_THREADS=4`` on this branch, with the partitions of the same
build, which this branch does not change. Top-setup-4 to top-setup-8 ran in two more build folders with the
same partition layouts (same stage stamps). Top-setup-5 and then top-setup-7 were taken into the first build,
where make found every stage up to date with the committed files. A run again on the same files gave the same
stitch database, and make kept every later stage. Figures are the worst setup slack at the slow corner in ps, from
``build/crypto_tile/STAGE.timing.rpt``, and for a path group from a report of every endpoint under a limit on
the same database.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Change
   * - top-setup-0
     - The starting point, ``main`` as it stood, with no change.
   * - top-setup-1
     - The egress station fenced in the top north region at the east end of the merge, where the egress bus turns
       down the channel beside dispatch, instead of in the strip. The egress port registers' fence widened west
       to dispatch's east edge.
   * - top-setup-2
     - As top-setup-1, with the egress port registers' fence starting at the east channel's edge, so that the
       foot of the channel stays free for the bus.
   * - top-setup-3
     - The station's registers in the merge's own fence (at the stations' density of 0.5), and M7 closed to the
       global router in the strip as M6 already was (``level_strip_closed_layers``).
   * - top-setup-4
     - As top-setup-3, with the ingress buffer's fence in the upper three quarters of the strip instead of the
       upper half, 96 um long instead of 145 um. Not kept.
   * - top-setup-5
     - As top-setup-3, with the merge's fence packed at 0.7 instead of 0.5 (``merge_density``).
   * - top-setup-6
     - As top-setup-5, with top-setup-4's ingress fence, as a probe of how far a change in the strip moves the
       north region's figures. Not kept.
   * - top-setup-7
     - As top-setup-5, with the merge's fence packed at 0.8. This is the committed layout.
   * - top-setup-8
     - As top-setup-7, with top-setup-4's ingress fence, the same probe as top-setup-6. Not kept.

Cause
-----

On top-setup-0 the worst path runs from a merge buffer's read index through the head selects, the round-robin
arbiter and the AND-OR output multiplexer, and then over about 255 um of wire to the station at the foot of
the east channel. The merge is clocked 82 ps after the station, of which the common part of the tree takes
back 40 ps. Release 1.1 showed the same path at 2.8 ps in its final stage and 2.7 ps at sign-off, with the
merge clocked 77 ps after the station:

::

   504.1 ^ u_merge.g_engine[2].u_buffer.read_index[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   601.4 ^ u_merge.g_engine[2].u_buffer.read_index[0]$_SDFFE_PP0P_/QN
  1372.6 ^ _11239_/Y (OAI21x1_ASAP7_75t_R)         merge output of bit 82, at (205.5, 190.1)
  1427.8 ^ load_slew7657/Y (BUFx2_ASAP7_75t_L)     at (221.9, 189.0)
  1481.6 ^ load_slew1095/Y (BUFx2_ASAP7_75t_L)     at (251.5, 190.4)
  1531.8 ^ load_slew7719/Y (BUFx2_ASAP7_75t_L)     at (280.3, 154.2)
  1577.2 ^ load_slew1096/Y (BUFx2_ASAP7_75t_L)     at (280.4, 118.0)
  1629.8 ^ load_slew7795/Y (BUFx2_ASAP7_75t_L)     at (280.4, 64.0)
  1637.4 ^ u_egress_station.port_data[82]$_DFF_P_/D
                 427.2 clock at the station, 37.9 reconvergence credit, 39.9 setup: 2.8 ps of slack

The merge's logic takes 770 ps from the clock-to-output to the last gate, and the five repeaters and their
wire 265 ps, about 1 ps a micron. The bus plan gave this hop a whole cycle for 317 um of wire, as if it ran
from register to register, while most of the cycle goes to the merge's logic. The hop after the station, from
the station to the egress port registers, has no logic at all. Stronger repeaters or a higher layer could
only shorten the wire's 265 ps. With the station beside the merge the wire leaves this hop altogether, and the
long run lies on the register-to-register hop after it.

Fix
---

The station's registers now stand in the merge's fence, each beside the output multiplexer that feeds it
(``flow/bus_plan.tcl``). The long run to the port registers starts at the station. The number of register
stages and every latency in cycles stay as they were. Only the station's place changes, from the south strip
to the top north region, and ``make check-buses`` now requires it there.

With the station in the north, the global router took many of the station's outputs east over engine 1 on M6
and down onto the port registers on M7. M6 is obstructed over the strip, so such a wire has no legal via from
M7 to M5 there, and the detailed router left 86 violations in top-setup-1 and 107 in top-setup-2, nearly all
of them shorts against the M6 obstruction in the strip. Keeping the port registers' fence off the foot of the
channel (top-setup-2) did not help. Closing M7 in the strip to the global router (top-setup-3) kept the drops
in the channels, and the router left no violation. ``make check-buses`` now also fails an egress wire on M7 in
the strip. It was seen to fail on a copy of top-setup-3's DEF with a short piece of M7 added to
``egr_data[5]`` in the strip, and on release 1.1's layout for its station in the strip.

With the station beside the merge, the merge's own paths, to the done register and to the station alike,
limit the top. Their read selects and grant fan out to every bit of the merge's box through chains of
buffers. Packing the merge's fence at 0.7 instead of 0.5 (top-setup-5) made the box 20 um high instead of
28 um and raised these paths from 27.9 ps to 90.7 ps after routing. At 0.8 (top-setup-7) the box is 17 um high
and the paths read 109.2 ps after routing. The probes with a changed ingress fence read -32.9 ps at 0.7
(top-setup-6) and 63.3 ps at 0.8 (top-setup-8), so 0.8 is kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - After the tree
     - Global route
     - Routed, before the ECO
     - Final
     - Egress station, final
     - Hold, fast, final
     - Router violations
   * - top-setup-0
     - 99.5
     - 68.3
     - -248.6 (ingress), -146.6 (egress)
     - -204.5 (egress)
     - -0.1 (egress)
     - -0.1
     - 4.5
     - 0
   * - top-setup-1
     - 136.1
     - 99.1
     - -279.3 (ingress)
     - routing failed
     -
     -
     -
     - 86
   * - top-setup-2
     - 161.1
     - 123.9
     - -142.1 (ingress), -126.4 (egress)
     - routing failed
     -
     -
     -
     - 107
   * - top-setup-3
     - 101.5
     - 186.9
     - -50.9 (ingress), 1.5 (egress), -11.6 (done)
     - 27.9 (done)
     - 27.9 (done)
     - 43.2
     - 4.2
     - 0
   * - top-setup-4
     - 123.9
     - 175.7
     - -318.2 (ingress)
     - -201.3 (ingress), -80.2 (done)
     - 2.7 (ingress)
     - 7.4
     - 4.6
     - 0
   * - top-setup-5
     - 181.7
     - 133.6
     - 45.4 (done)
     - 90.7 (egress)
     - 90.7 (egress)
     - 90.7
     - 4.3
     - 0
   * - top-setup-6
     - 183.5
     - 140.6
     - -127.9 (``u_engine_0/rst_n``)
     - -32.9 (done)
     - 2.2 (egress)
     - 2.2
     - 5.4
     - 0
   * - top-setup-7
     - 197.0
     - 124.8
     - 32.9 (ingress), 82.1 (egress)
     - 109.2 (done)
     - 109.3 (done)
     - 112.2
     - 0.8
     - 0
   * - top-setup-8
     - 136.5
     - 186.3
     - -145.3 (ingress)
     - -29.9 (ingress), 63.3 (egress)
     - 3.9 (ingress)
     - 63.3
     - 4.2
     - 0

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing ran as ``signoff run signoff/crypto_tile.toml --only timing -j 2 --out build/so-top-tN``
after ``make engine-views dispatch-views top-gds``, and flat timing as ``make flat-timing NUM_THREADS=4
VIEW_THREADS=4`` after the parasitics of each level. Release 1.0's figures are those of run signoff-make-4.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off run
     - Setup, ``func``, SS (ps)
     - Hold, FF (ps)
     - Flat setup, ``func``, slow (ps)
     - Flat hold, ``func``, fast (ps)
   * - release 1.0 (top-23)
     - signoff-make-4
     - 2.7
     - 6.2
     - 2.2
     - 6.2
   * - top-setup-3
     - so-top-t3
     - 27.7
     - 4.9
     - 27.9
     - 3.7
   * - top-setup-5
     - so-top-t5
     - 90.7
     - 4.1
     - 42.4 inside the engines, above 51 on the top's own paths
     - 4.1
   * - top-setup-7
     - so-top-t7
     - 109.3
     - 0.8
     - 42.4 inside the engines, above 51 on the top's own paths
     - 0.8

In top-setup-5 and top-setup-7 the worst flat path is no longer a top path. It is the engine's own loop into
``u_datapath.x2_y[28]``, at 42.4 ps in all four copies under the top's clock tree, and the 20 worst flat
endpoints are all of that kind, the last at 51.7 ps. On the views the top's worst endpoint is
``u_egress_station.port_data[18]`` at 90.7 ps in top-setup-5 and ``u_merge.done_data[67]`` at 109.3 ps in
top-setup-7. Hold at FF in top-setup-7 is 0.8 ps, in both modes, on a scan input of a far-pair station
(``g_far[2].u_station.engine_data[125]``), which hold repair brings to its margin of just under zero. In each
sign-off run the eight checks of the timing group passed (SIGNOFF PARTIAL, since the other groups were
not run), hold at FF was met in both modes, and each timed 24,789 endpoints.

What stays open
---------------

The figures at global route and after routing move by tens to hundreds of picoseconds between layouts that
differ only in one region. The route stage runs the electrical repair under the shift constraints after its
setup repair (``repair_shift_hold``). In top-setup-4 that repair inserted 3,097 buffers and resized 1,029
cells, after which the ingress bus read -318 ps at global route and the merge -80 ps after routing, while
top-setup-3, with the same north region, read 28 ps on the merge after routing. The ECO stage repairs setup
again, but only to zero, so a path that a run leaves short ends just above it.

Top-setup-6 has top-setup-5's north region and differs only in the ingress buffer's fence, yet its merge read
-32.9 ps after routing and its egress station 2.2 ps at the end. On its worst path the merge's grant reaches
the multiplexer through a chain of five buffers of about 65 ps each, where top-setup-5 has three. The
electrical repair strings these chains by fanout, and their length follows where the placer puts the loads.
At 0.8 the same probe (top-setup-8) kept the merge at 63.3 ps, but two probes do not make a bound. The
committed layout's margin is that of one layout, and a change elsewhere in the top can take part of it.
Top-setup-6 also showed the reset into the engines (``u_engine_0/rst_n``) at -127.9 ps at global route and
2.7 ps at the end.

The ingress bus, from the ingress buffer's count through its read select to dispatch's ``in_data`` pins,
ended at 2.0 ps in top-setup-0, 74.8 ps in top-setup-3, 2.7 ps in top-setup-4, 154.0 ps in top-setup-5,
3.9 ps in top-setup-8 and 154.6 ps in top-setup-7. Its select runs through chains of buffers along the
buffer's 145 um fence. The shorter fence of top-setup-4 and top-setup-8 made it worse at global route and
was not kept.

Hold at FF is met, but top-setup-7 leaves 0.8 ps where release 1.0 left 6.2 ps. The worst hold endpoint is a
scan input of a far-pair station, which this change does not touch.

The specification still places the egress station in the south strip, in its latency budget, its floorplan
figure and region table, and in its bus plan, and gives the merge-to-station hop a whole cycle for 317 um.
Those lines follow this change once the specification is revised.

On ``main`` dispatch is 106.272 um wide, 0.432 um wider than in release 1.0, because its synthesized cell
area grew from 4,150 to 4,184 um2 with the 32-bit counter in the RTL, so the top of every run above is
440.424 um wide instead of 439.992 um. The bus plan
does not set that outline.
